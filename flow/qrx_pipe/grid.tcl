# M1 and M2 rails, M5 straps north to south and M6 straps west to east, the M6
# straps being the supply pins that the top joins from above. The SRAMs' M4
# rails take vias up to the M5 straps that cross them.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.54
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.08
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM GRIDS
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_.* fakeregfile_.*} -halo 1.0
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
