read_db $::env(SVM_ODB)
set block [ord::get_db_block]
set damaged [file normalize $::env(SVM_DAMAGED_ODB)]
if { [file dirname $damaged] == [file dirname [file normalize $::env(SVM_ODB)]] } {
  utl::error FLW 951 "the damaged copy must not go beside $::env(SVM_ODB)"
}

# EXTRA ROOT DELAY
# Four more buffers of the root delay's own cell go in series between the
# ctrl_clk port and its first buffer. The new nets are not routed, so the
# clean SPEF covers everything but them.
set count 4
set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set port [$block findBTerm ctrl_clk]
set port_net [$port getNet]
set root [[lindex [$port_net getITerms] 0] getInst]
lassign [$root getLocation] x y
for { set index 0 } { $index < $count } { incr index } {
  set name ctrl_clk_damage_delay_$index
  set buffer [odb::dbInst_create $block $master $name]
  set output_net [odb::dbNet_create $block ${name}_net]
  $output_net setSigType CLOCK
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $output_net
  }
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $output_net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "damage: $name ([$master getName]) added ahead of the ctrl_clk tree"
}

write_db $damaged
