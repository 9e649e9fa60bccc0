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

This is release 3.1, made from commit 63a1d23 (record
`runs/release_3.1.rst`). It is release 3.0's layout through the ECO stage,
with one fault of the register port mended: a core reset too short for
`PLL_STATUS[1]` to show, coming while the last realignment's acknowledge
still stood, let the register side issue an access that the core then
refused with `reg_err` (design review DR-23, record `runs/eco_02.rst`).
`ID` reads 0x444E4D03. The top's layout differs from release 3.0's by 14
cells added and 2 removed, and the partition's is release 3.0's byte for
byte. The testbench grew with tests of a core reset around a core-side
access, the branches that clock gating left unreached and a workload whose
rules use both action SRAMs, and it runs in half the time. Both levels are
signed off by the sign-off command with the release bars, within the power
goals, held to release 3.0's layouts by the frozen check, and flat timing
closes at 1.1 GHz and at 1.0 GHz.

The specification is in `doc/`: the design specification with its
floorplan, clocking and power (`doc/plan.rst`, the speed grade in section
12, the clock gating in section 13, release 3.1 in section 14), the ports and
registers (`doc/interface.rst`), the design review (`doc/design_review.rst`)
and the integration notes (`doc/integration.rst`).

## Targets and results

The targets of the requirements at the 1.1 GHz speed grade, with the power
goals of release 3.0, and the results of releases 3.0 and 3.1 are given in
the following table. Every release 3.1 figure comes from `make signoff` run
from an empty build folder on commit 2eb5e63, followed by `signoff run
--release` at both levels on commit 63a1d23 (record
`runs/release_3.1.rst`), except where the run column names another.

| Target | Limit | Release 3.0 | Release 3.1 | Run |
|---|---|---|---|---|
| Power, workload at 0.909 ns | 32.0 mW partition, 170.0 mW top | 24.82 mW, 135.44 mW | 24.82 mW, 135.43 mW | release 3.1 |
| Clock | 1.1 GHz (0.909 ns) | met | met at both levels and flat | release 3.1 |
| Setup, func SS | WNS >= 0 | partition +49.9 ps, top +39.8 ps | partition +49.9 ps, top +39.8 ps | release 3.1 |
| Hold, FF | >= 0 | partition +15.3 ps, top +16.3 ps | partition +15.3 ps, top +16.3 ps | release 3.1 |
| Flat timing, func SS and FF | >= 0 | setup +32.5 ps, hold +18.0 ps | setup +32.5 ps, hold +18.2 ps | `make flat-timing` |
| Clock gate enables, flat | >= 0 | 106 gates, setup +37.6 ps, hold +73.3 ps | 106 gates, setup +37.6 ps, hold +73.3 ps | `make flat-timing` |
| Flat timing, shift SS and FF | >= 0 | setup +651.2 ps, hold +18.0 ps | setup +651.2 ps, hold +18.2 ps | `make flat-timing` |
| Flat timing at 1.0 GHz, func | >= 0 | setup +123.5 ps, hold +18.0 ps | setup +123.5 ps, hold +18.2 ps | `make flat-timing-1ghz` |
| Rate | <= 4,000 cycles per 1,000 names | 3,319 | 3,319, 331 million names a second | bench `test=workload` |
| Static IR drop | 0.3% partition, 1.7% top | 0.204%; 1.093% from the bumps | 0.207%; 1.094% from the bumps | release 3.1 |
| Die area (goal) | 25,416 um2 partition, 124,746 um2 top | 25,415; 124,745 um2 | 25,415 um2 (230 x 110.5 um); 124,745 um2 (552 x 225.988 um) | release 3.1 |
| Partition utilization | 52%, within 1 point | 51.99% | 51.99% | utilization check |
| Channels between partitions | <= 10 um | 4.7 um | 4.7 um | channel check |
| Spine density | <= 70% | 68.7% | 68.7% | spine density check |
| SLVT share | <= 25% | partition 4.25%, top 5.95% | partition 4.25%, top 5.96% | SLVT check, `runs/slvt_31.rst` |
| Scan chains | 12, <= 1,500 flops | 12, longest 1,460 | 12, longest 1,460 | scan shift simulation |
| PLL load | 10 to 15 um, < 25 ps | 12.54 um, 14.1 ps | 12.54 um, 14.1 ps | `make pll-check` |
| PLL reference slew | < 40 ps | 15.2 ps | 15.2 ps | `make pll-check` |
| PLL keep-out | no cell within 10 um, no routing over it | nearest cell 10.0 um, no net over it | nearest cell 10.0 um, no net over it | `make pll-check` |
| Partition port budgets | 340 ps in, 300 ps out | all 960 ports, worst +61.1 ps | all 960 ports, worst +61.1 ps | port budget check |
| Coverage, lines and branches | >= 90% | top 98.6% / 92.2%, partition 100% / 100% | top 99.4% / 98.3%, partition 100% / 100% | release 3.1 |
| Mutants | >= 85% caught | top 29 of 30, partition 30 of 30 | top 30 of 30, partition 30 of 30 | release 3.1 |
| Control mutants | >= 70% caught | top 20 of 20, partition 20 of 20 | top 20 of 20, partition 20 of 20 | release 3.1 |
| Bench, all runs | under 40 s (command), 36 s (project) | 40 to 42 s | 17.4 s partition, 18.9 s top | release 3.1 |
| Layouts of release 3.0 | sign-off's frozen check | (release 2.0's floorplan) | top: ports, pins, pin order, outline, placement, clock tree; partition: ports, netlist, clock tree, logic | release 3.1 |
| Partition sign-off | SIGNOFF PASS with the release bars | SIGNOFF PASS | SIGNOFF PASS | release 3.1 |
| Top sign-off | SIGNOFF PASS with the release bars | SIGNOFF PASS | SIGNOFF PASS | release 3.1 |

