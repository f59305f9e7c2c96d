# Record of the start database
source flow/setup.tcl

# Trace a scan input back through buffers and inverters to a scan flop or an input port
proc scan_source {net} {
  set inversions 0
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName] $inversions]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "start: [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
      return [list flop [$inst getName] $inversions]
    }
    if {![regexp {^(BUF|INV|HB)} $master]} {
      error "start: [$net getName] is driven by [$inst getName] ($master)"
    }
    if {[string match INV* $master]} {
      incr inversions
    }
    set net [[$inst findITerm A] getNet]
  }
}

# List a net's pins by cell and pin name, ports as they are
proc net_pins {net} {
  set pins [lmap term [$net getITerms] {string cat [[$term getInst] getName] / [[$term getMTerm] getName]}]
  lsort [concat $pins [lmap bterm [$net getBTerms] {$bterm getName}]]
}

# Write every cell with its place, every net with its pins and wire, and the source of each scan input
set record [open $::env(ECO_START) w]
set cells 0
set flops 0
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  set master [[$inst getMaster] getName]
  puts $record [list CELL [$inst getName] $master $x $y [$inst getPlacementStatus]]
  incr cells
  if {[string match SDF* $master]} {
    puts $record [list SI [$inst getName] {*}[scan_source [[$inst findITerm SI] getNet]]]
    incr flops
  }
}
set routed 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set box [$wire getBBox]
    puts $record [list NET [$net getName] [$wire getLength] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [net_pins $net]]
    incr routed
  }
}
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    puts $record [list PORT [$bterm getName] {*}[scan_source [$bterm getNet]]]
  }
}
close $record
puts "start: $cells cells, $routed routed nets and $flops scan inputs written to $::env(ECO_START)"
