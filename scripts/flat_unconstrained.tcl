# ----------------------------------------------------------------------------
# flat_unconstrained.tcl  Classes of unconstrained endpoints on flat timing
# ----------------------------------------------------------------------------
# An endpoint falls in a class when its pin matches the class's endpoint
# pattern and every startpoint of its fan-in matches the startpoint
# pattern, in one of the class's modes. Each class has its reason in the
# Melfi-SIC Specification, section 9.1.

# Memory bypass registers
# Their clock gate opens on test_mode alone, so outside scan they launch
# nothing and the scan inputs that follow them see no clocked data. Shift
# through them is timed in the scan mode.
unconstrained_class memory_bypass {
  modes       {func bist}
  endpoint    {^u_chain[0-3]/.*/SI$}
  startpoint  {^u_chain[0-3]/u_(history|taps)\.bypass\[\d+\]\$_DFF_P_/CLK$}
}

# Reset ports
# Both resets are asynchronous, bounded by a maximum delay with no hold
# check. In test_mode the synchronizers pass the pins straight on, so the
# spine's reset registers and the ring node's first armed flag join the
# synchronizers' first stages.
unconstrained_class reset_port {
  modes       {func scan bist}
  endpoint    {/D$}
  startpoint  {^(rst_n|ring_rst_n)$}
}
