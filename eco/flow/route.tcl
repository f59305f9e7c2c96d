# Incremental route of the changed nets
source flow/setup.tcl
source $::env(ECO_HOOKS)

# Read the pins of every routed net of the start database
set start [dict create]
set channel [open $::env(ECO_START)]
while {[gets $channel line] >= 0} {
  if {[lindex $line 0] eq "NET"} {
    dict set start [lindex $line 1] [lindex $line 7]
  }
}
close $channel

# List a net's pins by cell and pin name, ports as they are
proc net_pins {net} {
  set pins [lmap term [$net getITerms] {string cat [[$term getInst] getName] / [[$term getMTerm] getName]}]
  lsort [concat $pins [lmap bterm [$net getBTerms] {$bterm getName}]]
}

# Fill the rows again, so that the router sees every cell it will meet
set fillers {}
foreach vt {R L SL} {
  foreach name {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fillers ${name}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
global_connect
check_placement -verbose

# Take the wires off every net whose pins differ from the start, and route those and the new nets globally
# Reconnecting a pin inside the incremental session marks the net as changed for the global router.
global_route -start_incremental
set touched 0
set stripped 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  set wire [$net getWire]
  set name [$net getName]
  if {$wire ne "NULL" && [dict exists $start $name] && [dict get $start $name] eq [net_pins $net]} {
    continue
  }
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr stripped
  }
  set term [lindex [$net getITerms] 0]
  $term disconnect
  $term connect $net
  incr touched
}
global_route -end_incremental
puts "route: $touched nets to route, $stripped of them stripped of their old wires"

# Route them in detail on M2 to M7
set reports $::env(ECO_REPORTS)
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $reports/route_drc.rpt -verbose 1

# Mend antennas and route what the repair changed
if {[check_antennas -report_file $reports/route_antenna.rpt]} {
  repair_antennas
  detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $reports/route_drc.rpt -verbose 1
  check_antennas -report_file $reports/route_antenna.rpt
}

# Report opens and the violations that remain
puts "route: [wiring_faults] wiring faults"

write_db $::env(STAGE_OUT)
