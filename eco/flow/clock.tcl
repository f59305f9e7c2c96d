# New flops on the nearest leaf of the clock tree
source flow/setup.tcl

# Read the start database's cells
set start [dict create]
set channel [open $::env(ECO_START)]
while {[gets $channel line] >= 0} {
  if {[lindex $line 0] eq "CELL"} {
    dict set start [lindex $line 1] 1
  }
}
close $channel

# Sort the start registers by the tree that clocks them, and find the new ones
# A leaf net is one that a clock buffer drives straight into register clock pins.
proc tree_root {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [$net getName]
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return [$net getName]
    }
    set net [[$inst findITerm A] getNet]
  }
}
set leaves {}
set new {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock]} {
    continue
  }
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
    continue
  }
  if {[dict exists $start [$inst getName]]} {
    set net [$clock getNet]
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      lappend leaves [list $inst $net]
    }
  } else {
    lappend new $inst
  }
}

# Move each new register onto the leaf of the nearest start register of the same tree
set tree_roots [dict create]
foreach inst $new {
  set term [$inst findITerm CLK]
  set root [tree_root [$term getNet]]
  lassign [$inst getLocation] x y
  set best ""
  foreach leaf $leaves {
    lassign $leaf register net
    if {![dict exists $tree_roots $net]} {
      dict set tree_roots $net [tree_root $net]
    }
    if {[dict get $tree_roots $net] ne $root} {
      continue
    }
    lassign [$register getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_register $register
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "clock: no leaf of $root for [$inst getName]"
  }
  set previous [$term getNet]
  if {$previous ne $best} {
    $term disconnect
    $term connect $best
  }
  puts [format "clock: [$inst getName] on [$best getName] (was [$previous getName]), beside [$best_register getName] %.1f um away" [expr {$best_distance / double($dbu)}]]
}
puts "clock: [llength $new] new registers on leaves of the standing trees"

write_db $::env(STAGE_OUT)
