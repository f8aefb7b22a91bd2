# MACRO CLOCK PINS
# The SRAM clock pins are taken off the tree, since the branch that the tree
# builder gives them comes late and costs hold buffers. post_cts.tcl joins
# them again.
set ::macro_clock_nets [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set clock_pin [$inst findITerm clk]
  dict set ::macro_clock_nets [$inst getName] [[$clock_pin getNet] getName]
  $clock_pin disconnect
}
puts "macro clock pins taken off the tree: [dict size $::macro_clock_nets]"
