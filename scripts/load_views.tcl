# Hand-off views read back

set modes {func shift capture}
set corners {ss ff}

# Allow the hand-off and the source constraints to differ by 5 ps at a port
# The hand-off file names one reference register for both corners, and the
# source file picks the one nearest the mean at the corner that is timed.
set tolerance 5
set interfaces {
  samples_in {smp_valid* smp_i* smp_q*}
  passthru_in {pt_we_in* pt_ew_in*}
  passthru_out {pt_we_out* pt_ew_out*}
  softbit_in {sb_ready}
  softbit_out {sb_data* sb_first sb_valid}
  register_in {reg_req reg_we reg_addr* reg_wdata*}
  register_out {reg_ack reg_rdata*}
}

# Worst setup and hold slack over the ports of each interface, as rows for the judge
proc report_interfaces {kind mode corner} {
  global interfaces
  foreach {name patterns} $interfaces {
    set worst {max none min none}
    foreach port [get_ports $patterns] {
      foreach side {max min} {
        set slack [get_property $port slack_$side]
        if {![string is double -strict $slack] || abs($slack) > 1e6} {
          continue
        }
        if {[dict get $worst $side] eq "none" || $slack < [dict get $worst $side]} {
          dict set worst $side $slack
        }
      }
    }
    puts "load_views: port $kind $mode $corner $name [dict get $worst max] [dict get $worst min]"
  }
}

# Time the final netlist with one mode's constraints at one corner
proc load_netlist {} {
  set mode $::env(LOAD_MODE)
  set corner $::env(LOAD_CORNER)
  set views $::env(VIEWS)
  set libraries [expr {$corner eq "ss" ? $::env(SLOW_LIBS) : $::env(FAST_LIBS)}]
  foreach lib [concat $libraries $::env(MACRO_LIBS)] {
    read_liberty $lib
  }
  read_verilog $views/$::env(TOP).v
  link_design $::env(TOP)
  read_spef $views/$::env(TOP)_$corner.spef

  # Read the hand-off constraints, or the source ones that they were written from
  if {$::env(LOAD_SOURCE) eq "handoff"} {
    set sdc $::env(LOAD_SDC_DIR)/$mode.sdc
  } else {
    set ::clock_tree_built 1
    set sdc constraints/$mode.sdc
  }
  puts "load_views: reading $sdc"
  read_sdc $sdc
  puts "load_views: read $sdc"

  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  puts "load_views: slack $::env(LOAD_SOURCE) $mode $corner $setup $hold"

  # Give the mean arrival at the registers that the source constraints count the port budgets from
  if {[info commands mean_clock_arrival] ne ""} {
    foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
      puts "load_views: mean $mode $corner $clock [mean_clock_arrival $clock]"
    }
  }
  if {$mode eq "func"} {
    report_interfaces $::env(LOAD_SOURCE) $mode $corner
  }
}

