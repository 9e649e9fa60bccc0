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

This is release 3.0, made from commit da0695f (record
`runs/release_3.0.rst`). It is release 2.1's block at 1.1 GHz with its
dynamic power cut by clock gating: a clock gate on each of the 44 memory
clock pins and 30 RTL clock gates on the top's register groups that hold
their value in at least 90% of the workload's cycles (design specification,
section 13). The function, the rate, the outlines and the pins seen by the
chip do not change, `ID` still reads 0x444E4D02, and the hand-off manifest
names layout release 3.0. Both levels are signed off by the sign-off command
with the release bars and the held testbench, within the new power goals,
flat timing closes at 1.1 GHz and at 1.0 GHz, and the PLL conditions hold.

The specification is in `doc/`: the design specification with its
floorplan, clocking and power (`doc/plan.rst`, the speed grade in section
12, the clock gating in section 13), the ports and registers
(`doc/interface.rst`), the design review (`doc/design_review.rst`) and the
integration notes (`doc/integration.rst`).

## Targets and results

The targets of the requirements at the 1.1 GHz speed grade, with the power
goals of release 3.0, and the results of releases 2.1 and 3.0 are given in
the following table. Every release 3.0 figure comes from `make signoff` run
from an empty build folder on commit 82165e3, followed by `signoff run
--release` at both levels on commit da0695f (record
`runs/release_3.0.rst`), except where the run column names another.

| Target | Limit | Release 2.1 | Release 3.0 | Run |
|---|---|---|---|---|
| Power, workload at 0.909 ns | 32.0 mW partition, 170.0 mW top | 44.33 mW, 237.92 mW | 24.82 mW, 135.44 mW | release 3.0 |
| Clock | 1.1 GHz (0.909 ns) | met | met at both levels and flat | release 3.0 |
| Setup, func SS | WNS >= 0 | partition +41.0 ps, top +52.2 ps | partition +49.9 ps, top +39.8 ps | release 3.0 |
| Hold, FF | >= 0 | partition +15.2 ps, top +14.6 ps | partition +15.3 ps, top +16.3 ps | release 3.0 |
| Flat timing, func SS and FF | >= 0 | setup +47.7 ps, hold +17.4 ps | setup +32.5 ps, hold +18.0 ps | `make flat-timing` |
| Clock gate enables, flat | >= 0 | no gates | 106 gates, setup +37.6 ps, hold +73.3 ps | `make flat-timing` |
| Flat timing, shift SS and FF | >= 0 | setup +692.0 ps, hold +17.4 ps | setup +651.2 ps, hold +18.0 ps | `make flat-timing` |
| Flat timing at 1.0 GHz, func | >= 0 | setup +138.7 ps, hold +17.4 ps | setup +123.5 ps, hold +18.0 ps | `make flat-timing-1ghz` |
| Rate | <= 4,000 cycles per 1,000 names | 3,319 | 3,319, 331 million names a second | bench `test=workload` |
| Static IR drop | 0.3% partition, 1.7% top | 0.182%; 1.600% | 0.204%; 1.093% from the bumps | release 3.0 |
| Die area (goal) | 25,416 um2 partition, 124,746 um2 top | 25,415; 124,745 um2 | 25,415 um2 (230 x 110.5 um); 124,745 um2 (552 x 225.988 um) | release 3.0 |
| Partition utilization | 52%, within 1 point | 51.96% | 51.99% | utilization check |
| Channels between partitions | <= 10 um | 4.7 um | 4.7 um | channel check |
| Spine density | <= 70% | 66.8% | 68.7% | spine density check |
| SLVT share | <= 25% | 0.49%, 9.66% | partition 4.25%, top 5.95% | SLVT check |
| Scan chains | 12, <= 1,500 flops | 12, longest 1,460 | 12, longest 1,460 | scan shift simulation |
| PLL load | 10 to 15 um, < 25 ps | 12.54 um, 14.1 ps | 12.54 um, 14.1 ps | `make pll-check` |
| PLL reference slew | < 40 ps | 15.1 ps | 15.2 ps | `make pll-check` |
| PLL keep-out | no cell within 10 um, no routing over it | met | nearest cell 10.0 um, no net over it | `make pll-check` |
| Partition port budgets | 340 ps in, 300 ps out | worst +17.6 ps | all 960 ports, worst +61.1 ps | port budget check |
| Coverage, lines and branches | >= 90% | top 98.6% / 96.6%, partition 100% | top 98.6% / 92.2%, partition 100% / 100% | release 3.0 |
| Mutants | >= 85% caught | 30 of 30, 30 of 30 | top 29 of 30, partition 30 of 30 | release 3.0 |
| Control mutants | >= 70% caught | top 18 of 20, partition 20 of 20 | top 20 of 20, partition 20 of 20 | release 3.0 |
| Floorplan of release 2.0 | sign-off's frozen check | (release 1.1's) | top: ports, pins, pin order, outline; partition: ports, outline | release 3.0 |
| Partition sign-off | SIGNOFF PASS with the release bars | SIGNOFF PASS | SIGNOFF PASS | release 3.0 |
| Top sign-off | SIGNOFF PASS with the release bars | SIGNOFF PASS | SIGNOFF PASS | release 3.0 |

