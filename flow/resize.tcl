# Sibuyan-HRQ hook before resizing

# Release the posting region
# Global placement has put the posting registers under their pins. The detailed placer treats a
# region as a fence for every other cell, so the output inverters and later the clock and repair
# buffers could not be legalized inside it.
set block [ord::get_db_block]
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
  }
  puts "resize: released region [$region getName]"
  odb::dbRegion_destroy $region
}
