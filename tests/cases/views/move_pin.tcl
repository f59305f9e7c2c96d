# Layout with one pass-through pin out of line
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_db $::env(STAGE_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Move the west pin of pt_we_in[7] up by one M6 track, leaving its east partner
set box [lindex [[lindex [[$block findBTerm {pt_we_in[7]}] getBPins] 0] getBoxes] 0]
set layer [[$box getTechLayer] getName]
set height [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu + 0.128}]
place_pin -pin_name {pt_we_in[7]} -layer $layer -location [list 0 $height] -force_to_die_boundary
puts "move_pin: pt_we_in\[7\] on $layer moved to $height um"

write_db $::env(STAGE_OUT)
