# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]

set enable_term [$block findBTerm scan_en]
if {$enable_term eq "NULL"} {
  utl::error FLW 10 "The design has no scan_en port."
}
set enable_net [$enable_term getNet]

# Replace every DFFHQN by the scan flop of the same drive and threshold
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(R|L|SL)$} $master_name -> drive vt]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    utl::error FLW 11 "No scan flop SDFHx${drive}_ASAP7_75t_$vt in the libraries."
  }

  # Record the connections, since the scan flop has two more pins
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$iterm isSpecial]} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }

  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $enable_net
  incr swapped
}

puts "Scan swap: $swapped flops now SDFH, enable on [$enable_net getName]"
if {$swapped == 0} {
  utl::error FLW 12 "No DFFHQN flops found to swap."
}
