# Parasitics of the routed block at one corner

set odb $::env(HANDOFF_ODB)
set rules $::env(HANDOFF_RCX_RULES)
set spef $::env(HANDOFF_SPEF)
read_db $odb

# Give the cuts their resistance
# The technology LEF has none, so each via would count as a short. These
# are the kit's contact resistances in ohms (sky130A.tech, extract section).
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# Extract and write
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
write_spef $spef
puts "handoff_spef: $spef from [file tail $rules]"
