read_db $::env(PICTURE_ODB)
save_image -resolution 0.05 $::env(PICTURE_FILE)
