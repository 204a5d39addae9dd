# SESSIONS
lassign $argv build table
set sessions {flat_slow_func flat_fast_func slice_slow_func slice_fast_func}
set instances {u_slice0 u_slice1 u_slice2 u_slice3}

foreach session $sessions {
  if {![file readable $build/$session/ports.tsv]} {
    error "$build/$session/ports.tsv is missing: run make flat-timing and the slice sessions first"
  }
}

# PORT SLACKS
# slack(SESSION,INSTANCE,BIT) is {setup hold}; the slice alone files its bits under the instance name ccu_slice.
proc read_ports {session} {
  global build slack direction
  set channel [open $build/$session/ports.tsv]
  gets $channel
  while {[gets $channel line] >= 0} {
    lassign [split $line \t] instance bit way setup hold
    set slack($session,$instance,$bit) [list $setup $hold]
    set direction($bit) $way
  }
  close $channel
}
foreach session $sessions {
  read_ports $session
}

# BUDGETS
# The slice session writes its constraints back, so each bit's budget is what the timer used.
set channel [open $build/slice_slow_func/constraints.sdc]
while {[gets $channel line] >= 0} {
  if {![regexp {^set_(input|output)_delay\s+(\S+)\s.*\[get_ports \{(.+)\}\]$} $line -> way value bit]} continue
  set sides [lmap side {min max} { if {[string match "* -$side *" $line]} { set side } else continue }]
  if {![llength $sides]} {
    set sides {min max}
  }
  foreach side $sides {
    set budget($bit,$side) [format %.2f $value]
  }
}
close $channel

# GROUPS
# As the slice SDC groups its budgets, split by direction.
proc group_of {bit} {
  set way $::direction($bit)
  switch -glob -- $bit {
    req_* - wdat_* - rpl_* { set name "core request and reply" }
    rsp_* - rcl_* { set name "core response and recall" }
    l2_* { set name "L2 bank" }
    csr_* { set name "register bus" }
    rst_* { set name "reset" }
    default { set name "test" }
  }
  return "$name, [expr {$way eq "input" ? "in" : "out"}]"
}

proc port_of {bit} {
  regsub {\[\d+\]$} $bit {}
}

proc least {values} {
  set numbers [lsearch -all -inline -not $values none]
  if {![llength $numbers]} {
    return none
  }
  tcl::mathfunc::min {*}$numbers
}

proc shown {value} {
  if {$value eq "none"} {
    return "--"
  }
  format %.2f $value
}

# Each bit gives, for setup and hold, the slice's own slack, the flat slack in each instance and the top's margin
# against the budget in each instance (flat slack less the slice's).
set bits [lsort -dictionary [array names direction]]
foreach bit $bits {
  foreach {check index session} {setup 0 slow hold 1 fast} {
    set own [lindex $slack(slice_${session}_func,ccu_slice,$bit) $index]
    set flat {}
    set margin {}
    foreach instance $instances {
      set value none
      if {[info exists slack(flat_${session}_func,$instance,$bit)]} {
        set value [lindex $slack(flat_${session}_func,$instance,$bit) $index]
      }
      lappend flat $value
      if {$value ne "none" && $own ne "none"} {
        lappend margin [expr {$value - $own}]
      }
    }
    set figures($bit,$check) [list $own {*}$flat [least $margin]]
  }
}

# worst of each column over a set of bits
proc worst {bits check} {
  set columns {}
  for {set column 0} {$column < 6} {incr column} {
    lappend columns [least [lmap bit $bits { lindex $::figures($bit,$check) $column }]]
  }
  return $columns
}

proc budget_text {bits side} {
  set values [lsort -unique [lmap bit $bits {
    if {[info exists ::budget($bit,$side)]} { set ::budget($bit,$side) } else { set none "none" }
  }]]
  join $values " / "
}

# REBUDGET
# The slack of a port splits between the slice and the top. Moving the budget by d takes d from one side and gives
# it to the other, so the group's budget moves until its least slice slack and its least top margin are equal. Each
# side then keeps half of their sum, and a negative sum asks each side for half the repair.
proc proposed {bits check own margin} {
  set side [expr {$check eq "setup" ? "max" : "min"}]
  set old [budget_text $bits $side]
  if {$own eq "none" || $margin eq "none" || [llength $old] != 1 || $old eq "none"} {
    return [list unchanged --]
  }
  set move [expr {($own - $margin) / 2.0}]
  if {$check eq "hold"} {
    set move [expr {-$move}]
  }
  set value [expr {round(($old + $move) / 0.05) * 0.05}]
  list [format %.2f $value] [format %.2f [expr {($own + $margin) / 2.0}]]
}

