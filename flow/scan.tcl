source [file dirname [info script]]/common.tcl

load_design $stage_dir/3_pdn.odb
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# FLOP SWAP
# The scan twins have more pins than the plain flops, so swapMaster refuses them: each flop is rebuilt under its own
# name on the same nets, with SCE on scan_en. SCD stays open until the chains are stitched by placement.
set swapped 0
foreach inst [$block getInsts] {
  set from [[$inst getMaster] getName]
  if {![dict exists $scan_twin $from]} continue
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block [$db findMaster [dict get $scan_twin $from]] $name]
  dict for {pin net} $nets {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SCE] connect $scan_enable
  incr swapped
}
global_connect
check_supplies

# TEST PIN CHECKS
set plain {}
set gates 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match sg13g2_slgcp_* [$master getName]]} {
    incr gates
    if {[[$inst findITerm SCE] getNet] ne $scan_enable} {
      error "clock gate [$inst getName] has SCE off scan_en"
    }
  } elseif {[regexp {^sg13g2_(df|dlh|dll)} [$master getName]]} {
    lappend plain [$inst getName]
  }
}
if {[llength $plain]} {
  error "[llength $plain] registers have no scan twin, first [lrange $plain 0 9]"
}
puts "scan: $swapped flops swapped, $gates clock gates on scan_en"

write_db $stage_dir/4_scan.odb
