source flow/common.tcl
load_stage 7_final
set handoff $::env(HANDOFF_DIR)
set corner $::env(CORNER)

# parasitics from the kit's extraction model for this corner
set rules $platform/rcx_patterns.rules
set model $::env(RC_MODEL)
set rules_file [open $rules]
set models [regexp -all -inline -line {^DensityModel\s+(\d+)\s*$} [read $rules_file]]
close $rules_file
set models [lmap {line index} $models {set index}]
if {$model ni $models} {
    error "$rules holds the models {$models}, not $model for the $corner corner"
}
puts "extraction model $model of {$models} in $rules for the $corner corner"
define_process_corner -ext_model_index $model $rules
extract_parasitics -ext_model_file $rules
write_spef $handoff/${top}_$corner.spef

# Liberty of the corner, in a session with that corner's libraries alone
set ::clock_tree_built 1
timing_setup
set_propagated_clock [all_clocks]
read_spef $handoff/${top}_$corner.spef
write_timing_model -library_name ${top}_$corner -cell_name $top $handoff/${top}_$corner.lib
