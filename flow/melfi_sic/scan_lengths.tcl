# ----------------------------------------------------------------------------
# scan_lengths.tcl  Top chain lengths through the partitions
# ----------------------------------------------------------------------------

source $::env(FLOW_LIBRARY)/scan.tcl

set limit   1600
set partition_master sic_chain

# The next element of a chain on a net, as {kind object}: a scan flop's SI,
# a lockup latch, a partition input or an output port. A net that reaches
# one only through buffers or inverters (repair may have added them) gives
# the first buffer on that way, and a functional inverter on the same net
# is passed over.
proc chain_step {net {depth 0}} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set pin  [[$iterm getMTerm] getName]
    if {[is_scan_flop $inst] && $pin eq "SI"} {
      return [list flop $inst]
    }
    if {[string match DLL* [[$inst getMaster] getName]] && $pin eq "D"} {
      return [list latch $inst]
    }
    if {[[$inst getMaster] getName] eq $::partition_master} {
      return [list partition $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      return [list port $bterm]
    }
  }
  if {$depth < 4} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![is_buffer $inst]} continue
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && [llength [chain_step $output [expr {$depth + 1}]]]} {
        return [list buffer $inst]
      }
    }
  }
  return {}
}

# Follow a chain from a net to its end. Returns the flops, latches and end.
proc follow_chain {net} {
  set flops   0
  set latches 0
  while {1} {
    lassign [chain_step $net] kind object
    switch $kind {
      flop    {incr flops;   set net [[$object findITerm QN] getNet]}
      latch   {incr latches; set net [[$object findITerm Q] getNet]}
      buffer  {set net [[$object findITerm Y] getNet]}
      default {return [list $flops $latches $kind $object]}
    }
    if {$net eq "NULL"} {
      return [list $flops $latches open {}]
    }
  }
}

# Partition chains
set partition_db [odb::dbDatabase_create]
odb::read_db $partition_db $::env(PARTITION_ODB)
set partition_block [[$partition_db getChip] getBlock]
set partition_lengths {}
for {set index 0} {$index < 4} {incr index} {
  set port [$partition_block findBTerm "scan_in\[$index\]"]
  lassign [follow_chain [$port getNet]] flops latches kind object
  if {$kind ne "port" || [$object getName] ne "scan_out\[$index\]"} {
    error "partition chain $index does not reach scan_out\[$index\]"
  }
  lappend partition_lengths $flops
}

# Top chains
read_db $::env(TOP_ODB)
set block [ord::get_db_block]
set failures 0
set on_chains 0
set report [open $::env(REPORT) w]
puts $report [format "%-6s %-20s %5s %6s %10s %6s" chain partition_pin top latch partition total]
for {set chain 0} {$chain < 16} {incr chain} {
  lassign [follow_chain [[$block findBTerm "scan_in\[$chain\]"] getNet]] flops latches kind object
  set expected "u_chain[expr {$chain / 4}]/scan_in\[[expr {$chain % 4}]\]"
  set reached  [expr {$kind eq "partition" ? "[[$object getInst] getName]/[[$object getMTerm] getName]" : $kind}]
  set inner    [lindex $partition_lengths [expr {$chain % 4}]]
  set total    [expr {$flops + $inner}]
  incr on_chains $flops
  puts $report [format "%-6d %-20s %5d %6d %10d %6d" $chain $reached $flops $latches $inner $total]
  if {$reached ne $expected || $total > $limit} {
    puts "FAIL chain $chain reaches $reached with $total flops"
    incr failures
  }
}
close $report
puts [exec cat $::env(REPORT)]

# Every top scan flop on a chain
set scan_flops [llength [lmap inst [$block getInsts] {
  if {![is_scan_flop $inst]} continue
  set inst
}]]
if {$on_chains != $scan_flops} {
  puts "FAIL $on_chains of the top's $scan_flops scan flops are on the chains"
  incr failures
}
if {$failures} {
  exit 1
}
puts "Scan: 16 chains hold all $scan_flops top scan flops, each through its partition chain, none over $limit flops"
