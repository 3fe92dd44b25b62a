# Stage 5.2: electrical repair, setup repair and detailed placement

source flow/scripts/common.tcl
load_stage $build_dir/5_1_global.odb

estimate_parasitics -placement
repair_design

# Setup repair ahead of the clock tree, with a margin for the tree and the wires to come. Sizing
# may move cells to the faster flavor, which the Vt limits allow up to a third of the cells.
repair_timing -setup -setup_margin $setup_margin_ps

detailed_placement
optimize_mirroring
check_placement -verbose

check_supplies
estimate_parasitics -placement
report_stage 5_2_place
write_stage 5_2_place
