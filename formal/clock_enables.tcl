# Gated flops onto the core clock, for the one-clock formal model
yosys -import

proc listing {pattern} {
  set file [file join [pwd] selection.txt]
  tee -q -o $file select -list {*}$pattern
  set handle [open $file]
  set names [split [string trim [::read $handle]] "\n"]
  close $handle
  file delete $file
  set result {}
  foreach name $names {
    if {$name ne ""} {
      lappend result [lindex [split $name /] end]
    }
  }
  return $result
}

# A flop behind the ICG cell loads at a clock edge exactly when the enable was high before the
# edge, because the cell latches the enable while the clock is low. With the test enable at 0
# the cell is therefore a clock enable, and every flop that it clocks becomes a $dffe on the
# core clock. The miters tie scan_en low, and the checks below stop on anything else.
select -set gates t:ICGx1_ASAP7_75t_R
select -set gated_clocks @gates {%co1:+[GCLK]} w:* %i
select -set gated_flops @gated_clocks {%co1:+[CLK]} t:\$dff %i
select -assert-none @gated_clocks %co1 c:* %i @gated_flops %d
select -assert-none @gates {%ci1:+[SE]} w:* %i

set clock [listing {@gates {%ci1:+[CLK]} w:* %i}]
set enable [listing {@gates {%ci1:+[ENA]} w:* %i}]
if {[llength $clock] != 1 || [llength $enable] != 1} {
  error "clock gates with more than one clock or enable: $clock / $enable"
}
set clock [lindex $clock 0]
set enable [lindex $enable 0]

set top [lindex [listing A:top] 0]
yosys cd $top
foreach gate [listing @gates] {
  connect -assert -port $gate SE 1'b0
}
set flops [listing @gated_flops]
chtype -set \$dffe @gated_flops
setparam -set EN_POLARITY 1 @gated_flops
foreach flop $flops {
  connect -port $flop CLK $clock
  connect -port $flop EN $enable
}
yosys cd ..

select -assert-none @gated_clocks %co1 c:* %i
delete @gates
log "clock_enables: [llength $flops] flops moved onto $clock, enabled by $enable"