## Release 3.1 against 3.0

The register port's core side now raises its realign request in every core
reset, also while the acknowledge of the last realignment still stands, and
that acknowledge then serves the new reset. Release 3.0 waited for it to
fall with the request low, and the register side, finding the crossing
ready in between, issued an access that the core refused. Test
`reset_in_realign` failed 18 of its 48 cases on release 3.0's RTL. The
change was reviewed by a reviewer who had no part in it (design review,
section 11), and section 7.3 of the interface specification now says what
an outstanding access is, bounds the answered access that may end either
way to one answered less than one `reg_clk` cycle before `rst_n` falls, and
states the first access after a reset too short to show. The ECO stage
patched release 3.0's routed top: 14 cells added, 2 removed, 45 nets
rerouted, proved equal to the new synthesis, with no repair buffer. The
partition leaves the stage as released.

Release 3.0's README, records and `tb/pending` listed the top's mutant 6 of
the sign-off draw (`request_seq_seen` stuck at 0 in `response_abandon`) as a
survivor that only opens the response gate wider, and said that a gate
opened wider changes no register. That was wrong. The term also picks the
response fields' data, and with an answer given and not yet taken at a
core reset the mutant turns it into `reg_err`. Test `core_reset_access`
catches it since section 7.3 bounds that window (design review DR-22).

The bench gained six tests in existing entries, so the list is still
twelve: `core_reset_access`, `reset_in_realign`, `realign_slow` and
`realign_held` around the register port's resets, `command_corners` and
`capture_power_on` for the branches that clock gating left unreached, whose
other unreached arms are excluded with their proofs or listed (record
`runs/coverage_31.rst`), and a workload whose rules take actions by a
stride across all 4,096, so that both action SRAMs are read at an unchanged
rate. The bench's time had gone to one register wait per inlined call of
`reg_sync`, each a trigger of its own polled in every delta cycle, and not
to the clock gates; one shared wait halves it (record
`runs/bench_time_01.rst`).

Beside the bench, `make clock-gates` now runs at divider 10 and at divider
11, and `make clock-gates-netlist` runs the gate traffic on the routed
netlists of both levels, with the harnesses' power-on and sweep wait in one
shared copy (record `runs/clock_gates_03.rst`). `make slvt-paths` gives the
worst path and the leakage of every SLVT cell, which shows that the
partition's rise to 4.25% came from the repair after the tree and costs
8.13 uW (record `runs/slvt_31.rst`).

With the new workload, the action SRAMs are clocked in 12.6% and 13.0% of
cycles (plan: about 15%), the edge SRAMs in 18.0% (about 30%), and the
register file ports in 27% to 82% (30% to 90%). The top's register clock
power is 6.62 mW, as in release 3.0.

## Releases

Each release is built again from its commit with `make release-<N>`, which
extracts the commit into `build/release_<N>/src` and runs its own flow
there. The releases are given in the following table.

| Release | Commit | Layouts | Record | Change |
|---|---|---|---|---|
| 3.1 | 63a1d23 | ECO on release 3.0's | `runs/release_3.1.rst` | register port realignment, ID 0x03, testbench, bench time, gate runs on netlists |
| 3.0 | da0695f | own, 0.909 ns, release 2.0's floorplan | `runs/release_3.0.rst` | clock gating of every memory clock and the top's holding registers |
| 2.1 | eaf7f68 | release 2.0's | `runs/release_2.1.rst` | testbench and records: divider 11 in the bench, mutant 30 caught, control mutants proved, power by group |
| 2.0 | 0b39f1f | own, 0.909 ns | `runs/release_2.0.rst` | 1.1 GHz speed grade, the register port's power-on order |
| 1.1 | d5056e7 | ECO on release 1.0's | `runs/release_1.1.rst` | identification register, tests where requests meet |
| 1.0 | 9177173 | own, 1.0 ns | `runs/release_1.0.rst` | first release at 1.0 GHz |

