set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

proc bits { name from to } {
  set result {}
  for { set bit $from } { $bit < $to } { incr bit } {
    lappend result "$name\[$bit\]"
  }
  return $result
}

# Spreads pins evenly from start to end (um) along one edge, cycling through
# the layers, with each pin on the nearest track of its layer.
proc place_edge { edge pins layers start end } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set count [llength $pins]
  set step [expr { ($end - $start) / double($count) }]

  for { set index 0 } { $index < $count } { incr index } {
    set layer_name [lindex $layers [expr { $index % [llength $layers] }]]
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    set along [expr { $start + ($index + 0.5) * $step }]

    if { $edge == "west" || $edge == "east" } {
      lassign [$grid getGridPatternY 0] origin lines pitch
    } else {
      lassign [$grid getGridPatternX 0] origin lines pitch
    }
    set position [expr { round($along * $dbu - $origin) / $pitch * $pitch + $origin }]
    set position [expr { $position / double($dbu) }]

    switch $edge {
      west { set location [list 0 $position] }
      east { set location [list [expr { [$die xMax] / double($dbu) }] $position] }
      south { set location [list $position 0] }
    }
    place_pin -pin_name [lindex $pins $index] -layer $layer_name -location $location \
      -force_to_die_boundary
  }
}

set core_bottom [expr { [$core yMin] / double($dbu) }]
set core_top [expr { [$core yMax] / double($dbu) }]

# WEST: INGEST
# Data in bit order from south to north, with the handshake and row
# address in the middle, where the ingest register's control sits.
set west [concat \
  [bits in_data 0 576] \
  in_valid in_ready [bits in_antenna 0 4] [bits in_quad 0 3] \
  [bits in_data 576 1152]]
place_edge west $west {M4 M6} $core_bottom $core_top

# EAST: READ RESPONSE AND REQUEST
# Response lanes in order from south to north, each lane's exponent beside
# its data, and the request pins in the middle.
set east {}
for { set lane 0 } { $lane < 8 } { incr lane } {
  if { $lane == 4 } {
    lappend east rd_rsp_valid rd_rsp_commit rd_req_valid rd_req_ready rd_req_column \
      {*}[bits rd_req_index 0 4] {*}[bits rd_req_quad 0 3] {*}[bits rd_req_user_mask 0 8]
  }
  lappend east {*}[bits rd_rsp_data [expr { 128 * $lane }] [expr { 128 * $lane + 128 }]]
  lappend east {*}[bits rd_rsp_exponent [expr { 4 * $lane }] [expr { 4 * $lane + 4 }]]
}
place_edge east $east {M4 M6} $core_bottom $core_top

# SOUTH: CONTROL, STROBE, CLOCKS, RESETS AND SCAN
# The pins stay under the south strip between the west and east regions,
# with the clocks and resets near its middle.
set axi [concat \
  axi_awvalid axi_awready [bits axi_awaddr 0 8] \
  axi_wvalid axi_wready [bits axi_wdata 0 32] [bits axi_wstrb 0 4] \
  axi_bvalid axi_bready [bits axi_bresp 0 2] \
  axi_arvalid axi_arready [bits axi_araddr 0 8] \
  axi_rvalid axi_rready [bits axi_rdata 0 32] [bits axi_rresp 0 2]]
set middle {ctrl_rst_n ctrl_clk clk rst_n slot_strobe}
set scan [list scan_en]
for { set chain 0 } { $chain < 16 } { incr chain } {
  lappend scan "scan_in\[$chain\]" "scan_out\[$chain\]"
}

set core_width [expr { [$core dx] / double($dbu) }]
set strip_width 100.88
set strip_west [expr { [$core xMin] / double($dbu) + ($core_width - $strip_width) / 2 }]
set strip_middle [expr { $strip_west + $strip_width / 2 }]
place_edge south $axi {M5} $strip_west [expr { $strip_middle - 4 }]
place_edge south $middle {M5} [expr { $strip_middle - 4 }] [expr { $strip_middle + 4 }]
place_edge south $scan {M5} [expr { $strip_middle + 4 }] [expr { $strip_west + $strip_width }]
