# Legal places for the new cells
source flow/setup.tcl

# Read the start database's cells and places
set start [dict create]
set channel [open $::env(ECO_START)]
while {[gets $channel line] >= 0} {
  if {[lindex $line 0] eq "CELL"} {
    dict set start [lindex $line 1] [lrange $line 3 4]
  }
}
close $channel

# Take the fillers out, so that the new cells find free sites beside their logic
remove_fillers

# Lock every start cell while the new ones are legalized, then free them again
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $start [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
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

# Report how far the new cells stand from where they were put, and any start cell that moved
set moved 0
set new 0
set distance 0.0
foreach inst [$block getInsts] {
  set name [$inst getName]
  lassign [$inst getLocation] x y
  if {[dict exists $start $name]} {
    if {[dict get $start $name] ne [list $x $y]} {
      puts "place: start cell $name moved"
      incr moved
    }
  } else {
    incr new
  }
}
puts "place: $new new cells placed, $moved start cells moved"
if {$moved} {
  error "place: start cells moved"
}

write_db $::env(STAGE_OUT)
