# Clean input of make check-tcl-scope (python3 scripts/check_tcl_scope.py
# --root tests/cases/tcl_scope_global): the same hook as in
# tests/cases/tcl_scope_frame_local with every shared variable named as a
# global.
export PRE_FINAL_REPORT_TCL = $(SVM_ROOT)/flow/hook.tcl
