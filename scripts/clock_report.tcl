# Clock skew and insertion delay

set modes {func capture}
set corners {ss ff}
set clocks {clk_dsp clk_noc}
set controllers {clk_dsp u_occ_dsp clk_noc u_occ_noc}

# Measure one mode at one corner inside a layout session
proc measure {} {
  global controllers clocks
  set mode $::env(CLOCK_MODE)
  set corner $::env(CLOCK_CORNER)
  set libraries [expr {$corner eq "ss" ? $::env(SLOW_LIBS) : $::env(FAST_LIBS)}]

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
  set ::clock_tree_built 1
  read_sdc constraints/$mode.sdc
  set_propagated_clock [all_clocks]

  # Time the tree without the derates, which belong to the timing checks and not to the tree
  unset_timing_derate

  # Take extracted parasitics once routed, the placement estimate before
  set block [ord::get_db_block]
  set routed 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  if {$routed} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
    set parasitics extracted
  } else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
    set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
    estimate_parasitics -placement
    set parasitics placement
  }

  # Collect the register clock pins and the SRAMs' clock pins
  set sinks [dict create]
  foreach pin [get_pins -hierarchical -filter "is_register_clock==1" *] {
    dict set sinks [get_property $pin full_name] $pin
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach term [$inst getITerms] {
      if {[[$term getMTerm] getSigType] eq "CLOCK"} {
        set name "[$inst getName]/[[$term getMTerm] getName]"
        dict set sinks $name [get_pins $name]
      }
    }
  }

  foreach clock $clocks {
    set count 0
    set earliest ""
    set latest ""
    set unclocked 0
    dict for {name pin} $sinks {
      set names [lmap found [get_property $pin clocks] {get_property $found name}]
      if {$clock ni $names} {
        continue
      }
      set late [get_property $pin arrival_max_rise]
      set early [get_property $pin arrival_min_rise]
      if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6 || abs($early) > 1e6} {
        incr unclocked
        continue
      }
      incr count
      if {$earliest eq "" || $early < [lindex $earliest 0]} {
        set earliest [list $early $name]
      }
      if {$latest eq "" || $late > [lindex $latest 0]} {
        set latest [list $late $name]
      }
    }
    if {$unclocked || $count == 0} {
      puts "clock_report: $mode $corner $clock has $count timed sinks and $unclocked without a rising arrival"
      continue
    }

    set controller [dict get $controllers $clock]
    set gate_in [get_property [get_pins $controller.u_gate.u_cell/CLK] arrival_max_rise]
    set mux_out [get_property [get_pins $controller.u_mux.u_mux/Y] arrival_max_rise]
    puts "clock_report: $mode $corner $clock earliest [format %.1f [lindex $earliest 0]] at [lindex $earliest 1]"
    puts "clock_report: $mode $corner $clock latest [format %.1f [lindex $latest 0]] at [lindex $latest 1]"
    puts [format "clock_report: row %s %s %s %d %.1f %.1f %.1f %s" $mode $corner $clock $count \
      [lindex $earliest 0] [lindex $latest 0] [expr {$mux_out - $gate_in}] $parasitics]
  }
}

# Judge the rows of every mode and corner
proc judge {arguments} {
  global modes corners clocks

  # Read the bounds, the specification's unless given
  set bounds {skew 80 insertion 350 controller 50 tree 270}
  foreach {option value} $arguments {
    set key [string trimleft $option -]
    if {![dict exists $bounds $key] || ![string is double -strict $value]} {
      puts stderr "usage: clock_report.tcl \[--skew PS\] \[--insertion PS\] \[--controller PS\] \[--tree PS\]"
      exit 2
    }
    dict set bounds $key $value
  }

  set database $::env(VIEWS_DB)
  set logs $::env(CLOCK_LOGS)
  file mkdir $logs
  set failures {}
  if {![file exists $database]} {
    puts "clock_report: FAIL no database at $database"
    exit 1
  }
  puts "clock_report: $database"

  # Run a session for every mode and corner
  set rows [dict create]
  foreach mode $modes {
    foreach corner $corners {
      set log $logs/${mode}_$corner.log
      puts "clock_report: measuring $mode at $corner, log in $log"
      set ::env(CLOCK_MODE) $mode
      set ::env(CLOCK_CORNER) $corner
      if {[catch {exec {*}$::env(CLOCK_TOOL) [info script] > $log 2>@1}]} {
        lappend failures "$mode $corner: the session failed, see $log"
      }
      set channel [open $log]
      foreach line [split [read $channel] \n] {
        if {[regexp {^clock_report: row (\S+) (\S+) (\S+) (\d+) (\S+) (\S+) (\S+) (\S+)$} $line -> row_mode row_corner clock count earliest latest controller parasitics]} {
          dict set rows $row_mode $row_corner $clock [list $count $earliest $latest $controller $parasitics]
        }
      }
      close $channel
    }
  }

  # Print the table and judge each row against the bounds
  puts ""
  puts [format "%-8s %-7s %-6s %6s %6s %9s %10s %6s %s" clock mode corner sinks skew insertion controller tree parasitics]
  foreach clock $clocks {
    foreach mode $modes {
      foreach corner $corners {
        if {![dict exists $rows $mode $corner $clock]} {
          lappend failures "$clock $mode $corner: no figures in $logs/${mode}_$corner.log"
          puts [format "%-8s %-7s %-6s %s" $clock $mode $corner "no figures"]
          continue
        }
        lassign [dict get $rows $mode $corner $clock] count earliest latest controller parasitics

        # Take skew from the earliest early arrival to the latest late one, as the timer's latency report does
        set figures [dict create \
          skew [expr {$latest - $earliest}] \
          insertion $latest \
          controller $controller \
          tree [expr {$latest - $controller}]]
        puts [format "%-8s %-7s %-6s %6d %6.1f %9.1f %10.1f %6.1f %s" $clock $mode $corner $count \
          [dict get $figures skew] [dict get $figures insertion] [dict get $figures controller] [dict get $figures tree] $parasitics]
        dict for {key value} $figures {
          if {$value > [dict get $bounds $key]} {
            lappend failures [format "%s %s %s: %s %.1f ps, above %s ps" $clock $mode $corner $key $value [dict get $bounds $key]]
          }
        }
      }
    }
  }
  puts ""

  if {[llength $failures]} {
    foreach failure $failures {
      puts "clock_report: $failure"
    }
    puts "clock_report: FAIL [llength $failures] misses against skew [dict get $bounds skew], insertion [dict get $bounds insertion], controller [dict get $bounds controller] and tree [dict get $bounds tree] ps"
    exit 1
  }
  puts "clock_report: PASS skew within [dict get $bounds skew] ps, insertion within [dict get $bounds insertion] ps, controller within [dict get $bounds controller] ps and pin wire and tree within [dict get $bounds tree] ps"
}

# Measure when the layout tool runs this file, else run it once a mode and corner
# The sessions print their figures as rows, which tclsh then judges, so that
# every mode and corner is read in a session of its own.
if {[info commands read_db] ne ""} {
  measure
} else {
  judge $argv
}
