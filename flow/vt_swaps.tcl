# Threshold-voltage swaps for timing, shared by the tree stage and the swap stage
# A cell of the kit's three flavours has one layout but for its implant layers, so a swap
# changes no placement or wire.

# One flavour step; an empty result where there is none
proc vt_step {master direction} {
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master -> base tag]} {
    return ""
  }
  set order {SL L R}
  set index [expr {[lsearch $order $tag] + ($direction eq "slower" ? 1 : -1)}]
  if {$index < 0 || $index >= [llength $order]} {
    return ""
  }
  set name $base[lindex $order $index]
  if {[[ord::get_db] findMaster $name] eq "NULL"} {
    return ""
  }
  return $name
}

proc swap_master {inst name} {
  $inst swapMaster [[ord::get_db] findMaster $name]
}

# Hold misses of the present mode: each endpoint under the target with the instances of its
# data path, endpoint first, up to and with the launching register
proc hold_misses {target} {
  set misses {}
  foreach path_end [find_timing_paths -path_delay min -group_path_count 20000 \
                      -endpoint_path_count 1 -slack_max $target] {
    set path [$path_end path]
    set pins [$path pins]
    set instances {}
    foreach pin [lrange $pins 1 end] {
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {[get_property $pin direction] eq "output"} {
        if {[lsearch -exact $instances $inst] < 0} {
          lappend instances $inst
        }
      } elseif {[get_property $pin is_register_clock]} {
        break
      }
    }
    lappend misses [list [get_full_name [$path pin]] [expr {1e12 * [$path_end slack]}] $instances]
  }
  return $misses
}

# Output pins of an instance and their slacks
proc output_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
  }
  return $pins
}

proc pin_slacks {pins property} {
  set slacks {}
  foreach pin $pins {
    lappend slacks [get_property $pin $property]
  }
  return $slacks
}

# A guard holds when each slack is at the limit or no worse than before the swap
proc slacks_hold {before after limit} {
  foreach old $before new $after {
    if {$new < $limit && $new < $old - 0.001} {
      return 0
    }
  }
  return 1
}

# Slows the first cell of a hold miss's data path, from the endpoint back, whose outputs keep
# the setup guard and, with check_slew, which adds no slew violation. Hold cells keep their
# flavour. Returns the cell and both masters, or nothing.
# The slew count reads every pin, which takes minutes over a few thousand misses.
proc slow_hold_path {instances setup_guard check_slew} {
  foreach inst $instances {
    if {[string match hold* [$inst getName]]} {
      continue
    }
    set from [[$inst getMaster] getName]
    set to [vt_step $from slower]
    if {$to eq ""} {
      continue
    }
    set pins [output_pins $inst]
    set before [pin_slacks $pins slack_max]
    if {$check_slew} {
      set slews_before [sta::max_slew_violation_count]
    }
    swap_master $inst $to
    if {[slacks_hold $before [pin_slacks $pins slack_max] $setup_guard]
        && (!$check_slew || [sta::max_slew_violation_count] <= $slews_before)} {
      return [list $inst $from $to]
    }
    swap_master $inst $from
  }
  return {}
}