## Status

Closed in release 3.1:

- both levels signed off at 0.909 ns by the sign-off command with the
  release bars and the grown bench (SIGNOFF PASS at both levels), with
  `power_mw` within 32.0 and 170.0 mW and the layouts held to release 3.0's
  by the frozen check;
- design review DR-22 and DR-23 and the review's R31-1 to R31-6, each with
  its fix or reason and its run;
- the top's mutant 6 is caught, and `tb/pending` is empty and gone;
- the top's branch coverage is above release 2.1's 96.6%;
- the bench's runs take under 36 s together at each level;
- the gate run at divider 11 and on the routed netlists, and the shared
  harness steps.

Open, and stated where they apply:

- `ALIGN_WAIT_LOW` is unreachable and stays in release 3.1's layout, its
  arms excluded from coverage with the proof; the ECO copies the core reset
  condition in six cells, five of them SLVT, since its patch does not match
  nets across a restructured cone (design review R31-3 and R31-5);
- a core-side access that the register side holds for the realign
  handshake may end either way when a reset too short to show comes
  meanwhile, as section 7.3 now states (R31-1);
- seven of the top's branch arms stay unreached and in the count, each
  with a proof that it cannot be reached (record `runs/coverage_31.rst`),
  and two reached arms have no effect that the ports show;
- the partition's 478 SLVT cells stay, on paths with +49.6 ps or more; a
  repair limited to failing paths and an RVT swap are left for a later
  layout release (record `runs/slvt_31.rst`);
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
- the gate-level runs have no delays, and the window of design review R8-1
  cannot occur in simulation (record `runs/reset_hazards_01.rst`);
- the speed grade and the layout release cannot be read from the block
  (design review, DR-17); release 3.1's `ID` tells it from the releases
  before it;
- the GDS holds filler cells but no metal fill, and the kit's SRAMs and the
  PLL are empty cells in it;
- the harnesses in `tests/` still repeat some steps of the bench in `tb/`,
  which the duplicates listing shows.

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

`make signoff` rebuilds release 3.0 from its commit, takes its layouts
through the ECO stage at both levels, runs the sign-off command whole on the
partition and then on the top, and runs flat timing, the PLL check and the
project's own checks. On a machine with 15 cores and 47 GB it took 21
minutes for release 3.1 from an empty build folder. `make signoff
SIGNOFF_OPTIONS=--record` also records the sign-off figures in
`runs/signoff.csv`. With `ECO_BASE_RELEASE=` empty, make takes the final
layouts from this flow's route stage instead, as release 3.0 did.

The project needs the installed `signoff` command, which is its sign-off,
the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`, OpenROAD and
KLayout, ImageMagick for `make pictures`, Yosys with ABC for the mutant proofs, Python 3 and Tcl with tcllib.
The synthesis, layout, simulation and equivalence tools, their versions and
the steps each one runs are listed in `tools/README.rst`.
`build/` is a work folder and is never committed; a link to a larger disk
serves.

| Target | Result |
|---|---|
| `make place BLOCK=dnm_bank` | partition through detailed placement |
| `make finish views BLOCK=dnm_bank` | routed partition, GDS, LEF and Liberty at SS, TT and FF |
| `make finish BLOCK=millau_dnm` | routed top, GDS, netlist, SPEF, SDC |
| `make release-3.0` | release 3.0 rebuilt from commit da0695f in `build/release_3.0`, the ECO base (likewise 1.0, 1.1, 2.0, 2.1 and 3.1) |
| `make pin-map` | the top's north-edge pin map from release 3.0's layout |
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
| `make slvt-paths BLOCK=dnm_bank` | the worst setup path through every SLVT cell and its leakage over RVT |
| `make pictures` | the committed layout pictures, from each level's final picture |
| `make project-checks` | utilization, channels, SLVT share, spine density, port budgets, four-state reset and scan shift |
| `make top-floorplan-check BLOCK=millau_dnm` | placed top against its floorplan and scan targets |
| `make handoff` | hand-off views of both levels and the PLL in `build/handoff`, with a manifest |

Runs that decided something are recorded in `runs/`, with the table of runs in
`runs/runs.rst`.
