# Scan netlist with one chain cut
source [file join [file dirname [info script]] .. .. scripts netlist.tcl]

lassign $argv netlist_file model_folder chain output_file
if {$output_file eq ""} {
  puts stderr "usage: cut_chain.tcl NETLIST CELL_MODELS CHAIN OUTPUT"
  exit 2
}

puts "cut_chain: reading $netlist_file"
read_netlist $netlist_file [read_cell_outputs $model_folder]

# Follow a net through buffers and inverters to the one scan input it feeds
# Port buffers and hold buffers stand between the flops of a routed chain.
proc next_scan_flop {net} {
  global loads master pins
  set queue [list $net]
  set found {}
  while {[llength $queue]} {
    set queue [lassign $queue current]
    if {![info exists loads($current)]} {
      continue
    }
    foreach load $loads($current) {
      lassign $load instance pin
      if {$pin eq "SI" && [string match SDF* $master($instance)]} {
        lappend found $instance
      } elseif {$pin eq "A" && [regexp {^(BUF|HB[0-9]|INV|assign$)} $master($instance)]} {
        lappend queue [dict get $pins($instance) Y]
      }
    }
  }
  if {[llength $found] != 1} {
    puts stderr "cut_chain: FAIL net $net feeds [llength $found] scan inputs"
    exit 1
  }
  return [lindex $found 0]
}

# Take the second flop of the chain, so that the cut lies inside the chain
set first [next_scan_flop scan_in\[$chain\]]
set second [next_scan_flop [dict get $pins($first) QN]]
puts "cut_chain: chain $chain, tying the scan input of $second low"

# Rewrite that instance's scan input alone
set handle [open $netlist_file]
set text [read $handle]
close $handle
set escaped [expr {[regexp {^[A-Za-z_][A-Za-z0-9_$]*$} $second] ? " $second " : " \\$second "}]
set start [string first $escaped $text]
set end [string first ";" $text $start]
if {$start < 0 || $end < 0} {
  puts stderr "cut_chain: FAIL no statement for $second"
  exit 1
}
set statement [string range $text $start $end]
if {[regsub {\.SI\([^)]*\)} $statement ".SI(1'b0)" cut] != 1} {
  puts stderr "cut_chain: FAIL no scan input in the statement of $second"
  exit 1
}
set handle [open $output_file w]
puts -nonewline $handle [string replace $text $start $end $cut]
close $handle
puts "cut_chain: wrote $output_file"
