source flow/common.tcl
load_stage 1_floorplan
apply_yield_rules

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# rails and M5 straps carry the current
define_pdn_grid -name core
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 2.484 -pitch 5.4 -offset 0.6

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# register file macros: supply pins on M4, reached by M5 straps across each macro
define_pdn_grid -name regfile -macro -cells fakeregfile_64x64 -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid regfile -layer M5 -width 0.12 -spacing 0.84 -pitch 1.92 -offset 0.5
add_pdn_connect -grid regfile -layers {M4 M5}

pdngen

# M6 supply straps, also the supply pins: groups of three minimum-width wires
draw_supply_groups M6 5.12 {M5 VIA56 0.066}

check_power_grid -net VDD
check_power_grid -net VSS

save_stage 2_pdn
