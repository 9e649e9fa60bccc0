# ==============================================================================
# chain_walk.tcl : scan chain walk of the floorplan checks
# ==============================================================================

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
