# gtr_tile settings, by stage

set design gtr_tile
set design_json designs/gtr_tile.json
set black_boxes {}
set macro_views {}

# synthesis
set clock_port clk
set clock_period_ps 941
set vt_flavors {L SL R}

# floorplan: the outline frozen with the RTL, 62% starting utilization of its scan netlist
set die_width_um 61.236
set die_height_um 61.290
set core_utilization 0.62
set core_margin_um 0.54
set pin_edge east
set tap_distance_um 25
set macro_halo_um 0

# routing and power
set min_routing_layer M2
set max_routing_layer M6
set supply_pin_layer M6

# scan: chains of each clock domain, and the flops that must not end a chain
set scan_plan {clk {0 1 2 3}}
set synchronizer_pattern *first_stage*

# constraints
set sdc_flow constraints/gtr_tile/flow.sdc
set sdc_abstract constraints/gtr_tile/abstract.sdc

# placement
set place_density 0.70
set setup_margin_ps 30

# clock tree and repair after it; the hold margin covers the 4 to 6 ps by which flat timing
# reads hold inside the tile worse than the tile alone
set cts_buffers {BUFx12_ASAP7_75t_L}
set cts_root_buffer BUFx12_ASAP7_75t_L
set cts_setup_margin_ps 10
set hold_margin_ps 12

# global and detailed route
set min_clock_routing_layer M4
set global_route_adjustments {M2-M6 0.25}
set detailed_route_iterations 64
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