## Release 3.0 against 2.1

Every memory wrapper gates each of its clock pins with the clock gate
wrapper, on the memory's own enable at the top and on the chip enable
without the reset in the partition, and asserts that the memory's enable
implies its gate's. The top's register groups are gated on their load
enable, synchronous reset and clears, so a core reset alone reaches every
gated register (design review DR-19). In the layout each memory gate takes
the place of the SRAM clock tap buffer with the tap's drive, the partition's
SRAM gates hang on two leaf buffers of their own, and the top's gated trees
are built before the register tree, so that it counts their depth (record
`runs/gating_route_01.rst`).

The memories' gated clocks run in exactly the cycles of their enables: the
edge SRAMs in 18.0% of cycles against the plan's 30%, the register file ports
in 27.0% to 82.0%, the action SRAMs in 25.6% and 0.0%. The partition falls
from 44.33 to 24.82 mW, and the top from 237.92 to 135.44 mW, of which the
top's own register clock power falls from 8.42 to 6.62 mW with 1,736 of its
4,499 registers gated. The saving rests on the kit's memory views, which
charge every clock edge whatever the enable, so it is an estimate; a
compiled SRAM would save less (design specification, section 13.4).

The testbench is held as at release 2.1. Beside it, in CI, `make
clock-gates` checks every one of the 74 memory and register gates against
its stated enable at every core clock edge in both directions, at divider 10
and after the speed grade sequence at divider 11, and reports each gate's
open shares, `make gated-reset` makes a core reset alone while idle with the
fence pending and the counters non-zero and checks every gated register
group at its reset value, and the four-state run requires each reset gate
to give a clean edge in reset. Outside CI, `make clock-gates-netlist` runs
the clock gate traffic on the routed netlists of both levels and judges all
106 gate cells at their pins. Each was seen to fail on faulty copies
(records `runs/clock_gates_01.rst` to `runs/clock_gates_03.rst`). Flat
timing reports every gate enable.

## Releases

Each release is built again from its commit with `make release-<N>`, which
extracts the commit into `build/release_<N>/src` and runs its own flow
there. The releases are given in the following table.

| Release | Commit | Layouts | Record | Change |
|---|---|---|---|---|
| 3.0 | da0695f | own, 0.909 ns, release 2.0's floorplan | `runs/release_3.0.rst` | clock gating of every memory clock and the top's holding registers |
| 2.1 | eaf7f68 | release 2.0's | `runs/release_2.1.rst` | testbench and records: divider 11 in the bench, mutant 30 caught, control mutants proved, power by group |
| 2.0 | 0b39f1f | own, 0.909 ns | `runs/release_2.0.rst` | 1.1 GHz speed grade, the register port's power-on order |
| 1.1 | d5056e7 | ECO on release 1.0's | `runs/release_1.1.rst` | identification register, tests where requests meet |
| 1.0 | 9177173 | own, 1.0 ns | `runs/release_1.0.rst` | first release at 1.0 GHz |

## Status

Closed in release 3.0:

- both levels signed off at 0.909 ns by the sign-off command with the
  release bars and the held testbench (SIGNOFF PASS at both levels), with
  `power_mw` within 32.0 and 170.0 mW, the floorplan of release 2.0 held by
  the frozen check and `tb/` equal to the locked copy;
- design review DR-19 to DR-21, each covered by a run beside the bench;
- the memory access rates and the top's register clock power measured
  before and after (`make power-groups POWER_BEFORE=...`).

Open, and stated where they apply:

- the top's mutant 6 of the sign-off draw, a term of the register port's
  response gate enable, survives the held testbench, because a gate opened
  wider changes no register; it stands in `tb/pending`, and the clock gate
  run catches it;
- the top's branch coverage fell from 96.6% to 92.2%, since the gated
  register blocks split load conditions whose rare arms the held bench does
  not reach;
