set width [expr {double([[[ord::get_db_block] getDieArea] dx]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
set resolution [expr {$width / 3600.0}]

# Placement, without wires and supplies
gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Misc/Instances/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true
save_image -resolution $resolution $::env(CLUSTER_PICTURE_DIR)/cluster_place.png

# Estimated routing congestion
gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible true
gui::set_heatmap RUDY ShowLegend 1
save_image -resolution $resolution $::env(CLUSTER_PICTURE_DIR)/cluster_place_congestion.png
