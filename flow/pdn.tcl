# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# M2 doubles the M1 rails, as in the kit's own grid, so that the rails reach
# the M5 straps through stacked vias
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen would put the V6 cuts 34 nm apart, and the deck wants 45
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078

# macro grid
# the SRAM supply pins run across the whole macro on M4, so the core's M5
# straps pass over them and only the vias down to M4 are added
define_pdn_grid -name sram -macro -cells $macro_masters -halo $macro_halo -voltage_domains CORE
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
