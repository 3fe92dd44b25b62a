# Stage 2: floorplan

source flow/scripts/common.tcl

foreach lef [lef_files] {
  read_lef $lef
}
read_libraries $timing_corner
read_verilog $build_dir/1_synth.v
link_design $design
set_flow_dont_use
read_constraints $sdc_flow
source $platform_dir/setRC.tcl

# Outline, macros and pins
source flow/$design/floorplan.tcl

# Tie cells, one for each load
set first_flavor [lindex $vt_flavors 0]
foreach {cell pin} [list TIELOx1_ASAP7_75t_$first_flavor L TIEHIx1_ASAP7_75t_$first_flavor H] {
  set library [get_name [get_property [get_lib_cells */$cell] library]]
  repair_tie_fanout $library/$cell/$pin
}

# Well taps and end caps
tapcell -distance $tap_distance_um \
  -tapcell_master TAPCELL_ASAP7_75t_$first_flavor \
  -endcap_master TAPCELL_ASAP7_75t_$first_flavor \
  -halo_width_x $macro_halo_um -halo_width_y $macro_halo_um

check_macros
report_design_area
puts "utilization_pct [format %.1f [expr {100.0 * [core_utilization]}]]"
write_stage 2_floorplan
