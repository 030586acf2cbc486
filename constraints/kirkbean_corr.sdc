# Kirkbean-CORR constraints in ps and fF, for the modes func and shift

if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode func
}
if {$mode ni {func shift}} {
  error "unknown mode $mode"
}
if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 0
}

# Clocks
if {$mode eq "func"} {
  set core_period 977.5
} else {
  set core_period 10000.0
}
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name ring_clk -period 10000.0 [get_ports ring_clk]
set_clock_uncertainty -setup 30.0 [get_clocks clk]
set_clock_uncertainty -setup 300.0 [get_clocks ring_clk]
set_clock_uncertainty -hold 8.0 [get_clocks {clk ring_clk}]
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Test controls
if {$mode eq "func"} {
  # Functional mode: the clock gates' test enables and the scan flops' scan enables are off.
  set_case_analysis 0 [get_ports scan_en]
  # Functional mode: reset synchronisers in the reset path and macro chip enables free.
  set_case_analysis 0 [get_ports scan_mode]
  # The scan inputs reach only scan data pins, which scan_en = 0 deselects, so they are
  # held like the other test controls.
  set_case_analysis 0 [get_ports {scan_in[*]}]
} else {
  # Scan shift: every scan flop takes its scan input and every clock gate is open.
  set_case_analysis 1 [get_ports scan_en]
  # Scan shift: raw resets bypass their synchronisers, macro chip enables held low.
  set_case_analysis 1 [get_ports scan_mode]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10.0 [all_outputs]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
foreach macro {fakeregfile_128x64 fakeram7_64x256 fakeram_256x128} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# Port budgets, from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

set core_inputs [get_ports {smp_valid smp_i[*] smp_q[*] axis_tready}]
set core_outputs [get_ports {axis_tdata[*] axis_tvalid axis_tlast epoch_irq}]
set ring_inputs [get_ports {ring_node_id[*] ring_in_valid ring_in_first ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_first ring_out_data[*]}]
set scan_core_inputs [get_ports {scan_en scan_mode}]
set scan_core_outputs {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend scan_core_inputs [get_ports "scan_in\[$chain\]"]
  lappend scan_core_outputs [get_ports "scan_out\[$chain\]"]
}

if {$mode eq "func"} {
  # Samples from the abutting decimator
  set_input_delay {*}$core_outside -max 390.0 [get_ports {smp_valid smp_i[*] smp_q[*]}]
  set_input_delay {*}$core_outside -min 0.0 [get_ports {smp_valid smp_i[*] smp_q[*]}]

  # Stream and interrupt to the DMA across the die
  set_input_delay {*}$core_outside -max 490.0 [get_ports axis_tready]
  set_input_delay {*}$core_outside -min 0.0 [get_ports axis_tready]
  set_output_delay {*}$core_outside -max 490.0 $core_outputs
  set_output_delay {*}$core_outside -min 0.0 $core_outputs
} else {
  set_input_delay {*}$core_outside -max 4500.0 $core_inputs
  set_input_delay {*}$core_outside -min 0.0 $core_inputs
  set_output_delay {*}$core_outside -max 4500.0 $core_outputs
  set_output_delay {*}$core_outside -min 0.0 $core_outputs
}

# Register ring, and its node number strap timed like the ring words
set_input_delay {*}$ring_outside -max 4500.0 $ring_inputs
set_input_delay {*}$ring_outside -min 0.0 $ring_inputs
set_output_delay {*}$ring_outside -max 4500.0 $ring_outputs
set_output_delay {*}$ring_outside -min 0.0 $ring_outputs

# Scan ports; chain 16 is on ring_clk
set_input_delay {*}$core_outside -max 4500.0 $scan_core_inputs
set_input_delay {*}$core_outside -min 0.0 $scan_core_inputs
set_output_delay {*}$core_outside -max 4500.0 $scan_core_outputs
set_output_delay {*}$core_outside -min 0.0 $scan_core_outputs
set_input_delay {*}$ring_outside -max 4500.0 [get_ports {scan_in[16]}]
set_input_delay {*}$ring_outside -min 0.0 [get_ports {scan_in[16]}]
set_output_delay {*}$ring_outside -max 4500.0 [get_ports {scan_out[16]}]
set_output_delay {*}$ring_outside -min 0.0 [get_ports {scan_out[16]}]

# Reset inputs
# In shift the tester drives both resets, which then reach every register through the
# synchroniser bypass, so they are timed like any other shift input. In func the delay of 0
# only gives the port a clock: set_max_delay below bounds its paths.
if {$mode eq "shift"} {
  set reset_delay 4500.0
} else {
  set reset_delay 0.0
}
set_input_delay {*}$core_outside -max $reset_delay [get_ports rst_n]
set_input_delay {*}$core_outside -min 0.0 [get_ports rst_n]
set_input_delay {*}$ring_outside -max $reset_delay [get_ports ring_rst_n]
set_input_delay {*}$ring_outside -min 0.0 [get_ports ring_rst_n]

# Synchronisers
# Every sync_cell first stage and every reset synchroniser flop, found by register name and
# sorted by the clock that captures them. The reset synchronisers are the only registers with
# an asynchronous clear.
set reset_sync_regs [get_cells -of_objects [get_pins -hierarchical {*.stage1*/RESETN *.stage2*/RESETN}]]
set reset_sync_names {}
foreach register $reset_sync_regs {
  lappend reset_sync_names [get_full_name $register]
}
foreach clock {clk ring_clk} {
  set sync_first($clock) {}
  foreach register [all_registers -clock [get_clocks $clock] -cells] {
    set name [get_full_name $register]
    if {[regexp {\.stage1(\\?\[\d+\\?\])?(\$.*)?$} $name] && $name ni $reset_sync_names} {
      lappend sync_first($clock) {*}[get_pins -of_objects $register -filter "lib_pin_name == D"]
    }
  }
}

# Handshake data
# Registers that capture words held stable by a four-phase handshake until acknowledged, as
# pairs of launching clock and register name pattern.
set handshake_data {
  ring_clk u_config_core.cfg_enable*
  ring_clk u_config_core.cfg_run*
  ring_clk u_config_core.committed_*
  ring_clk u_config_core.acc_write*
  ring_clk u_config_core.acc_addr*
  ring_clk u_config_core.acc_wdata*
  clk u_config_shadow.*_seen*
  clk u_config_shadow.access_data*
  clk u_ring_node.access_done_flag*
  clk u_ring_node.access_error_flag*
}

if {$mode eq "func"} {
  # The raw resets are asynchronous to both clocks. Their assertion reaches only the clear
  # pins of the reset synchronisers, whose release is synchronised, so the path is held to
  # one core period and has no hold check.
  set_max_delay 977.5 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}] -to $reset_sync_regs
  set_false_path -hold -from [get_ports {rst_n ring_rst_n}] -to $reset_sync_regs
}

# clk and ring_clk have no phase relation. A synchroniser's first stage may go metastable by
# design, so the path from the other clock is held to one core period without clock latency
# and has no hold check.
set_max_delay 977.5 -ignore_clock_latency -from [get_clocks ring_clk] -to $sync_first(clk)
set_false_path -hold -from [get_clocks ring_clk] -to $sync_first(clk)
set_max_delay 977.5 -ignore_clock_latency -from [get_clocks clk] -to $sync_first(ring_clk)
set_false_path -hold -from [get_clocks clk] -to $sync_first(ring_clk)

# Handshake data is stable for at least two capture cycles before its request or acknowledge is
# seen, and it holds until the other side has taken it, through a reset of either side. The
# path is therefore held to one core period and has no hold check.
foreach {launch pattern} $handshake_data {
  set handshake_pins [get_pins -of_objects [get_cells -hierarchical $pattern] -filter "lib_pin_name == D"]
  set_max_delay 977.5 -ignore_clock_latency -from [get_clocks $launch] -to $handshake_pins
  set_false_path -hold -from [get_clocks $launch] -to $handshake_pins
}
