# SLVT SHARE
# Paths with positive slack are slowed back to LVT and RVT until the share is
# below 24%, because synthesis leaves about a third of the cells SLVT, over
# the specification's 25% limit.
proc slvt_share { } {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] || [$master getType] == "CORE_WELLTAP" } {
      continue
    }
    incr cells
    if { [string match *_ASAP7_75t_SL [$master getName]] } {
      incr slvt
    }
  }
  return [expr { 100.0 * $slvt / $cells }]
}

set share [slvt_share]
puts [format "SLVT share after repair: %.1f%%" $share]
if { $share > 24.0 } {
  # Setup is repaired to zero first, because power recovery gives up after
  # 500 tries in a row that leave a path negative.
  repair_timing -setup -setup_margin 0 -skip_last_gasp
  repair_timing -recover_power 100

  # Power recovery downsizes drivers without regard to slew, so the design
  # rules are repaired again.
  repair_design_helper
  set share [slvt_share]
  puts [format "SLVT share after power recovery: %.1f%%" $share]
}
if { $share > 25.0 } {
  utl::error FLW 931 [format "SLVT share %.1f%% is over the 25%% limit" $share]
}
