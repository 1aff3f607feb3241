# Timing model of one corner

set build $::env(BUILD_DIR)
set corner $::env(VIEW_CORNER)

# Read only this corner's Liberty, so that no arc takes another corner's delay
foreach lib $::env([string toupper $corner]_LIBS) {
    read_liberty $lib
}

# Read the final database, constraints and parasitics
read_db $build/6_final.odb
read_sdc $build/6_final.sdc
read_spef $build/6_final_$corner.spef

# Write the model
write_timing_model -library_name $::env(DESIGN)_$corner -cell_name $::env(DESIGN) $build/6_final_$corner.lib
puts "wrote $build/6_final_$corner.lib"
