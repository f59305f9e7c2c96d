# Block synthesis
set_thread_count $::env(THREADS)

# Read the slow corner, macros last
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
set_dont_use $::env(DONT_USE)
read_lef $::env(TECH_LEF)
foreach lef $::env(SYNTH_LEFS) {
  read_lef $lef
}

# Keep every register of the text, storing its own value
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Read and link the design
read_rtl -top $::env(TOP) -parameter FFT_BUTTERFLIES=$::env(FFT_BUTTERFLIES) {*}$::env(RTL_FILES)
link_design $::env(TOP)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Map and report
synthesize -stages $::env(SYNTH_STAGES)
report_results
report_cell_usage
write_netlist $::env(SYNTH_NETLIST)
