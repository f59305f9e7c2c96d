# Pass-through pin orders for the neighbours
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_db $::env(VIEWS_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set failures {}
puts "pin_order: reading $::env(VIEWS_DB)"

# Find the edge, layer and height of every pass-through pin
set pins [dict create west {} east {}]
set placed [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match pt_* $name]} {
    continue
  }
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes $box
    }
  }
  if {[llength $shapes] != 1} {
    lappend failures "$name has [llength $shapes] shapes"
    continue
  }
  set box [lindex $shapes 0]
  if {[$box xMin] == [$die xMin]} {
    set edge west
  } elseif {[$box xMax] == [$die xMax]} {
    set edge east
  } else {
    lappend failures "$name is on neither the west nor the east edge"
    continue
  }
  set layer [[$box getTechLayer] getName]
  set height [expr {(([$box yMin] + [$box yMax]) / 2.0 - [$die yMin]) / $dbu}]
  dict lappend pins $edge [list $name $layer $height]
  dict set placed $name [list $edge $layer $height]
}

# Check that every bit leaves at the height and on the layer where it enters
set expected {pt_we_in west pt_we_out east pt_ew_in east pt_ew_out west}
set partners {pt_we_in pt_we_out pt_ew_in pt_ew_out}
set bits 0
foreach name [dict keys $placed] {
  regexp {^(pt_[a-z]+_[a-z]+)\[(\d+)\]$} $name -> bus bit
  if {[dict get $expected $bus] ne [lindex [dict get $placed $name] 0]} {
    lappend failures "$name is on the [lindex [dict get $placed $name] 0] edge"
  }
  if {[string match *_in $bus]} {
    incr bits
    set partner [string map {_in _out} $bus]\[$bit\]
    if {![dict exists $placed $partner]} {
      lappend failures "$name has no $partner"
    } elseif {[lrange [dict get $placed $name] 1 2] ne [lrange [dict get $placed $partner] 1 2]} {
      lappend failures "$name at [lrange [dict get $placed $name] 1 2] and $partner at [lrange [dict get $placed $partner] 1 2] differ"
    }
  }
}
if {$bits == 0} {
  lappend failures "no pass-through pins in $::env(VIEWS_DB)"
}

# Write each edge from south to north
foreach edge {west east} {
  set file $::env(PIN_ORDER_DIR)/${edge}_pins.csv
  set channel [open $file.tmp w]
  puts $channel "# Written by scripts/pin_order.tcl (make pin-order) from the routed database, do not edit"
  puts $channel "order,pin,layer,height_um"
  set order 0
  foreach pin [lsort -real -index 2 [lsort -index 1 [dict get $pins $edge]]] {
    lassign $pin name layer height
    puts $channel [format "%d,%s,%s,%.3f" $order $name $layer $height]
    incr order
  }
  close $channel
  file rename -force $file.tmp $file
  puts "pin_order: $order pins on the $edge edge in $file"
}

if {[llength $failures]} {
  puts "pin_order: [join $failures "\npin_order: "]"
  puts "pin_order: FAIL [llength $failures] faults in the pass-through pins"
  exit 1
}
puts "pin_order: PASS $bits bits leave at the height and on the layer where they enter"
