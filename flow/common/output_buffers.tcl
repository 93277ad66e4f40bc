# Output port drivers

# Give each output port that matches OUTPUT_BUFFER_PORTS a BUFx4f at its pin, and keep the buffer
# and the short net to the pin through repair. Repair then buffers the wire ahead of the driver.
# A weak driver left far from its pin shows as a slow edge at the pin (490 ps on the slice's
# scan_out in its views at no load, 400 ps on the tile's), which the level above can't mend.
set block [ord::get_db_block]
set core [$block getCoreArea]
set driver_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R]
set width [$driver_master getWidth]
set height [$driver_master getHeight]
set pattern $::env(OUTPUT_BUFFER_PORTS)

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

set count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {![string match $pattern [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  set driver [net_driver $net]

  # Reuse the port buffer, or put a new one between the port and its driver
  if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set buffer [$driver getInst]
    $buffer setDoNotTouch 0
    $buffer swapMaster $driver_master
  } else {
    # Name the new net and buffer without the bit brackets, which extraction can't match
    set base [string trim [regsub -all {[][]+} [$bterm getName] _] _]
    set inner [odb::dbNet_create $block "${base}_inner"]
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $inner
    }
    set buffer [odb::dbInst_create $block $driver_master "${base}_port_buffer"]
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net
  }

  # Move the buffer onto the pin, just inside the core
  set pin [$bterm getBBox]
  set x [expr {([$pin xMin] + [$pin xMax] - $width) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax] - $height) / 2}]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - $width)}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - $height)}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  $net setDoNotTouch 1
  incr count
}
global_connect
puts "Outputs: $count port buffers at their pins"
