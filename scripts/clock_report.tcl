set design $::env(DESIGN)
set corner $::env(CORNER)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set failures 0
puts "clock report of $design at the $corner corner"

proc failure {text} {
  puts "FAIL $text"
  incr ::failures
}

proc finish {} {
  if {$::failures} {
    puts "clock_report: $::failures failed"
    exit 1
  }
  puts "clock_report: done"
  exit 0
}

proc need {path} {
  if {![file readable $path]} {
    failure "missing file $path"
    finish
  }
  return $path
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# VIEWS OF THE CORNER
# Each corner runs in a session of its own. The kit's fast SRAM view is characterized at -55 C.
source [need flow/$design/settings.tcl]
set views {
  slow {slow_1p08V_125C slow_1p08V_125C}
  fast {fast_1p32V_m40C fast_1p32V_m55C}
}
if {[info exists corner_views]} {
  set views $corner_views
}
if {![dict exists $views $corner]} {
  failure "unknown corner $corner"
  finish
}
lassign [dict get $views $corner] cell_view sram_view

set odb [setting ODB build/$design/6_final.odb]
read_db [need $odb]
read_liberty [need $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_view.lib]
foreach macro $macros {
  read_liberty [need $kit/sg13g2_sram/lib/${macro}_$sram_view.lib]
}
if {$design eq "ccu_top"} {
  set slice_view [need [setting SLICE_VIEWS build/ccu_top/slice_final]/ccu_slice_$cell_view.lib]
  read_liberty $slice_view
}

# PARASITICS
# A routed database is timed with its extracted parasitics. Placement estimates serve only a stage that is
# named as one before routing.
source [need $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl]
set pre_route [expr {[setting PRE_ROUTE 0] eq "1"}]
if {$pre_route} {
  estimate_parasitics -placement
  set parasitics "placement estimates (stage before routing)"
} else {
  set spef [need [setting SPEF_DIR [file dirname $odb]]/${design}_$corner.spef]
  read_spef $spef
  set parasitics $spef
}

set ::clock_tree_built 1
foreach sdc $sdc_files {
  read_sdc [need $sdc]
}
set_propagated_clock [all_clocks]

puts "database $odb"
puts "parasitics $parasitics"
puts "delays are nominal, midway between the early and late arrival of the rising edge"

# CLOCK PINS
# Registers are the flip-flops. Clock gates are no sinks, and macros are listed apart.
proc arrival {pin} {
  return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
}

# Buffers, inverters and delay cells between a clock pin and its port, through clock gates.
proc depth {pin} {
  set net [[sta::sta_to_db_pin $pin] getNet]
  set count 0
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        dict set ::tree_drivers [string map {\\ {}} [$bterm getName]] 1
        return $count
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return -1
    }
    dict set ::tree_drivers [string map {\\ {}} "[[$driver getInst] getName]/[[$driver getMTerm] getName]"] 1
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv|dlygate4sd[123])_} $master]} {
      incr count
      set net [[$inst findITerm A] getNet]
    } elseif {[string match sg13g2_*lgcp_* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return -1
    }
  }
  return -1
}

set tree_drivers {}
set slice_arrival {}
set expected {ccu_slice {clk_main} ccu_top {clk_main clk_reg}}
set table {}
set macro_pins {}
set register_arrival {}
foreach name [dict get $expected $design] {
  set clock [get_clocks -quiet $name]
  if {$clock eq ""} {
    failure "$name is not a clock of the constraints"
    continue
  }
  set times {}
  set depths {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set inst [$pin instance]
    if {[[[ord::get_db] findMaster [[$inst cell] name]] isBlock]} {
      lappend macro_pins [list [get_full_name $pin] $name [arrival $pin]]
      continue
    }
    set time [arrival $pin]
    lappend times $time
    lappend depths [depth $pin]
    dict set register_arrival [get_full_name $inst] [list $name $time]
  }
  if {![llength $times]} {
    failure "$name reaches no register"
    continue
  }
  set bare [llength [lsearch -all -exact $depths 0]]
  set lost [llength [lsearch -all -exact $depths -1]]
  set depths [lsearch -all -inline -not -exact $depths -1]
  if {$bare || $lost} {
    failure "$name has no clock tree at [expr {$bare + $lost}] of [llength $times] registers ($bare with no buffer ahead, $lost not traced to a port)"
  }
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  dict set table $name [list [llength $times] \
    [expr {[llength $depths] ? "[tcl::mathfunc::min {*}$depths]-[tcl::mathfunc::max {*}$depths]" : "-"}] $low $mean $high]
}

# Every net of the trees must carry parasitics from the SPEF, or the figures mix in ideal wires.
if {!$pre_route} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set missing {}
  set in_tree {}
  foreach line [split $annotation "\n"] {
    if {[regexp {^\s+(\S+)$} $line -> driver]} {
      lappend missing $driver
      if {[dict exists $tree_drivers [string map {\\ {}} $driver]]} {
        lappend in_tree $driver
      }
    }
  }
  puts "[llength $missing] drivers without parasitics[expr {[llength $missing] ? ": [lrange $missing 0 4]" : ""}]"
  if {[llength $in_tree]} {
    failure "[llength $in_tree] clock tree drivers without parasitics, first [lrange $in_tree 0 4]"
  }
}

