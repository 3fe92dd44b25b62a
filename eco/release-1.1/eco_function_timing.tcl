# Timing repair of the functional ECO on its routed database and the extracted parasitics that
# eco_function.tcl wrote (ECO_DIR: eco1_route.odb, eco1_route.spef). Only Vt swaps are made, which
# keep every cell's footprint and wires. This is a session of its own because extraction drops the
# router's patches from the database that it reads, so the extracted session can't write it.

source flow/scripts/common.tcl
source flow/$design/eco.tcl
set ::clock_tree_built 1
set eco_dir $::env(ECO_DIR)
set report_dir $eco_dir/reports

read_db $eco_dir/eco1_route.odb
read_corner_libraries $repair_corners
set_flow_dont_use
foreach corner $repair_corners {
  read_spef -corner $corner $eco_dir/eco1_route.spef
}
set_propagated_clock [all_clocks]
read_constraints $sdc_flow
source $platform_dir/setRC.tcl
source flow/$design/clock.tcl
set block [ord::get_db_block]

proc timing_figures {} {
  global repair_corners
  set figures {}
  foreach corner $repair_corners {
    lappend figures [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]
  }
  return $figures
}

proc report_timing_step {name} {
  global report_dir repair_corners
  set handle [open $report_dir/$name.rpt w]
  foreach corner $repair_corners {
    puts $handle "$corner: setup [format %.1f [sta::worst_slack -max -corner $corner]] ps,\
      hold [format %.1f [sta::worst_slack -min -corner $corner]] ps"
  }
  close $handle
  puts [exec cat $report_dir/$name.rpt]
  foreach corner $repair_corners {
    report_checks -path_delay max -scenes $corner -group_path_count 1 -digits 1 >> $report_dir/$name.rpt
    report_checks -path_delay min -scenes $corner -group_path_count 1 -digits 1 >> $report_dir/$name.rpt
  }
}

set masters_before {}
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
report_timing_step eco1_timing_before

# Each path below its margin gets another Vt, one cell at a time along it: faster for setup,
# slower for hold. A swap stays only where the path gains and the other check keeps its floor at
# both corners. The resizer's own Vt swap takes the database's global routes, whose callbacks
# crash here (grt::GlobalRouter::addDirtyNet), so the swaps are made by replace_cell.
proc swapped_master {master step} {
  set flavors {SL L R}
  if {![regexp {^(.*)_ASAP7_75t_([A-Z]+)$} $master -> base flavor]} {
    return ""
  }
  set index [expr {[lsearch -exact $flavors $flavor] + $step}]
  if {$index < 0 || $index >= [llength $flavors]} {
    return ""
  }
  return ${base}_ASAP7_75t_[lindex $flavors $index]
}

proc timing_holds {start kind} {
  global vt_setup_floor_ps vt_hold_floor_ps
  lassign [timing_figures] setup_ss hold_ss setup_ff hold_ff
  lassign $start start_setup_ss start_hold_ss start_setup_ff start_hold_ff
  if {$kind eq "setup"} {
    return [expr {$hold_ss >= min($start_hold_ss, $vt_hold_floor_ps) - 0.1 &&
      $hold_ff >= min($start_hold_ff, $vt_hold_floor_ps) - 0.1}]
  }
  return [expr {$setup_ss >= min($start_setup_ss, $vt_setup_floor_ps) - 0.1 &&
    $setup_ff >= min($start_setup_ff, $vt_setup_floor_ps) - 0.1}]
}

