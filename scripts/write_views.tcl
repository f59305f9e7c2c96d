# Hand-off views of the block
set view $::env(VIEW)
set out $::env(VIEW_OUT)
set corner [expr {[info exists ::env(VIEW_CORNER)] ? $::env(VIEW_CORNER) : "ss"}]
set libraries [expr {$corner eq "ss" ? $::env(SLOW_LIBS) : $::env(FAST_LIBS)}]

# Read the kit at one corner and the database
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib [concat $libraries $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_db $::env(VIEWS_DB)
if {[info exists ::env(PNR_HOOKS)]} {
  source $::env(PNR_HOOKS)
}
set block [ord::get_db_block]
puts "write_views: $view view of $::env(VIEWS_DB)"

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
  timing {
    set ::clock_tree_built 1
    read_sdc $::env(VIEW_SDC)
    set_propagated_clock [all_clocks]

    # Extract once routed and hand the SPEF over too, else take the placement estimate
    set routed 0
    foreach net [$block getNets] {
      if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
        set routed 1
        break
      }
    }
    set spef $::env(VIEW_SPEF)
    file delete $spef
    if {$routed} {
      define_process_corner -ext_model_index 0 X
      extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
      write_spef $spef.tmp
      read_spef $spef.tmp
      file rename -force $spef.tmp $spef
      puts "write_views: extracted parasitics in $spef"
    } else {
      source $::env(PLATFORM_DIR)/setRC.tcl
      set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
      set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
      estimate_parasitics -placement
      puts "write_views: not routed, so the model takes the placement estimate and no SPEF is written"
    }

    write_timing_model -library_name $::env(TOP)_$corner -cell_name $::env(TOP) $out
  }
  default {
    error "write_views: no view named $view"
  }
}
puts "write_views: $view view written"
