# Flat netlist reader

# Read the output pins of every cell from the kit's Verilog models
proc read_cell_outputs {folder} {
  set outputs {}
  set files [glob -nocomplain -directory $folder *.v]
  if {![llength $files]} {
    error "netlist: no cell models in $folder"
  }
  foreach file $files {
    set handle [open $file]
    set text [read $handle]
    close $handle
    foreach body [split [string map {endmodule \x01} $text] \x01] {
      if {![regexp {\mmodule\s+(\w+)} $body -> name]} {
        continue
      }
      foreach {line pins} [regexp -all -inline {\n\s*output\s+([^;]+);} $body] {
        foreach pin [split $pins ,] {
          dict lappend outputs $name [string trim $pin]
        }
      }
    }
  }
  return $outputs
}

# Read instances, their masters and pin connections, and the top's ports
# Sets the arrays master($instance), pins($instance) as a dict of pin to net,
# drivers($net) as a list of {instance pin}, loads($net) likewise, and
# ports($name) as input or output, in the caller's namespace.
proc read_netlist {file outputs} {
  upvar master master pins pins drivers drivers loads loads ports ports
  if {![file readable $file]} {
    error "netlist: cannot read $file"
  }
  set handle [open $file]
  set text [read $handle]
  close $handle
  if {[regexp -all {(?n)^\s*module\s} $text] != 1} {
    error "netlist: $file must hold exactly one module"
  }

  foreach statement [split $text ";"] {
    set statement [string trim $statement]
    if {[regexp {^(input|output)\s+(\[(\d+):(\d+)\]\s+)?(\S+)$} $statement -> direction range high low name]} {
      if {$range eq ""} {
        set ports($name) $direction
      } else {
        for {set bit $low} {$bit <= $high} {incr bit} {
          set ports($name\[$bit\]) $direction
        }
      }
      continue
    }
    # Keep an assignment as a buffer cell of its own
    if {[regexp {^assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|\S+)$} $statement -> target source]} {
      set target [string trimleft $target \\]
      set source [string trimleft $source \\]
      set instance "assign $target"
      set master($instance) assign
      set pins($instance) [dict create A $source Y $target]
      lappend drivers($target) [list $instance Y]
      lappend loads($source) [list $instance A]
      continue
    }
    if {[regexp {^(module|wire|endmodule)\M} $statement]} {
      continue
    }
    if {![regexp {^(\w+)\s+(\\\S+|\S+)\s*\((.*)\)$} $statement -> cell instance body]} {
      continue
    }
    set instance [string trimleft $instance \\]
    set master($instance) $cell
    set cell_outputs [expr {[dict exists $outputs $cell] ? [dict get $outputs $cell] : {}}]
    set connections {}
    foreach {whole pin net} [regexp -all -inline {\.(\w+)\s*\(\s*([^()]*?)\s*\)} $body] {
      if {$net eq ""} {
        continue
      }
      set net [string map {" " ""} [string trimleft $net \\]]
      dict set connections $pin $net
      if {$pin in $cell_outputs} {
        lappend drivers($net) [list $instance $pin]
      } else {
        lappend loads($net) [list $instance $pin]
      }
    }
    set pins($instance) $connections
  }
  if {![array exists master]} {
    error "netlist: no cell instances in $file"
  }
}
