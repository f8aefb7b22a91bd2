read_db $::env(SVM_ODB)
gui::show "source [file dirname [info script]]/layout_picture_view.tcl" false
