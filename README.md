# Millau-DNM

Millau-DNM is the domain-name rule matcher of a mobile traffic-steering
gateway, built in ASAP7 at 1.1 GHz. Names from the header parser arrive as
16-byte beats; the front end folds case, splits labels and hashes them; a
scheduler walks a rule trie held in four copies of the hardened partition
`dnm_bank` (eight 256x128 SRAMs each, two-choice buckets with SEC-DED); the
deepest exact or wildcard rule indexes an action table, and an 80-bit result
leaves toward the flow action engine. The top `millau_dnm` holds the front
end, the walk engine, the register port, seven SRAMs and the clocking team's
PLL in a vertical spine between the partitions.

![Routed top level, 552 x 225.988 um](runs/top_small.png)

This is release 2.0, the 1.1 GHz speed grade, made from commit 0b39f1f
(record `runs/release_2.0.rst`). It is release 1.1's block laid out again by
the whole flow at 0.909 ns on the same outlines, with the top's ports, pins,
pin order and outline of release 1.1, so a chip takes it in place of release
1.1 without a floorplan change. Both levels are signed off by the sign-off
command with the release bars, flat timing closes and the PLL conditions
hold. A part starts at 1.0 GHz, and software raises it to 1.1 GHz by the
divider sequence (interface specification, section 7.7).

The specification is in `doc/`: the design specification with its
floorplan, clocking and power (`doc/plan.rst`, the speed grade in section
12), the ports and registers (`doc/interface.rst`), the design review
(`doc/design_review.rst`) and the integration notes (`doc/integration.rst`).

## Targets and results

The targets of the requirements at the 1.1 GHz speed grade and the results
of release 2.0 are given in the following table. Every figure comes from
`make signoff` run from an empty build folder on commit 0b39f1f,
followed by `signoff run --release` at both levels (record
`runs/release_2.0.rst`).

| Target | Limit | Result | Run |
|---|---|---|---|
| Clock | 1.1 GHz (0.909 ns) | met at both levels and flat | release 2.0 |
| Setup, func SS | WNS >= 0 | partition +41.0 ps, top +52.2 ps | release 2.0 |
| Hold, FF | >= 0 | partition +15.2 ps, top +14.6 ps | release 2.0 |
| Flat timing, func SS and FF | >= 0 | setup +47.7 ps, hold +17.4 ps | `make flat-timing` |
| Flat timing, shift SS and FF | >= 0 | setup +692.0 ps, hold +17.4 ps | `make flat-timing` |
| Rate | <= 4,000 cycles per 1,000 names | 3,319, 331 million names a second at 1.1 GHz | bench `test=workload` |
| Static IR drop | 0.3% partition, 1.7% top | 0.163%; 1.557% from the bumps | release 2.0 |
| Die area (goal) | 25,416 um2 partition, 124,746 um2 top | 25,415 um2 (230 x 110.5 um); 124,745 um2 (552 x 225.988 um) | release 2.0 |
| Partition utilization | 52%, within 1 point | 51.96% | utilization check |
| Channels between partitions | <= 10 um | 4.7 um | channel check |
| Spine density | <= 70% | 66.8% | spine density check |
| SLVT share | <= 25% | partition 0.49%, top 9.66% | SLVT check |
| Scan chains | 12, <= 1,500 flops | 12, longest 1,460 | scan shift simulation |
| PLL load | 10 to 15 um, < 25 ps | 12.54 um, 14.1 ps | `make pll-check` |
| PLL reference slew | < 40 ps | 15.1 ps | `make pll-check` |
| PLL keep-out | no cell within 10 um, no routing over it | nearest cell 10.0 um, no net over it | `make pll-check` |
| Partition port budgets | 340 ps in, 300 ps out | all 960 ports, worst +17.6 ps | port budget check |
| Coverage, lines and branches | >= 90% | top 98.6% / 96.6%, partition 100% / 100% | release 2.0 |
| Mutants | >= 85% caught | top 29 of 30, partition 30 of 30 | release 2.0 |
| Floorplan of release 1.1 | sign-off's frozen check | top: ports, pins, pin order, outline; partition: ports, outline | release 2.0 |
| Partition sign-off | SIGNOFF PASS with the release bars | SIGNOFF PASS | release 2.0 |
| Top sign-off | SIGNOFF PASS with the release bars | SIGNOFF PASS | release 2.0 |

