# Tile pins at fixed places

# Place every signal pin where the compact tile has it, so that the grade drops into its place
set places [open $::env(TILE_PIN_PLACES)]
set placed 0
while {[gets $places line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} continue
  lassign $line name layer x y width height
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
  incr placed
}
close $places

# Check that no port was left to the pin placer
set block [ord::get_db_block]
set signal_ports 0
foreach port [$block getBTerms] {
  if {[[$port getNet] getSigType] eq "SIGNAL"} {
    incr signal_ports
  }
}
if {$placed != $signal_ports} {
  utl::error FLW 990 "pins: $placed places for $signal_ports signal ports"
}
puts "Pins: $placed placed as in the compact tile"
