source flow/cluster/backend.tcl
load_stage 4_place
source_layout_hooks

# port buffers before the tree and the repairs (backend.tcl), legalised with the yield rules on
buffer_logic_ports
global_connect

timing_setup
set_routing_layers -signal $signal_layers
set ::env(YIELD_RULES_REPORT) $build/5_cts.yield_rules.rpt
apply_yield_rules
detailed_placement

# clock wires are estimated as the M6 spine, not the platform's mean clock layer
set_wire_rc -clock -layer M6

# tree
# The engines' clock pins are sinks with the insertion delay of their timing views, and the
# L1 banks hang on the register tree behind their own clock gates. Taken off the tree and
# put back on their gates after it, the banks were clocked 80 ps after the registers at the
# slow corner and took 400 more hold buffers. The tree gets no non-default rule of its own:
# the yield rules give the trunk nets their spacing rule below. The tree is balanced without
# regard to the data paths: left to spend skew on setup, it clocked the port registers 70 ps
# after the mean, which the port budgets' hold and the port skew limit both forbid.
clock_tree_synthesis \
    -root_buf BUFx12f_ASAP7_75t_R \
    -buf_list {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R} \
    -max_slew 70 \
    -max_skew 25 \
    -apply_ndr none \
    -no_gate_clones \
    -no_timing

set_propagated_clock [all_clocks]

# trunk nets on M6-M7 with the spacing rule
apply_yield_rules

# trunk loads kept 1 um from their drivers' pins (common.tcl): closer pairs routed clean
# with gaps of 0.06 um beside each other in a row, but one at 0.36 um two rows apart was
# joined by 0.547 um of M2 to M4
space_trunk_pins 1.0

# Port budgets follow the tree: the constraints are read again with the tree built, so every
# port delay counts from the registers' mean clock arrival.
timing_setup_propagated
estimate_parasitics -placement
report_clock_sinks 5_cts_built
report_corner_slacks 5_cts_built

# repair at both corners
repair_design
repair_timing -setup -setup_margin 10
repair_hold 5
detailed_placement
keep_trunk_pins_apart 1.0
check_placement -verbose
estimate_parasitics -placement

report_cts -out_file $build/5_cts.cts.txt
report_clock_sinks 5_cts
report_stage_timing 5_cts
report_corner_slacks 5_cts

# hold in shift mode
# The functional constraints make the scan ports false paths, so the repairs above never saw
# hold from scan_in to the first flop of each chain. Hold is repaired again with the shift
# constraints in place of the functional ones, as in the engine. It only adds delay before
# the failing ends, and the next stage times the saved database in the functional mode again.
time_shift_mode
estimate_parasitics -placement
repair_hold 5
detailed_placement
keep_trunk_pins_apart 1.0
check_placement -verbose
estimate_parasitics -placement
report_corner_slacks 5_cts shift
report_buffer_counts 5_cts

report_design_area
save_stage 5_cts
