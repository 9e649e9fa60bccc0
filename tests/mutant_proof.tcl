# ==============================================================================
# mutant_proof.tcl : sequential equivalence of the RTL and a mutant
# ==============================================================================

yosys -import

set files   $::env(MUTANT_FILES)
set cut     $::env(MUTANT_CUT)
set work    $::env(MUTANT_OUT)
set cuts_sv [file normalize tests/mutant_cuts.sv]

# ------------------------------------------------------------------------------
# Boxes for the units outside the scope
# ------------------------------------------------------------------------------

set tops {}
foreach module $cut {
  lappend tops --top $module
}
read_slang {*}$files $cuts_sv {*}$tops --ignore-assertions
set others {=*}
foreach module $cut {
  lappend others =$module %d
}
delete {*}$others
blackbox =*
write_verilog -blackboxes $work/boxes.v
design -reset

# A unit that reads a port only while a valid bit is set is cut as a model
# instead of a box, with that port compared only in those bits
proc masked_model {text port valid} {
  set declarations {}
  set body {}
  set widths {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(input|output)\s+(\[(\d+):0\]\s+)?(\w+);} $line -> direction range msb name]} {
      set width [expr {$range eq "" ? 1 : $msb + 1}]
      dict set widths $name $width
      lappend declarations [string trim $line]
      if {$direction eq "output"} {
        lappend body "(* keep *) wire \[[expr {$width - 1}]:0\] cut_read_$name;"
        lappend body "assign $name = cut_read_$name;"
      } elseif {$name ne $port} {
        lappend body "(* keep *) wire \[[expr {$width - 1}]:0\] cut_control_$name = $name;"
      }
    }
  }
  set lanes [dict get $widths $valid]
  set group [expr {[dict get $widths $port] / $lanes}]
  set parts {}
  for {set lane [expr {$lanes - 1}]} {$lane >= 0} {incr lane -1} {
    lappend parts "($valid\[$lane\] ? $port\[[expr {$group * ($lane + 1) - 1}]:[expr {$group * $lane}]\] : $group'd0)"
  }
  lappend body "(* keep *) wire \[[expr {$group * $lanes - 1}]:0\] cut_write_$port = {[join $parts {, }]};"
  regexp {^module \w+\([^;]*\);} $text header
  return "$header\n  [join $declarations "\n  "]\n  [join $body "\n  "]\nendmodule\n"
}

if {[info exists ::env(MUTANT_MASK)] && $::env(MUTANT_MASK) ne ""} {
  set handle [open $work/boxes.v]
  set boxes [read $handle]
  close $handle
  foreach mask $::env(MUTANT_MASK) {
    lassign [split $mask .:] module port valid
    set start [string first "\nmodule $module\(" $boxes]
    set start [string last "(* blackbox" $boxes $start]
    set end [expr {[string first "\nendmodule" $boxes $start] + 10}]
    set text [string range $boxes $start $end]
    set model [masked_model [string range $text [string first module $text] end] $port $valid]
    set boxes [string replace $boxes $start $end $model]
  }
  set handle [open $work/boxes.v w]
  puts -nonewline $handle $boxes
  close $handle
}

# ------------------------------------------------------------------------------
# Scope of each design
# ------------------------------------------------------------------------------

# Instances of boxes become ports, so their pins are compared and their
# outputs are inputs that both designs share. Registers on any clock but
# the core clock are cut the same way, since they take the core side's
# values only at their own edges.
foreach side {gold gate} root [list . $::env(MUTANT_RTL)] {
  set sources {}
  foreach file $files {
    if {[file rootname [file tail $file]] ni $cut} {
      lappend sources $root/$file
    }
  }
  read_slang {*}$sources $cuts_sv $work/boxes.v --top millau_dnm --ignore-assertions
  hierarchy -top millau_dnm
  expose -evert t:* t:$* %d
  yosys proc
  opt_clean
  expose -input w:*.cut_read*
  expose w:*.cut_control* w:*.cut_write*
  opt_clean

  memory -nomap
  memory_map
  opt_clean

  select -set core_registers w:u_pll.clk_out %co1:+\[CLK\] t:$*ff* %i
  tee -q -o $work/$side.cut_registers.txt select -list t:$*ff* @core_registers %d
  expose -evert-dff t:$*ff* @core_registers %d

  setundef -undriven -zero
  setundef -zero
  yosys rename millau_dnm $side
  design -stash $side
}

# ------------------------------------------------------------------------------
# Miter, one clock, every register starting at zero
# ------------------------------------------------------------------------------

design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
miter -equiv -flatten gold gate miter
hierarchy -top miter
async2sync
opt -fast
techmap
opt -fast
dffunmap
aigmap
setundef -init -zero
tee -q -o $work/miter.stat stat
write_aiger -zinit $work/miter.aig
