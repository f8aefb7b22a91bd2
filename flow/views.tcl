# DESIGN AND PARASITICS
read_db $::env(VIEW_ODB)

foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}

read_spef $::env(VIEW_SPEF)

# CONSTRAINTS
# The views are written without the SDC's driving cells and port loads. The
# top level brings its own, and a model that holds them would count the port
# driver twice.
set ::clock_tree_built 1
set sdc_text ""
set sdc_in [open $::env(VIEW_SDC)]
foreach line [split [read $sdc_in] "\n"] {
  if {[regexp {^\s*(set_driving_cell|set_load)\s} $line]} continue
  append sdc_text $line "\n"
}
close $sdc_in

set sdc_copy [file join $::env(VIEW_OUT) "svm_slice_$::env(VIEW_MODE)_input.sdc"]
set sdc_out [open $sdc_copy w]
puts -nonewline $sdc_out $sdc_text
close $sdc_out
read_sdc $sdc_copy
file delete $sdc_copy

# VIEWS
# Liberty is written for the functional mode at each corner, one corner a
# session, so that no corner's delays leak into another's view. The SDC names
# its reference register rather than a delay, so the slow session writes it.
if {$::env(VIEW_MODE) eq "func"} {
  write_timing_model -library_name "svm_slice_$::env(VIEW_CORNER)" -cell_name svm_slice \
    [file join $::env(VIEW_OUT) "svm_slice_$::env(VIEW_CORNER).lib"]
}

if {$::env(VIEW_CORNER) eq "slow"} {
  write_sdc -no_timestamp [file join $::env(VIEW_OUT) "svm_slice_$::env(VIEW_MODE).sdc"]
}

# LEF
# write_abstract_lef blocks every occupied layer over the whole outline, the
# reserved M7 tracks too. Its M7 rectangle is therefore replaced by strips
# between the reserved tracks, and each track is left open by half its wire
# and one spacing on either side.
if {$::env(VIEW_CORNER) eq "slow" && $::env(VIEW_MODE) eq "func"} {
  set lef_path [file join $::env(VIEW_OUT) svm_slice.lef]
  write_abstract_lef -bloat_occupied_layers $lef_path

  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set m7 [[ord::get_db_tech] findLayer M7]
  set keep [expr { [$m7 getWidth] / 2 + [$m7 getSpacing] }]

  set tracks {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if { [$box getTechLayer] == $m7 } {
      lappend tracks [expr { ([$box xMin] + [$box xMax]) / 2 }]
    }
  }
  if { [llength $tracks] == 0 } {
    error "views: the database has no reserved M7 track"
  }

  set strips {}
  set x [$die xMin]
  foreach track [lsort -integer $tracks] {
    if { $track - $keep > $x } {
      lappend strips [list $x [expr { $track - $keep }]]
    }
    set x [expr { max($x, $track + $keep) }]
  }
  if { $x < [$die xMax] } {
    lappend strips [list $x [$die xMax]]
  }

  set lef_in [open $lef_path]
  set lines [split [read $lef_in] "\n"]
  close $lef_in

  set edited {}
  set in_obs 0
  set replaced 0
  for { set index 0 } { $index < [llength $lines] } { incr index } {
    set line [lindex $lines $index]
    lappend edited $line
    if { [string trim $line] eq "OBS" } {
      set in_obs 1
    }
    if { !$in_obs || [string trim $line] ne "LAYER M7 ;" } {
      continue
    }
    incr index
    set whole [regexp -inline -all {[-0-9.]+} [lindex $lines $index]]
    if { [lmap value $whole { expr { round($value * $dbu) } }] != [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] } {
      error "views: the LEF's M7 obstruction is not the whole outline: [lindex $lines $index]"
    }
    foreach strip $strips {
      lassign $strip x_min x_max
      lappend edited [format "     RECT  %.3f %.3f %.3f %.3f ;" [expr { double($x_min) / $dbu }] \
        [expr { double([$die yMin]) / $dbu }] [expr { double($x_max) / $dbu }] [expr { double([$die yMax]) / $dbu }]]
    }
    incr replaced
  }
  if { $replaced != 1 } {
    error "views: $replaced M7 obstructions in the LEF, expected one"
  }

  set lef_out [open $lef_path w]
  puts -nonewline $lef_out [join $edited "\n"]
  close $lef_out
  puts "views: M7 obstruction in [llength $strips] strips beside [llength $tracks] reserved tracks"
}

puts "views: $::env(VIEW_CORNER) $::env(VIEW_MODE) done"
