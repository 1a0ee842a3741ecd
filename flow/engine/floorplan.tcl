source flow/common.tcl
load_design
timing_setup

# outline from the netlist at 52% utilization and a height 1.41 times the width, unless it is fixed
set utilization 0.52
set aspect 1.41
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
    if {[regexp $scan_flop_pattern [$master getName]]} {
        incr flop_count
    }
}

# the scan flops are five sites wider than the plain ones they replace
set scan_area [expr {$flop_count * 5 * $site_width * $row_height}]
set core_area [expr {($cell_area + $scan_area + $macro_area) / $utilization}]
set margin 1.08
if {$die_size eq ""} {
    set rows [expr {int(ceil(sqrt($core_area * $aspect) / $row_height))}]
    set core_height [expr {$rows * $row_height}]
    set core_width [expr {ceil($core_area / $core_height / 0.192) * 0.192}]
    set die_width [expr {$core_width + 2 * $margin}]
    set die_height [expr {$core_height + 2 * $margin}]
    set outline derived
} else {
    lassign $die_size die_width die_height
    set rows [expr {int(floor(($die_height - 2 * $margin) / $row_height + 1e-6))}]
    set core_height [expr {$rows * $row_height}]
    set core_width [expr {floor(($die_width - 2 * $margin) / 0.192 + 1e-6) * 0.192}]
    set outline fixed
}
puts [format "engine die %.3f x %.3f um (%s), cells %.0f um2, scan %.0f um2, macros %.0f um2, utilization %.1f%%" \
    $die_width $die_height $outline $cell_area $scan_area $macro_area \
    [expr {100 * ($cell_area + $scan_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# register file at the centre: bank columns back to back, pin edges out to the lanes
set macro_width 8.36
set macro_height 28.0
set column_gap 2.16
set row_gap 2.16
set centre_x [expr {$die_width / 2}]
set stack_height [expr {3 * $macro_height + 2 * $row_gap}]
set stack_bottom [expr {round(($die_height - $stack_height) / 2 / $row_height) * $row_height}]
foreach macro [lsort [get_cells -filter "ref_name == fakeregfile_64x64" *]] {
    set name [get_full_name $macro]
    if {![regexp {bank\\?\[(\d)} $name -> bank] || ![regexp {copy\\?\[(\d)} $name -> copy]} {
        error "register macro $name names no bank and copy"
    }
    set y [expr {$stack_bottom + $copy * ($macro_height + $row_gap)}]
    if {$bank == 0} {
        set x [expr {$centre_x - $column_gap / 2 - $macro_width}]
        set orientation R0
    } else {
        set x [expr {$centre_x + $column_gap / 2}]
        set orientation MY
    }
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
}

# rows around the macros, taps
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Pins stand where release 1.1 placed them (issue and result west, L1 east, both near the
# south end; clock, reset, scan and status south), so that the top's floorplan and the
# engine's abstract hold across netlist changes.
set pin_list [open flow/engine/pins.txt]
set placed_pins 0
while {[gets $pin_list line] >= 0} {
    if {[string match "#*" $line]} continue
    lassign $line name layer x y width height
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height] -placed_status
    incr placed_pins
}
close $pin_list
set signal_ports [llength [get_ports *]]
if {$placed_pins != $signal_ports} {
    error "pin list holds $placed_pins pins for $signal_ports ports"
}

save_stage 1_floorplan
