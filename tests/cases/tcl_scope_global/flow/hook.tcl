# Clean input of make check-tcl-scope: every variable that a procedure
# shares is named as a global.
source $::env(SVM_ROOT)/flow/limit.tcl

proc over_limit { slew } {
  set ::worst $slew
  return [expr { $slew > $::limit }]
}

over_limit 330.0
puts "worst $::worst"