puts ""
puts [format "%-10s %9s %6s %8s %8s %8s %9s" clock registers depth "min ns" "mean ns" "max ns" "spread ns"]
dict for {name row} $table {
  lassign $row count depth low mean high
  puts [format "%-10s %9d %6s %8.3f %8.3f %8.3f %9.3f" $name $count $depth $low $mean $high [expr {$high - $low}]]
}

if {[llength $macro_pins]} {
  puts ""
  puts [format "%-34s %-10s %10s" "macro clock pin" clock "arrival ns"]
  foreach entry [lsort -index 0 $macro_pins] {
    lassign $entry pin name time
    puts [format "%-34s %-10s %10.3f" $pin $name $time]
  }
}

# SKEW ON REAL PATHS
# The worst setup path of every register endpoint gives a launching and a capturing register. report_clock_skew also
# pairs registers with clock gate inputs, which see the clock before the gated branch, and reads far too high.
set pairs {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  set launch [[get_property $path_end startpoint] instance]
  set capture [[get_property $path_end endpoint] instance]
  if {$launch eq "NULL" || $capture eq "NULL"} continue
  set from [get_full_name $launch]
  set to [get_full_name $capture]
  if {![dict exists $register_arrival $from] || ![dict exists $register_arrival $to]} continue
  lassign [dict get $register_arrival $from] clock launch_time
  lassign [dict get $register_arrival $to] capture_clock capture_time
  if {$capture_clock ne $clock} continue
  dict lappend pairs $clock [list [expr {$capture_time - $launch_time}] $from $to]
}
puts ""
puts "skew on real paths, capture minus launch, over the worst setup path of every register endpoint"
puts [format "%-10s %7s %9s %9s  %s" clock paths "least ns" "most ns" "largest pair"]
dict for {name rows} $pairs {
  set rows [lsort -real -index 0 $rows]
  set least [lindex $rows 0]
  set most [lindex $rows end]
  set worst [expr {abs([lindex $least 0]) > abs([lindex $most 0]) ? $least : $most}]
  puts [format "%-10s %7d %9.3f %9.3f  %s to %s" $name [llength $rows] [lindex $least 0] [lindex $most 0] \
    [lindex $worst 1] [lindex $worst 2]]
}

# SLICE BALANCE
# A slice's registers see the clock at its pin arrival plus the insertion delay that its view gives as clock tree
# path arcs. Against the mean of the top's own clk_main registers this is the skew across every link.
if {$design eq "ccu_top"} {
  set file [open $slice_view]
  set text [read $file]
  close $file
  set internal {}
  foreach {match kind value} [regexp -all -inline \
      {timing_type\s*:\s*(min|max)_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.eE+]+)"\)} $text] {
    dict set internal $kind $value
  }
  puts ""
  if {![dict exists $internal min] || ![dict exists $internal max]} {
    failure "[file tail $slice_view] carries no clock tree path arcs, so the slice clock is ideal and the balance is unknown"
  } elseif {[dict exists $table clk_main]} {
    set view [expr {([dict get $internal min] + [dict get $internal max]) / 2.0}]
    set top_mean [lindex [dict get $table clk_main] 3]
    puts [format "slice insertion delay in [file tail $slice_view]: min %.3f ns, max %.3f ns, the middle added to each pin" \
      [dict get $internal min] [dict get $internal max]]
    puts [format "%-10s %8s %14s %16s" slice "pin ns" "registers ns" "against top ns"]
    foreach entry [lsort -index 0 $macro_pins] {
      lassign $entry pin name time
      if {$name ne "clk_main" || ![string match */clk_main $pin]} continue
      dict set slice_arrival [file dirname $pin] [expr {$time + $view}]
      puts [format "%-10s %8.3f %14.3f %+16.3f" [file dirname $pin] $time [expr {$time + $view}] [expr {$time + $view - $top_mean}]]
    }
  }
}

# PORT REGISTERS
# Registers are found from each data pin of the slice boundary through the timing graph and grouped by the lane prefix
# of the pin. Case analysis of mode func stops the search, so scan_en and test_mode reach no register at either level.
set lanes {req_ wdat_ rpl_ rsp_ rsp_ack_ rcl_ l2_req_ l2_rsp_ csr_ scan_ others}

proc lane {name} {
  foreach prefix {rsp_ack_ l2_req_ l2_rsp_ req_ wdat_ rpl_ rsp_ rcl_ csr_ scan_} {
    if {[string match $prefix* $name]} {
      return $prefix
    }
  }
  return others
}

