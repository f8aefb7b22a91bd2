set failures 0
proc fail { message } {
  global failures
  puts "FAIL: $message"
  incr failures
}

read_db $::env(SVM_ODB)
foreach library $::env(SVM_LIBS) {
  read_liberty $library
}
set block [ord::get_db_block]

# CONSTRAINTS THAT MATCH NOTHING
# Every warning while the SDC is read names an object that does not exist.
sta::redirect_string_begin
read_sdc $::env(SVM_SDC)
set messages [sta::redirect_string_end]
foreach line [split $messages "\n"] {
  if { [string match {*WARNING*} $line] || [string match {*ERROR*} $line] } {
    fail "SDC: $line"
  }
}

# UNCONSTRAINED ENDPOINTS
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_output_delay -no_clock -multiple_clock -loops \
  -generated_clocks
set messages [sta::redirect_string_end]
foreach line [split [string trim $messages] "\n"] {
  if { [string trim $line] != "" } {
    fail "timing setup: $line"
  }
}

# MACROS
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros [lmap inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } { continue }
  set inst
}]
if { [llength $macros] != 8 } {
  fail "[llength $macros] macros, expected 8"
}
foreach macro $macros {
  set name [$macro getName]
  set box [$macro getBBox]
  if { [lsearch {FIRM LOCKED COVER} [$macro getPlacementStatus]] < 0 } {
    fail "macro $name is [$macro getPlacementStatus], not fixed"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
       || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    fail "macro $name is not inside the core"
  }
  if { ([$box xMin] - [$core xMin]) % $site_width != 0 } {
    fail "macro $name is off the site grid"
  }
  if { [$box xMin] % $grid != 0 || [$box yMin] % $grid != 0 } {
    fail "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if { $other != $macro && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
         && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax] } {
      fail "macro $name overlaps [$other getName]"
    }
  }
}
sta::redirect_string_begin
set placement_error [catch { check_placement } result]
set messages [sta::redirect_string_end]
if { $placement_error } {
  fail "placement: $result $messages"
}

# SUPPLIES
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { $type != "POWER" && $type != "GROUND" } {
      continue
    }
    set net [$iterm getNet]
    set expected [expr { $type == "POWER" ? "VDD" : "VSS" }]
    if { $net == "NULL" || [$net getName] != $expected } {
      fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
    }
  }
}
foreach net_name {VDD VSS} {
  sta::redirect_string_begin
  set grid_error [catch { check_power_grid -net $net_name } result]
  set messages [sta::redirect_string_end]
  if { $grid_error || ![string match "*All shapes on net $net_name are connected*" $messages] } {
    fail "power grid of $net_name: $result [string trim $messages]"
  }
}

# THRESHOLD VOLTAGES
# SLVT stays at or below 25% of the cells for the leakage budget. Taps,
# fill and decap cells are not counted.
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master isFiller] || [$master getType] == "CORE_WELLTAP"
       || [string match "DECAP*" [$master getName]] || [string match "FILLER*" [$master getName]] } {
    continue
  }
  incr cells
  if { [string match *_ASAP7_75t_SL [$master getName]] } {
    incr slvt
  }
}
set share [expr { 100.0 * $slvt / $cells }]
puts [format "SLVT share: %.1f%% of %d cells" $share $cells]
if { $share > 25.0 } {
  fail [format "SLVT share %.1f%% is over 25%%" $share]
}

if { $failures > 0 } {
  puts "check_placed: $failures failures"
  exit 1
}
puts "check_placed: pass"
