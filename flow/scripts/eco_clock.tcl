# Clock edits of an ECO round on a routed database, after global_route -start_incremental
# Each proc appends to ::eco_moved_nets the nets whose pins it changed, so that the round
# reroutes them.

# Ports that are held by case analysis in the functional mode and so start no port path there
set eco_static_inputs {scan_en}
# How far a register on a port path may be clocked from the mean of all registers after a move;
# sign-off allows 5% of the period (47 ps) at every corner, and this leaves room for the others.
set eco_port_skew_ps 25.0

# Names of the registers that a port path starts or ends at: the endpoints that the data
# inputs reach and the startpoints that reach the outputs, without passing a register.
proc eco_port_registers {} {
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {[get_full_name $port] ni $::eco_static_inputs} {
      lappend inputs $port
    }
  }
  set names {}
  # Ports among the pins name no register and are left out by the caller's lookup.
  foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] \
                 [get_fanin -to [all_outputs] -startpoints_only -flat]] {
    dict set names [get_full_name [$pin instance]] 1
  }
  return $names
}

# Names of the registers behind a clock gate, through the buffers and inverters of its own tree
proc eco_gated_registers {gate} {
  set names {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
        foreach output [$load getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        # The database escapes the brackets in names that timing gives plain.
        lappend names [string map {\\ {}} [$load getName]]
      }
    }
  }
  return $names
}

# The SS arrival of clk at a register's clock pin in seconds, or nothing for one on another clock
proc eco_clk_arrival {pins name} {
  set vertex [lindex [[dict get $pins $name] vertices] 0]
  set arrivals [::clock_arrival::at_vertex $vertex rise]
  if {![dict exists $arrivals clk SS]} {
    return ""
  }
  return [dict get $arrivals clk SS]
}

# The earliest and latest SS clock arrival of the named registers, in ps from the mean
proc eco_arrival_range {pins names mean} {
  sta::worst_slack_cmd max
  set offsets {}
  foreach name $names {
    lappend offsets [expr {1e12 * [eco_clk_arrival $pins $name] - $mean}]
  }
  return [list [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
}

# A clock gate whose port registers are clocked more than eco_port_skew_ps after the mean takes
# its clock from a buffer higher up the tree, one level at a time, and stops at the first level
# that puts them all within eco_port_skew_ps of the mean. If no level does, it stays.
proc eco_port_gate_clocks {} {
  set block [ord::get_db_block]
  set mean [mean_clock_arrival clk SS]
  set ports [eco_port_registers]
  set pins {}
  foreach pin [sta::all_registers -clock_pins] {
    dict set pins [get_full_name [$pin instance]] $pin
  }
  set moved 0
  sta::worst_slack_cmd max
  foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} continue
    set names {}
    foreach name [eco_gated_registers $gate] {
      if {[dict exists $ports $name] && [dict exists $pins $name] &&
          [eco_clk_arrival $pins $name] ne ""} {
        lappend names $name
      }
    }
    if {![llength $names]} continue
    lassign [eco_arrival_range $pins $names $mean] early late
    set label "[$gate getName]: [llength $names] port registers"
    if {$late <= $::eco_port_skew_ps} {
      puts "$label at [format %+.1f $late] ps from the mean, kept"
      continue
    }
    set iterm [$gate findITerm CLK]
    set original [$iterm getNet]
    set net $original
    set placed 0
    for {set level 1} {$level <= 3} {incr level} {
      set driver ""
      foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} {
          set driver [$candidate getInst]
        }
      }
      if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} break
      set net [[$driver findITerm A] getNet]
      $iterm disconnect
      $iterm connect $net
      lassign [eco_arrival_range $pins $names $mean] early late
      puts "$label at [format {%+.1f to %+.1f} $early $late] ps from the mean from [$net getName]"
      if {$late <= $::eco_port_skew_ps} {
        set placed [expr {$early >= -$::eco_port_skew_ps}]
        break
      }
    }
    if {!$placed} {
      $iterm disconnect
      $iterm connect $original
      puts "$label: no level within [format %.0f $::eco_port_skew_ps] ps, kept"
      continue
    }
    lappend ::eco_moved_nets $original $net
    incr moved
  }
  puts "$moved clock gates moved up the tree"
  return $moved
}

# Buffers that drive nothing, such as a clock leaf whose only gate moved up, go with their
# output nets; their input nets are rerouted.
proc eco_remove_unloaded_buffers {} {
  set block [ord::get_db_block]
  set removed 0
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
    set output [$inst findITerm Y]
    set net [$output getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} continue
    set input [[$inst findITerm A] getNet]
    puts "removed [$inst getName], which drives nothing"
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      set ::eco_moved_nets [lsearch -all -inline -exact -not $::eco_moved_nets $net]
      odb::dbNet_destroy $net
    }
    if {$input ne "NULL"} {
      lappend ::eco_moved_nets $input
    }
    incr removed
  }
  puts "$removed unloaded buffers removed"
}
