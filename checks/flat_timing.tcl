# Flat timing of one mode and corner across both levels
# sta -exit checks/flat_timing.tcl with VIEWS, MODE, CORNER and RESULT (the figures file to write)

source checks/flat_session.tcl
set result $::env(RESULT)
file mkdir [file dirname $result]
set lines [list "stage $stage" "mode $mode" "corner $corner" "clock_tree $tree_built"]

# Slack, in ps
lappend lines "setup_wns_ps [format %.1f [sta::worst_slack -max]]"
lappend lines "setup_tns_ps [format %.1f [sta::total_negative_slack -max]]"
lappend lines "hold_wns_ps [format %.1f [sta::worst_slack -min]]"
lappend lines "hold_tns_ps [format %.1f [sta::total_negative_slack -min]]"
report_checks -path_delay max -group_path_count 5 -digits 1 > [file rootname $result]_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > [file rootname $result]_hold.rpt

# Every signal net annotated. Before the tree is built the flow leaves clock nets without an
# estimate, so only drivers of clock nets may stay unannotated.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set clock_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_sources [get_full_name $source]
  }
}
set unannotated 0
set listing 0
foreach line [split $annotation \n] {
  if {[regexp {^Found [0-9]+ unannotated drivers} $line]} {
    set listing 1
  } elseif {[regexp {^Found} $line]} {
    set listing 0
  } elseif {$listing && [string trim $line] ne ""} {
    set name [string trim $line]
    set pin [get_pins -quiet $name]
    if {$pin ne "" ? ![sta::is_clock $pin] : $name ni $clock_sources} {
      incr unannotated
    }
  }
}
lappend lines "unannotated_signal_drivers $unannotated"

# Registers of each level, so that a tile left out of the flat netlist shows
set clock_pins [all_registers -clock_pins]
proc level_of {name} {
  global tiles
  foreach tile $tiles {
    if {[string first "$tile/" $name] == 0} {
      return $tile
    }
  }
  return top
}
set counts {}
foreach pin $clock_pins {
  dict incr counts [level_of [get_full_name $pin]]
}
dict for {level count} $counts {
  lappend lines "registers $level $count"
}

# Clock arrival at every register, always propagated. Before the tree is built this is the
# unbuffered clock net under estimated wires, which the clock check reports but does not pass.
if {$mode eq "func"} {
  set_propagated_clock [all_clocks]
  sta::worst_slack -max
  set arrivals {}
  foreach pin $clock_pins {
    set vertex [lindex [$pin vertices] 0]
    set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
    if {$path eq "NULL" || ![regexp {^\S+ \S+ \S+ (\S+) [v^] \(clock prop\)} [$path tag] -> clock]} continue
    dict lappend arrivals [list [level_of [get_full_name $pin]] $clock] [expr {[$path arrival] * 1e12}]
  }
  dict for {key values} $arrivals {
    lassign $key level clock
    set mean [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$values]] / [llength $values]}]
    lappend lines [format "clock %s %s %d %.1f %.1f %.1f" $level $clock [llength $values] \
      [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
  }
}

set handle [open $result w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]
