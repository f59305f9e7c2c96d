# Scan chains traced through a netlist
source [file join [file dirname [info script]] netlist.tcl]

lassign $argv netlist_file model_folder chain_count stitch_log output_file
if {$output_file eq ""} {
  puts stderr "usage: scan_chains.tcl NETLIST CELL_MODELS CHAIN_COUNT STITCH_LOG OUTPUT"
  exit 2
}

proc fail {message} {
  puts stderr "scan_chains: FAIL $message"
  exit 1
}

puts "scan_chains: reading $netlist_file"
read_netlist $netlist_file [read_cell_outputs $model_folder]

# Follow a net through buffers and inverters to its scan inputs and ports
# Returns a list of {kind name inversions}, kind being SI or port.
proc scan_reach {net} {
  global loads
  set found {}
  set queue [list [list $net 0]]
  set visited [dict create $net 1]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry current inversions
    if {[string match scan_out\\\[*\\\] $current]} {
      lappend found [list port $current $inversions]
    }
    if {![info exists loads($current)]} {
      continue
    }
    foreach load $loads($current) {
      lassign $load instance pin
      set cell $::master($instance)
      if {$pin eq "SI" && [string match SDF* $cell]} {
        lappend found [list SI $instance $inversions]
      } elseif {[regexp {^(BUF|HB[0-9]|INV|CKINV|assign$)} $cell] && $pin eq "A"} {
        set next [dict get $::pins($instance) Y]
        set step [expr {[string match *INV* $cell] ? 1 : 0}]
        if {![dict exists $visited $next]} {
          dict set visited $next 1
          lappend queue [list $next [expr {$inversions + $step}]]
        }
      }
    }
  }
  return $found
}

# Trace a clock pin back through the tree, gates and the test mux to its port
# The mux's A1 input carries the functional clock.
proc clock_domain {net} {
  global ports drivers master pins
  for {set depth 0} {$depth < 100} {incr depth} {
    if {[info exists ports($net)]} {
      return $net
    }
    if {![info exists drivers($net)]} {
      return "undriven"
    }
    lassign [lindex $drivers($net) 0] instance
    set cell $master($instance)
    switch -glob $cell {
      ICG* {set net [dict get $pins($instance) CLK]}
      AO22* {set net [dict get $pins($instance) A1]}
      default {
        if {![dict exists $pins($instance) A]} {
          return "unknown ($cell)"
        }
        set net [dict get $pins($instance) A]
      }
    }
  }
  return "too deep"
}

# Walk each chain from scan_in to scan_out
set chains {}
set scan_flops 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net scan_in\[$chain\]
  if {![info exists ports($net)]} {
    fail "no port $net"
  }
  set length 0
  set inversions 0
  set domains {}
  while {1} {
    set reached [scan_reach $net]
    set inputs [lsearch -all -inline -index 0 $reached SI]
    set outputs [lsearch -all -inline -index 0 $reached port]
    if {[llength $inputs] == 0 && [llength $outputs] == 1} {
      lassign [lindex $outputs 0] kind port steps
      if {$port ne "scan_out\[$chain\]"} {
        fail "chain $chain ends at $port"
      }
      incr inversions $steps
      break
    }
    if {[llength $inputs] != 1 || [llength $outputs] != 0} {
      fail "chain $chain branches or breaks after $length flops at net $net: $reached"
    }
    lassign [lindex $inputs 0] kind flop steps
    incr inversions $steps
    incr length
    incr inversions
    dict set domains [clock_domain [dict get $pins($flop) CLK]] 1
    set net [dict get $pins($flop) QN]
    if {$length > 100000} {
      fail "chain $chain loops"
    }
  }
  if {[dict size $domains] != 1} {
    fail "chain $chain crosses domains: [dict keys $domains]"
  }
  lappend chains [list $chain [dict keys $domains] $length [expr {$inversions % 2}]]
  incr scan_flops $length
}

# Every scan flop must sit on a chain
set total 0
foreach instance [array names master] {
  if {[string match SDF* $master($instance)]} {
    incr total
  }
}
if {$total != $scan_flops} {
  fail "$total scan flops in the netlist, $scan_flops on the chains"
}

# Compare with the chains that the stitch reported
if {![file readable $stitch_log]} {
  fail "cannot read the stitch record $stitch_log"
}
set handle [open $stitch_log]
set record [read $handle]
close $handle
if {![regexp {scan stitch: chains ([^\n]*)} $record -> stitched]} {
  fail "no chain list in $stitch_log"
}
foreach entry $stitched {
  lassign [split $entry :] chain domain length
  dict set planned $chain [list $domain $length]
}
set mismatches 0
foreach entry $chains {
  lassign $entry chain domain length inverted
  if {![dict exists $planned $chain] || [dict get $planned $chain] ne [list $domain $length]} {
    puts "scan_chains: chain $chain is $domain with $length flops, the stitch gave [expr {[dict exists $planned $chain] ? [dict get $planned $chain] : {nothing}}]"
    incr mismatches
  }
}
if {$mismatches} {
  fail "$mismatches chains differ from the stitch record"
}

# Write one line a chain for the bench
set handle [open $output_file w]
puts "scan_chains: chain domain length inverted"
foreach entry $chains {
  lassign $entry chain domain length inverted
  puts $handle "$chain $length $inverted $domain"
  puts [format "scan_chains: %5d %-8s %6d %8d" $chain $domain $length $inverted]
}
close $handle
puts "scan_chains: $scan_flops scan flops on $chain_count chains, wrote $output_file"
