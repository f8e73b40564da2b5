read_db $::env(IMAGE_DB)

# About 1,000 pixels across, whatever the level.
set die [[ord::get_db_block] getDieArea]
set resolution [expr { [ord::dbu_to_microns [$die dx]] / 1000.0 }]

# The supply straps on M5 and M6 would hide the cells.
save_image -resolution $resolution \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(IMAGE_FILE)
