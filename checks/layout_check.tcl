# ==============================================================================
# layout_check.tcl : session and helpers of the floorplan checks
# ==============================================================================

set block_name $::env(FLOW_BLOCK)
source flow/$block_name/setup.tcl

foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
read_def $::env(FLOW_DEF)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set faults {}
set results {}

proc um {value} {
  return [ord::dbu_to_microns $value]
}

proc fault {text} {
  lappend ::faults $text
}

proc result {name value} {
  lappend ::results [format "%-26s %s" $name $value]
}

# Result lines, then faults, and the exit status
proc verdict {name} {
  foreach line $::results {
    puts $line
  }
  foreach line $::faults {
    puts "FAULT: $line"
  }
  if {[llength $::faults] > 0} {
    puts "$name: FAIL ([llength $::faults] faults)"
    exit 1
  }
  puts "$name: PASS"
}

# Loads of a scan link: a flop's scan input, a hardened block's scan input
# or a port. Repair may put buffers or inverters into a link, so a link is
# followed through up to four of them.
proc link_loads {net depth} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI"} {
      lappend loads [list flop $inst]
    } elseif {[$master isBlock] && [regexp {^scan_in\[([0-9]+)\]$} $pin match index]} {
      lappend loads [list partition [list $inst $index]]
    } elseif {$depth < 4 && [regexp {^(BUF|INV|HB)} [$master getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend loads {*}[link_loads [$output getNet] [expr {$depth + 1}]]
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    lappend loads [list port [$bterm getName]]
  }
  return $loads
}

# Scan flops, and the plain flops whose names match none of the patterns
proc scan_census {unscanned} {
  set scan_flops 0
  set plain_flops {}
  foreach inst [$::block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[regexp {^SDFH} $master_name]} {
      incr scan_flops
    } elseif {[regexp {^(DFF|DHL|DLL)} $master_name]} {
      set excluded 0
      foreach pattern $unscanned {
        if {[string match $pattern [$inst getName]]} {
          set excluded 1
        }
      }
      if {!$excluded} {
        lappend plain_flops [$inst getName]
      }
    }
  }
  return [list $scan_flops $plain_flops]
}

# From a net, follow the one scan flop that each link reaches, as the given
# procedure lists a net's loads ({flop INST} or {port NAME}), for at most one
# flop past the limit. Returns the flops passed and whether the named port
# ended the chain.
proc walk_chain {net out_name limit loads_proc} {
  set length 0
  set ended 0
  while {$length <= $limit + 1} {
    set next {}
    foreach load [$loads_proc $net 0] {
      lassign $load kind object
      if {$kind eq "port" && $object eq $out_name} {
        set ended 1
      } elseif {$kind eq "flop"} {
        lappend next $object
      }
    }
    if {$ended || [llength $next] != 1} {
      break
    }
    set net [[[lindex $next 0] findITerm QN] getNet]
    incr length
    if {$net eq "NULL"} {
      break
    }
  }
  return [list $length $ended]
}