# Time a wrapper around the block's abstract and timing model with the hand-off clocks and budgets
proc load_model {} {
  set corner $::env(LOAD_CORNER)
  set views $::env(VIEWS)
  set top $::env(TOP)
  puts "load_views: reading the abstract and the $corner model"
  read_lef $::env(TECH_LEF)
  read_lef $views/$top.lef
  read_liberty $views/${top}_$corner.lib
  puts "load_views: read the abstract and the $corner model"

  # Compare the abstract's signal pins with the model's
  set master [[ord::get_db] findMaster $top]
  if {$master eq "NULL"} {
    error "load_views: no macro $top in $views/$top.lef"
  }
  set lef_pins {}
  set directions [dict create]
  foreach term [$master getMTerms] {
    if {[$term getSigType] in {POWER GROUND}} {
      continue
    }
    lappend lef_pins [$term getName]
    dict set directions [$term getName] [string tolower [$term getIoType]]
  }
  set model_pins [lmap pin [get_lib_pins */$top/*] {get_name $pin}]
  set missing [llength [lmap pin $lef_pins {if {$pin in $model_pins} continue; set pin}]]
  set extra [llength [lmap pin $model_pins {if {$pin in $lef_pins} continue; set pin}]]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  puts [format "load_views: abstract %s %.3f %.3f %d %d %d %d" $corner \
    [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}] \
    [llength $lef_pins] [llength $model_pins] $missing $extra]

  # Write a wrapper whose buses meet the block's pins one to one
  set widths [dict create]
  foreach pin $lef_pins {
    if {[regexp {^(\w+)\[(\d+)\]$} $pin -> bus bit]} {
      dict set widths $bus [expr {max($bit + 1, [dict exists $widths $bus] ? [dict get $widths $bus] : 0)}]
      dict set directions $bus [dict get $directions $pin]
    } else {
      dict set widths $pin 0
    }
  }
  set wrapper $::env(VIEWS_LOAD)/wrapper.v
  set channel [open $wrapper w]
  puts $channel "module ${top}_wrapper ([join [dict keys $widths] {, }]);"
  dict for {name width} $widths {
    set range [expr {$width ? "\[[expr {$width - 1}]:0\] " : ""}]
    puts $channel "  [dict get $directions $name] $range$name;"
  }
  puts $channel "  $top u_block ([join [lmap name [dict keys $widths] {string cat .$name ( $name )}] {, }]);"
  puts $channel "endmodule"
  close $channel
  read_verilog $wrapper
  link_design ${top}_wrapper

  # Apply the hand-off constraints without their reference pins, derates and drivers
  # The model's arcs already carry the derates, and the drivers name kit cells that this session lacks.
  set channel [open $::env(LOAD_SDC_DIR)/func.sdc]
  set text [string map [list "\\\n" " "] [read $channel]]
  close $channel
  set taken 0
  puts "load_views: reading func.sdc on the model"
  foreach line [split $text \n] {
    if {[regexp {^\s*(#|$)} $line] || [regexp {^(set_timing_derate|set_driving_cell|set_propagated_clock|current_design) } $line]} {
      continue
    }
    regsub { -reference_pin \[get_pins \{[^\}]*\}\]} $line {} line
    eval $line
    incr taken
  }
  puts "load_views: read $taken commands of func.sdc"
  set_propagated_clock [all_clocks]

  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  puts "load_views: slack model func $corner $setup $hold"
  report_interfaces model func $corner
}

# Run one session and keep its rows, failing on a warning or error while views are read
proc session {name settings} {
  upvar failures failures rows rows
  set log $::env(VIEWS_LOAD)/$name.log
  puts "load_views: $name, log in $log"
  foreach {key value} $settings {
    set ::env($key) $value
  }
  if {[catch {exec {*}$::env(LOAD_TOOL) [info script] > $log 2>@1}]} {
    lappend failures "$name: the session failed, see $log"
  }
  set channel [open $log]
  set reading 0
  foreach line [split [read $channel] \n] {
    if {[regexp {^load_views: reading } $line]} {
      set reading 1
    } elseif {[regexp {^load_views: read } $line]} {
      set reading 0
    } elseif {$reading && [regexp -nocase {^\[?(warning|error)} $line]} {
      lappend failures "$name: $line"
    }
    if {[regexp {^load_views: abstract (\S+) (.*)$} $line -> corner fields]} {
      dict set rows abstract $corner $fields
    } elseif {[regexp {^load_views: mean (\S+ \S+ \S+) (\S+)$} $line -> key value]} {
      dict set rows mean $key $value
    } elseif {[regexp {^load_views: (slack|port) (.*)$} $line -> kind fields]} {
      dict set rows $kind [lrange $fields 0 end-2] [lrange $fields end-1 end]
    }
  }
  close $channel
}

# Run a session for each step and judge what the sessions print
proc judge {} {
  global modes corners interfaces
  set views $::env(VIEWS)
  set logs $::env(VIEWS_LOAD)
  set top $::env(TOP)
  file mkdir $logs
  set failures {}
  set rows [dict create]

  # Look for anything that ties the hand-off constraints to this machine or the sign-off command
  set forbidden [list /opt/signoff build/]
  if {[file type build] eq "link"} {
    lappend forbidden [file readlink build]
  }
  foreach mode $modes {
    set sdc $::env(LOAD_SDC_DIR)/$mode.sdc
    set channel [open $sdc]
    set number 0
    foreach line [split [read $channel] \n] {
      incr number
      foreach path $forbidden {
        if {[string first $path $line] >= 0} {
          lappend failures "$sdc:$number names $path"
        }
      }
      if {[regexp {^\s*source\M} $line]} {
        lappend failures "$sdc:$number sources a file"
      }
    }
    close $channel
  }

  # Time the netlist with the hand-off constraints and with their sources
  foreach mode $modes {
    foreach corner $corners {
      foreach source {handoff source} {
        session netlist_${mode}_${corner}_$source [list LOAD_STEP netlist LOAD_MODE $mode LOAD_CORNER $corner LOAD_SOURCE $source]
      }
    }
  }

  # Time the wrapper on the abstract and the timing model
  foreach corner $corners {
    session model_$corner [list LOAD_STEP model LOAD_CORNER $corner LOAD_SOURCE model]
  }

  # Read the GDS
  set gds $views/$top.gds
  puts "load_views: reading $gds"
  set script {
import sys
import klayout.db as db
layout = db.Layout()
layout.read(sys.argv[1])
top = layout.top_cells()
box = top[0].dbbox()
print(len(top), top[0].name, f"{box.left:.3f} {box.bottom:.3f} {box.width():.3f} {box.height():.3f}")
  }
  if {[catch {exec $::env(LOAD_PYTHON) -c $script $gds} text]} {
    lappend failures "GDS: $text"
    set text ""
  }
  lassign $text top_count top_name gds_x gds_y gds_width gds_height
  set channel [open $views/$top.lef]
  regexp {\n\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} [read $channel] -> lef_width lef_height
  close $channel
  puts ""
  if {$text eq "" || $top_count != 1 || $top_name ne $top} {
    lappend failures "GDS: top cells '$text', not $top alone"
  } elseif {abs($gds_width - $lef_width) > 0.001 || abs($gds_height - $lef_height) > 0.001 || abs($gds_x) > 0.001 || abs($gds_y) > 0.001} {
    lappend failures "GDS: $top spans $gds_width x $gds_height um from ($gds_x, $gds_y), the abstract $lef_width x $lef_height um"
  }
  puts "GDS: top cell $top_name, $gds_width x $gds_height um; abstract $lef_width x $lef_height um"

  # Abstract against model
  foreach corner $corners {
    if {![dict exists $rows abstract $corner]} {
      lappend failures "abstract $corner: no figures"
      continue
    }
    lassign [dict get $rows abstract $corner] width height lef_pins model_pins missing extra
    puts "abstract and $corner model: $width x $height um, $lef_pins signal pins in the abstract, $model_pins in the model, $missing missing from the model, $extra not in the abstract"
    if {$missing || $extra || $lef_pins == 0} {
      lappend failures "abstract $corner: $missing pins missing from the model and $extra not in the abstract"
    }
  }

  # Worst slack of each mode, hand-off against source constraints
  puts ""
  puts [format "%-8s %-6s %12s %12s %12s %12s" mode corner setup hold "setup (src)" "hold (src)"]
  foreach mode $modes {
    foreach corner $corners {
      set figures {}
      foreach source {handoff source} {
        if {[dict exists $rows slack "$source $mode $corner"]} {
          lappend figures {*}[dict get $rows slack "$source $mode $corner"]
        } else {
          lappend figures none none
        }
      }
      lassign $figures setup hold source_setup source_hold
      puts [format "%-8s %-6s %12s %12s %12s %12s" $mode $corner {*}[lmap value $figures {format_ps $value}]]
      if {![string is double -strict $setup] || ![string is double -strict $source_setup]} {
        lappend failures "$mode $corner: no worst slack from one of the sessions"
      } elseif {abs($setup - $source_setup) > $::tolerance || abs($hold - $source_hold) > $::tolerance} {
        lappend failures "$mode $corner: the hand-off constraints give setup $setup and hold $hold ps, the source ones $source_setup and $source_hold"
      }
    }
  }

  # Mean clock arrival at the registers
  puts ""
  puts "Mean arrival at the registers in ps, from the clock pin with the constraints' driver"
  puts [format "%-8s %-6s %-9s %9s" mode corner clock mean]
  dict for {key value} [expr {[dict exists $rows mean] ? [dict get $rows mean] : {}}] {
    puts [format "%-8s %-6s %-9s %9.1f" {*}$key $value]
  }
  if {![dict exists $rows mean]} {
    lappend failures "no mean clock arrival from the source sessions"
  }

  # Port slack of each interface in func, from the three kinds of session
  puts ""
  puts "Functional mode, worst slack at the ports in ps, with the hand-off constraints, their sources, and on the model"
  puts [format "%-14s %-6s %9s %9s %9s %9s %9s %9s" interface corner setup source model hold source model]
  foreach {name patterns} $interfaces {
    foreach corner $corners {
      set setups {}
      set holds {}
      foreach source {handoff source model} {
        set figures {none none}
        if {[dict exists $rows port "$source func $corner $name"]} {
          set figures [dict get $rows port "$source func $corner $name"]
        }
        lappend setups [lindex $figures 0]
        lappend holds [lindex $figures 1]
      }
      puts [format "%-14s %-6s %9s %9s %9s %9s %9s %9s" $name $corner {*}[lmap value [concat $setups $holds] {format_ps $value}]]
      if {"none" in [concat $setups $holds]} {
        lappend failures "$name $corner: no timed path at these ports in one of the sessions"
      } elseif {abs([lindex $setups 0] - [lindex $setups 1]) > $::tolerance || abs([lindex $holds 0] - [lindex $holds 1]) > $::tolerance} {
        lappend failures "$name $corner: the hand-off constraints give setup [lindex $setups 0] and hold [lindex $holds 0] ps, the source ones [lindex $setups 1] and [lindex $holds 1]"
      }
    }
  }
  puts ""

  if {[llength $failures]} {
    foreach failure $failures {
      puts "load_views: $failure"
    }
    puts "load_views: FAIL [llength $failures] faults"
    exit 1
  }
  puts "load_views: PASS every view read without a warning, the hand-off constraints stand alone and time the netlist as their sources do, and the model times every interface"
}

proc format_ps {value} {
  if {![string is double -strict $value]} {
    return "none"
  }
  format %+.1f $value
}

# Load when the layout tool runs this file, else run and judge the sessions
if {[info commands read_db] ne ""} {
  if {$::env(LOAD_STEP) eq "netlist"} {
    load_netlist
  } else {
    load_model
  }
} else {
  judge
}
