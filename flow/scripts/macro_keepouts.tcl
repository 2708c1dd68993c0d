# Channels between the banks hold the banks' registers
# The macro placer lays soft blockages over every channel between macros,
# which would push the address, data and collar registers away from the
# bank pins. They are removed here; the floorplan's own blockages are hard.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage isSoft]} {
    odb::dbBlockage_destroy $blockage
  }
}
