gui::fit
save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_FILE)
