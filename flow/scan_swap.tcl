set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# SCAN FLOPS
# scan_replace does not serve ASAP7, so each DFFHQN is swapped here for the
# SDFH of the same drive and Vt. SDFH has only QN, like DFFHQN, so no
# inverter moves. The scan input is tied to the flop's own output until the
# chains are stitched after global placement. The flops of the reset
# synchronisers stay plain and off the chains.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![regexp {^DFFHQN(x[0-9]+_ASAP7_75t_.*)$} $master_name -> suffix] } {
    continue
  }
  set name [$inst getName]
  if { [string match *reset_sync/* $name] } {
    continue
  }

  set scan_master [$db findMaster SDFH$suffix]
  if { $scan_master == "NULL" } {
    utl::error FLW 911 "no scan master SDFH$suffix for $name"
  }
  set nets [dict create]
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }

  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable
  [$scan_inst findITerm SI] connect [dict get $nets QN]
  incr swapped
}
puts "scan flops: $swapped"
