# Clock controller taken out of a flat netlist
source [file join [file dirname [info script]] netlist.tcl]

lassign $argv netlist_file model_folder prefix clock_port output_file
if {$output_file eq ""} {
  puts stderr "usage: extract_occ.tcl NETLIST CELL_MODELS INSTANCE CLOCK_PORT OUTPUT"
  exit 2
}

puts "extract_occ: reading $netlist_file"
read_netlist $netlist_file [read_cell_outputs $model_folder]

# Start from the output of the controller's clock mux
set mux $prefix.u_mux.u_mux
if {![info exists master($mux)]} {
  puts stderr "extract_occ: FAIL no clock mux $mux in $netlist_file"
  exit 1
}
set clock_out [dict get $pins($mux) Y]

# Walk the fan-in back to the ports and to flops of other units
# A flop outside the controller ends the walk, and its output becomes the
# capture enable input, because only the test register feeds the controller.
set taken {}
set inputs {}
set foreign {}
set queue [list $clock_out]
set seen [dict create $clock_out 1]
while {[llength $queue]} {
  set queue [lassign $queue net]
  if {[info exists ports($net)]} {
    dict set inputs $net 1
    continue
  }
  if {[regexp {^1'b[01]$} $net]} {
    continue
  }
  if {![info exists drivers($net)] || [llength $drivers($net)] != 1} {
    puts stderr "extract_occ: FAIL net $net has no single driver"
    exit 1
  }
  lassign [lindex $drivers($net) 0] instance pin
  set cell $master($instance)
  if {[regexp {^(DFF|SDF)} $cell] && ![string match $prefix.* $instance]} {
    dict set foreign $net [list $instance $pin]
    continue
  }
  if {[dict exists $taken $instance]} {
    continue
  }
  dict set taken $instance 1
  dict for {cell_pin cell_net} $pins($instance) {
    if {[lsearch -exact -index 0 [expr {[info exists drivers($cell_net)] ? $drivers($cell_net) : {}}] $instance] >= 0} {
      continue
    }
    if {![dict exists $seen $cell_net]} {
      dict set seen $cell_net 1
      lappend queue $cell_net
    }
  }
}

# Check the boundary against the controller's ports
set expected [list $clock_port scan_clk test_mode scan_en]
foreach port [dict keys $inputs] {
  if {$port ni $expected} {
    puts stderr "extract_occ: FAIL the controller reads the port $port"
    exit 1
  }
}
if {[dict size $foreign] != 1} {
  puts stderr "extract_occ: FAIL expected one capture enable flop, found [dict size $foreign]: [dict values $foreign]"
  exit 1
}
lassign [dict keys $foreign] enable_net
lassign [dict get $foreign $enable_net] enable_flop enable_pin
puts "extract_occ: $prefix has [dict size $taken] cells, clock $clock_port, capture enable from $enable_flop"

# Write the controller under the module name of the RTL
proc verilog_name {name} {
  if {[regexp {^[A-Za-z_][A-Za-z0-9_$]*$} $name]} {
    return $name
  }
  return "\\$name "
}

set handle [open $output_file w]
puts $handle "// Clock controller $prefix taken from [file tail $netlist_file] by scripts/extract_occ.tcl"
puts $handle "module ofdm_occ (clk_pll, scan_clk, test_mode, scan_en, capture_enable, clk_out);"
puts $handle "  input clk_pll;"
puts $handle "  input scan_clk;"
puts $handle "  input test_mode;"
puts $handle "  input scan_en;"
puts $handle "  input capture_enable;"
puts $handle "  output clk_out;"
set internal [dict keys $seen]
foreach net $internal {
  if {$net ni {scan_clk test_mode scan_en} && ![regexp {^1'b} $net]} {
    puts $handle "  wire [verilog_name $net];"
  }
}
puts $handle "  assign [verilog_name $clock_port] = clk_pll;"
puts $handle "  assign clk_out = [verilog_name $clock_out];"

# The flop's QN holds the complement of the stored bit
if {$enable_pin eq "QN"} {
  puts $handle "  assign [verilog_name $enable_net] = ~capture_enable;"
} else {
  puts $handle "  assign [verilog_name $enable_net] = capture_enable;"
}
foreach instance [lsort [dict keys $taken]] {
  if {$master($instance) eq "assign"} {
    puts $handle "  assign [verilog_name [dict get $pins($instance) Y]] = [verilog_name [dict get $pins($instance) A]];"
    continue
  }
  set connections {}
  dict for {pin net} $pins($instance) {
    if {[dict exists $seen $net] || [regexp {^1'b} $net]} {
      lappend connections ".$pin\([verilog_name $net]\)"
    } else {
      lappend connections ".$pin\(\)"
    }
  }
  puts $handle "  $master($instance) [verilog_name $instance] ([join $connections {, }]);"
}
puts $handle "endmodule"
close $handle
puts "extract_occ: wrote $output_file"
