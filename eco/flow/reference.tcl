# Changed netlist with the start database's chains
source flow/setup.tcl

# Give a flop's output a net of its own if it has none
proc output_net {inst} {
  set term [$inst findITerm QN]
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "scan_link_[$inst getId]"]
    $term connect $net
  }
  return $net
}

# Remove a net that nothing reads any more, with the cells that only drove it
proc sweep {net} {
  if {[llength [$net getBTerms]]} {
    return
  }
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} {
      return
    }
  }
  foreach term [$net getITerms] {
    odb::dbInst_destroy [$term getInst]
  }
  odb::dbNet_destroy $net
}

# Join each scan input and chain output to the source that it has in the start database
set order [open $::env(ECO_START)]
set joined 0
set missing {}
while {[gets $order line] >= 0} {
  lassign $line kind name source_kind source inversions
  if {$kind ni {SI PORT}} {
    continue
  }
  if {$inversions % 2} {
    error "reference: the scan path into $name inverts"
  }
  if {$source_kind eq "port"} {
    set net [[$block findBTerm $source] getNet]
  } else {
    set driver [$block findInst $source]
    if {$driver eq "NULL"} {
      lappend missing $source
      continue
    }
    set net [output_net $driver]
  }
  if {$kind eq "SI"} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend missing $name
      continue
    }
    [$inst findITerm SI] connect $net
  } else {
    set port [$block findBTerm $name]
    set tied [$port getNet]
    $port disconnect
    $port connect $net
    if {$tied ne "NULL"} {
      sweep $tied
    }
  }
  incr joined
}
close $order
if {[llength $missing]} {
  error "reference: [llength $missing] scan flops of the start database are missing, such as [lindex $missing 0]"
}
puts "reference: $joined scan inputs and chain outputs joined as in the start database"

write_db $::env(STAGE_OUT)
