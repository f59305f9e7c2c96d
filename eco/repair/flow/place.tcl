# Legal places for the new cells
source flow/setup.tcl

# Read the start database's cells and places
set start [dict create]
set channel [open $::env(ECO_START)]
while {[gets $channel line] >= 0} {
  if {[lindex $line 0] eq "CELL"} {
    dict set start [lindex $line 1] [lrange $line 2 4]
  }
}
close $channel

# Take the fillers out, so that the new cells find free sites beside their logic
remove_fillers

# Lock every start cell that keeps its master while the new and the resized ones are legalized, then free them again
# The netlist step may give a start cell another function and width under its old name, so it stands off the sites.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start $name] && [lindex [dict get $start $name] 0] eq [[$inst getMaster] getName] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "place: [llength $locked] start cells locked"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Count the new cells, and fail on any start cell that moved but for the resized ones
set moved 0
set resized 0
set new 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  lassign [$inst getLocation] x y
  if {![dict exists $start $name]} {
    incr new
    continue
  }
  lassign [dict get $start $name] master start_x start_y
  if {$master ne [[$inst getMaster] getName]} {
    puts "place: resized start cell $name moved from $start_x $start_y to $x $y"
    incr resized
  } elseif {[list $start_x $start_y] ne [list $x $y]} {
    puts "place: start cell $name moved"
    incr moved
  }
}
puts "place: $new new cells placed, $resized resized start cells legalized, $moved other start cells moved"
if {$moved} {
  error "place: start cells moved"
}

write_db $::env(STAGE_OUT)
