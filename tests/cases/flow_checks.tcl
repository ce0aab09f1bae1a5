# ----------------------------------------------------------------------------
# flow_checks.tcl  Each flow check must stop on its bad input
# ----------------------------------------------------------------------------
# openroad -exit -no_init tests/cases/flow_checks.tcl, from the repository
# root with PLATFORM_DIR set. Prints DETECTED or MISSED for each check and
# exits 1 on a miss.

source flow/common/checks.tcl

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/fakeram_256x64.lef
foreach lib [concat [glob $platform/lib/NLDM/asap7sc7p5t_*_LVT_SS_nldm_2*.lib*] $platform/lib/NLDM/fakeram_256x64.lib] {
  read_liberty $lib
}
read_verilog tests/cases/tiny_block.v
link_design tiny_block
initialize_floorplan -die_area {0 0 60 60} -core_area {1.08 1.08 58.86 58.86} -site asap7sc7p5t
read_sdc tests/cases/tiny_block.sdc

set missed 0
proc expect_failure {name script} {
  global missed
  if {[catch {uplevel #0 $script} message]} {
    puts "DETECTED $name: [lindex [split $message \n] 0]"
  } else {
    puts "MISSED $name"
    incr missed
  }
}

# A constraint that matches nothing
expect_failure unmatched_constraint {check_constraints tests/cases/unmatched.sdc}

# An endpoint without a constraint
expect_failure unconstrained_endpoint {check_timing_coverage {}}

# A memory that overhangs the core
set memory [[ord::get_db_block] findInst memory]
$memory setLocation 50000 20000
$memory setPlacementStatus FIRM
expect_failure illegal_macro {check_macro_legality 2.0}

# A cell added after the supplies were connected
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
odb::dbInst_create [ord::get_db_block] $buffer late_buffer
expect_failure unconnected_supply {check_supplies {VDD VSS}}

if {$missed} {
  puts "FLOW CHECKS: $missed bad inputs missed"
  exit 1
}
puts "FLOW CHECKS: every bad input detected"
