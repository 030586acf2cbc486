# Clock arrival at every register and macro clock pin of the finished block, at SS and FF on
# the final extraction; fails if a register clock pin is reached by no clock
source flow/platform.tcl
source $platform_dir/liberty_suppressions.tcl

set database [expr {[info exists ::env(CLOCK_DB)] ? $::env(CLOCK_DB) : "$build_dir/final.odb"}]
set spef [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : "$build_dir/final.spef"}]
set report_dir [expr {[info exists ::env(CLOCK_DIR)] ? $::env(CLOCK_DIR) : "build/clock_arrival"}]
foreach file [list $database $spef] {
  if {![file exists $file]} {
    puts "clock_arrival: error: $file is missing"
    exit 2
  }
}
file mkdir $report_dir

read_timing_views
read_db $database
read_spef -corner ss $spef
read_spef -corner ff $spef
set ::clock_tree_built 1
set ::SIGNOFF_MODE func
read_sdc $sdc_file

# Registers
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
set clocked 0
dict for {clock pins} $latencies {
  incr clocked [dict size $pins]
}
set macro_masters [::clock_arrival::macros]
set register_pins 0
foreach pin [all_registers -clock_pins] {
  if {[get_name [get_lib_cells -of_objects [get_cells -of_objects $pin]]] ni $macro_masters} {
    incr register_pins
  }
}

# Macro clock pins
set macro_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      lappend macro_pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
  }
}

set lines {}
lappend lines "Clock arrival in ps, $database with $spef (func)"
lappend lines [format "%-9s %-6s %9s %7s %7s %7s %6s   %6s %7s %7s" clock corner registers min mean max skew macros min max]
set failed 0
foreach clock [dict keys $latencies] {
  foreach corner {ss ff} {
    set times {}
    dict for {pin corners} [dict get $latencies $clock] {
      lappend times [expr {1e12 * [dict get $corners $corner]}]
    }
    set minimum [tcl::mathfunc::min {*}$times]
    set maximum [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set macro_times {}
    foreach pin $macro_pins {
      set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
      if {[dict exists $arrival $clock $corner]} {
        lappend macro_times [expr {1e12 * [dict get $arrival $clock $corner]}]
      }
    }
    set line [format "%-9s %-6s %9d %7.1f %7.1f %7.1f %6.1f" $clock $corner [llength $times] \
      $minimum $mean $maximum [expr {$maximum - $minimum}]]
    if {[llength $macro_times] > 0} {
      append line [format "   %6d %7.1f %7.1f" [llength $macro_times] \
        [tcl::mathfunc::min {*}$macro_times] [tcl::mathfunc::max {*}$macro_times]]
    }
    lappend lines $line
  }
}

set macro_clocked 0
foreach pin $macro_pins {
  if {[dict size [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]] > 0} {
    incr macro_clocked
  }
}
lappend lines ""
lappend lines "register clock pins $register_pins, with a clock $clocked; macro clock pins [llength $macro_pins], with a clock $macro_clocked"
if {$clocked != $register_pins || $macro_clocked != [llength $macro_pins]} {
  lappend lines "FAIL: a register or macro clock pin is reached by no clock"
  set failed 1
} else {
  lappend lines "PASS: every register and macro clock pin is clocked"
}

set fp [open $report_dir/clock_arrival.rpt w]
puts $fp [join $lines \n]
close $fp
puts [join $lines \n]
if {$failed} {
  exit 1
}
