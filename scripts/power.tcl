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

# Parasitics
# The finished block is read with its own extraction, and every net that has a driver and a
# load must be in it. A placed database without a SPEF gets wire estimates from the
# placement, which is how the placed stages are judged.
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  set spef $::env(SPEF)
  if {![file exists $spef] || [file size $spef] == 0} {
    power_error "parasitics file $spef is missing or empty"
  }
  read_spef $spef
  set spef_check $power_dir/spef_annotation.rpt
  report_parasitic_annotation -report_unannotated > $spef_check
  set fp [open $spef_check]
  set spef_text [read $fp]
  close $fp
  # The tree's dummy loads drive no net, so a driver counts as missing only when its net has
  # a load.
  if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers} \
        $spef_text match listed driver_lines spef_partial]} {
    power_error "no count of unannotated drivers in $spef_check"
  }
  set spef_missing {}
  foreach pin_name [split [string trim $driver_lines] \n] {
    set pin_name [string trim $pin_name]
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $pin_name]
    }
    if {$pin eq ""} {
      power_error "unannotated driver '$pin_name' in $spef_check is not in the netlist"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || $net eq "NULL"} {
      continue
    }
    set loads [get_pins -quiet -of_objects $net -filter "direction==input"]
    if {[llength $loads] > 0 || [llength [get_ports -quiet -of_objects $net]] > 0} {
      lappend spef_missing [get_full_name $net]
    }
  }
  if {[llength $spef_missing] > 0 || $spef_partial > 0} {
    power_error [format "%d nets of %s have no parasitics and %d have some in %s, first %s" \
      [llength $spef_missing] $netlist $spef_partial $spef [lrange $spef_missing 0 4]]
  }
  puts [format "power: every loaded net is in %s (%d drivers without a net load left out)" \
    $spef $listed]
  set parasitics "extracted ($spef)"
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

# Clock network by branch
# Each clock pin of a register, a gate or a tree buffer is traced up through the tree's
# buffers. It sits below a gate when an integrated clock gate is met first, and on its
# clock's full-rate trunk when the clock port is reached.
proc clock_driver {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "" || $net eq "NULL"} {
    return ""
  }
  set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
  if {$driver ne ""} {
    return [get_cells -of_objects [lindex $driver 0]]
  }
  set port [get_ports -quiet -of_objects $net]
  if {$port ne ""} {
    return "port:[get_full_name [lindex $port 0]]"
  }
  return ""
}

proc clock_source {cell} {
  global clock_source_of
  set name [get_full_name $cell]
  if {[info exists clock_source_of($name)]} {
    return $clock_source_of($name)
  }
  set source none
  foreach pin [get_pins -of_objects $cell -filter "direction==input"] {
    if {[get_property $pin clocks] eq ""} {
      continue
    }
    set driver [clock_driver $pin]
    if {$driver eq ""} {
      continue
    }
    if {[string match port:* $driver]} {
      set source $driver
    } elseif {[string match ICG* [get_name [get_lib_cells -of_objects $driver]]]} {
      set source gate
    } else {
      set source [clock_source $driver]
    }
    break
  }
  set clock_source_of($name) $source
  return $source
}

set branches {trunk_clk trunk_ring_clk gates below_gates registers_full_rate registers_ring_clk
  registers_gated other_clock}
foreach branch $branches {
  set branch_cells($branch) {}
}
foreach cell $cells {
  set lib_name [get_name [get_lib_cells -of_objects $cell]]
  set name [get_full_name $cell]
  if {[string match ICG* $lib_name]} {
    lappend branch_cells(gates) $cell
    continue
  }
  set on_tree [expr {[info exists owner($name)] && $owner($name) eq "clock_tree"}]
  set is_register [regexp {DFF|^SDF|^DHL|^DLL} $lib_name]
  if {!$on_tree && !$is_register} {
    continue
  }
  set source [clock_source $cell]
  if {$source eq "gate"} {
    set branch [expr {$on_tree ? "below_gates" : "registers_gated"}]
  } elseif {$source eq "port:clk"} {
    set branch [expr {$on_tree ? "trunk_clk" : "registers_full_rate"}]
  } elseif {$source eq "port:ring_clk"} {
    set branch [expr {$on_tree ? "trunk_ring_clk" : "registers_ring_clk"}]
  } else {
    set branch other_clock
  }
  lappend branch_cells($branch) $cell
}

