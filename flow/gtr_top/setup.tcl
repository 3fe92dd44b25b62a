# gtr_top settings, by stage

set design gtr_top
set design_json designs/gtr_top.json
set black_boxes {gtr_tile}
set kit_dir $::env(FLOW_HOME)/platforms/asap7
# The recovered top reads the recovered tile's views (TILE_VIEW_DIR).
set tile_view_dir [expr {[info exists ::env(TILE_VIEW_DIR)] ? $::env(TILE_VIEW_DIR) : "build/gtr_tile/views"}]
set macro_views [dict create \
  fakeram_256x64 [dict create lef $kit_dir/lef/fakeram_256x64.lef lib $kit_dir/lib/NLDM/fakeram_256x64.lib] \
  gtr_tile [dict create lef $tile_view_dir/gtr_tile.lef lib $tile_view_dir/gtr_tile_CORNER.lib]]

# synthesis
set clock_port clk
set clock_period_ps 941
set vt_flavors {L SL R}

# floorplan: the outline frozen with the RTL, strips around the two tile columns, channels
# between tiles, the spine between columns
set die_width_um 180.522
set die_height_um 283.230
set west_strip_um 4.0
set east_strip_um 6.0
set south_strip_um 10.0
set north_strip_um 4.0
set channel_um 8.0
set spine_um 48.0
set sram_gap_um 3.0
set core_margin_um 0.54
set macro_halo_um 1.0
set tap_distance_um 25

# routing and power
set min_routing_layer M2
set max_routing_layer M7
set supply_pin_layer M9

# scan: chains of each clock domain, and the flops that must not end a chain
set scan_plan {clk {0 1 2 3 4 5 6 7} cfg_clk {8}}
set synchronizer_pattern *first_stage*

# constraints
set sdc_flow constraints/gtr_top/flow.sdc

# placement
set place_density 0.60
set setup_margin_ps 30

# clock tree and repair after it
set cts_buffers {BUFx12_ASAP7_75t_L}
set cts_root_buffer BUFx12_ASAP7_75t_L
set cts_setup_margin_ps 10
set hold_margin_ps 6

# global and detailed route
set min_clock_routing_layer M4
set global_route_adjustments {M2-M7 0.25}
set detailed_route_iterations 64
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
