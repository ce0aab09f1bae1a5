# ----------------------------------------------------------------------------
# scan_shift_netlist.tcl  Verilog netlist of a database
# ----------------------------------------------------------------------------

read_db $::env(ODB)
write_verilog $::env(NETLIST)
