# Placed slice checks

set corner_process SS
source [file dirname [info script]]/../common/corner_libs.tcl
read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

# Read the constraints; a name that matches nothing shows as an STA-036x warning in the log
puts "Check: constraints of $::env(CHECK_SDC)"
read_sdc $::env(CHECK_SDC)

# Check that every port and endpoint is constrained
if {![check_setup -verbose]} {
  lappend failures "constraints leave ports or endpoints untimed"
}

# Check the banks: fixed, mirrored, inside the core, on the grid and apart
puts "Check: banks"
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set banks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "$name is not fixed"
  }
  if {[$inst getOrient] ne "MY"} {
    lappend failures "$name is [$inst getOrient], not MY"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "$name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend failures "$name is off the manufacturing grid"
  }
  foreach other $banks {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "$name overlaps [$other getName]"
    }
  }
  lappend banks $inst
}
if {[llength $banks] != 8} {
  lappend failures "found [llength $banks] banks, expected 8"
}

# Check the cell placement
puts "Check: placement"
if {[catch {check_placement -verbose} violations] || ($violations ne "" && $violations != 0)} {
  lappend failures "illegal placement: $violations"
}

# Check that both supplies reach every cell and the grid is whole
puts "Check: supplies"
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend failures "[$inst getName]/[[$iterm getMTerm] getName] has no supply"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "grid $net: $message"
  }
}

if {[llength $failures] > 0} {
  foreach failure [lrange $failures 0 49] {
    puts "FAIL: $failure"
  }
  utl::error FLW 40 "[llength $failures] slice checks failed."
}
puts "Slice checks passed for $::env(CHECK_SDC)"
