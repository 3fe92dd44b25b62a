# Stage 3: power grid

source flow/scripts/common.tcl
load_stage $build_dir/2_floorplan.odb

source flow/$design/power.tcl
pdngen

check_supplies 0
write_stage 3_power