## Release 2.0 against 1.1

Release 2.0 moves `core_clk` and the forwarded clocks to 0.909 ns in the
functional mode and changes nothing else in the constraints. The first
placed runs were read by class before any closure work (record
`runs/grade_place_01.rst`). The partition's two paths at the SRAM closed by
physical means, so the fallback register stage was not taken and the
partition's RTL is that of release 1.1: each SRAM clock tap is now placed on
its measured arrival, 40 ps before the mean register arrival, and the
partition's port budgets are re-split to 340 ps in and 300 ps out (design
specification, section 7). At the top, `name_clk` now leaves from the tree
net of its capture registers, so the name inputs need no hold buffers at the
port, and in shift mode the name and result ports count from the forwarded
clocks. The north-edge pins come from a pin map of release 1.1's layout
(record `runs/grade_route_01.rst`).

The register port changed in one respect: at a power-on the divider and the
bypass now take their reset values one `reg_clk` edge after the PLL reset
pin is asserted, and an access waits for the power-on reset to end, because
at divider 11 the divider moved in the same edge as the pin (design review,
sections 7 and 8). Software sees no difference, and `ID` still reads
0x444E4D02, so the hand-off manifest names the layout release. The
testbench is held as in release 1.1; the runs of the speed grade (record
`runs/speed_grade_01.rst`), the reset hazard runs of the register port
review (record `runs/reset_hazards_01.rst`), a full bucket run (record
`runs/mutant_30.rst`) and the proofs of two control mutants (record
`runs/mutants_94_106.rst`) stand beside it in `tests/`.

Release 1.1 is built again with `make release-1.1`, which extracts commit
d5056e7 into `build/release_1.1/src` and runs its own flow there (release
1.0 with `make release-1.0`, and release 2.0 with `make release-2.0`).

## Status

Closed in release 2.0:

- both levels signed off at 0.909 ns by the sign-off command with the
  release bars (SIGNOFF PASS at both levels), with the floorplan of release
  1.1 held by the frozen check, both die-area goals met and nothing listed
  in `signoff/pending`;
- flat timing across both levels with extracted parasitics, in both modes
  at SS and FF;
- the PLL conditions after routing;
- the project's own checks of the targets that sign-off does not measure;
- the speed grade's runs beside the held testbench: the divider sequence to
  11 in mid-traffic, each reset alone during and after it, both resets
  together at divider 11, and an access in the first cycle after each, each
  seen to fail on a changed copy of the design;
- the hand-off views, built by `make handoff` and checked for agreement.

Open, and stated where they apply:

- figures that rest on the kit's typical-only SRAM views or on the PLL's
  written views are estimates: power, static drop and every path through
  the SRAMs; the PLL figures at divider 11 are the clocking team's for the
  1.0 GHz part and are for that team to confirm (integration notes, section
  10);
- the top's workload activity is taken with its core clock at 1.0 ns,
  because the held testbench keeps the power-on divider, so the top's own
  cells (9.6 mW) read about 0.9 mW low; the partitions' activity is taken at
  0.909 ns (design specification, section 12.4);
- the speed grade cannot be read from the block, and a readable grade field
  is left to the next functional release (design review, DR-17);
- three hold buffers that global routing's repair puts back at the capture
  flop of the worst name path stay on it, where the path keeps +52.2 ps
  (record `runs/grade_route_01.rst`);
- the top's mutant 30 survives the held testbench, which the full bucket run
  beside it catches, and control mutants 94 and 106 survive the mutant
  check, which still counts them, although both are proved to change no
  output of the top (design review, section 9);
- the window of design review R8-1, where two flops see the power-on reset
  on either side of one edge, cannot occur in simulation, so the reset
  hazard runs check the edge order that excludes it (record
  `runs/reset_hazards_01.rst`);
- the GDS holds filler cells but no metal fill, and the kit's SRAMs and the
  PLL are empty cells in it.

