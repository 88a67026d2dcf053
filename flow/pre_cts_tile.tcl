# Before the tile's clock tree: its ungated branch
source [file join [file dirname [info script]] clock_branch_tile.tcl]
tkl_build_clock_branch
