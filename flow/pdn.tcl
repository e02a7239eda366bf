source flow/settings.tcl
load_stage $build_dir/floorplan.odb

# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid: rails, M5 at the window's density, M8 and M9 at the kit's widest strap for the bumps.
# The spread from only four bumps a rail sets most of the drop, so each rail takes a third of M8 and M9;
# M6 and M7 stay with the signals, which did not route with a quarter of them taken for each rail.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# pdngen's own via arrays break the kit's V6 and V8 spacing, so the stack gets explicit cut pitches,
# and the rows are capped so that no M6 landing exceeds its 640 nm maximum width
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.34 0.08} -max_rows 6
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macro grid: denser M5 over the SRAM rows, tied to the macros' M4 supply pins
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram7_256x34 fakeram7_256x32} -orient {R0 MY} -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M8} -cut_pitch {0.34 0.08} -max_rows 6

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage pdn
