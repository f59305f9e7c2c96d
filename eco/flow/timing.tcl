# Timing of the change in one mode on extracted wires
source flow/setup.tcl
source $::env(ECO_HOOKS)
set mode $::env(MODE)

# Extract the routed wires with the kit's rules
define_process_corner -ext_model_index 0 X
extract_for_timing $::env(PLATFORM_DIR)/rcx_patterns.rules

# Report the worst slack of each corner and the worst paths, and fail on a negative one
set report [open $::env(REPORT) w]
set failures {}
foreach corner {slow fast} {
  set setup [worst_slack -max -corner $corner]
  set hold [worst_slack -min -corner $corner]
  set line [format "%-8s %-5s setup %7.1f ps  hold %7.1f ps" $mode $corner $setup $hold]
  puts $report $line
  puts "timing: $line"
  if {$setup < 0 || $hold < 0} {
    lappend failures "$corner: setup $setup, hold $hold"
  }
}
close $report
report_checks -path_delay max -group_path_count 5 -format end -digits 1 >> $::env(REPORT)
report_checks -path_delay min -group_path_count 5 -format end -digits 1 >> $::env(REPORT)
report_checks -path_delay min -through [get_ports {pt_*_in*}] -corner fast -group_path_count 5 -format end -digits 1 >> $::env(REPORT)
if {[llength $failures]} {
  error "timing $mode: negative slack at [join $failures {; }]"
}
