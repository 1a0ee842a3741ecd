source flow/common.tcl
load_stage 4_place

# Every layer up to M6 is closed over the block but for the pins, so the top routes over
# the engines on M7 alone and reaches the M6 supply pins from above.
write_abstract_lef -bloat_occupied_layers $build/vpu_engine.lef.new
replace_if_changed $build/vpu_engine.lef
