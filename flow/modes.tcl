# Mode changes inside a flow session
# Reading the shift constraints on top of func's leaves func's bound on the raw resets to the
# reset synchronisers, which hides their removal check in shift; this takes it off again.
proc clear_func_reset_exceptions {} {
  global reset_sync_regs
  set resets [get_ports {rst_n ring_rst_n}]
  unset_path_exceptions -setup -from $resets -to $reset_sync_regs
  unset_path_exceptions -hold -from $resets -to $reset_sync_regs
}

# Setup in the shift pass, as func's
# A delay that the shift pass adds lies in func's paths too, and repair_timing -hold adds
# only what setup allows; with shift's 10 ns clock every path has room. So the pass judges
# setup at func's core period: the setup uncertainty takes up the difference. The core
# clock's ports get func's setup budgets from the constraints (samples 390 ps, ready and
# outputs 490 ps), and its scan ports and the core reset, which func holds or bounds
# otherwise, none. The ring clock's period and budgets are the same in both modes. In the
# tree trial that first showed func setup falling to -38 ps, the shift pass added 34 cells
# and was not the cause (see unshare_hold_delays below); its setup view then read -38.12 ps,
# as func's did.
proc func_setup_for_shift {} {
  set func_period 977.5
  set shift_period [get_property [get_clocks clk] period]
  set_clock_uncertainty -setup [expr {$shift_period - $func_period + 30.0}] [get_clocks clk]
  set_input_delay {*}$::core_outside -max 390.0 [get_ports {smp_valid smp_i[*] smp_q[*]}]
  set_input_delay {*}$::core_outside -max 490.0 [get_ports axis_tready]
  set_output_delay {*}$::core_outside -max 490.0 $::core_outputs
  set_input_delay {*}$::core_outside -max 0.0 $::scan_core_inputs
  set_output_delay {*}$::core_outside -max 0.0 $::scan_core_outputs
  set_input_delay {*}$::core_outside -max 0.0 [get_ports rst_n]
}

# Hold repair at FF in both modes
# func first, with the scan enable and mode free, so that every scan hop from a flop to the
# next one's scan input is timed along with the functional paths. Their own paths from the
# ports are constant in both modes at sign-off, so they are cut here: their shift budget cannot
# meet func's setup, and the repair would stop on them.
# shift second, for the scan inputs' first hops and the raw resets' removal at the reset
# synchronisers. OpenSTA passes no edge through a clock gate whose test enable is held at 1,
# so the test controls are freed again, or every register behind a gate would go untimed and
# with it the scan inputs' hops into them (sign-off times them, route-3 missed 14 by up to
# 102 ps). Their port paths are cut as in func. The functional inputs have the same hold
# budget in both modes, which the func pass has met, so they are left out: read in this
# session, with the gates closed to the edge while the port budgets are measured, the shift
# budgets count from an earlier register than in sign-off's own session, and those inputs
# would take delay that func's setup cannot afford.
# The kit's HB delay cells, which the dont_use list bars with the other weak *xp* cells, serve
# here only: they give more delay for their area than BUFx2 (HB4xp67 34 ps at FF in 0.102 um2,
# BUFx2 13 ps in 0.073 um2). The RVT ones leak least.
proc repair_hold_both_modes {margin max_percent} {
  global sdc_file
  set hold_cells [get_lib_cells */HB*xp67_ASAP7_75t_R]
  unset_dont_use $hold_cells

  set test_controls [get_ports {scan_en scan_mode}]
  unset_case_analysis $test_controls
  set_false_path -from $test_controls
  repair_timing -hold -hold_margin $margin -max_buffer_percent $max_percent
  unset_path_exceptions -setup -from $test_controls
  unset_path_exceptions -hold -from $test_controls

  set ::SIGNOFF_MODE shift
  read_sdc $sdc_file
  unset_case_analysis [get_ports {scan_en scan_mode scan_in[*]}]
  clear_func_reset_exceptions
  set_false_path -from $test_controls
  set functional_inputs [get_ports {smp_valid smp_i[*] smp_q[*] axis_tready ring_node_id[*]
    ring_in_valid ring_in_first ring_in_data[*]}]
  set_false_path -hold -from $functional_inputs
  func_setup_for_shift
  repair_timing -hold -hold_margin $margin -max_buffer_percent $max_percent
  unset_path_exceptions -setup -from $test_controls
  unset_path_exceptions -hold -from $test_controls
  unset_path_exceptions -hold -from $functional_inputs

  set_dont_use $hold_cells
  set ::SIGNOFF_MODE func
  read_sdc $sdc_file
}

# Hold delay that serves only the loads that need it
# repair_timing -hold can put its delay cells at a driver, ahead of every load of the net,
# when only one of them needs that much delay. In a tree trial two cells (82 ps at FF, 246 ps
# at SS) at a shape unit register's output served a scan hop into a late gated register, and
# sat in front of the functional logic on the same net too, which needed a few ps of hold
# delay only: 76 endpoints missed func setup by up to 38 ps. Each load of a hold cell's
# output whose setup slack is under the target moves to the earliest net upstream through the
# hold cells, the first driver's own net first, where its hold slack stays at the margin or
# above. Returns the number of loads moved.
proc unshare_hold_delays {setup_target hold_margin} {
  set block [ord::get_db_block]
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match hold* [$inst getName]]} {
      continue
    }
    set out_net [[$inst findITerm Y] getNet]
    set input_net [[$inst findITerm A] getNet]
    if {$out_net eq "NULL" || $input_net eq "NULL"} {
      continue
    }
    set candidates {}
    foreach iterm [$out_net getITerms] {
      if {[$iterm isOutputSignal] || [string match hold* [[$iterm getInst] getName]]} {
        continue
      }
      set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {[get_property $pin slack_max] < $setup_target} {
        lappend candidates [list $iterm $pin]
      }
    }
    if {[llength $candidates] == 0} {
      continue
    }
    # The nets upstream through hold cells, the furthest first
    set upstream [list $input_net]
    set net $input_net
    while {1} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![string match hold* [[$driver getInst] getName]]} {
        break
      }
      set net [[[$driver getInst] findITerm A] getNet]
      if {$net eq "NULL"} {
        break
      }
      set upstream [linsert $upstream 0 $net]
    }
    foreach candidate $candidates {
      lassign $candidate iterm pin
      set placed 0
      foreach net $upstream {
        $iterm disconnect
        $iterm connect $net
        estimate_parasitics -placement
        if {[get_property $pin slack_min] >= $hold_margin} {
          set placed 1
          break
        }
      }
      if {$placed} {
        incr moved
      } else {
        $iterm disconnect
        $iterm connect $out_net
        estimate_parasitics -placement
      }
    }
  }
  return $moved
}
