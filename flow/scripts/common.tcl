# Shared set-up of the OpenROAD stages

set design $::env(DESIGN)
source flow/$design/setup.tcl
set build_dir build/$design
set report_dir $build_dir/reports
file mkdir $report_dir
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set timing_corner SS

# A warning from the SDC reader means a constraint that matched nothing, so it stops the stage.
proc read_constraints {sdc} {
  utl::teeStringBegin
  set failed [catch {read_sdc $sdc} message]
  set output [utl::teeStringEnd]
  if {$failed} {
    error "$sdc: $message"
  }
  if {[regexp -line {^\[(WARNING|ERROR) [A-Z]+-[0-9]+\].*$} $output line]} {
    error "$sdc: $line"
  }
}

proc liberty_files {corner} {
  global lib_dir vt_flavors macro_views
  set files {}
  foreach flavor $vt_flavors {
    foreach {group date} {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120 SEQ 220123} {
      lappend files {*}[glob $lib_dir/asap7sc7p5t_${group}_${flavor}VT_${corner}_nldm_${date}.lib*]
    }
  }
  foreach name [dict keys $macro_views] {
    lappend files [string map [list CORNER $corner] [dict get $macro_views $name lib]]
  }
  return $files
}

proc lef_files {} {
  global platform_dir vt_flavors macro_views
  set files [list $platform_dir/lef/asap7_tech_1x_201209.lef]
  foreach flavor $vt_flavors {
    lappend files $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  foreach name [dict keys $macro_views] {
    lappend files [dict get $macro_views $name lef]
  }
  return $files
}

# The kit's Liberty has timing groups on output pins, which OpenSTA reports and skips.
proc read_libraries {corner} {
  suppress_message STA 1212
  foreach file [liberty_files $corner] {
    read_liberty $file
  }
}

# Cells that neither synthesis nor repair may pick: flops without a scan twin, latches, the
# smallest drive strengths that the platform bars, and the kit's own scan and gate cells.
proc set_flow_dont_use {} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* ICG* SDFL* SDFHx4_*}
}

# Slow and fast corners for the stages from the clock tree on, so that setup and hold are
# repaired together.
set repair_corners {SS FF}

# The fast RVT library has arcs on XOR, XNOR and HA cells that the slow one lacks, which
# OpenSTA reports for each cell and ignores.
proc read_corner_libraries {corners} {
  suppress_message STA 1212
  suppress_message STA 1111
  define_corners {*}$corners
  foreach corner $corners {
    foreach file [liberty_files $corner] {
      read_liberty -corner $corner $file
    }
  }
}

# Once the tree is built, the SDC's port budgets count from the mean clock arrival, so the
# clock is propagated before the SDC is read. On an extracted database the SPEF of each corner
# (spef_dir/6_final_CORNER.spef) is read first, because the SDC picks the register nearest the
# mean arrival as the budgets' reference pin, and sign-off picks it on the extracted layout.
proc load_stage {db {corners {}} {spef_dir {}}} {
  global timing_corner platform_dir sdc_flow
  read_db $db
  if {[llength $corners]} {
    read_corner_libraries $corners
  } else {
    read_libraries $timing_corner
  }
  set_flow_dont_use
  if {$spef_dir ne ""} {
    foreach corner $corners {
      read_spef -corner $corner $spef_dir/6_final_$corner.spef
    }
  }
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
  read_constraints $sdc_flow
  source $platform_dir/setRC.tcl
  source flow/$::design/clock.tcl
}

proc write_stage {name} {
  global build_dir
  write_db $build_dir/$name.odb.tmp
  file rename -force $build_dir/$name.odb.tmp $build_dir/$name.odb
}

proc core_utilization {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy]}]
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
  return [expr {$cell_area / $core_area}]
}

proc report_stage {name} {
  global report_dir
  set summary $report_dir/$name.summary
  report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap input_pins fanout} \
    -digits 1 > $report_dir/${name}_setup.rpt
  report_checks -path_delay min -group_path_count 10 -digits 1 > $report_dir/${name}_hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/${name}_electrical.rpt
  set cells [llength [get_cells *]]
  set handle [open $summary w]
  puts $handle "stage $name"
  puts $handle "wns_ps [format %.1f [sta::worst_slack -max]]"
  puts $handle "tns_ps [format %.1f [sta::total_negative_slack -max]]"
  puts $handle "hold_wns_ps [format %.1f [sta::worst_slack -min]]"
  puts $handle "hold_tns_ps [format %.1f [sta::total_negative_slack -min]]"
  set corners [sta::scenes]
  if {[llength $corners] > 1} {
    foreach corner $corners {
      puts $handle "wns_${corner}_ps [format %.1f [sta::worst_slack -max -corner $corner]]"
      puts $handle "hold_wns_${corner}_ps [format %.1f [sta::worst_slack -min -corner $corner]]"
    }
  }
  puts $handle "cells $cells"
  puts $handle "utilization_pct [format %.1f [expr {100.0 * [core_utilization]}]]"
  set flavors {}
  foreach inst [get_cells *] {
    if {[regexp {_ASAP7_75t_([A-Z]+)$} [get_property $inst ref_name] -> flavor]} {
      dict incr flavors $flavor
    }
  }
  dict for {flavor count} $flavors {
    puts $handle "vt_${flavor}_pct [format %.1f [expr {100.0 * $count / $cells}]]"
  }
  close $handle
  puts [exec cat $summary]
}

# check_setup prints nothing for a clean design, so any line it prints stops the stage.
proc check_constrained {} {
  utl::teeStringBegin
  check_setup -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
  set output [string trim [utl::teeStringEnd]]
  if {$output ne ""} {
    error "check_setup: $output"
  }
}

# Every supply pin of every instance on a net of its kind, new cells included, and each
# supply net's shapes connected. Before legalization the cells are off their rails, so the grid
# is then checked without them.
proc check_supplies {{legal 1}} {
  global_connect
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set kind [$iterm getSigType]
      if {$kind ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $kind} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open]} {
    error "[llength $open] supply pins unconnected, such as [lrange $open 0 4]"
  }
  foreach net {VDD VSS} {
    if {$legal} {
      check_power_grid -net $net
    } else {
      check_power_grid -net $net -floorplanning
    }
  }
}

# Macros lie inside the core, on the manufacturing grid, fixed, and apart from each other.
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      error "macro $name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "macro $name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      error "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
      if {$other eq $inst} continue
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        error "macros $name and [$other getName] overlap"
      }
    }
  }
  puts "[llength $macros] macros placed legally"
}
