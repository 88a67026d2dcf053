# Before the top's clock tree: free the channels and end strips for the
# tree's buffers, and take the SRAMs off the clock until the tree is built
source [file join [file dirname [info script]] release_blockages.tcl]
source [file join [file dirname [info script]] sram_clocks.tcl]
tkl_sram_clocks_detach
