# Netlist of one layout stage, as the equivalence check reads it

source [file join [file dirname [info script]] kit.tcl]

set stage $::env(NETLIST_STAGE)
read_kit
read_db $build/$stage.odb
write_verilog $build/$stage.v
