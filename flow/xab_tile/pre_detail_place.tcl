# Channel blockages off

# Drop the partial blockages over the slice row once global placement is done, because the
# detailed placer refuses the taps and end caps that stand under them.
set block [ord::get_db_block]
set dropped 0
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
    incr dropped
  }
}
puts "Channel blockages: $dropped dropped"
