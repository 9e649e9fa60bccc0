# Millau-DNM

Millau-DNM is the domain-name rule matcher of a mobile traffic-steering
gateway, built in ASAP7 at 1.1 GHz. Names arrive from the header parser as
16-byte beats, and the front end folds case, splits labels and hashes them.
A scheduler walks a rule trie held in four copies of the hardened partition
`dnm_bank` (eight 256x128 SRAMs each, two-choice buckets with SEC-DED), and
the deepest exact or wildcard rule indexes an action table. An 80-bit result
leaves toward the flow action engine. The top `millau_dnm` holds the front
end, the walk engine, the register port, seven SRAMs and the clocking team's
PLL in a spine between the partitions. The design and interface
specifications, the integration notes and the design review are in `doc/`.

![Routed top level, 552 x 225.988 um](runs/top_small.png)

## 1. Targets and results

Release 4.1 is signed off: the sign-off command gives SIGNOFF PASS at both
levels with the release bars, on the layouts that `make release-4.1`
rebuilds (record `runs/release_4.1.rst`, section 7).

The targets of the specification at 1.1 GHz, with release 3.0's power goals,
are given in the following table against release 4.0 (record
`runs/release_4.0.rst`) and release 4.1.

| Target | Limit | Release 4.0 | Release 4.1 | Run |
|---|---|---|---|---|
| Power, workload at 0.909 ns | 32.0 mW partition, 170.0 mW top | 24.78 mW, 134.83 mW | 24.78 mW, 135.01 mW | release 4.1 |
| Clock | 1.1 GHz (0.909 ns) | met at both levels and flat | met at both levels and flat | release 4.1 |
| Setup, func SS | WNS >= 0 | partition +58.5 ps, top +32.0 ps | partition +58.5 ps, top +23.9 ps | release 4.1 |
| Hold, FF | >= 0 | partition +15.8 ps, top +16.8 ps | partition +15.8 ps, top +17.3 ps func and +12.4 ps shift | release 4.1 |
| Flat timing, func and shift, SS and FF | >= 0 | setup +27.9 ps func, +719.7 ps shift; hold +17.1 ps | setup +20.3 ps func, +657.9 ps shift; hold +17.1 ps | `make flat-timing` |
| Clock gate enables, flat | >= 0 | 106 gates, setup +40.0 ps, hold +77.6 ps | 106 gates, setup +32.2 ps, hold +72.2 ps | `make flat-timing` |
| Flat timing at 1.0 GHz, func | >= 0 | setup +118.9 ps, hold +17.1 ps | setup +111.3 ps, hold +17.1 ps | `make flat-timing-1ghz` |
| Rate | <= 4,000 cycles per 1,000 names | 3,319, 331 million names a second | 3,319 | bench `test=workload` |
| Static IR drop | 0.3% partition, 1.7% top | 0.240%; 1.089% from the bumps | 0.240%; 1.091% from the bumps | release 4.1 |
| Die area (goal) | 25,416 um2 partition, 124,746 um2 top | 25,415 um2 (230 x 110.5 um); 124,745 um2 (552 x 225.988 um) | the same outlines | release 4.1 |
| Partition utilization | 52%, within 1 point | 52.00% | 52.00% | utilization check |
| Channels between partitions | <= 10 um | 4.7 um | 4.7 um | channel check |
| Spine density | <= 70% | 66.9% | 67.3% | spine density check |
| SLVT share | <= 25% | partition 0.31%, top 3.87% | partition 0.31%, top 5.23% | SLVT check |
| Top register clock arrival at SS, mean and spread | port registers within 45.45 ps of the mean | mean 296.6 ps, spread 47.6 ps, port registers -16.0 to +16.0 ps | mean 288.8 ps, spread 41.5 ps, port registers -7.0 to +12.7 ps | `make clock-arrivals` |
| Scan chains | 12, <= 1,500 flops | 12, longest 1,459 | 12, longest 1,459 | scan shift simulation |
| PLL conditions after routing | load 10 to 15 um under 25 ps, reference under 40 ps, no cell within 10 um, no routing over it | met | met | `make pll-check` |
| Partition port budgets | 340 ps in, 300 ps out | all 960 ports, worst +22.5 ps | all 960 ports, worst +20.1 ps | port budget check |
| Coverage, lines and branches | >= 90% | top 99.4% / 98.5%, partition 100% / 100% | top 99.4% / 98.5%, partition 100% / 100% | release 4.1 |
| Mutants | >= 85% caught | 30 of 30 at each level | 30 of 30 at each level | release 4.1 |
| Control mutants | >= 70% caught | 20 of 20 at each level | 20 of 20 at each level | release 4.1 |
| Held to earlier layouts | sign-off's frozen check: ports, pins and outline, and the top's pin order | held to release 3.1's: 0 changes | top held to release 4.0's, partition to release 3.1's: 0 changes | release 4.1 |
| Sign-off, partition and top | SIGNOFF PASS with the release bars | SIGNOFF PASS at both levels | SIGNOFF PASS at both levels | release 4.1 |

