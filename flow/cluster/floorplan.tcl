source flow/common.tcl
load_design
timing_setup

# outline from the engine abstract, unless it is fixed: port strip, two engine columns with
# channels, L1 column; the height follows from a width 1.25 times the height
set engine [[ord::get_db] findMaster vpu_engine]
set engine_width [expr {[$engine getWidth] / 1000.0}]
set engine_height [expr {[$engine getHeight] / 1000.0}]
set port_strip 15.12
# The engines snap to the track grid when placed, which widened 12 um channels to 12.024 um,
# so the channels are whole rows under 12 um.
set channel [expr {floor(12.0 / $row_height) * $row_height}]
set bank_width 16.72
set bank_height 42.0
set l1_column [expr {3 * $bank_height + 1.08}]
set margin 1.08
if {$die_size eq ""} {
    set core_width [expr {ceil(($port_strip + 2 * $engine_width + 2 * $channel + $l1_column) / 0.192) * 0.192}]
    set rows [expr {int(ceil($core_width / 1.25 / $row_height))}]
    set core_height [expr {$rows * $row_height}]
    set die_width [expr {$core_width + 2 * $margin}]
    set die_height [expr {$core_height + 2 * $margin}]
    set outline derived
} else {
    lassign $die_size die_width die_height
    set core_width [expr {floor(($die_width - 2 * $margin) / 0.192 + 1e-6) * 0.192}]
    set rows [expr {int(floor(($die_height - 2 * $margin) / $row_height + 1e-6))}]
    set core_height [expr {$rows * $row_height}]
    set outline fixed
}
puts [format "cluster die %.3f x %.3f um (%s)" $die_width $die_height $outline]

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# engines two by two about the mid-height channel, the lower ones mirrored so that every
# engine's south pins face the channel
set middle [expr {$die_height / 2}]
set west_x [expr {$margin + $port_strip}]
set east_x [expr {$west_x + $engine_width + $channel}]
set upper_y [expr {round(($middle + $channel / 2) / $row_height) * $row_height}]
set lower_y [expr {$upper_y - $channel - $engine_height}]
foreach {name x y orientation} [list \
        u_engine0 $west_x $upper_y R0 \
        u_engine1 $west_x $lower_y MX \
        u_engine2 $east_x $upper_y R0 \
        u_engine3 $east_x $lower_y MX] {
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
}

# L1 banks in the east column, turned so that their pin edges face the crossbar at mid-height:
# banks 0 to 7 north with pins down, 8 to 15 south with pins up, three to a row
set l1_x [expr {$east_x + $engine_width + $channel}]
set bank_row_gap 4.86
set crossbar_half 16.2
set banks [lsort -dictionary [lmap cell [get_cells -filter "ref_name == fakeram_256x64" *] {get_full_name $cell}]]
if {[llength $banks] != 16} {
    error "expected 16 L1 banks, found [llength $banks]"
}
foreach name $banks {
    if {![regexp {\[(\d+)} $name -> bank]} {
        error "L1 bank $name has no index"
    }
    set group [expr {$bank / 8}]
    set index [expr {$bank % 8}]
    set x [expr {$l1_x + ($index % 3) * $bank_height}]
    set step [expr {($index / 3) * ($bank_width + $bank_row_gap)}]
    if {$group == 0} {
        set y [expr {$middle + $crossbar_half + $step}]
        set orientation R90
    } else {
        set y [expr {$middle - $crossbar_half - $bank_width - $step}]
        set orientation R270
    }
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
}

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# pins: issue and result west above and below the clock, AXI north over the L1 column,
# ring, scan, straps and the ring clock south
set clock_low [expr {$middle - 4}]
set clock_high [expr {$middle + 4}]
set_io_pin_constraint -pin_names [get_ports {clk rst_n}] -region left:$clock_low-$clock_high
set_io_pin_constraint -pin_names [get_ports {issue_* result_*}] -region left:*
set_io_pin_constraint -pin_names [get_ports {axi_*}] -region top:$l1_x-[expr {$die_width - 2}]
set_io_pin_constraint -pin_names [get_ports {ring_* scan_* test_mode cluster_id*}] -region bottom:*
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 2 -min_distance_in_tracks

save_stage 1_floorplan
