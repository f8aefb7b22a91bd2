read_db $::env(SVM_ODB)
set block [ord::get_db_block]
set damaged [file normalize $::env(SVM_DAMAGED_ODB)]
if { [file dirname $damaged] == [file dirname [file normalize $::env(SVM_ODB)]] } {
  utl::error FLW 952 "the damaged copy must not go beside $::env(SVM_ODB)"
}

foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] && [regexp {g_bank\\?\[2\\?\]} [$inst getName]] } {
    set bank $inst
  }
}
set status [$bank getPlacementStatus]

# BANK 2 DAMAGE
# bank_flipped keeps bank 2 in place but turns it from MY to R0, so its pins
# face west, away from the channel that it shares with bank 3. bank_unfixed
# leaves it where it is but no longer fixed, so a later stage may move it.
switch $::env(SVM_DAMAGE) {
  bank_flipped {
    lassign [$bank getLocation] x y
    $bank setPlacementStatus PLACED
    $bank setOrient R0
    $bank setLocation $x $y
    $bank setPlacementStatus $status
  }
  bank_unfixed {
    $bank setPlacementStatus PLACED
  }
  default {
    utl::error FLW 953 "SVM_DAMAGE is bank_flipped or bank_unfixed"
  }
}
puts "damage: [$bank getName] was $status, is now [$bank getOrient] at [$bank getLocation], [$bank getPlacementStatus]"

write_db $damaged