- the gate runs ran with `scan_en` at 0 only; on the netlists, 40 register
  gates (8 of the top's and the partition's 32) are judged at their own cell
  pins alone, and 6 more on their reset term alone, because their stated
  enables rest on signals the netlists no longer show
  (`runs/clock_gates_03.rst`);
- the top's gated trees are built before the register tree, which raised
  the top's mean register arrival from 282 to 297 ps; every timing and port
  skew check passes;
- figures that rest on the kit's typical-only memory views or on the PLL's
  written views are estimates: power, the memory saving, static drop and
  every path through the SRAMs; the PLL figures at divider 11 are for the
  clocking team to confirm (integration notes, section 10);
- release 2.1's control mutants 94 and 106 are no longer in the draw;
  mutant 94 now changes the outputs and the bench catches it, and the proof
  of 106 still runs in CI (design review, section 9);
- the gate-level runs have no delays, and the window of design review R8-1
  cannot occur in simulation (record `runs/reset_hazards_01.rst`);
- the bench's twelve entries took 40 to 42 s of RTL simulation in release
  3.0's release runs and in CI, against 31 to 37 s before the gated clocks,
  at or over the sign-off command's 40 s mark, which it notes and passes;
  the speed grade's two single-reset runs stay in `tests/` (record
  `runs/bench_21.rst`);
- the speed grade and the layout release cannot be read from the block
  (design review, DR-17);
- the GDS holds filler cells but no metal fill, and the kit's SRAMs and the
  PLL are empty cells in it;
- the harnesses beside the bench repeat some steps of one another (the
  power-on and sweep wait of the clock gate, gated reset and reset hazard
  runs), which the duplicates listing shows; they are not yet shared.

The sign-off command's verdict is the only sign-off, and the project's own
checks (`make project-checks`, `make flat-timing`, `make pll-check`) cover
targets that it does not measure.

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
the speed grade, reset hazard, full bucket, clock gate and gated reset runs
beside it, the proofs of release 2.1's control mutant 106, the partition's flow through
global placement with its checks, equivalence of that netlist with the RTL,
the early constraint checks of both levels, and the floorplan and scan
checks of the placed partition and the placed top.
CI needs no history of the releases.

`make signoff` builds both levels through the whole flow, rebuilds release
2.0 from its commit for the frozen check, runs the sign-off command whole on
the partition and then on the top, and runs flat timing, the PLL check and
the project's own checks. On a machine with 15 cores and 47 GB it took
24 minutes for release 3.0 from an empty build folder. `make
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
| `make release-2.0` | release 2.0 rebuilt from commit 0b39f1f in `build/release_2.0` (likewise 1.0, 1.1, 2.1 and 3.0) |
| `make pin-map` | the top's north-edge pin map from release 2.0's layout |
| `make bench` | every run of the bench list in the simulator |
| `make speed-grade` | the divider sequence and reset runs of the speed grade |
| `make reset-hazards` | the power-on cases of the register port review |
| `make full-buckets` | full buckets in every partition copy and channel |
| `make clock-gates` | every memory and register clock gate against its stated enable at every core clock edge, at divider 10 and 11, with each gate's open shares (`make clock-gates-fault` runs a faulty copy) |
| `make clock-gates-netlist` | the clock gate traffic on the routed netlists of both levels, every gate cell judged at its pins and, where the netlist still shows them, against its stated enable (`make clock-gates-netlist-fault` runs a faulty netlist copy) |
| `make gated-reset` | a core reset alone while idle with the fence pending, the gated registers at their reset values afterwards (`make gated-reset-fault` runs a faulty copy) |
| `make mutant-proofs` | release 2.1's control mutant 106 proved to change no output of the top, and the premise of its scope |
| `make flat-timing BLOCK=millau_dnm` | timing across both levels, both modes, SS and FF, with every clock gate enable |
| `make flat-timing-1ghz BLOCK=millau_dnm` | the same, functional mode, with the core clock at 1.0 ns |
| `make pll-check BLOCK=millau_dnm` | PLL keep-out and pin conditions after routing |
| `make power-groups BLOCK=millau_dnm` | workload power by group, unit and register group, memory clock pins and gated registers from a sign-off output folder (`POWER_SIGNOFF`), beside an earlier one with `POWER_BEFORE` |
| `make project-checks` | utilization, channels, SLVT share, spine density, port budgets, four-state reset and scan shift |
| `make top-floorplan-check BLOCK=millau_dnm` | placed top against its floorplan and scan targets |
| `make handoff` | hand-off views of both levels and the PLL in `build/handoff`, with a manifest |

Runs that decided something are recorded in `runs/`, with the table of runs in
`runs/runs.rst`.
