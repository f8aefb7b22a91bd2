# Writes a PNG of a database: SVM_ODB in, SVM_PNG out.
read_db $::env(SVM_ODB)
gui::show "source [file dirname [info script]]/layout_picture_view.tcl" false
