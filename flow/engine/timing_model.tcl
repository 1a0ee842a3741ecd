source flow/common.tcl
load_stage 4_place
timing_setup
estimate_parasitics -placement

set corner $::env(CORNER)
write_timing_model -library_name vpu_engine_$corner -cell_name vpu_engine $build/vpu_engine_$corner.lib.new
replace_if_changed $build/vpu_engine_$corner.lib
