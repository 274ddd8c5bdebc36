read_db $::env(PICTURE_ODB)

# About 800 pixels across, small enough for the run records
save_image -width 800 $::env(PICTURE_FILE)
