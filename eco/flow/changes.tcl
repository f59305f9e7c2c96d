# Changes of the routed design against the start database
source flow/setup.tcl

# Read the start database's cells and wires
set cells [dict create]
set wires [dict create]
set channel [open $::env(ECO_START)]
while {[gets $channel line] >= 0} {
  switch [lindex $line 0] {
    CELL {dict set cells [lindex $line 1] [lrange $line 2 4]}
    NET {dict set wires [lindex $line 1] [lrange $line 2 6]}
  }
}
close $channel

# Compare cells by name, leaving the fillers out, which are laid anew
set changes [dict create added {} removed {} resized {} moved {} rerouted {}]
set present [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match FILLER* $name]} {
    continue
  }
  dict set present $name 1
  lassign [$inst getLocation] x y
  if {![dict exists $cells $name]} {
    dict lappend changes added "$name $master"
    continue
  }
  lassign [dict get $cells $name] start_master start_x start_y
  if {$master ne $start_master} {
    dict lappend changes resized "$name $start_master $master"
  }
  if {$x != $start_x || $y != $start_y} {
    dict lappend changes moved "$name $start_x $start_y $x $y"
  }
}
dict for {name entry} $cells {
  if {![string match FILLER* $name] && ![dict exists $present $name]} {
    dict lappend changes removed "$name [lindex $entry 0]"
  }
}

# Compare wires by length and extent, counting new nets that carry wire
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set box [$wire getBBox]
  set shape [list [$wire getLength] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set name [$net getName]
  if {![dict exists $wires $name] || [dict get $wires $name] ne $shape} {
    dict lappend changes rerouted $name
  }
}

# Write the lists and the counts
set report [open $::env(REPORT) w]
dict for {kind list} $changes {
  foreach entry $list {
    puts $report "$kind $entry"
  }
}
close $report
set counts [lmap kind {added removed resized moved rerouted} {string cat "$kind [llength [dict get $changes $kind]]"}]
puts "changes: [join $counts {, }]"
foreach entry [dict get $changes removed] {
  puts "changes: removed $entry"
}
foreach entry [dict get $changes added] {
  if {[string match SDF* [lindex $entry 1]]} {
    puts "changes: added flop $entry"
  }
}
