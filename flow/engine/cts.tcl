source flow/engine/backend.tcl
load_stage 4_place

# A port that meets logic gets a buffer of its own beside its pin: an input where any load
# is not a buffer or inverter, an output whose driver is not one. The clock port is left to
# the tree. The port keeps the net of its own name, and the logic moves to a new net, since
# a written netlist with a plain net named like a port bit reads back as two drivers.
proc buffer_port {term master} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set net [$term getNet]
    set name [regsub -all {[][]} [$term getName] _]
    set buffer [odb::dbInst_create $block $master port_buffer_$name]
    set logic_net [odb::dbNet_create $block port_logic_$name]
    foreach pin [$net getITerms] {
        $pin disconnect
        $pin connect $logic_net
    }
    if {[$term getIoType] eq "INPUT"} {
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $logic_net
    } else {
        [$buffer findITerm A] connect $logic_net
        [$buffer findITerm Y] connect $net
    }
    lassign [list [[$term getBBox] xMin] [[$term getBBox] yMin]] x y
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
}

set buffered 0
foreach term [[ord::get_db_block] getBTerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
    }
    set meets_logic 0
    foreach pin [$net getITerms] {
        if {[[$pin getMTerm] getSigType] eq "CLOCK"} {
            set meets_logic 0
            break
        }
        set driving [$pin isOutputSignal]
        if {[$term getIoType] eq "INPUT" ? !$driving : $driving} {
            if {![regexp {^(BUF|INV)} [[[$pin getInst] getMaster] getName]]} {
                set meets_logic 1
            }
        }
    }
    # test_mode is held by case analysis, so the repairs never size its long net to the
    # clock gates: it gets a strong buffer from the start
    if {$meets_logic} {
        set master [expr {[$term getName] eq "test_mode" ? "BUFx6f_ASAP7_75t_R" : "BUFx2_ASAP7_75t_R"}]
        buffer_port $term [[ord::get_db] findMaster $master]
        incr buffered
    }
}
puts "port buffers: $buffered"
global_connect

timing_setup
set_routing_layers -signal $signal_layers
set ::env(YIELD_RULES_REPORT) $build/5_cts.yield_rules.rpt
apply_yield_rules
detailed_placement

# clock wires are estimated as the M5 trunk, not the platform's mean clock layer
set_wire_rc -clock -layer M5

# tree
# The tree gets no non-default rule of its own: a wider clock wire does not fit between the
# reserved M6 tracks, and the yield rules give the trunk nets their spacing rule below.
# The clock gates are not cloned, so the root gate and each unit gate stay single cells.
clock_tree_synthesis \
    -root_buf BUFx12f_ASAP7_75t_R \
    -buf_list {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R} \
    -max_slew 70 \
    -max_skew 25 \
    -apply_ndr none \
    -no_gate_clones
set_propagated_clock [all_clocks]

# trunk nets on M5-M6 with the spacing rule
apply_yield_rules

# Port budgets follow the tree: the constraints are read again with the tree built, so every
# port delay counts from the registers' mean clock arrival.
timing_setup_propagated
estimate_parasitics -placement
report_clock_tree 5_cts_built

# repair at both corners
repair_design
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 5
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_cts -out_file $build/5_cts.cts.txt
report_clock_tree 5_cts
report_stage_timing 5_cts
report_corner_slacks 5_cts

# hold in shift mode
time_shift_mode
repair_timing -hold -hold_margin 5
detailed_placement
check_placement -verbose
report_corner_slacks 5_cts shift

report_design_area
save_stage 5_cts
