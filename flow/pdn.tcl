set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr { [$die dx] / double($dbu) }]
set core_x [expr { [$core xMin] / double($dbu) }]

# NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# BUMPS
# The bumps stand on a 50 um checkerboard centred on the die, VDD where
# column + row is even. Each lands on a 20 um pad over the M9 straps.
set bump_pitch 50.0
set bump_columns [expr { int(($die_width - 20) / $bump_pitch) + 1 }]
set bump_x [expr { ($die_width - ($bump_columns - 1) * $bump_pitch) / 2 }]

# CORE GRID
# M6 pairs every 8.64 um leave the tracks over the macro rows to the nets
# that cross them. pdngen cannot thin M6 over the macros alone, so the cell
# areas get the same pitch. M8 lies over M6 and joins it by stacks on free
# M7 tracks, added once the grid is built, because M7 carries no straps
# between the reserved tracks. M8 and M9 carry most of the static drop. M9
# straps take the kit's largest width, 2 um. M8 straps stay under 1.805 um,
# above which a single V7 cut from below is not allowed. M9 straps alternate
# every 3.125 um, eight of each rail to a bump pitch, so that every pad
# covers three of each rail.
set m6_offset 1.0
set m9_pitch 6.25
set m9_offset [expr { $bump_x - $m9_pitch / 4 - $core_x }]
while { $m9_offset - 1.0 >= $m9_pitch } {
  set m9_offset [expr { $m9_offset - $m9_pitch }]
}
while { $m9_offset - 1.0 < 0 } {
  set m9_offset [expr { $m9_offset + $m9_pitch }]
}

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.96 -pitch 2.16 -offset 1.0
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 4.032 -pitch 8.64 -offset $m6_offset
add_pdn_stripe -grid core -layer M8 -width 1.8 -spacing 2.52 -pitch 8.64 -offset $m6_offset
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.125 -pitch $m9_pitch -offset $m9_offset \
  -starts_with GROUND
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRID
# Only M5 crosses the macros' horizontal M4 supply pins, so M5 is twice as
# fine over them.
define_pdn_grid -name macro -macro -cells fakeram_256x128 -halo {2 2 2 2} -voltage_domains CORE
add_pdn_stripe -grid macro -layer M5 -width 0.12 -spacing 0.42 -pitch 1.08 -offset 0.5
add_pdn_connect -grid macro -layers {M4 M5}
add_pdn_connect -grid macro -layers {M5 M6}
