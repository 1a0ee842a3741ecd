source flow/common.tcl
load_stage 7_final
set views $build/views
file mkdir $views

if {![info exists ::env(CORNER)]} {
    # Every layer up to M6 is closed over the block but for the pins, so the top routes over
    # the engine on M7 alone and reaches the M6 supply pins from above.
    write_abstract_lef -bloat_occupied_layers $views/$top.lef.new
    replace_if_changed $views/$top.lef

    # netlist without fillers and taps, and its parasitics
    set physical_cells [list $tap_cell]
    foreach flavour $::env(VT_FLAVOURS) {
        lappend physical_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
    }
    write_verilog -remove_cells $physical_cells $views/$top.v.new
    replace_if_changed $views/$top.v
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $views/$top.spef.new
    replace_if_changed $views/$top.spef
} else {
    # Liberty of one corner, in a session with that corner's libraries alone, so that no arc
    # takes the clock-to-output delay of another corner
    set corner $::env(CORNER)
    set ::clock_tree_built 1
    timing_setup
    set_propagated_clock [all_clocks]
    read_spef $views/$top.spef
    write_timing_model -library_name ${top}_$corner -cell_name $top $views/${top}_$corner.lib.new
    replace_if_changed $views/${top}_$corner.lib
}
