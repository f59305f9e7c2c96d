# Routed layout with one signal wire on a supply layer
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_db $::env(STAGE_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Reroute sb_valid as one 20 um wire on M8 across the south band
set net [[$block findBTerm sb_valid] getNet]
set wire [$net getWire]
if {$wire eq "NULL"} {
  set wire [odb::dbWire_create $net]
}
set y [expr {round(30.0 * $dbu)}]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [[ord::get_db_tech] findLayer M8] ROUTED
$encoder addPoint [expr {round(100.0 * $dbu)}] $y
$encoder addPoint [expr {round(120.0 * $dbu)}] $y
$encoder end
puts "raise_wire: [$net getName] rerouted on M8"

write_db $::env(STAGE_OUT)
