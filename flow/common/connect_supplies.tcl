# Cells added by buffering, repair and the scan stitch join the supply nets.
global_connect
