# Damaged input of make check-tcl-scope: a limit set as a frame local.
set limit 310.4
