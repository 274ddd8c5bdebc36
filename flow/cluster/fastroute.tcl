# GLOBAL ROUTING LAYERS
# The platform's settings with a layer adjustment of 0.15 in place of its 0.25. The merger's 1,104
# east-end registers stand in a solid column along their region's west edge (136% of the column's area
# by cell centre against 40 to 50% further in, run c13w1), and every try left one overflow a gcell
# in that one gcell column at 0.25 (36 and 47 after 60 rounds, runs c13u and c13v1; also with the
# region's clock buffers inside it, c13w1, and with the clocks on M2 or M4 and up, c13x1 and c13x2).
# The rest of the cluster uses about 11% of the routing resource. Padding the region's registers apart
# stops the legalizer (a crash in dpl::PlacementDRC::checkPadding, run c13p).
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.15
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
