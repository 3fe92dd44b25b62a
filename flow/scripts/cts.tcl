# Stage 6: clock tree, timing repair at the slow and fast corners, detailed placement

source flow/scripts/common.tcl
load_stage $build_dir/5_2_place.odb $repair_corners

# The block's own steps around the tree come from its clock file.
if {[info procs before_clock_tree] ne ""} {
  before_clock_tree
}

# With two corners loaded, the tree builder looks for its dummy loads among the fast corner's
# cells, finds no master for them (CTS-0118) and stops, so it balances without them.
repair_clock_inverters
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
  -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load
set_propagated_clock [all_clocks]

if {[info procs after_clock_tree] ne ""} {
  after_clock_tree
}

# Port budgets count from the mean arrival of the tree that now exists, so the SDC is read again.
set ::clock_tree_built 1
read_constraints $sdc_flow

estimate_parasitics -placement
detailed_placement
estimate_parasitics -placement
report_stage 6_cts_before_repair

repair_design
repair_timing -setup -setup_margin $cts_setup_margin_ps
repair_timing -hold -hold_margin $hold_margin_ps -setup_margin 0
detailed_placement
optimize_mirroring
check_placement -verbose

check_supplies
estimate_parasitics -placement
report_clock_skew -digits 1 > $report_dir/6_cts_skew.rpt
foreach corner $repair_corners {
  puts "mean clock arrival $corner: [format %.1f [mean_clock_arrival clk $corner]] ps"
}
report_stage 6_cts
write_stage 6_cts
