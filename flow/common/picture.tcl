# Layout picture

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Scale the die to the picture height
set block [ord::get_db_block]
set die [$block getDieArea]
set resolution [expr {double([$die dy]) / [$block getDbUnitsPerMicron] / $::env(PICTURE_HEIGHT)}]

# Draw cells and macros without the supply straps
save_image -resolution $resolution \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(PICTURE_FILE)
puts "Wrote $::env(PICTURE_FILE)"
