# Standard-cell power at TT from the gate-level runs of scripts/power_sim.sh
source flow/platform.tcl

proc power_error {message} {
  puts "power: error: $message"
  exit 2
}

# Activity files
# The first workload is the full load that the others are measured against.
set power_dir [expr {[info exists ::env(POWER_DIR)] ? $::env(POWER_DIR) : "build/power"}]
set workloads {workload four idle}
foreach workload $workloads {
  set vcd $power_dir/$workload.vcd
  if {![file exists $vcd] || [file size $vcd] == 0} {
    power_error "activity file $vcd is missing or empty"
  }
}

# Views
suppress_message STA 1212
foreach lib [stdcell_libs TT] {
  read_liberty $lib
}
foreach lib $macro_libs {
  read_liberty $lib
}

# Netlist and parasitics
# A placed database gets wire estimates from the placement. A Verilog netlist is read
# without wires, so its figures count pin loads alone.
if {![info exists ::env(NETLIST)] || ![file exists $::env(NETLIST)]} {
  power_error "no netlist or database given in NETLIST"
}
set netlist $::env(NETLIST)
if {[file extension $netlist] eq ".odb"} {
  read_db $netlist
} else {
  read_lef $tech_lef
  foreach lef [concat $stdcell_lefs $macro_lefs] {
    read_lef $lef
  }
  read_verilog $netlist
  link_design $design_top
}

set ::env(SIGNOFF_MODE) func
if {[info exists ::env(SDC_FILE)]} {
  set sdc_file $::env(SDC_FILE)
}
read_sdc $sdc_file

if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
  set parasitics "extracted ($::env(SPEF))"
} elseif {[file extension $netlist] eq ".odb"} {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement"
} else {
  set parasitics "none (pin loads only)"
}

# Breakdown by unit
# Cells keep their unit's instance name only where synthesis kept it (registers and clock
# gates). Logic without a unit name is counted with the first unit in the list whose
# register and gate inputs it drives. Buffers on the clock network count as the clock tree.
# The macro wrappers come last, so the units claim the logic in front of their registers.
set units {
  u_tap_array u_rotator u_replica_gen u_wipeoff u_sequencer u_sample_writer u_drain_buffer
  u_totals_rmw u_readout u_shape_unit u_stream_out u_ring_node u_config_shadow u_config_core
  u_sample_ram u_state_ram u_totals_ram
}
set groups [concat $units clock_tree other]
foreach group $groups {
  set group_cells($group) {}
}

set cells {}
set unnamed {}
array set owner {}
array set free {}
# Physical-only cells (taps, fill) have no Liberty view and no power.
foreach cell [get_cells *] {
  set lib_cell [get_lib_cells -of_objects $cell]
  if {$lib_cell eq "NULL" || $lib_cell eq "" || [get_name $lib_cell] in $macro_names} {
    continue
  }
  lappend cells $cell
  set name [get_full_name $cell]
  foreach unit $units {
    if {[string match ${unit}* $name]} {
      set owner($name) $unit
      lappend group_cells($unit) $cell
      break
    }
  }
  if {[info exists owner($name)]} {
    continue
  }
  foreach pin [get_pins -of_objects $cell -filter "direction==output"] {
    if {[get_property $pin clocks] ne ""} {
      set owner($name) clock_tree
    }
  }
  if {[info exists owner($name)]} {
    lappend group_cells(clock_tree) $cell
  } else {
    lappend unnamed $cell
    set free($name) 1
  }
}

foreach unit $units {
  if {[llength $group_cells($unit)] == 0} {
    continue
  }
  set sinks [get_pins -of_objects $group_cells($unit) -filter "direction==input"]
  foreach cell [get_fanin -to $sinks -flat -only_cells] {
    set name [get_full_name $cell]
    if {[info exists free($name)] && ![info exists owner($name)]} {
      set owner($name) $unit
      lappend group_cells($unit) $cell
    }
  }
}
foreach cell $unnamed {
  if {![info exists owner([get_full_name $cell])]} {
    lappend group_cells(other) $cell
  }
}

# Clock port nets
# Until the clock tree is built, each clock port drives the register and gate clock pins
# directly, and report_power counts no driver for such a net. Its switching power stands in
# for the tree and is added to the clock tree and to every total.
set seq_lib [lsearch -inline [stdcell_libs TT] *SEQ*]
set fp [open $seq_lib]
if {![regexp {voltage_map \(VDD, ([0-9.]+)\)} [read $fp] match supply_v]} {
  power_error "no VDD voltage in $seq_lib"
}
close $fp
set clock_ports {}
foreach clock [all_clocks] {
  lappend clock_ports {*}[get_property $clock sources]
}

# Workloads
# Activity is cleared before each file, so that no pin keeps a value from the one before.
set vcd_scope power_harness/tb/dut
array set channels {workload 16 four 4 idle 0}
array set limits {workload {} four 0.35 idle 0.15}
set breakdown_workload idle
set min_annotated 0.95
set scene [sta::cmd_scene]

proc report_value {report_file pattern {default ""}} {
  set fp [open $report_file]
  set text [read $fp]
  close $fp
  if {![regexp -line $pattern $text match value]} {
    set value $default
  }
  if {![string is double -strict $value]} {
    power_error "no value for '$pattern' in $report_file"
  }
  return $value
}

