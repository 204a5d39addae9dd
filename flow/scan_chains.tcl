# Chains are stitched by placement: the scan flops are split into one horizontal band of equal count per chain, and
# each band is walked as a serpentine of rows from east to west and back.
set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set stripe [expr {round($scan_stripe * $dbu)}]

set flops {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set flops [lsort -integer -decreasing -index 2 $flops]

for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [expr {$chain * [llength $flops] / $scan_chains}]
  set last [expr {($chain + 1) * [llength $flops] / $scan_chains - 1}]
  set band [lrange $flops $first $last]

  set rows {}
  set top [lindex $band 0 2]
  foreach flop $band {
    dict lappend rows [expr {($top - [lindex $flop 2]) / $stripe}] $flop
  }
  set order {}
  set westward 1
  foreach row [lsort -integer [dict keys $rows]] {
    set sorted [lsort -integer -index 1 [dict get $rows $row]]
    if {$westward} {
      set sorted [lreverse $sorted]
    }
    lappend order {*}[lmap flop $sorted {lindex $flop 0}]
    set westward [expr {!$westward}]
  }

  # A chain must not end on a synchronizer's first stage, so such a flop trades places with its neighbour.
  if {[string match $sync_first_stage [[lindex $order end] getName]]} {
    set order [lreplace $order end-1 end [lindex $order end] [lindex $order end-1]]
  }

  set net [[$block findBTerm [format {scan_in[%d]} $chain]] getNet]
  foreach flop $order {
    [$flop findITerm SCD] connect $net
    set q [$flop findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$flop getName]_scan_q"]
      $q connect $net
    }
  }

  # scan_out leaves synthesis tied low, so the tie is dropped and the port moves onto the last flop's output.
  set port [$block findBTerm [format {scan_out[%d]} $chain]]
  set tied [$port getNet]
  $port disconnect
  $port connect $net
  set drivers [$tied getITerms]
  if {[llength $drivers] == 1 && [string match sg13g2_tie* [[[[lindex $drivers 0] getInst] getMaster] getName]]} {
    odb::dbInst_destroy [[lindex $drivers 0] getInst]
    odb::dbNet_destroy $tied
  }
  puts "scan chain $chain: [llength $order] flops"
}
