# New scan flops stitched into the nearest chain
source flow/setup.tcl

# Trace a clock pin back through buffers, gates and muxes to its port
proc clock_port {term} {
  while {1} {
    set net [$term getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    switch -glob [[$inst getMaster] getName] {
      ICG* {set term [$inst findITerm CLK]}
      AO22* {set term [$inst findITerm A1]}
      default {set term [$inst findITerm A]}
    }
    if {$term eq "NULL"} {
      return ""
    }
  }
}

# Follow a net through buffers and inverters to the scan input or chain output it reaches
proc next_in_chain {net} {
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        return [list port $bterm]
      }
    }
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} {
        continue
      }
      set inst [$term getInst]
      set master [[$inst getMaster] getName]
      set pin [[$term getMTerm] getName]
      if {[string match SDF* $master] && $pin eq "SI"} {
        return [list flop $inst]
      }
      if {[regexp {^(BUF|INV|HB)} $master] && $pin eq "A"} {
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
  error "scan stitch: the chain breaks at [$net getName]"
}

# Walk every chain from its scan input to its scan output
proc walk_chains {} {
  set chains {}
  set chain 0
  foreach entry $::env(SCAN_CHAINS) {
    lassign [split $entry :] domain count
    for {set part 0} {$part < $count} {incr part} {
      set flops {}
      set net [[$::block findBTerm scan_in\[$chain\]] getNet]
      while {1} {
        lassign [next_in_chain $net] kind object
        if {$kind eq "port"} {
          if {[$object getName] ne "scan_out\[$chain\]"} {
            error "scan stitch: chain $chain ends at [$object getName]"
          }
          break
        }
        lappend flops $object
        set net [[$object findITerm QN] getNet]
      }
      lappend chains [list $chain $domain $flops]
      incr chain
    }
  }
  return $chains
}

# Collect the scan flops that no chain reaches yet
set loose {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
    lappend loose $inst
  }
}
set chains [walk_chains]
set before [lmap chain $chains {llength [lindex $chain 2]}]

# Put each loose flop ahead of the nearest flop of a chain of its domain
# A synchronizer's later stages are passed over, so that its stages stay next to each other.
set members {}
foreach chain $chains {
  lassign $chain index domain flops
  foreach flop $flops {
    lappend members [list $flop $index $domain]
  }
}
foreach inst $loose {
  set domain [clock_port [$inst findITerm CLK]]
  lassign [$inst getLocation] x y
  set best ""
  foreach member $members {
    lassign $member flop index flop_domain
    if {$flop_domain ne $domain || [regexp {sync[^.]*\.stage\\?\[[1-9][0-9]*\\?\]} [$flop getName]]} {
      continue
    }
    lassign [$flop getLocation] flop_x flop_y
    set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $flop
      set best_chain $index
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "scan stitch: no chain of '$domain' for [$inst getName]"
  }
  set input [$best findITerm SI]
  set net [$input getNet]
  $input disconnect
  [$inst findITerm SI] connect $net
  set output [$inst findITerm QN]
  if {[$output getNet] eq "NULL"} {
    $output connect [odb::dbNet_create $block "scan_link_[$inst getId]"]
  }
  $input connect [$output getNet]
  [$inst findITerm SE] connect [[$best findITerm SE] getNet]
  lappend members [list $inst $best_chain $domain]
  puts [format "scan stitch: [$inst getName] into chain %d ahead of [$best getName], %.1f um away" $best_chain [expr {$best_distance / double($dbu)}]]
}

# Walk the chains again and record their lengths as the flow's stitch does
set lengths {}
set index 0
foreach chain [walk_chains] {
  lassign $chain number domain flops
  set added [expr {[llength $flops] - [lindex $before $index]}]
  lappend lengths [format "%d:%s:%d" $number $domain [llength $flops]]
  if {$added} {
    puts "scan stitch: chain $number of $domain has $added more flops"
  }
  incr index
}
puts "scan stitch: chains [join $lengths { }]"

write_db $::env(STAGE_OUT)
