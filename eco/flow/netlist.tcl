# Changed logic brought into the routed design
source flow/setup.tcl
source $::env(ECO_HOOKS)

# Read the start database's cells
set start [dict create]
set channel [open $::env(ECO_START)]
while {[gets $channel line] >= 0} {
  if {[lindex $line 0] eq "CELL"} {
    dict set start [lindex $line 1] [lindex $line 2]
  }
}
close $channel

# Take on the reference netlist, the changed logic with the start database's chains
set changed [take_netlist $::env(ECO_REFERENCE)]
puts "netlist: $changed nets have other pins"

# Read the constraints again, since the cells that they name were rebuilt
set ::clock_tree_built 1
read_sdc constraints/func.sdc

# Count the cells that came, went or changed size
set added {}
set resized {}
set present [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set present $name 1
  set master [[$inst getMaster] getName]
  if {![dict exists $start $name]} {
    lappend added "$name $master"
  } elseif {[dict get $start $name] ne $master} {
    lappend resized "$name [dict get $start $name] $master"
  }
}
set removed {}
dict for {name master} $start {
  if {![dict exists $present $name]} {
    lappend removed "$name $master"
  }
}
set report [open $::env(ECO_REPORTS)/netlist.txt w]
foreach {label list} [list added $added removed $removed resized $resized] {
  foreach line $list {
    puts $report "$label $line"
  }
}
close $report
set flops [llength [lsearch -all $added {*SDF*}]]
puts "netlist: [llength $added] cells added ($flops scan flops), [llength $removed] removed, [llength $resized] resized, listed in $::env(ECO_REPORTS)/netlist.txt"

write_db $::env(STAGE_OUT)
