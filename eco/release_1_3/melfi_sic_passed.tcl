# ----------------------------------------------------------------------------
# melfi_sic_passed.tcl  BIST pass bit and revision tie, metal only
# ----------------------------------------------------------------------------
# Release 1.3 on release 1.2's routed top changes connections only: spare
# gates of three spine clusters build BIST_STATUS.passed into the read data
# of bit 2, and REVISION bit 0 moves to its high tie. No cell is added,
# removed, moved or resized, and no fill is touched.

source $::env(FLOW_LIBRARY)/signoff_view.tcl
source eco/release_1_3/wire_shapes.tcl

set input      $::env(ECO_INPUT)
set output     $::env(ECO_OUTPUT)
set reports    $::env(REPORTS_DIR)
set eco_prefix passed
file mkdir [file dirname $output] $reports

source eco/metal_eco.tcl

# ----------------------------------------------------------------------------
# Fix
# ----------------------------------------------------------------------------
# Each line is a spare, the nets of its pins and its function. Pins not named stay on the cluster's tie net. A net is a start
# net named below or a new net passed_NAME. The decode of a target 4 access
# to 01h in the decode state reuses two product terms and five inputs of
# release 1.2's REVISION decode. Every flop of the kit has only QN, so the
# fail and done inputs are inverted.
set fix {
  spine5 nor2  {A address2 B address0_n Y passed_address}               "~addr[2] & addr[0]"
  spine5 nand2 {A target_state B address_low Y passed_decode_a_n}       "~(term 12 & term 05)"
  spine5 oai21 {A1 state1_n A2 state1_n B target0_n Y passed_decode_b_n} "~(~state[1] & ~target[0])"
  spine5 aoi21 {A1 passed_address A2 address6_n Y passed_decode_c_n}    "~(address & ~addr[6])"
  spine5 or2   {A passed_decode_a_n B passed_decode_b_n Y passed_decode_ab_n} "OR of the active-low terms"
  spine5 ao22  {A1 passed_decode_ab_n A2 passed_decode_ab_n B1 passed_decode_c_n B2 passed_decode_c_n Y passed_load_n} \
               "~(decode state & target 4 & address 01h)"
  spine7 aoi21 {A1 fail4_n A2 fail5_n Y passed_fail45}                   "fail[4] | fail[5]"
  spine7 oai21 {A1 fail6_n A2 fail6_n B fail7_n Y passed_fail67}        "fail[6] | fail[7]"
  spine7 nor2  {A passed_fail45 B passed_fail67 Y passed_clean_high}    "~|fail[7:4]"
  spine6 nand2 {A fail2_n B fail3_n Y passed_fail23}                     "fail[2] | fail[3]"
  spine6 oai21 {A1 fail0_n A2 fail0_n B fail1_n Y passed_fail01}        "fail[0] | fail[1]"
  spine6 aoi21 {A1 passed_fail23 A2 passed_fail23 B passed_fail01 Y passed_clean_low} "~|fail[3:0]"
  spine6 nor2  {A done_n B passed_load_n Y passed_done_load}            "done & load"
  spine6 and2  {A passed_clean_low B passed_clean_high Y passed_clean}  "~|fail[7:0]"
  spine6 ao22  {A1 passed_done_load A2 passed_clean B1 bit2_old B2 bit2_old Y passed_bit2} \
               "read data bit 2, passed ORed in on the load"
}