# RST OUTPUT
proc rst_table {channel header rows} {
  set widths [lmap cell $header { string length $cell }]
  foreach row $rows {
    set widths [lmap width $widths cell $row { expr {max($width, [string length $cell])} }]
  }
  set rule [join [lmap width $widths { string repeat = $width }] "  "]
  set format [join [lmap width $widths { string cat %-$width s }] "  "]
  puts $channel $rule
  puts $channel [string trimright [format $format {*}$header]]
  puts $channel $rule
  foreach row $rows {
    puts $channel [string trimright [format $format {*}$row]]
  }
  puts $channel "$rule\n"
}

set groups {}
foreach bit $bits {
  dict lappend groups [group_of $bit] $bit
}

set inputs {}
set estimate 0
foreach session $sessions {
  set channel [open $build/$session/summary.txt]
  foreach line [split [read $channel] \n] {
    if {[regexp {^  input (\S+)$} $line -> file] && ![string match */libs.ref/* $file] && $file ni $inputs} {
      lappend inputs $file
    }
    if {[string match ESTIMATE* $line]} {
      set estimate 1
    }
  }
  close $channel
}

# FILE NAMES
# Files are named as make lays them out under the build folder, so the table reads the same on every machine.
proc build_name {file} {
  if {[regexp {/(ccu_slice|ccu_top)/([^/]+)$} $file -> level name]} {
    return build/$level/$name
  }
  if {[file pathtype $file] eq "absolute"} {
    return build/[file tail [file dirname $file]]/[file tail $file]
  }
  return $file
}
set inputs [lmap file $inputs {build_name $file}]

set channel [open $table w]
puts $channel ".. Generated by scripts/budget_table.tcl from the flat timing runs in build/[file tail $build] ([join $sessions {, }]).\n"
puts $channel "Slice port budgets and flat slack\n=================================\n"
set commit [exec git rev-parse --short HEAD]
if {[exec git status --porcelain -- rtl constraints flow scripts mk] ne ""} {
  append commit ", with changes to the flow not yet committed"
}
if {[info exists ::env(FLAT_RUN)] && $::env(FLAT_RUN) ne ""} {
  puts $channel "These are the figures of run $::env(FLAT_RUN), from the checkout at commit $commit.\n"
} else {
  puts $channel "These figures come from the checkout at commit $commit.\n"
}
puts $channel "The runs read these netlists, parasitics and constraints:\n"
foreach file $inputs {
  puts $channel "* ``$file``"
}
puts $channel ""
if {$estimate} {
  puts $channel "The top's own nets carry no parasitics in these runs (TOP_SPEF=none), so every flat figure is an estimate.\n"
}
puts $channel "Budgets are the time outside the slice in ns, counted from the mean clock arrival. The column slice is the\
slack of the slice alone against its budget, and u_slice0 to u_slice3 are the flat slack of the worst path through\
that pin. Setup is timed at the slow corner and hold at the fast corner, both in mode func. The top margin is the\
flat slack less the slice's own, the least over the group's ports and the four instances. The proposed budget follows\
the rule in Poplar-CCU integration notes, section Flat timing and port budgets, and leaves each side the slack in the\
last column. A dash marks a pin with no timed path.\n"

foreach {check side title} {setup max "Setup by port group" hold min "Hold by port group"} {
  puts $channel "$title\n[string repeat - [string length $title]]\n"
  set rows {}
  dict for {group members} $groups {
    set columns [worst $members $check]
    set flat_worst [least [lrange $columns 1 4]]
    set worst_port --
    foreach bit $members {
      if {$flat_worst ne "none" && [least [lrange $figures($bit,$check) 1 4]] == $flat_worst} {
        set worst_port [port_of $bit]
        break
      }
    }
    set ports [llength [lsort -unique [lmap bit $members { port_of $bit }]]]
    lappend rows [list $group $ports [budget_text $members $side] $worst_port {*}[lmap value $columns { shown $value }] \
      {*}[proposed $members $check [lindex $columns 0] [lindex $columns end]]]
  }
  rst_table $channel [list group ports budget "worst port" slice {*}$instances "top margin" proposed "each side"] $rows
}

set title "Every port"
puts $channel "$title\n[string repeat - [string length $title]]\n"
puts $channel "Each bus shows its worst bit in every column. Budgets are given as maximum / minimum.\n"
set rows {}
dict for {group members} $groups {
  set ports {}
  foreach bit $members {
    dict lappend ports [port_of $bit] $bit
  }
  dict for {port port_bits} $ports {
    set setup [worst $port_bits setup]
    set hold [worst $port_bits hold]
    lappend rows [list $port [llength $port_bits] "[budget_text $port_bits max] / [budget_text $port_bits min]" \
      {*}[lmap value [lrange $setup 0 4] { shown $value }] {*}[lmap value [lrange $hold 0 4] { shown $value }]]
  }
}
set header [list port bits budget "setup slice"]
foreach instance $instances {
  lappend header "setup $instance"
}
lappend header "hold slice"
foreach instance $instances {
  lappend header "hold $instance"
}
rst_table $channel $header $rows
close $channel
puts "wrote $table"
