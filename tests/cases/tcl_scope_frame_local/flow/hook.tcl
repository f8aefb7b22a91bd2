# Damaged input of make check-tcl-scope: sourced by the flow from inside a
# procedure, this file's top-level variables are frame locals.
source $::env(SVM_ROOT)/flow/limit.tcl

proc over_limit { slew } {
  set ::worst $slew
  return [expr { $slew > $::limit }]
}

over_limit 330.0
puts "worst $worst"
