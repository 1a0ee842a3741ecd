source flow/engine/backend.tcl
load_stage 6_eco
timing_setup_propagated

# filler cells in every gap of the rows, of each threshold flavour, so every implant area is closed
set fillers {}
foreach flavour $::env(VT_FLAVOURS) {
    lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fillers
global_connect
check_placement -verbose

# The database and DEF are written before extraction, which drops the router's patches.
save_stage 7_final
write_def $build/final.def

# final timing on extracted parasitics
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/7_final.spef
read_spef $build/7_final.spef
report_clock_tree 7_final
report_stage_timing 7_final
report_corner_slacks 7_final
report_design_area

time_shift_mode
report_corner_slacks 7_final shift
