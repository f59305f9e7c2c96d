# Floorplan and scan target check
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_db $::env(STAGE_IN)
source $::env(FLOORPLAN_RECORD)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0
set checks 0
puts "check_floorplan: $::env(STAGE_IN)"

# Count one check and report it
proc expect {what ok detail} {
  incr ::checks
  if {$ok} {
    puts "  pass  $what: $detail"
  } else {
    puts "  FAIL  $what: $detail"
    incr ::failures
  }
}
proc um {value} {
  expr {$value / double($::dbu)}
}

# Core shape and starting utilization
set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set aspect [expr {$core_width / $core_height}]
expect "core aspect" [expr {abs($aspect - $::env(CORE_ASPECT)) <= 0.01}] \
  [format "%.3f width to height, target %s" $aspect $::env(CORE_ASPECT)]
set utilization [expr {100.0 * $synthesized_area / ($core_width * $core_height)}]
expect "starting utilization" [expr {abs($utilization - $::env(CORE_UTILIZATION)) <= 1.0 || $core_height <= $stack_height + 0.3}] \
  [format "%.1f%% of %.1f x %.1f um, target %s%% unless the macro stack of %.1f um sets the height" \
    $utilization $core_width $core_height $::env(CORE_UTILIZATION) $stack_height]

# Show the utilization of the cells in this database beside the starting one
# The target is the starting utilization, synthesized cells and macros over the
# core as the floorplan recorded them, so it is judged from that record on every
# database. Tree and hold buffers raise the cell area after the floorplan, and
# fillers and decaps cover every free site once routed, so this figure is only
# reported.
set cell_area 0.0
set physical 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    incr physical
    continue
  }
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
puts [format "  info  cell utilization: %.1f%% in this database, cells and macros without %d taps, fillers and decaps, not judged" \
  [expr {100.0 * $cell_area / ($core_width * $core_height)}] $physical]

# Threshold mix: SLVT at most 32% of the cells
# Taps, fillers and decaps carry no logic and are left out, so that fill does
# not dilute the share of a routed layout.
set counted 0
set slvt 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    continue
  }
  incr counted
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt
  }
}
set share [expr {100.0 * $slvt / $counted}]
expect "SLVT share" [expr {$share <= 32.0}] [format "%d of %d cells, %.1f%%, limit 32%%" $slvt $counted $share]

# Macros: orientation, north edge, band and halos
set band_top [expr {[$core yMin] + round($::env(BAND_HEIGHT) * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
expect "macro count" [expr {[llength $macros] == 10}] "[llength $macros] of 10"
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  expect "orientation of $name" [expr {[$inst getOrient] in {R0 MY}}] [$inst getOrient]
  expect "band below $name" [expr {[$box yMin] >= $band_top}] [format "lower edge at %.1f um" [um [expr {[$box yMin] - [$core yMin]}]]]
  if {[string match *u_cap* $name]} {
    expect "$name flush north" [expr {[$core yMax] - [$box yMax] < 0.27 * $dbu}] [format "%.2f um below the edge" [um [expr {[$core yMax] - [$box yMax]}]]]
  }
}

# Capture pairs face each other across a channel of 10 um or more
proc by_name {pattern} {
  foreach inst $::macros {
    if {[string match $pattern [$inst getName]]} {
      return $inst
    }
  }
  error "check_floorplan: no macro matches $pattern"
}
foreach {west east} {*u_cap0* *u_cap1* *u_cap2* *u_cap3* *u_fft_ws0* *u_fft_ws1* *u_prev0* *u_prev1*} {
  set left [by_name $west]
  set right [by_name $east]
  set channel [um [expr {[[$right getBBox] xMin] - [[$left getBBox] xMax]}]]
  expect "$west faces $east" [expr {[$left getOrient] eq "MY" && [$right getOrient] eq "R0" && $channel >= 10.0}] \
    [format "%s and %s across %.1f um" [$left getOrient] [$right getOrient] $channel]
}

# Keep-outs: no cell inside a macro's halo
set halo [expr {round($::env(MACRO_HALO) * $dbu) - 1}]
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
        [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
      incr intruders
    }
  }
}
expect "macro halos" [expr {$intruders == 0}] "$intruders cells within $::env(MACRO_HALO) um of a macro"

