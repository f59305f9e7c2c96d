# Scan-inserted netlist with its chains
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_db $::env(STAGE_IN)

# Keep scan_out on the ports and leave out taps, fillers and decaps, which have no logic
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST_OUT)
puts "write_scan_netlist: $::env(NETLIST_OUT)"
