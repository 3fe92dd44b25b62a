# gtr_tile floorplan: the frozen square outline, signal pins on the spine edge

# The outline is fixed. The scan netlist's utilization of it is printed, counting flops at the
# area of the SDFH twins that they become before placement.
set cell_area 0.0
foreach inst [get_cells *] {
  set master [get_property $inst ref_name]
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(.*)$} $master -> size flavor]} {
    set master SDFHx${size}_ASAP7_75t_$flavor
  }
  set cell_area [expr {$cell_area + [get_property [get_lib_cells */$master] area]}]
}
set die_width $die_width_um
set die_height $die_height_um
set core_width [expr {$die_width - 2 * $core_margin_um}]
set core_height [expr {$die_height - 2 * $core_margin_um}]
puts "cell area [format %.1f $cell_area] um2, core [format %.3f $core_width] x [format %.3f $core_height] um,\
  utilization [format %.1f [expr {100.0 * $cell_area / ($core_width * $core_height)}]]%"

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_um $core_margin_um \
    [expr {$die_width - $core_margin_um}] [expr {$die_height - $core_margin_um}]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# Pins on the east edge, on M4 tracks, grouped along the data flow from south to north
proc place_pin_group {patterns y_low y_high} {
  global die_width
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  set names [lsort -dictionary $names]
  set track_pitch 0.048
  set track_offset 0.012
  set step [expr {($y_high - $y_low) / max(1, [llength $names])}]
  set y [expr {$y_low + $step / 2}]
  foreach name $names {
    set track [expr {round(($y - $track_offset) / $track_pitch)}]
    place_pin -pin_name $name -layer M4 -pin_size {0.240 0.024} \
      -location [list [expr {$die_width - 0.120}] [expr {$track_offset + $track * $track_pitch}]]
    set y [expr {$y + $step}]
  }
}

# Sample stream in and interpolated samples out sit together, with the clock, reset and scan
# between them and the loop ports. Settings and status are static and take the north end.
set pitch [expr {$die_height / 100.0}]
place_pin_group {smp_*} [expr {8 * $pitch}] [expr {20 * $pitch}]
place_pin_group {ipo_*} [expr {20 * $pitch}] [expr {33 * $pitch}]
place_pin_group {scan_*} [expr {36 * $pitch}] [expr {44 * $pitch}]
place_pin_group {clk rst_n} [expr {47 * $pitch}] [expr {49 * $pitch}]
place_pin_group {err_*} [expr {52 * $pitch}] [expr {66 * $pitch}]
place_pin_group {frq_*} [expr {66 * $pitch}] [expr {77 * $pitch}]
place_pin_group {set_* sts_*} [expr {79 * $pitch}] [expr {97 * $pitch}]
