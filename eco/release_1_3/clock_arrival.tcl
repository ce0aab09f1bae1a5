# ----------------------------------------------------------------------------
# clock_arrival.tcl  Clock arrival at each partition's clk pin
# ----------------------------------------------------------------------------

source $::env(FLOW_LIBRARY)/signoff_view.tcl

set corner $::env(ECO_CORNER)
foreach lib [corner_libraries $corner] {
  read_liberty $lib
}
read_db $::env(ECO_ODB)
read_spef $::env(ECO_SPEF)
read_mode_constraints melfi_sic func

set file [open $::env(ARRIVAL_REPORT) a]
foreach chain {u_chain0 u_chain1 u_chain2 u_chain3} {
  set pin [get_pins $chain/clk]
  puts $file [format "%-8s %-2s %-8s %8.2f %8.2f" $::env(ARRIVAL_LABEL) $corner $chain \
    [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
}
close $file