proc swap_paths {kind margin} {
  set delay [expr {$kind eq "setup" ? "max" : "min"}]
  set step [expr {$kind eq "setup" ? -1 : 1}]
  set swaps 0
  for {set round 0} {$round < 10} {incr round} {
    # Paths are read in full first, because a swap invalidates the timer's path objects.
    set paths {}
    foreach path_end [find_timing_paths -path_delay $delay -slack_max $margin -group_path_count 50 \
      -endpoint_path_count 1 -sort_by_slack] {
      set drivers {}
      foreach pin [[$path_end path] pins] {
        if {![sta::is_clock $pin] && [get_property $pin direction] eq "output"} {
          lappend drivers [get_cells -of_objects $pin]
        }
      }
      lappend paths [list [$path_end pin] $drivers]
    }
    set changed 0
    foreach entry $paths {
      lassign $entry end_pin drivers
      foreach inst $drivers {
        if {[get_property $end_pin slack_$delay] >= $margin} break
        set master [get_property $inst ref_name]
        set target [swapped_master $master $step]
        if {$target eq "" || [string match TIE* $master]} continue
        set start [timing_figures]
        set end_slack [get_property $end_pin slack_$delay]
        replace_cell $inst [lindex [get_lib_cells */$target] 0]
        if {[get_property $end_pin slack_$delay] > $end_slack && [timing_holds $start $kind]} {
          incr swaps
          incr changed
        } else {
          replace_cell $inst [lindex [get_lib_cells */$master] 0]
        }
      }
    }
    if {!$changed} break
  }
  puts "$kind: $swaps cells to another Vt"
  return $swaps
}

# The setup margin covers sign-off's own extraction; the hold floor is the Vt recovery's, which
# includes the flat-timing margin.
set repair_setup_margin_ps 10
set faster [swap_paths setup $repair_setup_margin_ps]
report_timing_step eco1_timing_setup
set slower [swap_paths hold $vt_hold_floor_ps]
report_timing_step eco1_timing_hold

# Leakage: each SLVT cell with setup slack moves to RVT, or else to LVT, where setup keeps the
# margin and hold its floor at both corners; the pre-route repair of the patch took many to SLVT.
set recovered 0
set ranked {}
foreach inst [get_cells *] {
  set master [get_property $inst ref_name]
  if {![string match *_ASAP7_75t_SL $master]} continue
  set slack inf
  foreach pin [get_pins -of_objects $inst -filter "direction==output"] {
    if {[sta::is_clock $pin]} {
      set slack -inf
    }
    set slack [expr {min($slack, [get_property $pin slack_max])}]
  }
  if {$slack > $repair_setup_margin_ps} {
    lappend ranked [list $inst $master $slack]
  }
}
foreach entry [lsort -real -decreasing -index 2 $ranked] {
  lassign $entry inst master
  foreach step {2 1} {
    set start [timing_figures]
    replace_cell $inst [lindex [get_lib_cells */[swapped_master $master $step]] 0]
    lassign [timing_figures] setup_ss hold_ss setup_ff hold_ff
    lassign $start start_setup_ss start_hold_ss start_setup_ff start_hold_ff
    if {$setup_ss >= min($start_setup_ss, $repair_setup_margin_ps) &&
        $setup_ff >= min($start_setup_ff, $repair_setup_margin_ps) &&
        $hold_ss >= min($start_hold_ss, $vt_hold_floor_ps) &&
        $hold_ff >= min($start_hold_ff, $vt_hold_floor_ps)} {
      incr recovered
      break
    }
    replace_cell $inst [lindex [get_lib_cells */$master] 0]
  }
}
puts "leakage: $recovered SLVT cells to a slower Vt"
report_timing_step eco1_timing_leakage

# Vt swaps against the routed database
set swapped 0
foreach inst [$block getInsts] {
  if {[dict get $masters_before [$inst getName]] ne [[$inst getMaster] getName]} {
    incr swapped
  }
}
set handle [open $report_dir/eco1_timing.summary w]
puts $handle "vt_swapped_cells $swapped"
puts $handle "vt_faster_for_setup $faster"
puts $handle "vt_slower_for_hold $slower"
puts $handle "vt_slower_for_leakage $recovered"
lassign [timing_figures] setup_ss hold_ss setup_ff hold_ff
foreach {name value} [list setup_SS $setup_ss hold_SS $hold_ss setup_FF $setup_ff hold_FF $hold_ff] {
  puts $handle "${name}_ps [format %.1f $value]"
}
close $handle
puts [exec cat $report_dir/eco1_timing.summary]

write_db $eco_dir/eco.odb