Release 4.1's layouts, timing and area figures come from `make signoff`
run from an empty build folder on commit 3dee6bc and the project's checks
and timing runs repeated on the same layouts (record `runs/release_4.1.rst`,
section 1). The bench, coverage, mutant, gate simulation, power and drop
figures and both verdicts come from `signoff run --release` on the same
layouts, on commit ea61ca1 for the partition and 571f6ad for the top
(section 7). The hand-off manifest names layout release 4.1 and the commit
it was made from for every view, and `make release-4.1` rebuilds both
levels byte for byte.

## 2. Releases

Each release is built again from its commit with `make release-<N>`, which
extracts the commit into `build/release_<N>/src` and runs its own flow
there. The releases are given in the following table.

| Release | Commit | Layouts | Record | Change |
|---|---|---|---|---|
| 4.1 | c6bc549 | top own from RTL, partition release 4.0's | `runs/release_4.1.rst` | register port: a `PLL_CTRL` write with reset = 1 in scan capture is acknowledged (design review DR-24), ID 0x04 |
| 4.0 | 16df1be | own, 0.909 ns, release 2.0's floorplan, release 3.1's outline and pins | `runs/release_4.0.rst` | release 3.1's function laid out again from RTL, dead register-port state removed, partition repair limited to failing paths, top trees balanced |
| 3.1 | 63a1d23 | ECO on release 3.0's | `runs/release_3.1.rst` | register port realignment, ID 0x03, testbench, bench time, gate runs on netlists |
| 3.0 | da0695f | own, 0.909 ns, release 2.0's floorplan | `runs/release_3.0.rst` | clock gating of every memory clock and the top's holding registers |
| 2.1 | eaf7f68 | release 2.0's | `runs/release_2.1.rst` | testbench and records: divider 11 in the bench, mutant 30 caught, control mutants proved, power by group |
| 2.0 | 0b39f1f | own, 0.909 ns | `runs/release_2.0.rst` | 1.1 GHz speed grade, the register port's power-on order |
| 1.1 | d5056e7 | ECO on release 1.0's | `runs/release_1.1.rst` | identification register, tests where requests meet |
| 1.0 | 9177173 | own, 1.0 ns | `runs/release_1.0.rst` | first release at 1.0 GHz |

The functional ECO stage (`flow/common/eco.tcl`, `flow/common/eco_patch.py`,
`flow/*/eco.tcl` and `flow/millau_dnm/eco_points.txt`) is not used by this
release's build or by CI. It runs only with `ECO_BASE_RELEASE` set, and made
release 3.1 at commit 63a1d23, which `make release-3.1` rebuilds.

## 3. Status

Closed in release 4.1:

- a `PLL_CTRL` write with reset = 1 in scan capture is acknowledged, where
  it hung the register port (design review DR-24), with the reset hazard
  run `capture_pll_stop`, which fails without the mend;
- the review of the mend, R41-1 to R41-5 (design review, section 13);
- sign-off at both levels with the release bars (section 1).

Open:

- a `PLL_CTRL` write with reset = 1 at the `reg_clk` edge at which the
  power-on hold ends releases the PLL reset pin for one `reg_clk` cycle
  (design review R41-4), and no test covers it;
- the top's setup margin fell from +32.0 to +23.9 ps and its SLVT cells
  rose from 940 to 1,285 with the new netlist, and neither was traced;
- the top's mean register arrival did not return to about 282 ps (record
  `runs/top_clock_40.rst`);
- the reset budget keeps 20 ps over the worst reset route of release 3.1's
  top, and the SRAM clock lead is aimed on estimated wires, not on the
  routed result;
- the partition's static drop of 0.240% (limit 0.3%), at an SRAM gate
  clock leaf, was not traced;
- a core-side access held for the realign handshake may end either way on
  a core reset too short to show (design review, R31-1);
- six of the top's branch arms cannot be reached and stay in the count
  (record `runs/coverage_31.rst`);
- the gate runs hold `scan_en` at 0, and `make clock-gates-netlist` was
  not run on release 4.1's netlists (record `runs/clock_gates_03.rst`);
- power, the memory saving, static drop and paths through the SRAMs rest on
  typical-only memory views or the PLL's written views and are estimates
  (integration notes, section 10);
- the gate-level runs have no delays, and the window of design review R8-1
  cannot occur in simulation (record `runs/reset_hazards_01.rst`);
