# ASAP7 views shared by every stage

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set design_top kirkbean_corr
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/flow"}]
set sdc_file [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "constraints/kirkbean_corr.sdc"}]

# Standard cells, LVT first: it gives the flops and the clock buffers
set vt_flavors {LVT RVT SLVT}
set vt_tags {LVT L RVT R SLVT SL}

proc stdcell_libs {corner} {
  global lib_dir vt_flavors
  set files {}
  foreach vt $vt_flavors {
    lappend files \
      $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
      $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  return $files
}

# SRAM macros; their Liberty is a single typical view, used at every corner
set macro_names {fakeregfile_128x64 fakeram7_64x256 fakeram_256x128}
set macro_libs {}
set macro_lefs {}
foreach macro $macro_names {
  lappend macro_libs $lib_dir/$macro.lib
  lappend macro_lefs $platform_dir/lef/$macro.lef
}

set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set stdcell_lefs {}
foreach {vt tag} $vt_tags {
  lappend stdcell_lefs $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}

# Cells kept out of synthesis and repair
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}

# Signal routing stays on M2 to M7; M8 and M9 carry power only
set signal_layers {M2 M7}
set clock_layers {M4 M7}

# Timing views for the placed stages: the slow corner for setup, the fast one for hold, and
# the macros' single view in both
proc read_timing_views {} {
  global macro_libs
  define_corners ss ff
  foreach lib [concat [stdcell_libs SS] $macro_libs] {
    read_liberty -corner ss $lib
  }
  foreach lib [concat [stdcell_libs FF] $macro_libs] {
    read_liberty -corner ff $lib
  }
}

# Wire estimates, routing layers and cells kept out of repair
# The platform's clock wire estimate is far above M5, which carries the clock trunks.
proc set_flow_parasitics {} {
  global platform_dir signal_layers clock_layers dont_use_cells
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
  set_dont_use $dont_use_cells
}
