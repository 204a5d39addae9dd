yosys -import

set design $::env(DESIGN)
set out $::env(STAGE_DIR)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
source [file dirname [info script]]/$design/settings.tcl
if {[info exists ::env(RTL_PARAMS)] && $::env(RTL_PARAMS) ne ""} {
  set rtl_params $::env(RTL_PARAMS)
}
set macro_libs [lmap macro $macros {string cat $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib}]
set dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# READ
read_liberty -lib -ignore_miss_dir -setattr blackbox $cell_lib
foreach lib $macro_libs {
  read_liberty -lib -ignore_miss_dir -setattr blackbox $lib
}
read_verilog -sv -noautowire {*}$::env(RTL_FILES)

set params {}
foreach {name value} $rtl_params {
  lappend params -chparam $name $value
}
hierarchy -check -top $design {*}$params

# ELABORATE AND OPTIMIZE
synth -top $design -flatten -run :fine
synth -top $design -run fine:check
opt -purge

# Register cells take the name of the register they drive, so equivalence can pair them with the RTL.
splitnets
yosys rename -wire t:\$_*DFF*

# MAP
dfflibmap -liberty $cell_lib {*}[concat {*}[lmap cell $dont_use {list -dont_use $cell}]]
opt
setundef -zero

set constr [open $out/abc.constr w]
puts $constr "set_driving_cell sg13g2_buf_4"
puts $constr "set_load 6.0"
close $constr
abc -script [file dirname [info script]]/abc.script -liberty $cell_lib \
  {*}[concat {*}[lmap cell $dont_use {list -dont_use $cell}]] \
  -constr $out/abc.constr -D $clock_period_ps

splitnets
opt_clean -purge
hilomap -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
opt_clean -purge

proc count {pattern} {
  return [llength [string trim [tee -q -s result.string select -list {*}$pattern]]]
}

# CHECK
tee -o $out/synth_check.rpt check -mapped
check -assert -mapped -noinit
if {[count {t:$_DLATCH* t:$_SR_* t:sg13g2_dlh* t:sg13g2_dll*}] > 0} {
  error "synthesis left latches in $design"
}

# REPORT
tee -o $out/synth_stat.rpt stat -liberty $cell_lib {*}[concat {*}[lmap lib $macro_libs {list -liberty $lib}]]

set cells [count {t:sg13g2_*}]
set support [count {t:sg13g2_buf_* t:sg13g2_tiehi t:sg13g2_tielo}]
set flops [count {t:sg13g2_df* t:sg13g2_sdf*}]
set gates [count {t:sg13g2_slgcp_*}]
set macros [count {t:RM_*}]
set summary [open $out/synth_summary.rpt w]
puts $summary "design $design"
puts $summary "params $rtl_params"
puts $summary "cells $cells"
puts $summary "cells_without_buffers_ties [expr {$cells - $support}]"
puts $summary "flops $flops"
puts $summary "clock_gates $gates"
puts $summary "macros $macros"
close $summary

# WRITE
write_verilog -noexpr -noattr -nohex -nodec $out/1_synth.v
