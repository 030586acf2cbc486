# Derates of the constraints carried into the timing model
# write_timing_model takes set_timing_derate out while it times the block, and it builds the
# clock-to-output tables from the output buffer alone, without the wire from the buffer to
# the pin. Its model (plain_lib) is therefore optimistic. We time the block with and without
# the derates, add the difference to every setup and hold value, take the clock-to-output
# tables from the derated timer with the port wires, late ones into model_lib and early
# ones, for hold at the top, into early_lib. Both say so in their headers. views.tcl
# sources this file with the constraints read.

# Model as written
set source [open $plain_lib]
set lines [split [string trimright [read $source]] \n]
close $source

set chunks {}
set pin ""
set depth 0
foreach line $lines {
  set text [string trim $line]
  if {$depth == 0} {
    if {[regexp {^pin\("([^"]+)"\)\s*\{$} $text -> name]} {
      set pin $name
    }
    if {$text ne "timing() \{"} {
      lappend chunks [list line $line]
      continue
    }
    set group {}
  }
  lappend group $line
  if {[string index $text end] eq "\{"} {
    incr depth
  } elseif {$text eq "\}"} {
    incr depth -1
  }
  if {$depth == 0} {
    lappend chunks [list timing $pin $group]
  }
}
if {$depth != 0} {
  error "$plain_lib: timing group of pin $pin not closed"
}

# Tables of a timing group by name, each a list of index and values
proc group_tables {group} {
  set tables [dict create]
  set table ""
  foreach line $group {
    set text [string trim $line]
    if {[regexp {^(\w+)\((\w+)\)\s*\{$} $text -> table]} {
      dict set tables $table index {}
    } elseif {[regexp {^(index_1|values)\("([^"]+)"\);$} $text -> key numbers] && $table ne ""} {
      dict set tables $table [expr {$key eq "values" ? "values" : "index"}] [split [string map {" " ""} $numbers] ,]
    } elseif {$text eq "\}"} {
      set table ""
    }
  }
  return $tables
}

proc group_attribute {group name} {
  foreach line $group {
    if {[regexp "^\\s*$name\\s*:\\s*\"?(\[^\";\]+)\"?\\s*;" $line -> value]} {
      return $value
    }
  }
  return ""
}

# Clock of each clock port
set clock_of [dict create]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_of [get_full_name $source] [sta::get_name $clock]
  }
}

# Arcs to measure
set constraint_arcs {}
set output_arcs {}
set loads {}
foreach chunk $chunks {
  if {[lindex $chunk 0] ne "timing"} {
    continue
  }
  lassign $chunk - pin group
  set type [group_attribute $group timing_type]
  set related [group_attribute $group related_pin]
  set tables [group_tables $group]
  switch -- $type {
    setup_rising - hold_rising {
      set check [lindex [split $type _] 0]
      foreach {table edge} {rise_constraint rise fall_constraint fall} {
        if {[dict exists $tables $table]} {
          lappend constraint_arcs $pin [dict get $clock_of $related] $check $edge
        }
      }
    }
    rising_edge {
      foreach {table edge} {cell_rise rise cell_fall fall} {
        set index [dict get $tables $table index]
        lappend output_arcs $pin [dict get $clock_of $related] $edge $index
        foreach load $index {
          dict set loads [format %.5f $load] grid
        }
        foreach x0 [lrange $index 0 end-1] x1 [lrange $index 1 end] {
          foreach fraction {0.25 0.5 0.75} {
            dict set loads [format %.5f [expr {$x0 + ($x1 - $x0) * $fraction}]] between
          }
        }
      }
    }
    min_clock_tree_path - max_clock_tree_path {
    }
    default {
      error "$plain_lib: pin $pin has a $type arc, which this script does not derate"
    }
  }
}

# Derates in effect, for the header
set sdc_copy [file join [file dirname $model_lib] derates_[file tail $model_lib].sdc]
write_sdc $sdc_copy
set derate_lines {}
set sdc_stream [open $sdc_copy]
while {[gets $sdc_stream line] >= 0} {
  if {[string match "set_timing_derate *" $line]} {
    lappend derate_lines $line
  }
}
close $sdc_stream
file delete $sdc_copy
if {![llength $derate_lines]} {
  error "no set_timing_derate in the constraints"
}

# Block timing
# Setup and hold follow write_timing_model: data delay from the port, less the capture clock
# latency, plus the check, and the reverse for hold, worst over the path ends of the clock.
proc port_requirement {port clock check edge} {
  set side [expr {$check eq "setup" ? "max" : "min"}]
  set worst ""
  foreach end [find_timing_paths -path_delay $side -${edge}_from [get_ports $port] \
                 -group_path_count 100000 -endpoint_path_count 1] {
    set target [$end target_clk]
    if {$target eq "NULL" || [sta::get_name $target] ne $clock} {
      continue
    }
    set data [expr {[$end data_arrival_time] - [[[$end path] start_path] arrival]}]
    set latency [$end target_clk_delay]
    if {$check eq "setup"} {
      set value [expr {$data - $latency + [$end margin]}]
    } else {
      set value [expr {$latency - $data + [$end margin]}]
    }
    if {$worst eq "" || $value > $worst} {
      set worst $value
    }
  }
  if {$worst eq ""} {
    error "no $check path from $port $edge to $clock"
  }
  return [sta::time_sta_ui $worst]
}

proc output_arrival {port clock side edge} {
  set ends [find_timing_paths -path_delay $side -from [get_clocks $clock] -${edge}_to [get_ports $port]]
  if {[llength $ends] != 1} {
    error "no $side path from $clock to $port $edge"
  }
  return [sta::time_sta_ui [[lindex $ends 0] data_arrival_time]]
}

# Output port nets in a SPEF of their own
# A set_load after the first timing update leaves the port's net without its parasitics,
# and the timer then sees the load alone. The nets are read again after every set_load.
set output_names [lsort -unique [lmap {port clock edge index} $output_arcs {set port}]]
set output_ports [get_ports $output_names]
set port_spef [file rootname $model_lib]_ports.spef
set wanted [dict create]
foreach name $output_names {
  dict set wanted $name 1
}
set name_map [dict create]
set header {}
set port_lines {}
set net_lines {}
set referenced [dict create]
set section header
set keep 0
set stream [open $build_dir/final.spef]
while {[gets $stream line] >= 0} {
  if {[string index $line 0] eq "*"} {
    if {$line eq "*NAME_MAP"} {
      set section map
      continue
    } elseif {$line eq "*PORTS"} {
      set section ports
      continue
    } elseif {[regexp {^\*D_NET (\*\d+) } $line -> index]} {
      set section nets
      set keep [expr {[dict exists $name_map $index] && [dict exists $wanted [dict get $name_map $index]]}]
    }
  }
  switch -- $section {
    header {
      lappend header $line
    }
    map {
      if {[regexp {^(\*\d+) (\S+)$} $line -> index name]} {
        dict set name_map $index $name
      }
    }
    ports {
      if {[dict exists $wanted [lindex $line 0]]} {
        lappend port_lines $line
      }
    }
    nets {
      if {$keep} {
        lappend net_lines $line
        foreach token [regexp -all -inline {\*\d+} $line] {
          dict set referenced $token 1
        }
      }
    }
  }
}
close $stream
set stream [open $port_spef w]
puts $stream [join $header \n]
puts $stream "*NAME_MAP"
foreach index [dict keys $referenced] {
  if {[dict exists $name_map $index]} {
    puts $stream "$index [dict get $name_map $index]"
  }
}
puts $stream "\n*PORTS"
puts $stream [join $port_lines \n]
puts $stream ""
puts $stream [join $net_lines \n]
close $stream
unset name_map
if {[llength $port_lines] != [llength $output_names]} {
  error "$build_dir/final.spef has [llength $port_lines] of the [llength $output_names] output ports"
}

set measured [dict create]
foreach derates {derated plain} {
  if {$derates eq "plain"} {
    unset_timing_derate
  }
  foreach {port clock check edge} $constraint_arcs {
    dict set measured $derates $check $port $edge [port_requirement $port $clock $check $edge]
  }
  dict for {load kind} $loads {
    if {$derates eq "plain" && $kind ne "grid"} {
      continue
    }
    set_load $load $output_ports
    read_spef -increment $port_spef
    foreach {port clock edge index} $output_arcs {
      foreach side [expr {$derates eq "plain" ? "max" : "max min"}] {
        dict set measured $derates $side $port $edge $load [output_arrival $port $clock $side $edge]
      }
    }
  }
}
file delete $port_spef

# New values
# The block's timing without derates must give the model's own setup and hold, and never
# a shorter clock to output, or the figures would belong to other paths than the model's.
set agreement 0.05
proc check_agreement {what model plain} {
  if {abs($model - $plain) > $::agreement} {
    error "$what: model [format %.3f $model] ps, block without derates [format %.3f $plain] ps"
  }
}

proc interpolate {index values load} {
  for {set i 1} {$i < [llength $index] - 1 && [lindex $index $i] < $load} {incr i} {}
  set x0 [lindex $index [expr {$i - 1}]]
  set x1 [lindex $index $i]
  set y0 [lindex $values [expr {$i - 1}]]
  set y1 [lindex $values $i]
  return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

set added [dict create]
proc note_added {kind amount} {
  global added
  foreach bound {low high} function {min max} {
    if {![dict exists $added $kind $bound]} {
      dict set added $kind $bound $amount
    } else {
      dict set added $kind $bound [::tcl::mathfunc::$function [dict get $added $kind $bound] $amount]
    }
  }
}

# Clock-to-output tables
# Late arcs take the derated late arrival at each load point and early arcs the early one.
# Between two load points the timer's delay bends away from the straight line of the table,
# so each late table is raised by the largest gap seen at a quarter, half and three quarters
# of the step, and each early table lowered by the same rule.
proc derated_table {port edge index delays side} {
  global measured loads agreement
  set sign [expr {$side eq "max" ? 1 : -1}]
  set values {}
  foreach load $index delay $delays {
    set key [format %.5f $load]
    set plain [dict get $measured plain max $port $edge $key]
    if {$plain < $delay - $agreement} {
      error "clock to output $port $edge at $load fF: model [format %.3f $delay] ps, block without derates [format %.3f $plain] ps"
    }
    lappend values [dict get $measured derated $side $port $edge $key]
  }
  set raise [lrepeat [llength $index] 0.0]
  set step 0
  foreach x0 [lrange $index 0 end-1] x1 [lrange $index 1 end] {
    set gap 0.0
    dict for {key kind} $loads {
      if {$kind eq "between" && $key > $x0 && $key < $x1} {
        set timer [dict get $measured derated $side $port $edge $key]
        set gap [expr {max($gap, $sign * ($timer - [interpolate $index $values $key]))}]
      }
    }
    foreach i [list $step [expr {$step + 1}]] {
      lset raise $i [expr {max([lindex $raise $i], $gap)}]
    }
    incr step
  }
  set result {}
  foreach value $values amount $raise {
    lappend result [expr {$value + $sign * $amount}]
    note_added "interpolation $side" $amount
  }
  return $result
}

proc rewrite {group tables} {
  set result {}
  set table ""
  foreach line $group {
    set text [string trim $line]
    if {[regexp {^(\w+)\((\w+)\)\s*\{$} $text -> name]} {
      set table $name
    } elseif {[regexp {^(\s*)values\(} $line -> indent] && [dict exists $tables $table]} {
      set line "${indent}values(\"[join [lmap value [dict get $tables $table] {format %.5f $value}] ,]\");"
    } elseif {$text eq "\}"} {
      set table ""
    }
    lappend result $line
  }
  return $result
}

# Late and early models
# A timer reads one arc between two pins: OpenSTA keeps the first of two parallel
# clock-to-output arcs for both setup and hold. The early arcs therefore go into a library
# of their own (early_lib), to be read as the min library, with the same setup and hold.
set lines_of [dict create max {} min {}]
foreach chunk $chunks {
  if {[lindex $chunk 0] eq "line"} {
    foreach side {max min} {
      dict lappend lines_of $side [lindex $chunk 1]
    }
    continue
  }
  lassign $chunk - pin group
  set type [group_attribute $group timing_type]
  set tables [group_tables $group]
  switch -- $type {
    setup_rising - hold_rising {
      set check [lindex [split $type _] 0]
      set new [dict create]
      foreach {table edge} {rise_constraint rise fall_constraint fall} {
        if {![dict exists $tables $table]} {
          continue
        }
        set value [lindex [dict get $tables $table values] 0]
        set plain [dict get $measured plain $check $pin $edge]
        check_agreement "$check $pin $edge" $value $plain
        set amount [expr {[dict get $measured derated $check $pin $edge] - $plain}]
        dict set new $table [list [expr {$value + $amount}]]
        note_added $check $amount
      }
      foreach side {max min} {
        dict lappend lines_of $side {*}[rewrite $group $new]
      }
    }
    rising_edge {
      foreach side {max min} {
        set new [dict create]
        foreach {table edge} {cell_rise rise cell_fall fall} {
          set index [dict get $tables $table index]
          set delays [dict get $tables $table values]
          set values [derated_table $pin $edge $index $delays $side]
          dict set new $table $values
          foreach value $values old $delays {
            note_added "clock to output $side" [expr {$value - $old}]
          }
        }
        dict lappend lines_of $side {*}[rewrite $group $new]
      }
    }
    default {
      foreach side {max min} {
        dict lappend lines_of $side {*}$group
      }
    }
  }
}

# Headers
set amounts {}
foreach {kind label} {
  setup "setup"
  hold "hold"
  "clock to output max" "clock to output, late"
  "clock to output min" "clock to output, early"
  "interpolation max" "of which for the bend between load points, late"
  "interpolation min" "of which for the bend between load points, early"
} {
  if {[dict exists $added $kind]} {
    set low [dict get $added $kind low]
    set high [dict get $added $kind high]
    if {$kind eq "interpolation min"} {
      lassign [list [expr {-$high}] [expr {-$low}]] low high
    }
    lappend amounts [format "  %-50s %+7.2f to %+7.2f" $label $low $high]
  }
}

set early_name [file rootname [file tail $model_lib]]_early
foreach side {max min} file [list $model_lib $early_lib] {
  set note [list \
    "The derates of the constraints are included:" \
    {*}[lmap line $derate_lines {string cat "  " $line}] \
    "write_timing_model leaves them out, and it leaves out the wire from each output buffer" \
    "to its pin. Setup and hold got the difference between the block timed with and without" \
    "the derates. Clock to output is the derated timer's arrival with the port wires at each" \
    "load point. Amounts added to write_timing_model's values, in ps:" \
    {*}$amounts]
  if {$side eq "max"} {
    lappend note \
      "The clock-to-output arcs here are the late ones, for setup at the top. The early ones," \
      "for hold, are in $early_name, to be read as the min library."
  } else {
    lappend note \
      "The clock-to-output arcs here are the early ones, for hold at the top: read this" \
      "library as the min library beside [file rootname [file tail $model_lib]]."
  }
  lappend note "The transition tables and the clock tree paths are write_timing_model's."

  set stream [open $file w]
  foreach line [dict get $lines_of $side] {
    if {[regexp {^\s*comment\s*:\s*"";} $line]} {
      puts $stream "  comment                        : \"OCV derates of the constraints included\";"
      continue
    }
    if {$side eq "min" && [regexp {^library\s*\(([^)]+)\)} $line -> name]} {
      set line "library ($early_name) \{"
    }
    puts $stream $line
    if {[regexp {^library\s*\(} $line]} {
      puts $stream "/*"
      foreach text $note {
        puts $stream " * $text"
      }
      puts $stream " */"
    }
  }
  close $stream
}