# Pass-through flops stay in the band
set outside 0
set count 0
foreach inst [$block getInsts] {
  if {[string match u_passthru.* [$inst getName]] && [string match SDF* [[$inst getMaster] getName]]} {
    incr count
    if {[[$inst getBBox] yMax] > $band_top} {
      incr outside
    }
  }
}
expect "pass-through flops in the band" [expr {$count == 1200 && $outside == 0}] "$count flops, $outside above the band"

# Pins by edge and layer
set die [$block getDieArea]
set cap_bottom [[[by_name *u_cap0*] getBBox] yMin]
proc edge_of {bterm} {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set die $::die
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distances [list [list north [expr {[$die yMax] - $y}]] [list south [expr {$y - [$die yMin]}]] \
    [list west [expr {$x - [$die xMin]}]] [list east [expr {[$die xMax] - $x}]]]
  list [lindex [lsort -integer -index 1 $distances] 0 0] [[$box getTechLayer] getName] $y
}
set rules {
  {smp_* north {M5}} {clk_dsp north {M5}} {rst_dsp_n north {M5}}
  {sb_* south {M5}} {reg_* south {M5}} {clk_noc south {M5}} {clk_reg south {M5}} {scan_clk south {M5}}
  {rst_noc_n south {M5}} {rst_reg_n south {M5}} {test_mode south {M5}} {scan_en south {M5}} {scan_in* south {M5}} {scan_out* south {M5}}
  {pt_we_in* west {M4 M6}} {pt_ew_out* west {M4 M6}} {pt_we_out* east {M4 M6}} {pt_ew_in* east {M4 M6}}
}
set misplaced {}
set layers {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  lassign [edge_of $bterm] edge layer y
  foreach rule $rules {
    lassign $rule pattern side allowed
    if {[string match $pattern $name]} {
      if {$edge ne $side || $layer ni $allowed || ($side in {west east} && $y > $cap_bottom)} {
        lappend misplaced "$name ($edge $layer)"
      }
      dict incr layers $layer
      break
    }
  }
}
expect "pin sides and layers" [expr {[llength $misplaced] == 0}] \
  "[llength [$block getBTerms]] pins on [dict keys $layers], misplaced: [lrange $misplaced 0 4]"

# Routing layers: signals on M2 to M7, M8 and M9 for power only
expect "signal layers" [expr {$::env(SIGNAL_LAYERS) eq "M2-M7"}] "$::env(SIGNAL_LAYERS)"
set supply_layers {}
set high_pins {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          continue
        }
        dict incr supply_layers [[$box getTechLayer] getName]
      }
    }
  } else {
    foreach bterm [$net getBTerms] {
      set layer [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer]
      if {[$layer getRoutingLevel] > 7} {
        lappend high_pins "[$bterm getName] on [$layer getName]"
      }
    }
  }
}
set grid_layers [lmap layer {M1 M2 M5 M8 M9} {expr {[dict exists $supply_layers $layer] ? [continue] : $layer}}]
expect "supply grid" [expr {![llength $grid_layers] && ![llength $high_pins]}] \
  "supply shapes on [lsort [dict keys $supply_layers]], missing on [list $grid_layers], signal pins above M7: [list $high_pins]"

# Signal wires and vias of a routed layout stay on M7 and below
# A placed layout has no wires yet, and the routed check requires them.
set wire_layers {}
set high_shapes 0
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  $shapes begin [$net getWire]
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set layer [$via getTopLayer]
    } else {
      set layer [$shape getTechLayer]
    }
    dict incr wire_layers [$layer getName]
    if {[$layer getRoutingLevel] > 7} {
      incr high_shapes
    }
  }
}
set routed [expr {[info exists ::env(FLOORPLAN_ROUTED)] && $::env(FLOORPLAN_ROUTED)}]
if {[dict size $wire_layers]} {
  expect "signal wires" [expr {$high_shapes == 0}] "shapes and vias on [lsort [dict keys $wire_layers]], $high_shapes above M7"
} elseif {$routed} {
  expect "signal wires" 0 "none in a database that should be routed"
}