The sign-off command's verdict is the only sign-off, and the project's own
checks (`make project-checks`, `make flat-timing`, `make pll-check`) cover
targets that it does not measure. The RTL was frozen at the netlists of runs
bank_signoff_01 and top_signoff_01; release 1.1 changed the identification
register, and release 2.0 the register port's power-on order, with the
reasons in the design review.

## Hand-off views

`make handoff` builds both levels if needed and gathers the views below in
`build/handoff`, with a manifest of each file's level, view, corner or mode
and the commit and database it comes from. It fails on a missing or empty
view, or on a port that the partition's LEF, Liberty and netlist disagree
on. The integration notes, section 9, say what each view holds.

| View | Levels |
|---|---|
| GDS | partition, top (merged with the partition's GDS) |
| LEF abstract | partition, PLL (with its 10 um keep-out) |
| Liberty, SS, TT and FF | partition, PLL |
| Verilog netlist, with scan | partition, top |
| SPEF | partition, top |
| SDC, func and shift | partition, top |
| Port budgets, SDC fragment and table | partition |

## Building and testing

The test command, which CI runs, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks at both levels, the bench in the project's simulator (`make bench`),
the speed grade, reset hazard and full bucket runs beside it, the proofs of
the control mutants that no run can catch, the partition's flow through
global placement with its checks, equivalence of that netlist with the RTL,
the early constraint checks of both levels, and the floorplan and scan
checks of the placed partition and the placed top.
CI needs no history of the releases.

`make signoff` builds both levels through the whole flow, rebuilds release
1.1 from its commit for the frozen check, runs the sign-off command whole on
the partition and then on the top, and runs flat timing, the PLL check and
the project's own checks. On a machine with 15 cores and 47 GB it took
19 minutes for release 2.0 from an empty build folder. `make
signoff SIGNOFF_OPTIONS=--record` also records the sign-off figures in
`runs/signoff.csv`. With `ECO_BASE_RELEASE=2.0`, make takes the final
layouts from the ECO stage on release 2.0's layouts, rebuilt from its
commit, instead.

The project needs the installed `signoff` command, which is its sign-off,
the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`, OpenROAD and
KLayout, Yosys with ABC for the mutant proofs, Python 3 and Tcl with tcllib.
The synthesis, layout, simulation and equivalence tools, their versions and
the steps each one runs are listed in `tools/README.rst`.
`build/` is a work folder and is never committed; a link to a larger disk
serves.

| Target | Result |
|---|---|
| `make place BLOCK=dnm_bank` | partition through detailed placement |
| `make finish views BLOCK=dnm_bank` | routed partition, GDS, LEF and Liberty at SS, TT and FF |
| `make finish BLOCK=millau_dnm` | routed top, GDS, netlist, SPEF, SDC |
| `make release-1.1` | release 1.1 rebuilt from commit d5056e7 in `build/release_1.1` (likewise 1.0 and 2.0) |
| `make pin-map` | the top's north-edge pin map from release 1.1's layout |
| `make bench` | every run of the bench list in the simulator |
| `make speed-grade` | the divider sequence and reset runs of the speed grade |
| `make reset-hazards` | the power-on cases of the register port review |
| `make full-buckets` | full buckets in every partition copy and channel |
| `make mutant-proofs` | control mutants 94 and 106 proved to change no output of the top, and the premise of 106's scope |
| `make flat-timing BLOCK=millau_dnm` | timing across both levels, both modes, SS and FF |
| `make flat-timing-1ghz BLOCK=millau_dnm` | the same, functional mode, with the core clock at 1.0 ns |
| `make pll-check BLOCK=millau_dnm` | PLL keep-out and pin conditions after routing |
| `make power-groups BLOCK=millau_dnm` | workload power by group, unit and register group from a sign-off output folder (`POWER_SIGNOFF`) |
| `make project-checks` | utilization, channels, SLVT share, spine density, port budgets, four-state reset and scan shift |
| `make top-floorplan-check BLOCK=millau_dnm` | placed top against its floorplan and scan targets |
| `make handoff` | hand-off views of both levels and the PLL in `build/handoff`, with a manifest |

Runs that decided something are recorded in `runs/`, with the table of runs in
`runs/runs.rst`.
