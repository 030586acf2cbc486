# Synthesis for ASAP7 at the slow corner
yosys -import
source flow/platform.tcl

set fp [open $build_dir/rtl.f]
set rtl_files [split [string trim [read $fp]]]
close $fp
set include_args {}
if {[file exists $build_dir/rtl.inc]} {
  set fp [open $build_dir/rtl.inc]
  foreach dir [split [string trim [read $fp]]] { lappend include_args -I $dir }
  close $fp
}

# Black boxes
# The macros and the clock gate cell come from Liberty. Simulation models of them in the
# file list are ignored, so the netlist keeps the kit's cells.
foreach lib [concat [stdcell_libs SS] $macro_libs] {
  read_liberty -lib $lib
}
set blackbox_args {}
foreach cell [concat $macro_names ICGx1_ASAP7_75t_R] {
  lappend blackbox_args --blackboxed-module $cell
}

# Elaboration
read_slang -D SYNTHESIS --top $design_top {*}$include_args {*}$blackbox_args {*}$rtl_files
setattr -unset init
hierarchy -check -top $design_top

# Generic synthesis
# The stock full-adder map is left out and synth's own ABC pass is skipped, so the mapping
# below sees the whole logic.
synth -top $design_top -flatten -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
delete t:\$print

# Register names
splitnets
yosys rename -wire t:*DFF*

# The read registers of the replica generator's two code ROMs drive no named wire, so the
# netlist writer would number them afresh on every run. They keep their release 1.0 names.
yosys cd $design_top
foreach {rom number} {1 127552 9 127558} {
  for {set bit 0} {$bit < 6} {incr bit} {
    yosys rename "\$auto\$proc_rom.cc:154:do_switch\$$rom\[$bit\]" _[expr {$number + $bit}]_
  }
}
yosys rename -wire -move-to-cell w:_1275??_ %ci1 t:*DFF* %i
yosys cd ..
opt -purge

# Flops
# DFFHQx4 has no scan twin, so dont_use steers every flop to DFFHQN, which SDFH replaces later.
set dont_use_args {}
foreach cell $dont_use_cells {
  lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib {*}$dont_use_args
opt
setundef -zero

# Logic mapping over three Vt flavors
set liberty_args {}
foreach lib [stdcell_libs SS] {
  lappend liberty_args -liberty $lib
}
set fp [open $build_dir/abc.constr w]
puts $fp "set_driving_cell BUFx2_ASAP7_75t_L"
puts $fp "set_load 3.9"
close $fp
# Yosys's own script with a 350 ps target recovers area on every path that beats it. The
# stock delay script has no target, so it sized every cone for the longest path.
# The tap array and the rotator are mapped first with the platform's dont_use list, because
# weak cells on the fan-out of the accumulate flag and the select lines miss setup by up to
# 174 ps after placement.
abc -D 350 {*}$liberty_args {*}$dont_use_args -constr $build_dir/abc.constr \
  a:src=*rtl/corr_tap.sv* a:src=*rtl/tap_array.sv* a:src=*rtl/rotator.sv*

# The rest may use the kit's weak *xp* and *x1p* cells, which every other stage keeps out.
# They are smaller than the x1 and x2 cells of the same functions.
set synth_dont_use_args {}
foreach cell $dont_use_cells {
  if {$cell ni {*x1p*_ASAP7* *xp*_ASAP7*}} {
    lappend synth_dont_use_args -dont_use $cell
  }
}
abc -D 350 {*}$liberty_args {*}$synth_dont_use_args -constr $build_dir/abc.constr

splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
check -assert -mapped

# Reports
tee -o $build_dir/reports/synth_check.txt check
set stat_args $liberty_args
foreach lib $macro_libs {
  lappend stat_args -liberty $lib
}
tee -o $build_dir/reports/synth_stat.txt stat {*}$stat_args

write_verilog -noattr -noexpr -nohex -nodec $build_dir/synth.v
