# gtr_tile ports (ps, fF); the mode file sets clock_period and port_driver

# Loads and drivers
set_load 4 [all_outputs]
if {$port_driver ne ""} {
  set_driving_cell -lib_cell $port_driver -pin Y [all_inputs]
}

# Budgets, half the period on each side of the tile boundary
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max [expr {$clock_period / 2.0}] $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max [expr {$clock_period / 2.0}] [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
