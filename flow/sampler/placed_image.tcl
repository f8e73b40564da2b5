read_db $::env(IMAGE_DB)

# Standard cells below a pixel are not drawn, so the placed picture takes
# about 0.16 um a pixel. Regions would cover the cells of the south strip.
set die [[ord::get_db_block] getDieArea]
set resolution [expr { [ord::dbu_to_microns [$die dx]] / 2000.0 }]
save_image -resolution $resolution \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Misc/Regions false} \
  $::env(IMAGE_FILE)
