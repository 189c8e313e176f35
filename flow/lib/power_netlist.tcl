# Netlist of the final block with its supply connections

source [file join [file dirname [info script]] setup.tcl]

read_db $out_dir/final/$design.odb
write_verilog -include_pwr_gnd $::env(POWER_NETLIST)
