# CI checks on the globally placed design, for the mode in SIGNOFF_MODE
source flow/platform.tcl
source $platform_dir/liberty_suppressions.tcl

foreach lib [concat [stdcell_libs SS] $macro_libs] {
  read_liberty $lib
}
read_db $build_dir/global_place.odb
set block [ord::get_db_block]
set mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "func"}]
set failures 0

proc verdict {ok item detail} {
  global failures
  puts "[expr {$ok ? "PASS" : "FAIL"}] $item: $detail"
  if {!$ok} {
    incr failures
  }
}

# Constraints: every command in the SDC must find its objects
sta::redirect_string_begin
set sdc_error [catch {read_sdc $sdc_file} message]
set sdc_log [sta::redirect_string_end]
set sdc_messages [regexp -all -inline -line {^.*(WARNING|ERROR).*$} $sdc_log]
if {$sdc_error} {
  lappend sdc_messages $message
}
verdict [expr {[llength $sdc_messages] == 0}] "sdc $mode" \
  [expr {[llength $sdc_messages] ? [join $sdc_messages "; "] : "read without warnings"}]

# Exceptions must match timing paths
proc path_count {args} {
  return [llength [find_timing_paths {*}$args -path_delay max -group_path_count 1]]
}
foreach {launch capture} {ring_clk clk clk ring_clk} {
  verdict [expr {[path_count -from [get_clocks $launch] -to $sync_first($capture)] > 0}] \
    "crossing $launch to $capture" "[llength $sync_first($capture)] synchroniser first stages"
}
if {$mode eq "func"} {
  # Handshake registers sit behind clock gates, which OpenSTA leaves unclocked in shift
  foreach {launch pattern} $handshake_data {
    set pins [get_pins -of_objects [get_cells -hierarchical $pattern] -filter "lib_pin_name == D"]
    verdict [expr {[path_count -from [get_clocks $launch] -to $pins] > 0}] "handshake $pattern" "[llength $pins] registers"
  }

  verdict [expr {[path_count -from [get_ports {rst_n ring_rst_n}] -to $reset_sync_regs] > 0}] \
    "reset inputs" "[llength $reset_sync_regs] reset synchroniser flops"
}

# Every endpoint constrained
# In shift, OpenSTA passes no clock edge through a clock gate whose SE is held at 1, so the
# registers behind the gates, and the scan inputs that they drive, are unconstrained there.
# Those endpoints are counted apart; sign-off times them.
proc behind_clock_gate {inst} {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL"} {
    return 0
  }
  set net [$clock_pin getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set master [[$driver getInst] getMaster]
    if {[string match ICG* [$master getName]]} {
      return 1
    }
    set input [[$driver getInst] findITerm A]
    set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
  }
  return 0
}

proc fed_from_clock_gate {inst depth} {
  # True when a register within a few gates upstream is behind a clock gate
  if {[behind_clock_gate $inst]} {
    return 1
  }
  if {$depth == 0 || [$inst findITerm CLK] ne "NULL"} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set source [[$iterm getNet] getFirstOutput]
      if {$source ne "NULL" && [fed_from_clock_gate [$source getInst] [expr {$depth - 1}]]} {
        return 1
      }
    }
  }
  return 0
}

proc endpoint_behind_clock_gate {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm ne "NULL"} {
    set driver [[$bterm getNet] getFirstOutput]
    return [expr {$driver ne "NULL" && [fed_from_clock_gate [$driver getInst] 3]}]
  }
  # The database keeps the netlist's escaped brackets in instance names
  set inst [$block findInst [string map {[ \\[ ] \\]} [file dirname $name]]]
  if {$inst eq "NULL"} {
    return 0
  }
  if {[behind_clock_gate $inst]} {
    return 1
  }
  set pin [$inst findITerm [file tail $name]]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    return 0
  }
  set source [[$pin getNet] getFirstOutput]
  return [expr {$source ne "NULL" && [fed_from_clock_gate [$source getInst] 4]}]
}

sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set setup_log [split [string trim [sta::redirect_string_end]] \n]
set unexplained {}
set gated 0
foreach line $setup_log {
  if {[regexp {^\s+(\S+)$} $line -> endpoint] && $mode eq "shift" && [endpoint_behind_clock_gate $block $endpoint]} {
    incr gated
  } elseif {![regexp {^Warning: There are \d+ unconstrained endpoints} $line] || $mode ne "shift"} {
    lappend unexplained $line
  }
}
verdict [expr {[llength $unexplained] == 0}] "constrained $mode" \
  [expr {[llength $unexplained] ? [lrange $unexplained 0 5] : "check_setup clean, $gated endpoints behind clock gates held open"}]

# Macros: placed, inside the core, on the manufacturing grid and apart
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  set on_grid [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0}]
  set fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
  verdict [expr {$inside && $on_grid && $fixed}] "macro [$inst getName]" \
    "[$inst getPlacementStatus] [$inst getOrient] at [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]"
}
for {set first 0} {$first < [llength $macros]} {incr first} {
  for {set second [expr {$first + 1}]} {$second < [llength $macros]} {incr second} {
    set a [[lindex $macros $first] getBBox]
    set b [[lindex $macros $second] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      verdict 0 "macro overlap" "[[lindex $macros $first] getName] and [[lindex $macros $second] getName]"
    }
  }
}

# Supplies: every supply pin on its net, and both grids whole
set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $expected} {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
verdict [expr {[llength $unconnected] == 0}] "supply pins" \
  "[llength $unconnected] unconnected [lrange $unconnected 0 4]"
foreach net {VDD VSS} {
  set grid_error [catch {check_power_grid -net $net -floorplanning} message]
  verdict [expr {!$grid_error}] "grid $net" [expr {$grid_error ? $message : "connected"}]
}

puts "[expr {$failures ? "FAIL" : "PASS"}] flow-ci $mode: $failures failures"
if {$failures} {
  exit 1
}
