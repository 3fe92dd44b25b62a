# Flow timing of a closed database read in two orders, for the comparison with sign-off
# openroad -exit runs/flow-timing/compare.tcl with DESIGN, DATABASE_DIR, ORDER (sdc_first or
# spef_first) and ENDPOINTS (registers, or input ports, space separated)

source flow/scripts/common.tcl
set ::clock_tree_built 1
set database_dir $::env(DATABASE_DIR)
set order $::env(ORDER)

# sdc_first is the order of the earlier flow, spef_first the one of sign-off and the flow now,
# one_corner loads one corner (CORNER) alone
if {$order eq "sdc_first"} {
  load_stage $database_dir/6_final.odb {SS FF}
  foreach corner {SS FF} {
    read_spef -corner $corner $database_dir/6_final_$corner.spef
  }
} elseif {$order eq "spef_first"} {
  load_stage $database_dir/6_final.odb {SS FF} $database_dir
} elseif {$order eq "one_corner"} {
  # One corner in the session, as sign-off reads each corner
  set corners $::env(CORNER)
  load_stage $database_dir/6_final.odb $corners $database_dir
} else {
  error "unknown order $order"
}

foreach name [array names ::clock_arrival::chosen] {
  puts "reference $name"
}
set corners [expr {[info exists corners] ? $corners : {SS FF}}]
foreach corner $corners {
  puts "mean clock arrival $corner [format %.1f [mean_clock_arrival clk $corner]] ps"
}
foreach corner $corners {
  puts "worst setup $corner [format %.1f [sta::worst_slack -max -corner $corner]] ps"
  puts "worst hold $corner [format %.1f [sta::worst_slack -min -corner $corner]] ps"
}
# Worst hold at FF and setup at SS to each named register, and from each named input port
foreach name $::env(ENDPOINTS) {
  set pattern [string map {[ \\[ ] \\]} $name]
  set objects [get_cells -quiet $pattern]
  set direction -to
  if {[llength $objects] == 0} {
    set objects [get_ports $pattern]
    set direction -from
  }
  foreach side {min max} corner {FF SS} label {{hold FF} {setup SS}} {
    if {$corner ni $corners} continue
    set path [lindex [find_timing_paths -path_delay $side $direction $objects -scenes $corner] 0]
    if {$path eq ""} {
      error "no $side path for $name"
    }
    puts "endpoint $name $label [format %.1f [get_property $path slack]] ps"
  }
}
