# top scan chains in placed order
# The scan stage orders the chains on a coarse placement, which left each scan
# input 5.7 um from its driver on average once placed. The top chains are
# ordered again by the same serpentine over bands of rows on the global
# placement and reconnected, which brings that to about 2 um. The bank chains
# stay as they are.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set band 5.4
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    set row [expr {int($y / ($band * $dbu))}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend flops [list $row $key $inst]
  }
}
set flops [lsort -integer -index 1 $flops]
set flops [lsort -integer -decreasing -index 0 $flops]
set order {}
foreach flop $flops {
  lappend order [lindex $flop 2]
}

set chains $::env(SCAN_CHAINS)
set length [expr {([llength $order] + $chains - 1) / $chains}]
set report [open $::env(LEVEL_DIR)/place/chains.txt w]
for {set chain 0} {$chain < $chains} {incr chain} {
  set members [lrange $order [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
  if {[string match *reset_sync* [[lindex $members end] getName]]} {
    set members [linsert [lrange $members 0 end-1] 0 [lindex $members end]]
  }
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  puts $report "chain $chain scan_in\[$chain\] scan_out\[$chain\] [llength $members]"
  foreach flop $members {
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$flop findITerm QN] getNet]
    puts $report "  [$flop getName]"
  }
  set port [$block findBTerm "scan_out\[$chain\]"]
  set old_end [$port getNet]
  $port disconnect
  $port connect $previous

  # Timing-driven placement may have buffered the old link to the port and
  # given its last net the port's name, which would clash with the port in a
  # netlist. The buffers that now drive nothing are removed and the net
  # that is left is renamed.
  while {$old_end ne "NULL" && [llength [$old_end getBTerms]] == 0 && [llength [$old_end getITerms]] == 1} {
    set driver [$old_end getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set buffer [$driver getInst]
    set upstream [[$buffer findITerm A] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $old_end
    set old_end $upstream
  }
  if {$old_end ne "NULL" && [$old_end getName] eq [$port getName] && [llength [$old_end getBTerms]] == 0} {
    $old_end rename "scan_link_$chain"
  }
}
close $report