# apply_fix makes every connection of the fix and of REVISION bit 0, and
# returns the nets whose connections changed.
proc apply_fix {} {
  global block fix

  set inputs {}
  for {set bit 0} {$bit < 8} {incr bit} {
    dict set inputs fail${bit}_n [inverted "u_bist_ctrl.fail\[$bit\]"]
  }
  dict set inputs done_n       [inverted u_bist_ctrl.done]
  dict set inputs target_state [start_net revision_12_net]
  dict set inputs address_low  [start_net revision_05_net]
  dict set inputs address2     [start_net revision_02_net]
  dict set inputs address0_n   [start_net revision_tap_address_n_0_out]
  dict set inputs address6_n   [start_net revision_tap_address_n_6_out]
  dict set inputs state1_n     [start_net revision_tap_state_n_1_out]
  dict set inputs target0_n    [start_net revision_tap_target_n_0_out]

  # The AO21 of bit 2 takes the fix's output in place of its old D logic
  set bit2_pin [[start_inst revision_bit2_gate] findITerm B]
  set bit2_old [$bit2_pin getNet]
  dict set inputs bit2_old $bit2_old
  set changed [list $bit2_old]

  set ::map {}
  foreach {cluster kind pins function} $fix {
    set inst [start_inst spare_${cluster}_$kind]
    set tie  [start_net spare_${cluster}_low]
    if {$tie ni $changed} {
      lappend changed $tie
    }
    set line [format "%-22s %-22s" [$inst getName] [[$inst getMaster] getName]]
    foreach {pin name} $pins {
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} {
        error "[$inst getName] has no pin $pin"
      }
      if {[dict exists $inputs $name]} {
        set net [dict get $inputs $name]
      } else {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
          set net [odb::dbNet_create $block $name]
        }
      }
      set old [$iterm getNet]
      if {$old ne "NULL" && $old ne $tie} {
        error "[$inst getName]/$pin is on [$old getName], not on its tie net"
      }
      reconnect $iterm $net
      if {$net ni $changed} {
        lappend changed $net
      }
      append line " $pin=[$net getName]"
    }
    lappend ::map "# $function" $line
  }

  reconnect $bit2_pin [$block findNet passed_bit2]

  # REVISION bit 0 reads 1: its value net moves to the pair's high tie
  set value [start_net revision_bit0_value]
  set low   [[start_inst revision_bit0_low] findITerm L]
  set high  [[start_inst revision_bit0_high] findITerm H]
  if {[$low getNet] ne $value || [$high getNet] ne "NULL"} {
    error "revision_bit0_value is not on the low tie with the high tie open"
  }
  reconnect $low NULL
  reconnect $high $value
  lappend changed $value

  # Every input of a used spare is connected
  foreach {cluster kind pins function} $fix {
    foreach iterm [[start_inst spare_${cluster}_$kind] getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ni {POWER GROUND} && [$iterm getNet] eq "NULL" && [$mterm getIoType] eq "INPUT"} {
        error "spare_${cluster}_$kind/[$mterm getName] is open"
      }
    }
  }
  return $changed
}

# ----------------------------------------------------------------------------
# New paths
# ----------------------------------------------------------------------------
# Worst setup at SS and hold at FF through every pin of the used spares,
# through the passed term (A1 and A2 of the OR) and through the old D logic
# of bit 2 (B1 and B2). A search frees the paths of the one before, so each
# slack is read at once.
proc worst {through} {
  set setup [sta::time_sta_ui [[lindex [find_timing_paths -path_delay max -corner SS -through $through] 0] slack]]
  set hold  [sta::time_sta_ui [[lindex [find_timing_paths -path_delay min -corner FF -through $through] 0] slack]]
  return [format "setup %.1f ps (SS), hold %.1f ps (FF)" $setup $hold]
}

proc report_new_paths {when} {
  set pins {}
  foreach {cluster kind pins_nets function} $::fix {
    lappend pins {*}[get_pins -of_objects [get_cells spare_${cluster}_$kind]]
  }
  puts "ECO new paths $when: [worst $pins]"
  puts "ECO passed term $when: [worst [get_pins {spare_spine6_ao22/A1 spare_spine6_ao22/A2}]]"
  puts "ECO old bit 2 logic $when: [worst [get_pins {spare_spine6_ao22/B1 spare_spine6_ao22/B2}]]"
  report_checks -path_delay max -corner SS -through $pins -group_path_count 10 -format end
  report_checks -path_delay min -corner FF -through $pins -group_path_count 10 -format end
  report_checks -path_delay max -corner SS -through [get_pins {spare_spine6_ao22/A1 spare_spine6_ao22/A2}] -fields {slew cap fanout}
  report_checks -path_delay min -corner FF -through [get_pins {spare_spine6_ao22/A1 spare_spine6_ao22/A2}]
}

# ----------------------------------------------------------------------------
# Timing step
# ----------------------------------------------------------------------------
# The new paths on the routed database and its extracted parasitics
if {$::env(ECO_STEP) eq "timing"} {
  read_corner_libraries
  read_db $input
  foreach corner {SS FF} {
    read_spef -corner $corner $::env(ECO_SPEF)
  }
  read_mode_constraints melfi_sic func
  report_new_paths "after routing"
  exit
}

# ----------------------------------------------------------------------------
# Edit step
# ----------------------------------------------------------------------------
read_corner_libraries
read_db $input
set block [ord::get_db_block]
source $::env(SET_RC_TCL)

set changed [apply_fix]
write_edit_lists $changed $::map

# ----------------------------------------------------------------------------
# Timing before routing
# ----------------------------------------------------------------------------
read_start_parasitics $changed $output
read_mode_constraints melfi_sic func

report_new_paths "before routing"

write_edited $changed $output
