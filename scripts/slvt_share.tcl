# SLVT share of the cells in a netlist
source [file join [file dirname [info script]] netlist.tcl]

lassign $argv netlist_file limit
if {$limit eq ""} {
  puts stderr "usage: slvt_share.tcl NETLIST LIMIT_PERCENT"
  exit 2
}

puts "slvt_share: reading $netlist_file"
read_netlist $netlist_file {}

# Count the kit's cells by threshold flavour, leaving out macros
# Taps, fillers and decaps carry no logic and are left out too, so that a
# layout full of filler does not hide its SLVT logic.
set count [dict create R 0 L 0 SL 0]
set macros 0
set physical 0
foreach instance [array names master] {
  set cell $master($instance)
  if {$cell eq "assign"} {
    continue
  }
  if {![regexp {_ASAP7_75t_(R|L|SL)$} $cell -> flavour]} {
    incr macros
    continue
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $cell]} {
    incr physical
    continue
  }
  dict incr count $flavour
}
set total [expr {[dict get $count R] + [dict get $count L] + [dict get $count SL]}]
if {$total == 0} {
  puts "slvt_share: FAIL no kit cells in $netlist_file"
  exit 1
}

puts "slvt_share: flavour  cells  share"
foreach {flavour name} {R RVT L LVT SL SLVT} {
  puts [format "slvt_share: %-7s %6d  %5.1f%%" $name [dict get $count $flavour] [expr {100.0 * [dict get $count $flavour] / $total}]]
}
puts "slvt_share: $total cells counted, $macros macros and $physical physical cells left out"

set share [expr {100.0 * [dict get $count SL] / $total}]
if {$share > $limit} {
  puts [format "slvt_share: FAIL %.1f%% SLVT cells, above the specification's %s%%" $share $limit]
  exit 1
}
puts [format "slvt_share: PASS %.1f%% SLVT cells, within the specification's %s%%" $share $limit]