- the speed grade cannot be read from the block (design review, DR-17);
- the GDS has no metal fill, and the kit's SRAMs and the PLL are empty
  cells in it;
- the bench runs at seed 1 and the layouts at one placement seed;
- the harnesses in `tests/` still repeat some steps of the bench in `tb/`.

## 4. Building and testing

The test command, which CI runs, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks at both levels, the bench and the runs beside it in the simulator,
the mutant proofs, the partition's flow through global placement with its
equivalence to the RTL, and the early constraint, floorplan and scan checks
of both levels. CI needs no history of the releases.

`make signoff` builds both levels from RTL by this flow (`ECO_BASE_RELEASE`
empty), rebuilds release 3.1 and release 4.0 for the frozen checks of the
partition and the top, runs the sign-off command whole on the partition and
then on the top, and runs flat timing, the PLL check and the project's own
checks. On a machine with 15 cores and 47 GB it took 44 minutes for release
4.1 from an empty build folder, when it rebuilt release 4.0 alone; `make
release-3.1` took about 12 minutes more. `make signoff
SIGNOFF_OPTIONS=--record` also records the figures in `runs/signoff.csv`.
With a release named in `ECO_BASE_RELEASE`, make takes the final layouts
from the ECO stage on that release's layouts instead.

The project needs the installed `signoff` command, which is its sign-off,
the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`, OpenROAD and
KLayout, ImageMagick for `make pictures`, Yosys with ABC for the mutant
proofs, Python 3 and Tcl with tcllib. The synthesis, layout, simulation and
equivalence tools, their versions and the steps each one runs are listed in
`tools/README.rst`. The project's own checks cover the targets that the
sign-off command does not measure. `build/` is a work folder, never
committed, and a link to a larger disk serves.

The make targets are given in the following table.

| Target | Result |
|---|---|
| `make place BLOCK=dnm_bank` | partition through detailed placement |
| `make finish views BLOCK=dnm_bank` | routed partition, GDS, LEF and Liberty at SS, TT and FF |
| `make finish BLOCK=millau_dnm` | routed top, GDS, netlist, SPEF, SDC |
| `make release-<N>` | release N (1.0 to 4.1) rebuilt from its commit in `build/release_<N>`; release 4.0's top and release 3.1's partition are the frozen starts |
| `make pin-map` | the pin maps of the top's north edge and the partition's east edge from release 3.1's layouts |
| `make bench` | every run of the bench list in the simulator |
| `make speed-grade` | the divider sequence and reset runs of the speed grade |
| `make reset-hazards` | the power-on and scan capture cases of the register port (`-fault`: a faulty copy) |
| `make full-buckets` | full buckets in every partition copy and channel |
| `make clock-gates` | every clock gate against its stated enable at every core clock edge, at divider 10 and 11, with its open shares (`-fault`: a faulty copy) |
| `make clock-gates-netlist` | the same traffic on the routed netlists of both levels, each gate cell judged at its pins and, where shown, against its enable (`-fault`: a faulty netlist) |
| `make gated-reset` | a core reset alone while idle with the fence pending, then every gated register at its reset value (`-fault`: a faulty copy) |
| `make mutant-proofs` | release 2.1's control mutant 106 proved to change no output of the top, and the premise of its scope |
| `make flat-timing BLOCK=millau_dnm` | timing across both levels, both modes, SS and FF, with every clock gate enable |
| `make flat-timing-1ghz BLOCK=millau_dnm` | the same, functional mode, with the core clock at 1.0 ns |
| `make pll-check BLOCK=millau_dnm` | PLL keep-out and pin conditions after routing |
| `make power-groups BLOCK=millau_dnm` | workload power by group, unit, register group, memory clock pin and gated register from a sign-off folder (`POWER_SIGNOFF`), beside an earlier one (`POWER_BEFORE`) |
| `make slvt-paths BLOCK=dnm_bank` | the worst setup path through every SLVT cell and its leakage over RVT |
| `make clock-arrivals BLOCK=millau_dnm` | register clock arrival at SS, gated, ungated and on port paths, and the depth behind each clock gate |
| `make pictures` | the committed layout pictures, from each level's final picture |
| `make project-checks` | utilization, channels, SLVT share, spine density, port budgets, four-state reset and scan shift |
| `make top-floorplan-check BLOCK=millau_dnm` | placed top against its floorplan and scan targets |
| `make handoff` | hand-off views of both levels and the PLL in `build/handoff`, with a manifest |

Runs that decided something are recorded in `runs/`, with the table of runs
in `runs/runs.rst`.

The integration notes, section 9, describe the views that `make handoff`
gathers, with their manifest and the checks that it makes on them.
