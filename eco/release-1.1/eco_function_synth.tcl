# Synthesis of a functional ECO's patch at the slow corner (yosys -c)
# ECO_PATCH names the patch RTL, ECO_DIR the folder of the ECO's build.

yosys -import
libcache -scl -disable

set design $::env(DESIGN)
source flow/$design/setup.tcl
set patch_rtl $::env(ECO_PATCH)
set eco_dir $::env(ECO_DIR)
set report_dir $eco_dir/reports
file mkdir $report_dir
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# The patch maps to RVT, which keeps the tile's RVT share; timing repair in the ECO picks
# faster cells where a path needs them.
set flavor R
set liberty_args {}
foreach {group date} {SIMPLE 211120 INVBUF 220122 AO 211120 OA 211120} {
  lappend liberty_args -liberty [glob $lib_dir/asap7sc7p5t_${group}_${flavor}VT_SS_nldm_${date}.lib*]
}
set seq_lib $lib_dir/asap7sc7p5t_SEQ_${flavor}VT_SS_nldm_220123.lib
set dont_use_args {}
foreach pattern {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* SDF* ICG* FAx1_*} {
  lappend dont_use_args -dont_use $pattern
}
foreach {group date} {SIMPLE 211120 INVBUF 220122 AO 211120 OA 211120 SEQ 220123} {
  read_liberty -lib [glob $lib_dir/asap7sc7p5t_${group}_${flavor}VT_SS_nldm_${date}.lib*]
}

# Elaboration and generic synthesis, as for the tile
read_slang -D SYNTHESIS --ignore-assertions --top ${design}_eco1_patch $patch_rtl
hierarchy -check -top ${design}_eco1_patch
synth -top ${design}_eco1_patch -flatten -noabc -extra-map +/choices/kogge-stone.v
opt -purge
yosys rename -wire -suffix _reg {t:$_*DFF*}

# Registers, then logic for delay
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt
set constraints $eco_dir/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_$flavor"
puts $handle "set_load 4.0"
close $handle
abc -D $clock_period_ps -constr $constraints {*}$liberty_args {*}$dont_use_args
setundef -zero
splitnets -ports
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$flavor H -locell TIELOx1_ASAP7_75t_$flavor L
insbuf -buf BUFx2_ASAP7_75t_$flavor A Y

# Results
tee -o $report_dir/patch_check.txt check -assert -mapped
tee -o $report_dir/patch_stat.txt stat {*}$liberty_args -liberty $seq_lib
write_verilog -noattr -noexpr -nohex -nodec $eco_dir/patch.v.tmp
file rename -force $eco_dir/patch.v.tmp $eco_dir/patch.v
