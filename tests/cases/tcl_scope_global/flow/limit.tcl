# Clean input of make check-tcl-scope: the limit is a global.
set ::limit 310.4
