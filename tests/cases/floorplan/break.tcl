# Placed design with a turned macro and a pin on the wrong edge
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_db $::env(STAGE_IN)
set block [ord::get_db_block]

# Turn the first twiddle table upside down
foreach inst [$block getInsts] {
  if {[string match *u_twiddle* [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R180
  }
}

# Move one sample pin to the south edge
place_pin -pin_name smp_valid\[0\] -layer M5 -location {100 0} -force_to_die_boundary

write_db $::env(STAGE_OUT)
