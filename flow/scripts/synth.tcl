# Synthesis at the slow corner (yosys -c)

yosys -import
package require json
# Merged libraries stay out of the shared cache in /tmp, which other runs write too.
libcache -scl -disable

set design $::env(DESIGN)
source flow/$design/setup.tcl
if {[info exists ::env(DESIGN_JSON)]} {
  set design_json $::env(DESIGN_JSON)
}
set build_dir build/$design
set report_dir $build_dir/reports
file mkdir $report_dir
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set first_flavor [lindex $vt_flavors 0]

set handle [open $design_json]
set rtl_files [dict get [json::json2dict [read $handle]] files]
close $handle

# Logic maps to the first flavor alone. The others are left to timing repair and the Vt recovery.
# ABC gets the combinational libraries only, SIMPLE first: with the buffer library or the
# sequential one in the lead, its mapper stopped without a message.
set liberty_args {}
foreach {group date} {SIMPLE 211120 INVBUF 220122 AO 211120 OA 211120} {
  lappend liberty_args -liberty [glob $lib_dir/asap7sc7p5t_${group}_${first_flavor}VT_SS_nldm_${date}.lib*]
}
set seq_lib $lib_dir/asap7sc7p5t_SEQ_${first_flavor}VT_SS_nldm_220123.lib

# Flops without a scan twin are barred, so every register maps to DFFHQN and can take SDFH later.
# The full adder is barred because ABC drops the second output of a multi-output cell.
set dont_use_args {}
foreach pattern {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* SDF* ICG* FAx1_*} {
  lappend dont_use_args -dont_use $pattern
}

# Cell and macro interfaces
foreach flavor $vt_flavors {
  foreach {group date} {SIMPLE 211120 INVBUF 220122 AO 211120 OA 211120 SEQ 220123} {
    read_liberty -lib [glob $lib_dir/asap7sc7p5t_${group}_${flavor}VT_SS_nldm_${date}.lib*]
  }
}
foreach name [dict keys $macro_views] {
  if {$name ni $black_boxes} {
    read_liberty -lib [string map {CORNER SS} [dict get $macro_views $name lib]]
  }
}

# Elaboration
set slang_args [list -D SYNTHESIS --ignore-assertions --top $design]
foreach name $black_boxes {
  lappend slang_args --blackboxed-module $name
}
read_slang {*}$slang_args {*}$rtl_files
hierarchy -check -top $design

# A hardened block is built with its default parameters and is instantiated without override,
# so the parameter values that elaboration writes on its instances go.
foreach name $black_boxes {
  set cells [tee -q -s result.string dump t:$name]
  foreach {match parameter} [regexp -all -inline {parameter \\(\S+)} $cells] {
    setparam -unset $parameter t:$name
  }
}

# Generic synthesis with fast carry chains
synth -top $design -flatten -noabc -extra-map +/choices/kogge-stone.v
opt -purge

# Registers take the names of the signals they hold
yosys rename -wire -suffix _reg {t:$_*DFF*}

# Clock gates from the RTL move to the first flavor with the flops.
foreach size {x1 x2 x2p67DC x3 x4DC x4 x5 x5p33DC x6p67DC x8DC} {
  foreach flavor [lrange $vt_flavors 1 end] {
    chtype -map ICG${size}_ASAP7_75t_$flavor ICG${size}_ASAP7_75t_$first_flavor
  }
}

# Registers
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt

# Logic mapping for delay
set constraints $build_dir/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_$first_flavor"
puts $handle "set_load 4.0"
close $handle
abc -D $clock_period_ps -constr $constraints {*}$liberty_args {*}$dont_use_args
setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$first_flavor H -locell TIELOx1_ASAP7_75t_$first_flavor L
insbuf -buf BUFx2_ASAP7_75t_$first_flavor A Y

# Results
tee -o $report_dir/1_synth_check.txt check -assert -mapped
tee -o $report_dir/1_synth_stat.txt stat {*}$liberty_args -liberty $seq_lib
write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v.tmp
file rename -force $build_dir/1_synth.v.tmp $build_dir/1_synth.v
