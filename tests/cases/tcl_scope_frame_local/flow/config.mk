# Damaged input of make check-tcl-scope (python3 scripts/check_tcl_scope.py
# --root tests/cases/tcl_scope_frame_local): one hook whose procedure reads as
# a global a limit that the sourced file sets at its top level, and whose top
# level reads without '::' what a procedure sets as a global.
export PRE_FINAL_REPORT_TCL = $(SVM_ROOT)/flow/hook.tcl
