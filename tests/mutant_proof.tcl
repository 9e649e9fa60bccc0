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
  expose -input w:*.cut_read
  expose w:*.cut_control w:*.cut_write
  opt_clean

  select -set core_registers w:u_pll.clk_out %co1:+\[CLK\] t:$*ff* %i
  tee -q -o $work/$side.cut_registers.txt select -list t:$*ff* @core_registers %d
  expose -evert-dff t:$*ff* @core_registers %d

  memory -nomap
  memory_map
  opt_clean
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
