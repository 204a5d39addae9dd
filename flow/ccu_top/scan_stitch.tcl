set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# CHAIN MEMBERS BY CLOCK
# Chains 16 to 19 take the clk_main flops and chain 20 the clk_reg flops, one domain per chain, so no
# chain needs a lockup latch.
proc scan_flops {clock} {
  set flops {}
  foreach cell [all_registers -clock $clock -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[[$inst getMaster] isBlock]} continue
    if {[$inst findITerm SCD] eq "NULL"} {
      error "[$inst getName] on $clock has no scan twin"
    }
    lappend flops $inst
  }
  return $flops
}

# Serpentine order over bands of the die's height, north to south, so neighbours in a chain sit close.
proc serpentine {flops} {
  global scan_stripe
  set band [expr {$scan_stripe * [[ord::get_db_tech] getDbUnitsPerMicron]}]
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set row [expr {int($y / $band)}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  return [lmap entry [lsort -integer -decreasing -index 0 [lsort -integer -index 1 $keyed]] {
    lindex $entry 2
  }]
}

set main_flops [serpentine [scan_flops clk_main]]
set reg_flops [serpentine [scan_flops clk_reg]]
set main_chains 4
set length [expr {([llength $main_flops] + $main_chains - 1) / $main_chains}]
set chains {}
for {set i 0} {$i < $main_chains} {incr i} {
  dict set chains [expr {16 + $i}] [lrange $main_flops [expr {$i * $length}] [expr {($i + 1) * $length - 1}]]
}
dict set chains 20 $reg_flops

set scanned [expr {[llength $main_flops] + [llength $reg_flops]}]
set all_scan 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} {
    incr all_scan
  }
}
if {$scanned != $all_scan} {
  error "chains hold $scanned of $all_scan scan flops"
}

# TAIL OF EACH CHAIN
# A chain must not end on the first stage of a synchronizer, where a scan output would sample a
# metastable node, nor on a flop whose output is already a port. The last flop that is neither moves to the end.
proc unfit_tail {inst} {
  global sync_first_stage
  if {[string match $sync_first_stage [$inst getName]]} {
    return 1
  }
  set net [[$inst findITerm Q] getNet]
  return [expr {$net ne "NULL" && [llength [$net getBTerms]] > 0}]
}

dict for {chain flops} $chains {
  set last [expr {[llength $flops] - 1}]
  set tail $last
  while {$tail > 0 && [unfit_tail [lindex $flops $tail]]} {
    incr tail -1
  }
  if {$tail != $last} {
    set flops [concat [lrange $flops 0 $tail-1] [lrange $flops $tail+1 end] [list [lindex $flops $tail]]]
    dict set chains $chain $flops
  }
}

# STITCHING
# The RTL ties scan_out[20:16] low, so each of those ports leaves its tie net before the chain tail
# takes it over.
proc output_net {inst} {
  set pin [$inst findITerm Q]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $pin connect $net
  }
  return $net
}

set listing [open $stage_dir/scan_chains.txt w]
dict for {chain flops} $chains {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "scan ports of chain $chain are missing"
  }

  set previous [$scan_in getNet]
  foreach inst $flops {
    [$inst findITerm SCD] connect $previous
    set previous [output_net $inst]
  }

  set tie_net [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0 && [llength [$tie_net getITerms]] == 1} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }

  set clock [expr {$chain == 20 ? "clk_reg" : "clk_main"}]
  puts "SCAN chain $chain: [llength $flops] flops on $clock, tail [[lindex $flops end] getName]"
  puts $listing "chain $chain $clock scan_in\[$chain\] scan_out\[$chain\] [llength $flops]"
  foreach inst $flops {
    puts $listing "  [$inst getName]"
  }
}
close $listing
