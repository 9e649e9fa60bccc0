# ==============================================================================
# scan_stitch.tcl : stitch scan chains by cell location
# ==============================================================================

# Each scan group (an instance name pattern and its chain numbers) takes the
# scan flops that match it and no earlier group. They are ordered in a
# serpentine over horizontal bands, south to north, and the order is cut into
# chains of equal length. A scan flop has only QN, so every link inverts the
# shifted data.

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

set taken {}
foreach group $scan_groups {
  lassign $group pattern chains

  set flops {}
  foreach inst [$scan_block getInsts] {
    set name [$inst getName]
    if {[$inst findITerm SI] eq "NULL" || [dict exists $taken $name] || ![string match $pattern $name]} {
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

  set flop_count [llength $flops]
  set length [expr {($flop_count + [llength $chains] - 1) / [llength $chains]}]
  if {$length > $scan_chain_limit} {
    utl::error FLW 30 "$flop_count scan flops of $pattern need chains of $length, above $scan_chain_limit"
  }

  set first 0
  foreach chain $chains {
    set names {}
    foreach flop [lrange $flops $first [expr {$first + $length - 1}]] {
      lappend names [lindex $flop 2]
    }
    stitch_chain $chain $names
    incr first $length
  }
}
