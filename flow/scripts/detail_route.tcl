# Stage 7.2: detailed route and fill

source flow/scripts/common.tcl
set ::clock_tree_built 1
load_stage $build_dir/7_1_global_route.odb

set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_routing_layer-$max_routing_layer
detailed_route -output_drc $report_dir/7_2_route_drc.rpt -output_maze $report_dir/7_2_maze.log \
  -droute_end_iter $detailed_route_iterations -verbose 1
check_antennas -report_file $report_dir/7_2_antennas.rpt

# Fill every gap in the rows. The fillers carry only the rails, so they can follow the wires;
# decaps would bring M1 shapes beside routed pins. Each Vt implant takes fillers of its own
# flavor (DPL-0050).
set fillers {}
foreach cell $fill_cells {
  foreach flavor $vt_flavors {
    lappend fillers [regsub {_[A-Z]+$} $cell _$flavor]
  }
}
filler_placement $fillers
check_placement -verbose
global_connect
check_supplies

# The router's own count of violations, which the stage reports and sign-off requires at zero
set violations [llength [regexp -all -inline {violation type:} [exec cat $report_dir/7_2_route_drc.rpt]]]
puts "router violations: $violations"
if {![design_is_routed]} {
  error "the design has unrouted nets"
}

estimate_parasitics -placement
report_stage 7_2_route
exec echo "router_violations $violations" >> $report_dir/7_2_route.summary
write_stage 7_2_route
