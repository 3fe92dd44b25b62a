# Stage 8: final database, DEF, netlist, parasitics and timing at the slow and fast corners

# An ECO gives its own database (FINAL_INPUT) and folder (FINAL_DIR).

source flow/scripts/common.tcl
set ::clock_tree_built 1
set input [expr {[info exists ::env(FINAL_INPUT)] ? $::env(FINAL_INPUT) : "$build_dir/7_2_route.odb"}]
if {[info exists ::env(FINAL_DIR)]} {
  set build_dir $::env(FINAL_DIR)
  set report_dir $build_dir/reports
  file mkdir $report_dir
}
read_db $input
read_corner_libraries $repair_corners
set_flow_dont_use

# Database and DEF come first, because extraction drops the router's patches.
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(FILLER|TAPCELL)} $master]} {
    dict set physical $master 1
  }
}
write_verilog -remove_cells [dict keys $physical] $build_dir/6_final.v

# ASAP7 has one set of extraction rules, so the corners' SPEF files are equal.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach corner {SS TT FF} {
  write_spef $build_dir/6_final_$corner.spef
}
foreach corner $repair_corners {
  read_spef -corner $corner $build_dir/6_final_$corner.spef
}

# The constraints follow the parasitics, as in sign-off, so that the port budgets refer to the
# register that sits nearest the mean clock arrival on the extracted layout.
set_propagated_clock [all_clocks]
read_constraints $sdc_flow
source flow/$design/clock.tcl
write_sdc $build_dir/6_final.sdc

report_clock_skew -digits 1 > $report_dir/8_final_skew.rpt
foreach corner $repair_corners {
  report_checks -path_delay max -scenes $corner -group_path_count 20 -fields {slew cap input_pins fanout} \
    -digits 1 > $report_dir/8_final_setup_$corner.rpt
  report_checks -path_delay min -scenes $corner -group_path_count 20 -digits 1 \
    > $report_dir/8_final_hold_$corner.rpt
  puts "mean clock arrival $corner: [format %.1f [mean_clock_arrival clk $corner]] ps"
}
report_design_area
report_stage 8_final

# Cell count, area and Vt mix of the logic alone, without fill and taps
set logic 0
set logic_area 0.0
set flavors {}
foreach inst [get_cells *] {
  set master [get_property $inst ref_name]
  if {[regexp {^(FILLER|TAPCELL|DECAP)} $master]} continue
  incr logic
  set logic_area [expr {$logic_area + [get_property [lindex [get_lib_cells */$master] 0] area]}]
  if {[regexp {_ASAP7_75t_([A-Z]+)$} $master -> flavor]} {
    dict incr flavors $flavor
  }
}
set handle [open $report_dir/8_final.summary a]
puts $handle "logic_cells $logic"
puts $handle "logic_area_um2 [format %.1f $logic_area]"
dict for {flavor count} $flavors {
  puts $handle "logic_vt_${flavor}_pct [format %.1f [expr {100.0 * $count / $logic}]]"
}
close $handle
puts [exec cat $report_dir/8_final.summary]
