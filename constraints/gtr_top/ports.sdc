# gtr_top ports (ps, fF); the mode file sets the periods, port_driver and sample_budget

# Loads and drivers
set_load 4 [all_outputs]
if {$port_driver ne ""} {
  set_driving_cell -lib_cell $port_driver -pin Y [all_inputs]
}

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set config [at_mean_arrival cfg_clk]

# Sample streams, west edge
set samples [get_ports {smp*}]
set_input_delay {*}$core -max $sample_budget $samples
set_input_delay {*}$core -min 0 $samples

# Detector streams, east edge
set_input_delay {*}$core -max $detector_budget [get_ports {det*_ready}]
set_input_delay {*}$core -min 0 [get_ports {det*_ready}]
set_output_delay {*}$core -max $detector_budget [get_ports {det*_valid det*_data*}]
set_output_delay {*}$core -min 0 [get_ports {det*_valid det*_data*}]

# Register port, half the configuration period
set config_inputs [get_ports {cfg_req cfg_we cfg_addr* cfg_wdata* cfg_rst_n}]
set_input_delay {*}$config -max [expr {$config_period / 2.0}] $config_inputs
set_input_delay {*}$config -min 0 $config_inputs
set_output_delay {*}$config -max [expr {$config_period / 2.0}] [get_ports {cfg_ack cfg_rdata*}]
set_output_delay {*}$config -min 0 [get_ports {cfg_ack cfg_rdata*}]

# Core reset and scan, half the period of their clock; the last chain is the configuration one's
set core_inputs [get_ports {rst_n scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]
  scan_in[5] scan_in[6] scan_in[7]}]
set core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]
  scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core -max [expr {$core_period / 2.0}] $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max [expr {$core_period / 2.0}] $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
set_input_delay {*}$config -max [expr {$config_period / 2.0}] [get_ports {scan_in[8]}]
set_input_delay {*}$config -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$config -max [expr {$config_period / 2.0}] [get_ports {scan_out[8]}]
set_output_delay {*}$config -min 0 [get_ports {scan_out[8]}]

# Asynchronous resets
# rst_n and cfg_rst_n are asynchronous at the pins and enter two-flop synchronizers, so they
# keep a bound and no hold check. The bound counts from the input delay, which stands on the
# registers' mean clock arrival (about 500 ps at the core clock), so rst_n gets two core periods.
set_max_delay [expr {2 * $core_period}] -ignore_clock_latency -from [get_ports rst_n]
set_max_delay $config_period -ignore_clock_latency -from [get_ports cfg_rst_n]
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]
