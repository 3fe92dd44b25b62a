# gtr_top ECO settings

# Vt recovery: RVT share to reach, slack that a swapped cell must have, and the floors that
# setup and hold keep at SS and FF
set rvt_target 0.33
set vt_candidate_slack_ps 60
set vt_setup_floor_ps 5
set vt_hold_floor_ps 5
set vt_batch_cells 800

# Timing ECO: sign-off read a path from det6_ready to a clock gate 2 ps short where the flow's
# own timing read +11.9 ps, so the round repairs setup to within 25 ps of the clock.
set eco_setup_margin_ps 25

# The timing ECO round's edits, ahead of its repairs. Sign-off of the clean run found the data
# outputs of the detector streams driven straight by their two-input selects, with slews up to
# 350 ps on the long wires to the east edge, and port registers clocked up to 65 ps after the
# mean of the registers, where they may be 47 ps off: the entry registers of detector streams 5
# and 6, and the first register of a scan chain behind a packer clock gate. The tree builder
# balanced the clock gates' clock pins with the registers, so the registers behind a gate get the
# gate and its own small tree on top. The clock edits are in flow/scripts/eco_clock.tcl.
proc eco_edits {} {
  global eco_setup_margin_ps hold_margin_ps
  eco_output_buffers
  eco_port_gate_clocks
  eco_remove_unloaded_buffers
  repair_design
  repair_timing -setup -setup_margin $eco_setup_margin_ps -skip_buffering -skip_buffer_removal \
    -skip_gate_cloning
  repair_timing -hold -hold_margin $hold_margin_ps -setup_margin 0
}

# Output buffers
# A buffer beside the driver of every output port that a buffer does not drive yet, so that the
# buffer drives the wire to the pin.
proc eco_output_buffers {} {
  set block [ord::get_db_block]
  set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  set added 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [$bterm getSigType] in {POWER GROUND}} continue
    set net [$bterm getNet]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || [string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    set base [string map {[ _ ] {}} [$bterm getName]]
    set buffer [odb::dbInst_create $block $buffer_master ${base}_output_buffer]
    set inner [odb::dbNet_create $block ${base}_output]
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $inner
    }
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net
    lassign [[$driver getInst] getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr added
  }
  puts "$added output ports buffered"
}
