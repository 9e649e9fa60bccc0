# ==============================================================================
# scan_stitch.tcl : stitch scan chains by cell location
# ==============================================================================

# Each scan group (an instance name pattern, its chain numbers and optionally
# the clock of its flops) takes the scan flops that match it and no earlier
# group. They are ordered in a serpentine over horizontal bands, south to
# north, and the order is cut into chains of equal length. A scan flop has
# only QN, so every link inverts the shifted data.

set scan_block [ord::get_db_block]

proc stitch_chain {chain flops} {
  set block [ord::get_db_block]
  set in_name "$::scan_in_port\[$chain\]"
  set in_term [$block findBTerm $in_name]
  set out_term [$block findBTerm "$::scan_out_port\[$chain\]"]
  set link [$in_term getNet]
  if {$link eq "NULL"} {
    set link [odb::dbNet_create $block $in_name]
    $in_term connect $link
  }

  foreach name $flops {
    set inst [$block findInst $name]
    [$inst findITerm SI] connect $link
    set output [$inst findITerm QN]
    set link [$output getNet]
    if {$link eq "NULL"} {
      set link [odb::dbNet_create $block "scan_link_[$inst getId]"]
      $output connect $link
    }
  }

  # The RTL ties the scan output low; the tie cell goes once it drives nothing.
  set tie_net [$out_term getNet]
  $out_term disconnect
  $out_term connect $link
  if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
    set loads 0
    foreach iterm [$tie_net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach iterm [$tie_net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tie_net
    }
  }
  utl::info FLW 31 "scan chain $chain: [llength $flops] flops"
}

# A synchronizer's first stage may feed its second stage and nothing else, so
# it is moved to stand right in front of that stage in the chain. A chain
# therefore never ends on a first stage.
proc next_stage {inst} {
  set net [[$inst findITerm QN] getNet]
  for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
    set follow "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "D"} {
        return [$load getName]
      }
      if {[regexp {^(BUF|INV|HB)} [[$load getMaster] getName]]} {
        foreach output [$load getITerms] {
          if {[$output isOutputSignal]} {
            set follow [$output getNet]
          }
        }
      }
    }
    set net $follow
  }
  return ""
}

proc first_stage {name} {
  if {![info exists ::scan_first_stages]} {
    return 0
  }
  foreach pattern $::scan_first_stages {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Flops of each clock named by a group
set domains {}
foreach group $scan_groups {
  set clock [lindex $group 2]
  if {$clock ne "" && ![dict exists $domains $clock]} {
    set members {}
    foreach cell [all_registers -cells -clock [get_clocks $clock]] {
      dict set members [[sta::sta_to_db_inst $cell] getName] 1
    }
    dict set domains $clock $members
  }
}

set taken {}
foreach group $scan_groups {
  lassign $group pattern chains clock

  set flops {}
  foreach inst [$scan_block getInsts] {
    set name [$inst getName]
    if {[$inst findITerm SI] eq "NULL" || [dict exists $taken $name] || ![string match $pattern $name]} {
      continue
    }
    if {$clock ne "" && ![dict exists [dict get $domains $clock] $name]} {
      continue
    }
    dict set taken $name 1
    lassign [$inst getLocation] x y
    set band [expr {int([ord::dbu_to_microns $y] / $scan_band)}]
    set key [expr {$band % 2 == 0 ? $x : -$x}]
    lappend flops [list $band $key $name]
  }
  set flops [lsort -integer -index 1 $flops]
  set flops [lsort -integer -index 0 $flops]
  set order [lmap flop $flops {lindex $flop 2}]

  foreach name $order {
    if {![first_stage $name]} {
      continue
    }
    set second [next_stage [$scan_block findInst $name]]
    if {$second eq "" || [lsearch -exact $order $second] < 0} {
      utl::error FLW 33 "synchronizer stage $name has no second stage in its group"
    }
    set order [lsearch -all -inline -not -exact $order $name]
    set order [linsert $order [lsearch -exact $order $second] $name]
  }

  set flop_count [llength $order]
  set length [expr {($flop_count + [llength $chains] - 1) / [llength $chains]}]

  set first 0
  foreach chain $chains {
    set last [expr {min($first + $length, $flop_count) - 1}]
    if {$chain == [lindex $chains end]} {
      set last [expr {$flop_count - 1}]
    } elseif {[first_stage [lindex $order $last]]} {
      incr last
    }
    set names [lrange $order $first $last]
    if {[llength $names] > $scan_chain_limit} {
      utl::error FLW 30 "scan chain $chain of $pattern needs [llength $names] flops, above $scan_chain_limit"
    }
    stitch_chain $chain $names
    set first [expr {$last + 1}]
  }
}

# Every scan flop belongs to a chain
set loose {}
foreach inst [$scan_block getInsts] {
  if {[$inst findITerm SI] ne "NULL" && ![dict exists $taken [$inst getName]]} {
    lappend loose [$inst getName]
  }
}
if {[llength $loose] > 0} {
  utl::error FLW 32 "[llength $loose] scan flops in no scan group, first [lrange $loose 0 2]"
}