# Scan chains: trace each from scan_in to scan_out
proc clock_port {term} {
  while {1} {
    set net [$term getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set inst ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set inst [$candidate getInst]
      }
    }
    if {$inst eq ""} {
      return ""
    }
    switch -glob [[$inst getMaster] getName] {
      ICG* {set term [$inst findITerm CLK]}
      AO22* {set term [$inst findITerm A1]}
      default {set term [$inst findITerm A]}
    }
  }
}
proc next_flop {net} {
  set found {}
  foreach term [$net getITerms] {
    set inst [$term getInst]
    if {![$term isInputSignal]} {
      continue
    }
    if {[[$term getMTerm] getName] eq "SI"} {
      lappend found $inst
    } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      set output [[lindex [lmap pin [$inst getITerms] {expr {[$pin isOutputSignal] ? $pin : [continue]}}] 0] getNet]
      if {$output ne "NULL"} {
        lappend found {*}[next_flop $output]
      }
    }
  }
  return $found
}
proc reaches {net target} {
  if {$net eq $target} {
    return 1
  }
  foreach term [$net getITerms] {
    set inst [$term getInst]
    if {[$term isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL" && [reaches [$pin getNet] $target]} {
          return 1
        }
      }
    }
  }
  return 0
}
set chained {}
set per_domain {}
set chain_faults {}
for {set index 0} {$index < 16} {incr index} {
  set net [[$block findBTerm scan_in\[$index\]] getNet]
  set domains {}
  set length 0
  set last ""
  while {1} {
    set next [next_flop $net]
    if {[llength $next] > 1} {
      lappend chain_faults "chain $index forks"
      break
    }
    if {![llength $next]} {
      break
    }
    set last [lindex $next 0]
    if {[dict exists $chained [$last getName]]} {
      lappend chain_faults "chain $index loops"
      break
    }
    dict set chained [$last getName] $index
    dict set domains [clock_port [$last findITerm CLK]] 1
    incr length
    set net [[$last findITerm QN] getNet]
  }
  set out [[$block findBTerm scan_out\[$index\]] getNet]
  if {$last eq "" || ![reaches $net $out]} {
    lappend chain_faults "chain $index does not reach scan_out\[$index\]"
  } elseif {[regexp {sync.*stage\\?\[0\\?\]} [$last getName]]} {
    lappend chain_faults "chain $index ends on the synchronizer stage [$last getName]"
  }
  if {[dict size $domains] != 1} {
    lappend chain_faults "chain $index spans [dict keys $domains]"
  }
  dict lappend per_domain [lindex [dict keys $domains] 0] $length
}
set loose 0
set controllers 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master] && ![dict exists $chained [$inst getName]]} {
    incr loose
  }
  if {[string match u_occ_* [$inst getName]] && [string match SDF* $master]} {
    incr controllers
  }
}
set counts [lmap {domain lengths} $per_domain {format "%s %d chains (%s flops)" $domain [llength $lengths] [join $lengths /]}]
expect "scan chains" [expr {![llength $chain_faults] && $loose == 0 && $controllers == 0 &&
  [llength [dict get $per_domain clk_dsp]] == 12 && [llength [dict get $per_domain clk_noc]] == 3 && [llength [dict get $per_domain clk_reg]] == 1}] \
  "[join $counts {, }]; $loose scan flops off the chains, $controllers in the controllers; [lrange $chain_faults 0 3]"

# Scan enable reaches the scan flops through a buffer tree
set fanout [llength [[$block findNet scan_en] getITerms]]
expect "scan enable tree" [expr {$fanout <= 64}] "scan_en drives $fanout pins directly"

puts "check_floorplan: $checks checks, $failures failed"
if {$failures} {
  exit 1
}
