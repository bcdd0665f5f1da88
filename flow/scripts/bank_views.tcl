# One corner is loaded in this session. With several loaded, every timing
# model gets the slow corner's clock-to-output, which hides hold at the top.
set corner $::env(VIEW_CORNER)
set prefix [dict get {SS WC TT TC FF BC} $corner]
foreach lib [concat $::env(${prefix}_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
read_db $::env(LEVEL_DIR)/final/6_final.odb
set final $::env(LEVEL_DIR)/final
set views $::env(LEVEL_DIR)/views_final
file mkdir $views

# constraints without a driver on the clock
# write_timing_model counts the clock port's driving cell into every arc, so
# the views are written from a copy of the functional constraints that drives
# only the data inputs.
set source [open $::env(SDC_FILE)]
set constraints [read $source]
close $source
set count [regsub {(set_driving_cell[^\n]*)\[all_inputs\]} $constraints {\1[all_inputs -no_clocks]} constraints]
if {$count != 1} {
  error "expected one set_driving_cell on all inputs in $::env(SDC_FILE), found $count"
}
set sdc $views/rob_bank.sdc
set copy [open $sdc w]
puts -nonewline $copy $constraints
close $copy

set ::clock_tree_built 1
read_sdc $sdc
read_spef $final/6_final.spef

set name [string tolower $corner]
write_timing_model -library_name rob_bank_$name -cell_name rob_bank $views/rob_bank_$name.lib

# abstract, netlist and parasitics, once
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/rob_bank.lef
  write_verilog $views/rob_bank.v
  file copy -force $final/6_final.spef $views/rob_bank.spef
}