proc boundary_registers {pins way} {
  if {$way eq "fanin"} {
    set found [get_fanin -to $pins -startpoints_only -flat]
  } else {
    set found [get_fanout -from $pins -endpoints_only -flat]
  }
  set registers {}
  foreach pin $found {
    set inst [$pin instance]
    if {$inst eq "NULL"} continue
    set name [get_full_name $inst]
    if {[dict exists $::register_arrival $name] && [lindex [dict get $::register_arrival $name] 0] eq "clk_main"} {
      dict set registers $name [lindex [dict get $::register_arrival $name] 1]
    }
  }
  return $registers
}

proc statistics {times} {
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  return [list [llength $times] [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]]
}

# Data pins by lane and direction, clock pins left out.
proc lane_pins {pins} {
  set groups {}
  foreach pin $pins {
    set direction [get_property $pin direction]
    if {$direction ni {input output} || [sta::is_clock $pin]} continue
    dict lappend groups [list [lane [get_property $pin lib_pin_name]] $direction] $pin
  }
  return $groups
}

set slices {u_slice0 u_slice1 u_slice2 u_slice3}
set directions {input in output out}

if {$design eq "ccu_slice" && [dict exists $table clk_main]} {
  set slice_mean [lindex [dict get $table clk_main] 3]
  set groups [lane_pins [lmap port [get_ports *] {sta::get_port_pin $port}]]
  puts ""
  puts [format "port registers, capturing from inputs and launching to outputs, against the mean of clk_main (%.3f ns)" \
    $slice_mean]
  puts [format "%-9s %-4s %6s %9s %8s %8s %8s %10s %10s" lane dir ports registers "min ns" "mean ns" "max ns" \
    "min - mean" "max - mean"]
  foreach prefix $lanes {
    dict for {direction label} $directions {
      if {![dict exists $groups [list $prefix $direction]]} {
        if {!($prefix eq "others" && $direction eq "output")} {
          failure "$prefix $label has no port"
        }
        continue
      }
      set ports [dict get $groups [list $prefix $direction]]
      set registers [boundary_registers $ports [expr {$direction eq "input" ? "fanout" : "fanin"}]]
      if {![dict size $registers]} {
        failure "$prefix $label: none of [llength $ports] ports reaches a clk_main register"
        continue
      }
      lassign [statistics [dict values $registers]] count low mean high
      puts [format "%-9s %-4s %6d %9d %8.3f %8.3f %8.3f %+10.3f %+10.3f" $prefix $label [llength $ports] $count \
        $low $mean $high [expr {$low - $slice_mean}] [expr {$high - $slice_mean}]]
    }
  }
}

# At the top the slice registers are seen only through the view's insertion delay, one figure for every register of
# the instance. The scan pins of each slice are wired to the top's own scan ports, so that lane must reach a port and
# no register.
if {$design eq "ccu_top"} {
  puts ""
  puts "port registers of each slice instance, launching into its inputs and capturing from its outputs,"
  puts "against the slice registers at that instance (pin arrival plus view insertion)"
  puts [format "%-9s %-9s %-4s %5s %9s %8s %8s %8s %11s %11s" instance lane dir pins registers "min ns" "mean ns" \
    "max ns" "min - slice" "max - slice"]
  foreach name $slices {
    set cell [get_cells -quiet $name]
    if {$cell eq "" || [get_property $cell ref_name] ne "ccu_slice"} {
      failure "$name is not a ccu_slice instance of the top"
      continue
    }
    if {![dict exists $slice_arrival $name]} {
      failure "$name has no slice register arrival to compare its port registers with"
      continue
    }
    set slice_time [dict get $slice_arrival $name]
    set groups [lane_pins [get_pins -of_objects $cell]]
    foreach prefix $lanes {
      dict for {direction label} $directions {
        if {![dict exists $groups [list $prefix $direction]]} {
          if {!($prefix eq "others" && $direction eq "output")} {
            failure "$name $prefix $label has no pin"
          }
          continue
        }
        set pins [dict get $groups [list $prefix $direction]]
        set way [expr {$direction eq "input" ? "fanin" : "fanout"}]
        set registers [boundary_registers $pins $way]
        if {![dict size $registers]} {
          if {$prefix eq "scan_"} {
            if {$way eq "fanin"} {
              set found [get_fanin -to $pins -startpoints_only -flat -trace_arcs all]
            } else {
              set found [get_fanout -from $pins -endpoints_only -flat -trace_arcs all]
            }
            set ports [llength [lsearch -all [lmap pin $found {$pin is_top_level_port}] 1]]
            if {$ports} {
              puts [format "%-9s %-9s %-4s %5d %9d  wired to %d top ports" $name $prefix $label [llength $pins] 0 $ports]
              continue
            }
          }
          failure "$name $prefix $label: none of [llength $pins] pins reaches a clk_main register"
          continue
        }
        lassign [statistics [dict values $registers]] count low mean high
        puts [format "%-9s %-9s %-4s %5d %9d %8.3f %8.3f %8.3f %+11.3f %+11.3f" $name $prefix $label [llength $pins] \
          $count $low $mean $high [expr {$low - $slice_time}] [expr {$high - $slice_time}]]
      }
    }
  }
}

finish
