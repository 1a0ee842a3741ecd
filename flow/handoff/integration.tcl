set platform $::env(PLATFORM_DIR)
set handoff $::env(HANDOFF_DIR)
set work $::env(WORK_DIR)
set mode $::env(MODE)
set top vpu_cluster
set margin 5.4
set_thread_count $::env(THREADS)
file mkdir $work

# kit, then the block's views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour $::env(VT_FLAVOURS) {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $handoff/$top.lef
foreach lib $::env(CELL_LIBS) {
    read_liberty $lib
}
read_liberty $handoff/${top}_slow.lib

# A harness with the block's ports wires one copy of the block, so that its constraints
# name the same ports.
set master [[ord::get_db] findMaster $top]
set buses [dict create]
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set name [$mterm getName]
    set direction [dict get {INPUT input OUTPUT output INOUT inout} [$mterm getIoType]]
    if {[regexp {^(.*)\[(\d+)\]$} $name - base bit]} {
        dict lappend buses $base [list $direction $bit]
    } else {
        dict set buses $name [list [list $direction {}]]
    }
}
set ports {}
set connections {}
dict for {name bits} $buses {
    set direction [lindex $bits 0 0]
    if {[lindex $bits 0 1] eq ""} {
        lappend ports "$direction $name"
    } else {
        set indices [lsort -integer [lmap bit $bits {lindex $bit 1}]]
        lappend ports "$direction \[[lindex $indices end]:[lindex $indices 0]\] $name"
    }
    lappend connections ".$name\($name\)"
}
set harness [open $work/${top}_harness.v w]
puts $harness "module ${top}_harness ([join [dict keys $buses] {, }]);"
foreach port $ports {
    puts $harness "  $port;"
}
puts $harness "  $top u_block ([join $connections {, }]);"
puts $harness "endmodule"
close $harness
read_verilog $work/${top}_harness.v
link_design ${top}_harness
set signal_terms [llength [lmap mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set mterm
}]]
set linked_pins [llength [get_pins u_block/*]]
puts "ports: [dict size $buses] ports and buses, $signal_terms signal pins in the abstract, $linked_pins pins of the Liberty cell linked"
if {$linked_pins != $signal_terms} {
    error "the abstract has $signal_terms signal pins and the Liberty cell $linked_pins"
}

# die with a margin all round
# The rows stop half the margin short of the die and snap inward to the site grid, so the
# margin is a whole number of sites and rows (5.4 um) to keep the block inside the core.
set width [expr {[$master getWidth] / 1000.0}]
set height [expr {[$master getHeight] / 1000.0}]
set core_margin [expr {$margin / 2}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] \
    -core_area [list $core_margin $core_margin [expr {$width + 2 * $margin - $core_margin}] [expr {$height + 2 * $margin - $core_margin}]]
place_macro -macro_name u_block -location [list $margin $margin] -orientation R0 -exact
set block_inst [[ord::get_db_block] findInst u_block]
puts "placed: [$block_inst getName] at [$block_inst getOrigin] [$block_inst getPlacementStatus], die [[[ord::get_db_block] getDieArea] dx] x [[[ord::get_db_block] getDieArea] dy] dbu"

# layers of the abstract
set layer_rects [dict create]
set rule_widths [dict create]
foreach box [$master getObstructions] {
    set name [[$box getTechLayer] getName]
    dict incr layer_rects $name
    dict set rule_widths $name [$box getDesignRuleWidth]
}
dict for {name count} $layer_rects {
    set width [dict get $rule_widths $name]
    puts "obstruction $name: $count rectangles[expr {$width > 0 ? ", design rule width $width dbu" : ""}]"
}

# constraints of the mode, with the slow corner's arrivals
set ::handoff_corner slow
read_sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "$handoff/$top.$mode.sdc"}]
# The block's clock tree is in its Liberty view, and only propagated clocks count it.
set_propagated_clock [all_clocks]
puts "clocks: [lmap clock [all_clocks] {get_name $clock}]"

# arcs through the block: a check at one of its inputs and a path out of one of its outputs
set arcs [get_timing_edges -of_objects [get_cells u_block]]
puts "timing arcs of the block: [llength $arcs]"
if {[llength $arcs] == 0} {
    error "the block has no timing arcs"
}
set input_pin [dict get {func axi_awvalid shift scan_in[0]} $mode]
set output_pin [dict get {func axi_awready shift scan_out[0]} $mode]
foreach {option pin} [list -to $input_pin -through $output_pin] {
    with_output_to_variable paths {
        report_checks $option [get_pins u_block/$pin] -path_delay min_max -format full_clock
    }
    puts $paths
    if {![regexp {slack} $paths] || [regexp {No paths} $paths]} {
        error "no path $option u_block/$pin"
    }
}
