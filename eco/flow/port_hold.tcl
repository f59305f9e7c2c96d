# Hold at the pass-through inputs on the routed wires
source flow/setup.tcl
source $::env(ECO_HOOKS)

# Read the start database's cells
set start [dict create]
set channel [open $::env(ECO_START)]
while {[gets $channel line] >= 0} {
  if {[lindex $line 0] eq "CELL"} {
    dict set start [lindex $line 1] 1
  }
}
close $channel

# Keep every start cell and the clock nets as they stand, the cells locked in their places
set kept {}
foreach inst [$block getInsts] {
  if {[dict exists $start [$inst getName]] && ![string match FILLER* [$inst getName]]} {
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

# Time the routed wires with the kit's extraction rules, as the hand-off SPEF does
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
define_process_corner -ext_model_index 0 X
extract_for_timing $rules
report_checks -path_delay min -through [get_ports {pt_*_in*}] -corner fast -format end -group_path_count 5 -digits 1

# Pad the pass-through inputs to 5 ps of hold
# The hand-off constraints resolve each port budget to one reference register and differ from these by up to
# 3.8 ps at a port, so 5 ps keep the hand-off timing positive. Only pass-through stages sit under 5 ps here.
repair_routed_hold 5 $rules

# Free the start cells and clock nets again
foreach inst $kept {
  $inst setDoNotTouch 0
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
foreach net $clock_nets {
  $net setDoNotTouch 0
}

# Time the result on a full extraction
extract_for_timing $rules
report_checks -path_delay min -through [get_ports {pt_*_in*}] -corner fast -format end -group_path_count 5 -digits 1
puts [format "port hold: setup %.1f ps, hold %.1f ps at the fast corner" \
  [worst_slack -max] [worst_slack -min -corner fast]]
check_placement -verbose
puts "port hold: [wiring_faults] wiring faults"

write_db $::env(STAGE_OUT)
write_def [string map {.odb.tmp .def} $::env(STAGE_OUT)]