foreach workload $workloads {
  set vcd $power_dir/$workload.vcd
  foreach pin [get_pins -hierarchical *] {
    sta::unset_power_pin_activity $pin
  }
  foreach port [get_ports *] {
    sta::unset_power_pin_activity [sta::get_port_pin $port]
  }
  read_vcd -scope $vcd_scope $vcd

  set annotation_file $power_dir/${workload}_annotation.rpt
  report_activity_annotation > $annotation_file
  # The report leaves out the vcd line when nothing was annotated
  set annotated [report_value $annotation_file {^vcd\s+(\d+)$} 0]
  set unannotated [report_value $annotation_file {^unannotated\s+(\d+)$}]
  set fraction [expr {double($annotated) / ($annotated + $unannotated)}]
  puts [format "power: %s annotates %d of %d pins (%.1f%%)" $workload $annotated \
    [expr {$annotated + $unannotated}] [expr {100.0 * $fraction}]]
  if {$fraction < $min_annotated} {
    power_error [format "%s annotates %.1f%% of the pins, below %.0f%%" $workload \
      [expr {100.0 * $fraction}] [expr {100.0 * $min_annotated}]]
  }

  # Standard cells only: the macro and pad groups are taken off the total
  set power_file $power_dir/${workload}_power.rpt
  report_power -digits 6 > $power_file
  set total_w [report_value $power_file {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)}]
  set macro_w [report_value $power_file {^Macro\s+\S+\s+\S+\s+\S+\s+(\S+)}]
  set pad_w [report_value $power_file {^Pad\s+\S+\s+\S+\s+\S+\s+(\S+)}]
  set cell_mw($workload) [expr {1000.0 * ($total_w - $macro_w - $pad_w)}]
  if {$cell_mw($workload) <= 0.0} {
    power_error "$workload gives no standard-cell power in $power_file"
  }
  set port_net_mw($workload) 0.0
  foreach port $clock_ports {
    set density [lindex [get_property $port activity] 0]
    set capacitance [sta::Net_capacitance [get_nets [get_full_name $port]] $scene max]
    set port_net_mw($workload) [expr {$port_net_mw($workload) \
      + 1000.0 * 0.5 * $capacitance * $supply_v * $supply_v * $density}]
  }
  set cell_mw($workload) [expr {$cell_mw($workload) + $port_net_mw($workload)}]

  if {$workload eq $breakdown_workload} {
    set breakdown_sum 0.0
    foreach group $groups {
      set group_w 0.0
      foreach cell $group_cells($group) {
        set group_w [expr {$group_w + [lindex [sta::instance_power $cell $scene] 3]}]
      }
      set group_mw($group) [expr {1000.0 * $group_w}]
      if {$group eq "clock_tree"} {
        set group_mw($group) [expr {$group_mw($group) + $port_net_mw($workload)}]
      }
      set breakdown_sum [expr {$breakdown_sum + $group_mw($group)}]
    }
    if {abs($breakdown_sum - $cell_mw($workload)) > 0.01 * $cell_mw($workload)} {
      power_error [format "the units add up to %.4f mW, the report to %.4f mW" \
        $breakdown_sum $cell_mw($workload)]
    }
  }
}

# Results
set full_mw $cell_mw([lindex $workloads 0])
set result_file $power_dir/power.rpt
set fp [open $result_file w]
set failed 0
puts $fp "Standard-cell power at TT, netlist $netlist, parasitics $parasitics"
puts $fp ""
puts $fp [format "%-10s %8s %9s %7s %6s %6s" workload channels power_mW ratio limit result]
foreach workload $workloads {
  set ratio [expr {$cell_mw($workload) / $full_mw}]
  if {$limits($workload) eq ""} {
    set limit -
    set result -
  } else {
    set limit [format %.2f $limits($workload)]
    set result [expr {$ratio <= $limits($workload) ? "PASS" : "FAIL"}]
    if {$result eq "FAIL"} {
      set failed 1
    }
  }
  puts $fp [format "%-10s %8d %9.4f %7.4f %6s %6s" $workload $channels($workload) \
    $cell_mw($workload) $ratio $limit $result]
}
puts $fp ""
puts $fp [format "Totals include the clock port nets (%s): %s mW." \
  [join [lmap port $clock_ports {get_full_name $port}] ", "] \
  [join [lmap workload $workloads {format "%s %.4f" $workload $port_net_mw($workload)}] ", "]]
puts $fp ""
puts $fp "Breakdown of $breakdown_workload by unit"
puts $fp ""
puts $fp [format "%-16s %6s %9s %7s" unit cells power_mW share]
foreach group $groups {
  puts $fp [format "%-16s %6d %9.4f %6.1f%%" [string map {_tree " tree"} $group] \
    [llength $group_cells($group)] $group_mw($group) \
    [expr {100.0 * $group_mw($group) / $cell_mw($breakdown_workload)}]]
}
puts $fp [format "%-16s %6d %9.4f %6.1f%%" total [llength $cells] $breakdown_sum 100.0]
close $fp

set fp [open $result_file]
puts [read $fp]
close $fp

if {$failed} {
  puts "power: a workload is above its limit"
  exit 1
}
