# Names of the scan stitcher's port buffers and nets
#
# Before the stitcher's fix (r22) it named its port buffers and their nets
# with unescaped brackets (scan_out_buf[0]), which the SPEF reads as bus bits:
# sign-off found those nets without parasitics. On a database from before the
# fix this gives them the names that the stitcher now gives; on any other it
# changes nothing. It reads and writes 6_1_fill.odb, so that 'make finish'
# writes the final views again.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc

set block [ord::get_db_block]
set renamed 0
foreach inst [$block getInsts] {
  if {[regexp {^(scan_(?:in|out)_buf)\[(\d+)\]$} [$inst getName] -> stem bit]} {
    $inst rename "${stem}_$bit"
    incr renamed
  }
}
foreach net [$block getNets] {
  if {[regexp {^(scan_(?:in|out)_(?:net|buffered))\[(\d+)\]$} [$net getName] -> stem bit]} {
    $net rename "${stem}_$bit"
    incr renamed
  }
}
utl::info FLW 967 "eco_names: $renamed scan port buffers and nets renamed"
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
