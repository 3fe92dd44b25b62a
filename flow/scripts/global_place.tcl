# Stage 5.1: timing-driven global placement, then scan stitching by location

source flow/scripts/common.tcl
source flow/scripts/stitch.tcl
load_stage $build_dir/4_scan.odb

global_placement -timing_driven -density $place_density

# Scan segments by clock domain
set block [ord::get_db_block]
set flops {}
set macros {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set domain [clock_source [$inst findITerm CLK]]
    if {![dict exists $scan_plan $domain]} {
      error "scan flop [$inst getName] is clocked from '$domain', which has no chain"
    }
    dict lappend flops $domain [flop_segment $inst]
  } elseif {[[$inst getMaster] isBlock] && [$inst findITerm "scan_in\[0\]"] ne "NULL"} {
    dict lappend macros [clock_source [$inst findITerm clk]] $inst
  }
}

foreach domain [dict keys $scan_plan] {
  set indices [dict get $scan_plan $domain]
  set members [dict get $flops $domain]
  set chains {}

  if {[dict exists $macros $domain]} {
    # One chain through each hardened block: its own chains and the flops nearest to it
    set blocks [lmap name [lsort -dictionary [lmap inst [dict get $macros $domain] {$inst getName}]] {
      $block findInst $name
    }]
    if {[llength $blocks] != [llength $indices]} {
      error "$domain has [llength $blocks] hardened blocks for [llength $indices] chains"
    }
    foreach inst $blocks {
      set segments {}
      for {set k 0} {[$inst findITerm "scan_in\[$k\]"] ne "NULL"} {incr k} {
        set in [$inst findITerm "scan_in\[$k\]"]
        set out [$inst findITerm "scan_out\[$k\]"]
        lappend segments [dict create name [$inst getName]/$k in $in out $out \
          in_location [location_of $in] out_location [location_of $out] domain $domain]
      }
      lappend chains $segments
    }
    foreach segment $members {
      lassign [dict get $segment in_location] x y
      set nearest 0
      set nearest_distance inf
      set index 0
      foreach inst $blocks {
        lassign [location_of $inst] bx by
        set distance [expr {abs($bx - $x) + abs($by - $y)}]
        if {$distance < $nearest_distance} {
          set nearest $index
          set nearest_distance $distance
        }
        incr index
      }
      lset chains $nearest [linsert [lindex $chains $nearest] end $segment]
    }
  } else {
    # Horizontal bands of equal length
    set members [lsort -command {apply {{a b} {
      expr {[lindex [dict get $a in_location] 1] - [lindex [dict get $b in_location] 1]}
    }}} $members]
    set count [llength $indices]
    set length [expr {int(ceil([llength $members] / double($count)))}]
    for {set k 0} {$k < $count} {incr k} {
      lappend chains [lrange $members [expr {$k * $length}] [expr {($k + 1) * $length - 1}]]
    }
  }

  foreach index $indices segments $chains {
    stitch_chain $index $segments
  }
}
remove_unloaded_ties

check_constrained
check_supplies 0
check_macros
estimate_parasitics -placement
report_stage 5_1_global
write_stage 5_1_global