# SRAM clock pins, whose load is part of the trunk's switching power
set macro_clock_pins {}
foreach cell [get_cells *] {
  set lib_cell [get_lib_cells -of_objects $cell]
  if {$lib_cell eq "" || $lib_cell eq "NULL" || [get_name $lib_cell] ni $macro_names} {
    continue
  }
  set pins [get_pins -of_objects $cell -filter "direction==input"]
  set clock_pins [lmap pin $pins {expr {[get_property $pin clocks] ne "" ? $pin : [continue]}}]
  if {[llength $clock_pins] == 0} {
    power_error "no clock reaches SRAM [get_full_name $cell]"
  }
  foreach pin $clock_pins {
    set lib_pin [get_lib_pins "[get_name $lib_cell]/[get_property $pin lib_pin_name]"]
    lappend macro_clock_pins $pin
    set macro_pin_farad([get_full_name $pin]) [sta::capacitance_ui_sta [get_property $lib_pin capacitance]]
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

  # Every workload is broken down by unit and by clock branch
  array unset cell_power
  foreach cell $cells {
    set cell_power([get_full_name $cell]) [lindex [sta::instance_power $cell $scene] 3]
  }
  set breakdown_sum 0.0
  foreach group $groups {
    set group_w 0.0
    foreach cell $group_cells($group) {
      set group_w [expr {$group_w + $cell_power([get_full_name $cell])}]
    }
    set group_mw($workload,$group) [expr {1000.0 * $group_w}]
    if {$group eq "clock_tree"} {
      set group_mw($workload,$group) [expr {$group_mw($workload,$group) + $port_net_mw($workload)}]
    }
    set breakdown_sum [expr {$breakdown_sum + $group_mw($workload,$group)}]
  }
  if {abs($breakdown_sum - $cell_mw($workload)) > 0.01 * $cell_mw($workload)} {
    power_error [format "%s: the units add up to %.4f mW, the report to %.4f mW" $workload \
      $breakdown_sum $cell_mw($workload)]
  }
  set group_mw($workload,total) $breakdown_sum
  foreach branch $branches {
    set branch_w 0.0
    foreach cell $branch_cells($branch) {
      set branch_w [expr {$branch_w + $cell_power([get_full_name $cell])}]
    }
    set branch_mw($workload,$branch) [expr {1000.0 * $branch_w}]
  }
  set macro_pin_mw($workload) 0.0
  foreach pin $macro_clock_pins {
    set density [lindex [get_property $pin activity] 0]
    set capacitance $macro_pin_farad([get_full_name $pin])
    set macro_pin_mw($workload) [expr {$macro_pin_mw($workload) \
      + 1000.0 * 0.5 * $capacitance * $supply_v * $supply_v * $density}]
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
puts $fp "Power by unit in mW"
puts $fp ""
puts $fp [format "%-16s %6s %9s %9s %9s %7s" unit cells {*}$workloads "idle share"]
foreach group [concat $groups total] {
  if {$group eq "total"} {
    set count [llength $cells]
  } else {
    set count [llength $group_cells($group)]
  }
  puts $fp [format "%-16s %6d %9.4f %9.4f %9.4f %6.1f%%" [string map {_tree " tree"} $group] $count \
    {*}[lmap workload $workloads {set group_mw($workload,$group)}] \
    [expr {100.0 * $group_mw(idle,$group) / $cell_mw(idle)}]]
}
puts $fp ""
puts $fp "Clock network by branch in mW (cells of every unit and of the clock tree)"
puts $fp ""
array set branch_titles {
  trunk_clk           "clk tree above the gates"
  trunk_ring_clk      "ring_clk tree"
  gates               "clock gates"
  below_gates         "clk tree below the gates"
  registers_full_rate "registers on clk, ungated"
  registers_ring_clk  "registers on ring_clk"
  registers_gated     "registers below gates"
  other_clock         "clock cells not traced"
}
puts $fp [format "%-30s %6s %9s %9s %9s" branch cells {*}$workloads]
foreach branch $branches {
  puts $fp [format "%-30s %6d %9.4f %9.4f %9.4f" $branch_titles($branch) [llength $branch_cells($branch)] \
    {*}[lmap workload $workloads {set branch_mw($workload,$branch)}]]
}
puts $fp [format "%-30s %6d %9.4f %9.4f %9.4f" "SRAM clock pins (in the trunk)" [llength $macro_clock_pins] \
  {*}[lmap workload $workloads {set macro_pin_mw($workload)}]]
close $fp

set fp [open $result_file]
puts [read $fp]
close $fp

if {$failed} {
  puts "power: a workload is above its limit"
  exit 1
}
