# Hold buffers of a database by the kind of path they delay
# Each chain of hold buffers is followed from its head to the pins it drives. A chain fed by a
# port counts as a scan input or other input; otherwise it counts by its loads (an SRAM pin,
# only scan inputs, a scan enable) or else as functional, by the kind of cell that drives it.
if {![info exists ::env(HOLD_DB)] || ![file exists $::env(HOLD_DB)]} {
  puts "hold_buffers: error: no database given in HOLD_DB"
  exit 2
}
read_db $::env(HOLD_DB)
set block [ord::get_db_block]

proc is_hold {inst} {
  return [string match hold* [$inst getName]]
}

set total 0
set counts [dict create]
set chains [dict create]
set masters [dict create]
foreach inst [$block getInsts] {
  if {![is_hold $inst]} {
    continue
  }
  incr total
  dict incr masters [[$inst getMaster] getName]

  # Chain heads only
  set net [[$inst findITerm A] getNet]
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [is_hold [$driver getInst]]} {
    continue
  }
  set source cell
  if {$driver eq "NULL"} {
    foreach bterm [$net getBTerms] {
      set source [$bterm getName]
    }
  }

  set length 0
  set loads {}
  set pending [list $inst]
  while {[llength $pending] > 0} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    incr length
    set output [[$current getFirstOutput] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[is_hold $load]} {
        lappend pending $load
      } elseif {[[$load getMaster] isBlock]} {
        lappend loads sram
      } elseif {$pin in {SI SE}} {
        lappend loads $pin
      } else {
        lappend loads other
      }
    }
  }

  if {[string match scan_in* $source]} {
    set kind "scan input"
  } elseif {$source ne "cell"} {
    set kind "other input"
  } elseif {"sram" in $loads} {
    set kind "SRAM input"
  } elseif {[lsort -unique $loads] eq "SI"} {
    set kind "scan hop"
  } elseif {"SE" in $loads} {
    set kind "scan enable"
  } else {
    set master [[$driver getInst] getMaster]
    if {[$master isBlock]} {
      set kind "functional, from an SRAM"
    } elseif {[string match *DFF* [$master getName]] || [string match SDF* [$master getName]]} {
      set kind "functional, from a flop"
    } else {
      set kind "functional, from logic"
    }
  }
  dict incr counts $kind $length
  dict incr chains $kind
}

puts "hold buffers in $::env(HOLD_DB): $total"
puts [format "%-28s %8s %8s" kind buffers chains]
foreach kind [lsort [dict keys $counts]] {
  puts [format "%-28s %8d %8d" $kind [dict get $counts $kind] [dict get $chains $kind]]
}
puts ""
puts [format "%-28s %8s" cell count]
foreach master [lsort [dict keys $masters]] {
  puts [format "%-28s %8d" $master [dict get $masters $master]]
}
