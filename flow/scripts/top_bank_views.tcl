# One corner is loaded in this session. With several loaded, every timing
# model gets the slow corner's clock-to-output, which hides hold at the top.
set corner $::env(VIEW_CORNER)
set prefix [dict get {SS WC TT TC FF BC} $corner]
foreach lib [concat $::env(${prefix}_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
read_db $::env(BANK_ODB)
set views $::env(BANK_VIEWS)
file mkdir $views

# abstract, once
# Every layer that the bank uses is blocked whole, so the top routes over it
# on M6 and M7 only and reaches the M5 supply straps through stacked vias.
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/rob_bank.lef
}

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

# A bank with its clock tree is modelled with propagated clocks.
set clock_net [[[ord::get_db_block] findBTerm clk] getNet]
set tree_built [expr {[llength [$clock_net getITerms]] <= 100}]
if {$tree_built} {
  set_propagated_clock [all_clocks]
}

# timing model of the corner
set name [string tolower $corner]
set view $views/rob_bank_$name.lib
estimate_parasitics -placement
write_timing_model -library_name rob_bank_$name -cell_name rob_bank $view

# Before its clock tree is built the bank has one unbuffered clock net. The
# model's clock tree path is then that net's delay, over a nanosecond, which
# the top would take off every output arc, so it is removed.
if {!$tree_built} {
  set model [open $view]
  set text [read $model]
  close $model
  set pattern {\n\s*timing\(\) \{\s*timing_sense : positive_unate;\s*timing_type : (min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{[^\}]*\}\s*cell_fall\(scalar\) \{[^\}]*\}\s*\}}
  set count [regsub -all $pattern $text {} text]
  if {$count != 2} {
    error "expected two clock tree path groups in the bank model, found $count"
  }
  set model [open $view w]
  puts -nonewline $model $text
  close $model
}
