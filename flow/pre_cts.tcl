# MACRO CLOCK PINS
# The tree builder gives the SRAMs a branch of their own, clocked after the
# bank registers that drive them. Run flat (runs, Run cts-stitch), with that
# branch, needed 14,302 hold buffers; run stitch, without it and with scan
# chains ordered by clock net, 3,544. Their clock pins leave the tree here and join it
# again after the tree is built (post_cts.tcl).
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
