source $::env(FLOW_SCRIPTS)/libraries.tcl
read_db $::env(BANK_ODB)
set views $::env(BANK_VIEWS)
file mkdir $views

# abstract
# Every layer that the bank uses is blocked whole, so the top routes over it
# on M6 and M7 only and reaches the M5 supply straps through stacked vias.
write_abstract_lef -bloat_occupied_layers $views/rob_bank.lef

# timing constraints without a driver on the clock
# write_timing_model counts the clock port's driving cell into every arc, so
# the view is written from a copy of the functional constraints that drives
# only the data inputs.
set source [open $::env(SDC_FILE)]
set constraints [read $source]
close $source
set count [regsub {(set_driving_cell[^\n]*)\[all_inputs\]} $constraints {\1[all_inputs -no_clocks]} constraints]
if {$count != 1} {
  error "expected one set_driving_cell on all inputs in $::env(SDC_FILE), found $count"
}
set sdc $views/rob_bank_views.sdc
set copy [open $sdc w]
puts -nonewline $copy $constraints
close $copy
read_sdc $sdc
source $::env(PLATFORM_DIR)/setRC.tcl

# slow corner timing model
# Only the slow corner is loaded in this session, because with several
# corners every view gets the slow clock-to-output.
estimate_parasitics -placement
write_timing_model -library_name rob_bank_ss -cell_name rob_bank $views/rob_bank_ss.lib
