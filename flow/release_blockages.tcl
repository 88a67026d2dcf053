# Soft blockages released ahead of the clock tree

# The soft blockages keep global placement out of the channels and end
# strips. They go before the tree, whose buffers and the repairs' cells need
# those rows.
set released 0
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage isSoft]} {
    odb::dbBlockage_destroy $blockage
    incr released
  }
}
utl::info FLW 917 "blockages: $released soft blockages released"
