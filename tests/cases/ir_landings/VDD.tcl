# Bad input for scripts/ir_landings.py: a top cell 3% down, written by hand in the form of sign-off's ir/NET.tcl
set ::so::net "VDD"
set ::so::volts "0.7"
set ::so::ohms [list "M5" "0.463" "M8" "0.401" "M9" "0.401"]
