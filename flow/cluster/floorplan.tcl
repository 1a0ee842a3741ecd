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
set l1_column 127.08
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

# L1 banks in the east column, four rows of four with their pin edges to the west, where the
# crossbar sits: banks 0 to 7 north of the mid-height channel, 8 to 15 south of it. A lane
# west of each bank column holds that column's share of the crossbar and its pin wiring. The
# banks stay unturned because their M4 pins are reached only from the west, along the layer.
set l1_x [expr {$east_x + $engine_width + $channel}]
set bank_columns 4
set column_pitch [expr {$l1_column / $bank_columns}]
set bank_row_gap 5.4
# The bank pins lie on a 48 nm pitch and the rows on 270 nm, so bank rows start on multiples
# of 2.16 um, which keeps every bank pin on an M4 track.
set bank_grid 2.16
set row_step [expr {ceil(($bank_height + $bank_row_gap) / $bank_grid) * $bank_grid}]
set north_y [expr {ceil(($middle + $bank_row_gap) / $bank_grid) * $bank_grid}]
set south_y [expr {floor(($middle - $bank_row_gap - $bank_height) / $bank_grid) * $bank_grid}]
set banks [lsort -dictionary [lmap cell [get_cells -filter "ref_name == fakeram_256x64" *] {get_full_name $cell}]]
if {[llength $banks] != 16} {
    error "expected 16 L1 banks, found [llength $banks]"
}
foreach name $banks {
    if {![regexp {\[(\d+)} $name -> bank]} {
        error "L1 bank $name has no index"
    }
    set column [expr {$bank % $bank_columns}]
    set row [expr {($bank % 8) / $bank_columns}]
    set x [expr {round(($l1_x + ($column + 1) * $column_pitch - $bank_width) / $site_width) * $site_width}]
    if {$bank < 8} {
        set y [expr {$north_y + $row * $row_step}]
    } else {
        set y [expr {$south_y - $row * $row_step}]
    }
    place_macro -macro_name $name -location [list $x $y] -orientation R0
}

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# pins: issue and result west above and below the clock, AXI north over the L1 column,
# ring, scan, straps and the ring clock south
set clock_low [expr {$middle - 4}]
set clock_high [expr {$middle + 4}]
set_io_pin_constraint -pin_names [get_ports {clk rst_n}] -region left:$clock_low-$clock_high

# Each engine's issue and result pins take a segment of the west edge of their own, so that
# its slices can be fenced in the port strip beside them. A west engine's segment faces its
# own issue pins across the strip. An east engine's bundle turns into the mid-height channel,
# so its segment lies between the west engine's segment and the clock pins.
set block [ord::get_db_block]
set engine_spans [dict create]
foreach name {u_engine0 u_engine1 u_engine2 u_engine3} {
    set inst [$block findInst $name]
    set low 1e9
    set high -1e9
    foreach term [$inst getITerms] {
        if {[string match {issue_*} [[$term getMTerm] getName]] || [string match {result_*} [[$term getMTerm] getName]]} {
            set box [$term getBBox]
            set low [expr {min($low, [$block dbuToMicrons [$box yMin]])}]
            set high [expr {max($high, [$block dbuToMicrons [$box yMax]])}]
        }
    }
    dict set engine_spans $name [list $low $high]
}
set segment_gap 1.0
lassign [dict get $engine_spans u_engine0] upper_low upper_high
lassign [dict get $engine_spans u_engine1] lower_low lower_high
set segments [dict create \
    0 [list $upper_low $upper_high] \
    2 [list [expr {$clock_high + $segment_gap}] [expr {$upper_low - $segment_gap}]] \
    3 [list [expr {$lower_high + $segment_gap}] [expr {$clock_low - $segment_gap}]] \
    1 [list $lower_low $lower_high]]

# the packed buses hold engine e in slice e
set issue_ports [get_ports {issue_* result_*}]
set bus_bits [dict create]
foreach port $issue_ports {
    regexp {^(\w+)\[(\d+)\]$} [get_full_name $port] -> bus bit
    dict incr bus_bits $bus
}
set engine_ports [dict create]
foreach port $issue_ports {
    regexp {^(\w+)\[(\d+)\]$} [get_full_name $port] -> bus bit
    set engine [expr {$bit / ([dict get $bus_bits $bus] / 4)}]
    dict lappend engine_ports $engine [get_full_name $port]
}
dict for {engine names} $engine_ports {
    lassign [dict get $segments $engine] low high
    puts [format "engine %d: %d issue and result pins on the west edge from %.2f to %.2f um" $engine [llength $names] $low $high]
    set_io_pin_constraint -pin_names $names -region left:$low-$high
}
set_io_pin_constraint -pin_names [get_ports {axi_*}] -region top:$l1_x-[expr {$die_width - 2}]
set_io_pin_constraint -pin_names [get_ports {ring_* scan_* test_mode cluster_id*}] -region bottom:*
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 2 -min_distance_in_tracks

save_stage 1_floorplan
