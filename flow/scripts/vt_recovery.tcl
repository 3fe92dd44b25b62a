# Vt recovery on the routed database: cells with setup slack move from LVT to RVT until RVT holds
# the block's share of the cells, with no new setup or hold violation at SS and FF. The RVT cell
# has the LVT cell's footprint and pins, so wires stay as they are and only the GDS changes.

source flow/scripts/common.tcl
source flow/$design/eco.tcl
set ::clock_tree_built 1
set eco_dir $build_dir/eco
file mkdir $eco_dir

set corners {SS FF TT}
# The closed database: the final stage's, or the timing ECO's where a block has one (VT_INPUT_DIR)
set input_dir [expr {[info exists ::env(VT_INPUT_DIR)] ? $::env(VT_INPUT_DIR) : $build_dir}]
load_stage $input_dir/6_final.odb $corners $input_dir

proc leakage_mw {} {
  utl::teeStringBegin
  report_power -scene TT -digits 6
  set output [utl::teeStringEnd]
  if {![regexp -line {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $output -> internal switching leakage total]} {
    error "report_power printed no total"
  }
  return [expr {1000.0 * $leakage}]
}

# Logic cells only; fill, taps and the kit's physical cells are not counted.
proc logic_cells {} {
  set cells {}
  foreach inst [get_cells *] {
    set master [get_property $inst ref_name]
    if {[regexp {^(FILLER|TAPCELL|DECAP)} $master]} continue
    lappend cells $inst
  }
  return $cells
}

proc vt_share {flavor} {
  set cells [logic_cells]
  set count 0
  foreach inst $cells {
    if {[string match *_ASAP7_75t_$flavor [get_property $inst ref_name]]} {
      incr count
    }
  }
  return [expr {double($count) / [llength $cells]}]
}

proc timing_figures {} {
  return [list [sta::worst_slack -max -corner SS] [sta::worst_slack -min -corner SS] \
    [sta::worst_slack -max -corner FF] [sta::worst_slack -min -corner FF]]
}

# A swap may take setup slack down to the floor that the block keeps, and hold slack at either
# corner never below the smaller of its start value and the floor.
proc timing_holds {start} {
  global vt_setup_floor_ps vt_hold_floor_ps
  lassign [timing_figures] setup_ss hold_ss setup_ff hold_ff
  lassign $start start_setup_ss start_hold_ss start_setup_ff start_hold_ff
  return [expr {$setup_ss >= min($start_setup_ss, $vt_setup_floor_ps) &&
    $setup_ff >= min($start_setup_ff, $vt_setup_floor_ps) &&
    $hold_ss >= min($start_hold_ss, $vt_hold_floor_ps) &&
    $hold_ff >= min($start_hold_ff, $vt_hold_floor_ps)}]
}

# LVT cells off the clock network, by their worst setup slack at SS, most slack first
set kept {}
proc candidates {} {
  global vt_candidate_slack_ps kept
  set ranked {}
  foreach inst [logic_cells] {
    if {[dict exists $kept [get_full_name $inst]]} continue
    set master [get_property $inst ref_name]
    if {![regexp {^(.*)_ASAP7_75t_L$} $master -> base]} continue
    if {[string match ICG* $base] || [string match TIE* $base]} continue
    set slack inf
    set clock 0
    foreach pin [get_pins -of_objects $inst -filter "direction==output"] {
      if {[sta::is_clock $pin]} {
        set clock 1
      }
      set slack [expr {min($slack, [get_property $pin slack_max])}]
    }
    if {$clock || $slack < $vt_candidate_slack_ps} continue
    lappend ranked [list $inst $base $slack]
  }
  return [lsort -real -decreasing -index 2 $ranked]
}

proc swap_all {swaps flavor} {
  foreach swap $swaps {
    lassign $swap inst base
    replace_cell $inst [lindex [get_lib_cells */${base}_ASAP7_75t_$flavor] 0]
  }
}

set start [timing_figures]
set leakage_before [leakage_mw]
set rvt_before [vt_share R]
set lvt_before [vt_share L]
set slvt_before [vt_share SL]
puts "before: RVT [format %.1f [expr {100 * $rvt_before}]]%, leakage at TT [format %.4f $leakage_before] mW"

# A batch that breaks timing is undone and tried again in halves, down to single cells, which
# are then left at LVT.
proc try_swaps {swaps start} {
  global kept
  swap_all $swaps R
  if {[timing_holds $start]} {
    return [llength $swaps]
  }
  swap_all $swaps L
  if {[llength $swaps] == 1} {
    dict set kept [get_full_name [lindex $swaps 0 0]] 1
    return 0
  }
  set half [expr {[llength $swaps] / 2}]
  set count [try_swaps [lrange $swaps 0 [expr {$half - 1}]] $start]
  incr count [try_swaps [lrange $swaps $half end] $start]
  return $count
}

# Rounds of a batch each, from the cells with most slack; slacks are read again between rounds.
set cells [llength [logic_cells]]
set rvt_cells [expr {round($rvt_before * $cells)}]
set swapped 0
set round 0
while {$rvt_cells < $rvt_target * $cells} {
  set ranked [candidates]
  if {![llength $ranked]} {
    puts "no LVT cell with more than $vt_candidate_slack_ps ps of slack is left"
    break
  }
  set needed [expr {int(ceil($rvt_target * $cells - $rvt_cells))}]
  set count [try_swaps [lrange $ranked 0 [expr {min($vt_batch_cells, $needed) - 1}]] $start]
  incr swapped $count
  incr rvt_cells $count
  incr round
  lassign [timing_figures] setup_ss hold_ss setup_ff hold_ff
  puts "round $round: $count swapped, RVT [format %.1f [expr {100.0 * $rvt_cells / $cells}]]%,\
    setup SS [format %.1f $setup_ss] ps, hold FF [format %.1f $hold_ff] ps"
  if {$count == 0 && [llength $ranked] <= [dict size $kept]} {
    break
  }
}

set finish [timing_figures]
set leakage_after [leakage_mw]
set report [open $report_dir/vt_recovery.summary w]
puts $report "stage vt_recovery"
puts $report "swapped_cells $swapped"
puts $report "kept_at_lvt [dict size $kept]"
foreach {name value} [list rvt [vt_share R] lvt [vt_share L] slvt [vt_share SL]] before \
  [list $rvt_before $lvt_before $slvt_before] {
  puts $report "vt_${name}_pct_before [format %.1f [expr {100 * $before}]]"
  puts $report "vt_${name}_pct_after [format %.1f [expr {100 * $value}]]"
}
puts $report "leakage_tt_mw_before [format %.4f $leakage_before]"
puts $report "leakage_tt_mw_after [format %.4f $leakage_after]"
foreach label {setup_SS hold_SS setup_FF hold_FF} before $start after $finish {
  puts $report "${label}_ps_before [format %.1f $before]"
  puts $report "${label}_ps_after [format %.1f $after]"
}
close $report
puts [exec cat $report_dir/vt_recovery.summary]

if {[vt_share R] < $rvt_target} {
  error "RVT reached only [format %.1f [expr {100 * [vt_share R]}]]% of the cells"
}
write_db $eco_dir/vt_recovery.odb
