# Slice pin sides

set north {}
set south {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[string match dr_* $name]} {
    lappend south $name
  } else {
    lappend north $name
  }
}

# Put the drain on the south edge and every other port on the north edge
set_io_pin_constraint -region bottom:* -pin_names $south
set_io_pin_constraint -region top:* -pin_names $north
puts "Pins: [llength $north] north, [llength $south] south"
