# Timing repair of the change in one mode
source flow/setup.tcl
source $::env(ECO_HOOKS)
set mode $::env(MODE)

# Read the start database's cells
set start [dict create]
set channel [open $::env(ECO_START)]
while {[gets $channel line] >= 0} {
  if {[lindex $line 0] eq "CELL"} {
    dict set start [lindex $line 1] 1
  }
}
close $channel

# Route the nets without wires globally, so that their estimates follow a route
# Reconnecting a pin inside the incremental session marks the net as changed.
global_route -start_incremental
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] eq "NULL" && [llength [$net getITerms]] > 1} {
    set term [lindex [$net getITerms] 0]
    $term disconnect
    $term connect $net
  }
}
global_route -end_incremental

# Keep every start cell and the clock nets as they stand, so that repairs size and buffer only the new logic
# The start cells are locked as well, because setup repair shifts untouchable neighbours to make room.
set kept {}
foreach inst [$block getInsts] {
  if {[dict exists $start [$inst getName]]} {
    $inst setDoNotTouch 1
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
    lappend kept $inst
  }
}
set clock_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    $net setDoNotTouch 1
    lappend clock_nets $net
  }
}
puts "repair $mode: [llength $kept] start cells and [llength $clock_nets] clock nets kept"

# Repair limits, setup, then hold at both corners on the global routes' estimates
# Paths under 10 ps of hold get that much in hand for their routed wires. Every start path has 18 ps or more in
# these estimates, so only new paths are padded.
global_route -start_incremental
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
if {$mode eq "func"} {
  repair_design -case_ports
}
repair_change 10

# Legalize the repair cells with the start cells still locked, and route their nets globally
foreach inst $kept {
  $inst setDoNotTouch 0
}
foreach net $clock_nets {
  $net setDoNotTouch 0
}
detailed_placement
foreach inst $kept {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose
global_route -end_incremental

# Time the result
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $start [$inst getName]]} {
    incr added
  }
}
puts [format "repair %s: setup %.1f ps, hold %.1f ps, %d cells beyond the start" $mode \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}] $added]

write_db $::env(STAGE_OUT)
