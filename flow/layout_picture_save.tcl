gui::set_display_controls "Nets/*" visible false
gui::fit
save_image -resolution $::picture_resolution $::env(PICTURE_PNG)
