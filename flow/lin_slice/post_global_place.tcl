source $::env(FLOW_DIR)/scan/stitch.tcl

# HOLD CELL ROOM
# The detailed placer takes the half-density bands beside the SRAM pin edges as hard
# blockages, so they are released once global placement has spread the logic around them.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] < 100} {
    odb::dbBlockage_destroy $blockage
  }
}

# Port and timing buffers from global placement join the supplies.
global_connect
