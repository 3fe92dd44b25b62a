# gtr_top clocks (ps); the mode file sets core_period and config_period

# Core and configuration clocks
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name cfg_clk -period $config_period [get_ports cfg_clk]
set_clock_uncertainty -setup 28 [get_clocks {clk cfg_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk cfg_clk}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has only a typical view, so it carries 10% on both sides.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# Register port crossings
# The two clocks are asynchronous. Request and acknowledge cross through two-flop synchronizers,
# and address, write data and read data stay in their registers while the other side reads
# them, so each crossing needs only a bound on its own delay, one functional core period.
set_max_delay 941 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
set_max_delay 941 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
# No hold check between asynchronous clocks; the synchronizers resolve the timing.
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
