# Layout tool hooks of the engineering change

# Bring a changed netlist into the design, keeping every cell that still serves
# The tool pairs registers, blocks and ports by name, proves the rest by function, and
# places new cells near their logic without legalizing them.
proc take_netlist {reference} {
  update_netlist $reference
}

# Count opens, dead ends and rings of the routed wires
proc wiring_faults {} {
  check_wiring
}

# Raise hold to a margin on the routed wires, then route and extract again
# Only ends under the margin are padded, and a round that loses slack is taken back.
proc repair_routed_hold {margin rules} {
  repair_routed_timing -hold_margin $margin -skip_design -rounds 2 -hold_args {-hold_missed_only} \
    -extract_args [list -ext_model_file $rules] -route_args {-bottom_routing_layer M2 -top_routing_layer M7}
}

# Extract the routed wires and hand them straight to the timer
proc extract_for_timing {rules} {
  extract_parasitics -ext_model_file $rules -for_timing
}

# Repair setup, then hold to a margin, by sizing and buffering alone
# Cells stay where they stand and no buffer is taken out, and only ends under the margin are padded.
proc repair_change {hold_margin} {
  set options {-skip_buffer_removal -skip_gate_cloning -skip_pin_swap -skip_cell_moves -skip_last_gasp}
  repair_timing -setup {*}$options
  repair_timing -hold -hold_margin $hold_margin -hold_missed_only {*}$options
}
