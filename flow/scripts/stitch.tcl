# Scan chain stitching by location, after global placement
# Every chain keeps to one clock domain, so it needs no lockup latch. SDFH has only QN, so the
# data inverts at every stage of a chain.

# The clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_source {iterm} {
  while 1 {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set iterm ""
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} {
        set iterm $input
      }
    }
    if {$iterm eq ""} {
      return ""
    }
  }
}

proc location_of {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Nearest-neighbour order of segments, from a start point
proc order_segments {segments start} {
  lassign $start x y
  set ordered {}
  while {[llength $segments]} {
    set best 0
    set best_distance inf
    set index 0
    foreach segment $segments {
      lassign [dict get $segment in_location] sx sy
      set distance [expr {abs($sx - $x) + abs($sy - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set segment [lindex $segments $best]
    set segments [lreplace $segments $best $best]
    lappend ordered $segment
    lassign [dict get $segment out_location] x y
  }
  return $ordered
}

# A segment is one scan flop, or one chain of a hardened block; each has a scan input pin and
# a scan output pin.
proc flop_segment {inst} {
  set location [location_of $inst]
  return [dict create name [$inst getName] in [$inst findITerm SI] out [$inst findITerm QN] \
    in_location $location out_location $location \
    domain [clock_source [$inst findITerm CLK]]]
}

proc connect_scan {from_iterm to_iterm} {
  set block [ord::get_db_block]
  set net [$from_iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_[[$from_iterm getInst] getName]_[[$from_iterm getMTerm] getName]"]
    $from_iterm connect $net
  }
  $to_iterm connect $net
}

# A scan output port is tied low in the RTL, through the output buffer that synthesis puts on
# every port. The buffer stays on the port's net and takes the last stage's output in place of
# the tie cell. Moving the port itself onto the last stage's net would leave the buffer driving a
# net under the port's name, and the written netlist would then drive the port twice.
proc connect_scan_out {from_iterm bterm} {
  global vt_flavors
  set block [ord::get_db_block]
  set port_net [$bterm getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block [$bterm getName]]
    $bterm connect $port_net
  }
  set driver [$port_net getFirstOutput]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set buffer [$driver getInst]
  } else {
    if {$driver ne "NULL"} {
      odb::dbInst_destroy [$driver getInst]
    }
    set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_[lindex $vt_flavors 0]]
    set buffer [odb::dbInst_create $block $master "[string map {[ _ ] {}} [$bterm getName]]_buffer"]
    $buffer setLocation {*}[[$from_iterm getInst] getLocation]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm Y] connect $port_net
  }

  # The tie cell and its net go once the buffer leaves them.
  set input [$buffer findITerm A]
  set tie_net [$input getNet]
  $input disconnect
  if {$tie_net ne "NULL"} {
    foreach iterm [$tie_net getITerms] {
      set inst [$iterm getInst]
      if {[string match TIE* [[$inst getMaster] getName]] && [llength [$tie_net getITerms]] == 1} {
        odb::dbInst_destroy $inst
      }
    }
    if {[llength [$tie_net getITerms]] == 0 && [llength [$tie_net getBTerms]] == 0} {
      odb::dbNet_destroy $tie_net
    }
  }

  set net [$from_iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_[[$from_iterm getInst] getName]_[[$from_iterm getMTerm] getName]"]
    $from_iterm connect $net
  }
  $input connect $net
}

proc scan_in_net {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$bterm getName]]
    $bterm connect $net
  }
  return $net
}

# Stitch one chain from the scan input port through the segments to the scan output port. The
# segments split into two halves along the edge that holds the ports: the chain runs out through
# one half from the input and back through the other to the output, so both of its ends lie near
# the ports. No chain ends on a synchronizer's first stage, so synchronizer flops never come last.
proc stitch_chain {index segments} {
  global synchronizer_pattern
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set in_location [location_of $scan_in]
  set out_location [location_of $scan_out]

  set pin_y [lindex $in_location 1]
  set axis [expr {$pin_y <= [$die yMin] + 1000 || $pin_y >= [$die yMax] - 1000 ? 0 : 1}]
  set split [lindex $in_location $axis]
  set outbound {}
  set inbound {}
  foreach segment $segments {
    if {[lindex [dict get $segment in_location] $axis] < $split} {
      lappend outbound $segment
    } else {
      lappend inbound $segment
    }
  }
  set ordered [concat [order_segments $outbound $in_location] \
    [lreverse [order_segments $inbound $out_location]]]

  foreach segment $ordered {
    if {![string match $synchronizer_pattern [dict get [lindex $ordered end] name]]} break
    set ordered [linsert [lrange $ordered 0 end-1] 0 [lindex $ordered end]]
  }
  set net [scan_in_net $scan_in]
  [dict get [lindex $ordered 0] in] connect $net
  foreach previous [lrange $ordered 0 end-1] next [lrange $ordered 1 end] {
    connect_scan [dict get $previous out] [dict get $next in]
  }
  connect_scan_out [dict get [lindex $ordered end] out] $scan_out
  puts "chain $index: [llength $ordered] segments, domain [dict get [lindex $ordered 0] domain]"
}

# Tie cells left without a load once their scan inputs moved to the chains
proc remove_unloaded_ties {} {
  set removed 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    set loads 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL"} {
        set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
      }
    }
    if {$loads == 0} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL"} {
          odb::dbNet_destroy $net
        }
      }
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  puts "removed $removed unloaded tie cells"
}
