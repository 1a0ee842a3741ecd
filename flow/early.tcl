source flow/common.tcl
load_stage 4_place

# the early sign-off run reads a DEF of the placed design, scan chains included
write_def $build/early.def
