# ==============================================================================
# scan_swap.tcl : replace plain flops with scan flops
# ==============================================================================

# Every plain flop (DFFHQNx1..x3) becomes the scan flop of the same drive and
# threshold (SDFHx1..x3). The new cell keeps the instance name, so that the
# register names still match the RTL, and its scan input stays open until the
# chains are stitched after global placement. The kit has no scan flop with an
# asynchronous reset, and the RTL uses none.

set scan_db [ord::get_db]
set scan_block [ord::get_db_block]

set enable_term [$scan_block findBTerm $scan_enable_port]
set enable_net [$enable_term getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $scan_block $scan_enable_port]
  $enable_term connect $enable_net
}

set swapped 0
proc scan_excluded {name} {
  foreach pattern $::scan_exclude {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

foreach inst [$scan_block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[scan_excluded [$inst getName]]} {
    continue
  }
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(R|L|SL)$} $master_name match drive flavour]} {
    continue
  }
  set scan_master [$scan_db findMaster "SDFHx${drive}_ASAP7_75t_$flavour"]
  if {$scan_master eq "NULL"} {
    utl::error FLW 20 "no scan twin for $master_name"
  }

  set name [$inst getName]
  set pin_nets {}
  foreach pin {D CLK QN} {
    dict set pin_nets $pin [[$inst findITerm $pin] getNet]
  }

  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $scan_block $scan_master $name]
  dict for {pin net} $pin_nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $enable_net
  incr swapped
}

# Only scan flops may remain, but for those left out on purpose
foreach inst [$scan_block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![scan_excluded [$inst getName]] && [regexp {^(DFF|DHL|DLL)} $master_name]} {
    utl::error FLW 21 "[$inst getName] ($master_name) has no scan twin"
  }
}
utl::info FLW 22 "scan swap: $swapped flops replaced"
