yosys -import

set lib_slow $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set out $::env(OUT)

# READ
read_liberty -lib $lib_slow
foreach file [glob $::env(SLICE_TOP)] {
    read_verilog -lib $file
}
foreach file $::env(RTL) {
    read_verilog -sv $file
}
hierarchy -check -top ccu_top

# GENERIC
synth -top ccu_top -flatten -run :fine
synth -top ccu_top -run fine:check -noabc
opt -purge
splitnets
yosys rename -wire t:*DFF*

# MAPPING
# Tri-state, delay, hold and gate cells stay out of the netlist; ABC would take them as plain logic.
set dont_use {sg13g2_ebufn_* sg13g2_einvn_* sg13g2_dlygate* sg13g2_sighold sg13g2_*lgcp_1 sg13g2_antennanp sg13g2_decap_* sg13g2_fill_* sg13g2_buf_16 sg13g2_inv_16}
set exclude {}
foreach cell $dont_use {
    lappend exclude -dont_use $cell
}
dfflibmap -liberty $lib_slow {*}$exclude
opt
abc -liberty $lib_slow -D 7500 {*}$exclude
opt_clean -purge

# TIES AND CLEANUP
setundef -zero
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
opt_clean -purge
check -assert -allow-tbuf
tee -o $out.stat stat -liberty $lib_slow
write_verilog -noattr -noexpr -nohex -nodec $out.v
