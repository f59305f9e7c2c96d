# Hand-off views of the block
set view $::env(VIEW)
set out $::env(VIEW_OUT)
set corner [expr {[info exists ::env(VIEW_CORNER)] ? $::env(VIEW_CORNER) : "ss"}]

# Read the kit, at one corner or, for the constraints, at both
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
if {$view eq "constraints"} {
  define_corners ss ff
  foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
    read_liberty -corner ss $lib
  }
  foreach lib [concat $::env(FAST_LIBS) $::env(MACRO_LIBS)] {
    read_liberty -corner ff $lib
  }
} else {
  foreach lib [concat [expr {$corner eq "ss" ? $::env(SLOW_LIBS) : $::env(FAST_LIBS)}] $::env(MACRO_LIBS)] {
    read_liberty $lib
  }
}

# Read the database
read_db $::env(VIEWS_DB)
if {[info exists ::env(PNR_HOOKS)]} {
  source $::env(PNR_HOOKS)
}
set block [ord::get_db_block]
set database [file tail $::env(VIEWS_DB)]
puts "write_views: $view view of $::env(VIEWS_DB)"

# Views other than the abstract and the netlist need the routed wires
proc require_routing {block} {
  foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
      return
    }
  }
  error "write_views: $::env(VIEWS_DB) is not routed, and the hand-off views come from the routed block"
}

switch $view {
  abstract {
    # Write the abstract with every used layer blocked over the block
    write_abstract_lef -bloat_occupied_layers $out.full

    # Take the blockage off M9, whose only shapes are the supply pins, so that the SoC's grid can land on them
    set channel [open $out.full]
    set text [read $channel]
    close $channel
    if {[regsub {\n    LAYER M9 ;\n     RECT [^\n]* ;(\n  END\n)} $text {\1} text] != 1} {
      error "write_views: no single M9 blockage in the abstract"
    }
    set channel [open $out w]
    puts -nonewline $channel $text
    close $channel
    file delete $out.full
  }
  netlist {
    # Leave out taps, fillers and decaps, which carry no logic
    write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out
  }
  parasitics {
    # Extract the routed wires with the kit's rules, which are the same at every corner
    require_routing $block
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $out
  }
  timing {
    require_routing $block
    read_spef $::env(VIEW_SPEF)
    set ::clock_tree_built 1
    read_sdc $::env(VIEW_SDC)
    set_propagated_clock [all_clocks]
    write_timing_model -library_name $::env(TOP)_$corner -cell_name $::env(TOP) $out
  }
  constraints {
    # Resolve the port budgets on the built trees, at both corners at once,
    # so that the reference register lies near the mean arrival at each
    require_routing $block
    read_spef -corner ss $::env(VIEW_SPEF_SS)
    read_spef -corner ff $::env(VIEW_SPEF_FF)
    set ::clock_tree_built 1
    set mode $::env(VIEW_MODE)
    read_sdc constraints/$mode.sdc
    write_sdc -digits 4 $out.written

    # Drop the slow library's name from the drivers, so that the file reads at either corner alone
    set channel [open $out.written]
    set text [read $channel]
    close $channel
    file delete $out.written
    set dropped [regsub -all {(set_driving_cell) -library \S+ } $text {\1 } text]
    puts "write_views: library name taken off $dropped driving cells"
    set forbidden [list /opt/signoff build/]
    if {[file type build] eq "link"} {
      lappend forbidden [file readlink build]
    }
    foreach path $forbidden {
      if {[string first $path $text] >= 0} {
        error "write_views: the written constraints still hold '$path'"
      }
    }
    if {[regexp -line {^\s*source\M} $text]} {
      error "write_views: the written constraints still source a file"
    }
    set channel [open $out w]
    puts $channel "# chennai_ofdm $mode mode: constraints/$mode.sdc with every port budget resolved on $database"
    puts $channel "# Times are in ps and capacitances in fF, the units of the kit's Liberty."
    puts -nonewline $channel $text
    close $channel
  }
  default {
    error "write_views: no view named $view"
  }
}
puts "write_views: $view view written"
