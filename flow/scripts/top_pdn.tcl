source $::env(FLOW_SCRIPTS)/libraries.tcl
read_liberty $::env(BANK_LIB)
read_db $::env(LEVEL_DIR)/scan/2_2_scan.odb

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# cell rails, straps and the top mesh
# The top's rows get the bank's M1 and M2 rails and M5 straps. M8 and M9 carry
# the mesh over the whole L, banks included, and are the block's supply pins.
set mesh_pitch $::env(MESH_PITCH)
define_pdn_grid -name top -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.6 -pitch $mesh_pitch -offset [expr {$mesh_pitch / 4.0}]
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.6 -pitch $mesh_pitch -offset [expr {$mesh_pitch / 4.0}]
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# register files
# Their M4 supply stripes are reached from the M5 straps, which only works for
# unturned files. The rails run up to their edges, where the rows end.
define_pdn_grid -name register_files -voltage_domains CORE -macro -cells fakeregfile_128x64 \
  -orient {R0 R180 MX MY}
add_pdn_connect -grid register_files -layers {M4 M5}

# banks
# Stacked vias join the mesh to each bank's M5 straps, its supply pins.
define_pdn_grid -name banks -voltage_domains CORE -macro -cells rob_bank \
  -orient {R0 R180 MX MY}
add_pdn_connect -grid banks -layers {M5 M8}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(LEVEL_DIR)/pdn/2_3_pdn.odb
