# Layout picture of a level

read_db $::env(PICTURE_ODB)
gui::show "source [file dirname [info script]]/layout_view.tcl" false
exit
