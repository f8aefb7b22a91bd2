# MACRO CLOCK PINS
# The tree builder would give the SRAMs a branch of their own, clocked well
# after the bank registers that drive them, which cost thousands of hold
# buffers on their inputs. Their clock pins leave the tree here and join it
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
