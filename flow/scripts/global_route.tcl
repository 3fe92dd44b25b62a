# Stage 7.1: global route, timing repair on its parasitics, antenna check

source flow/scripts/common.tcl
set ::clock_tree_built 1
load_stage $build_dir/6_cts.odb $repair_corners

# Layers and their capacities
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_routing_layer-$max_routing_layer
foreach {layers adjustment} $global_route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}

# The router stops on overflow that it can't resolve, so a routed database has none.
pin_access
global_route -congestion_iterations 50 -verbose \
  -congestion_report_file $report_dir/7_1_congestion.rpt

# Repair on global-route parasitics; each round legalizes and reroutes only what moved.
estimate_parasitics -global_routing
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/7_1_congestion_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin $hold_margin_ps -setup_margin 0
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/7_1_congestion_timing.rpt
check_placement -verbose

# The technology LEF of ASAP7 has no antenna rules and the library no diode, so the check is
# kept for its report and a repair would have nothing to insert.
check_antennas -report_file $report_dir/7_1_antennas.rpt

check_supplies
estimate_parasitics -global_routing
report_stage 7_1_global_route
write_stage 7_1_global_route
