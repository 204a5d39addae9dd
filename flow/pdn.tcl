source [file dirname [info script]]/common.tcl

load_design $stage_dir/2_floorplan.odb

# GRID
source $flow_dir/$design/pdn.tcl
pdngen

# SUPPLY CHECKS
check_supplies
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $stage_dir/3_pdn_$net.rpt
}

write_db $stage_dir/3_pdn.odb
