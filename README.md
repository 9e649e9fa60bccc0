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

This is release 2.1, made from commit eaf7f68 (record
`runs/release_2.1.rst`). It changes the testbench, its models and the
records only, so its layouts, netlists and views are those of release 2.0,
the 1.1 GHz speed grade: the flow of commit eaf7f68 rebuilds both levels'
final layouts byte for byte as release 2.0's, `ID` still reads 0x444E4D02,
and the hand-off manifest names layout release 2.0. Both levels are signed
off by the sign-off command with the release bars and the grown testbench,
flat timing closes at 1.1 GHz and at 1.0 GHz, and the PLL conditions hold. A
part starts at 1.0 GHz, and software raises it to 1.1 GHz by the divider
sequence (interface specification, section 7.7).

The specification is in `doc/`: the design specification with its
floorplan, clocking and power (`doc/plan.rst`, the speed grade in section
12), the ports and registers (`doc/interface.rst`), the design review
(`doc/design_review.rst`) and the integration notes (`doc/integration.rst`).

## Targets and results

The targets of the requirements at the 1.1 GHz speed grade and the results
of release 2.1 are given in the following table. Every figure comes from
`make signoff` run from an empty build folder on commit eaf7f68, followed
by `signoff run --release` at both levels (record `runs/release_2.1.rst`),
except where the run column names another.

| Target | Limit | Result | Run |
|---|---|---|---|
| Clock | 1.1 GHz (0.909 ns) | met at both levels and flat | release 2.1 |
| Setup, func SS | WNS >= 0 | partition +41.0 ps, top +52.2 ps | release 2.1 |
| Hold, FF | >= 0 | partition +15.2 ps, top +14.6 ps | release 2.1 |
| Flat timing, func SS and FF | >= 0 | setup +47.7 ps, hold +17.4 ps | `make flat-timing` |
| Flat timing, shift SS and FF | >= 0 | setup +692.0 ps, hold +17.4 ps | `make flat-timing` |
| Flat timing at 1.0 GHz, func SS and FF | >= 0 | setup +138.7 ps, hold +17.4 ps | `make flat-timing-1ghz` (flat_1ghz_01) |
| Rate | <= 4,000 cycles per 1,000 names | 3,319, 331 million names a second at 1.1 GHz | bench `test=workload` |
| Static IR drop | 0.3% partition, 1.7% top | 0.182%; 1.600% from the bumps | release 2.1 |
| Power, workload at 0.909 ns | none | partition 44.33 mW, top 237.92 mW | release 2.1 |
| Die area (goal) | 25,416 um2 partition, 124,746 um2 top | 25,415 um2 (230 x 110.5 um); 124,745 um2 (552 x 225.988 um) | release 2.1 |
| Partition utilization | 52%, within 1 point | 51.96% | utilization check |
| Channels between partitions | <= 10 um | 4.7 um | channel check |
| Spine density | <= 70% | 66.8% | spine density check |
| SLVT share | <= 25% | partition 0.49%, top 9.66% | SLVT check |
| Scan chains | 12, <= 1,500 flops | 12, longest 1,460 | scan shift simulation |
| PLL load | 10 to 15 um, < 25 ps | 12.54 um, 14.1 ps | `make pll-check` |
| PLL reference slew | < 40 ps | 15.1 ps | `make pll-check` |
| PLL keep-out | no cell within 10 um, no routing over it | nearest cell 10.0 um, no net over it | `make pll-check` |
| Partition port budgets | 340 ps in, 300 ps out | all 960 ports, worst +17.6 ps | port budget check |
| Coverage, lines and branches | >= 90% | top 98.6% / 96.6%, partition 100% / 100% | release 2.1 |
| Mutants | >= 85% caught | top 30 of 30, partition 30 of 30 | release 2.1 |
| Control mutants | >= 70% caught | top 18 of 20, partition 20 of 20; the top's two survivors proved to change no output | release 2.1, `make mutant-proofs` |
| Floorplan of release 1.1 | sign-off's frozen check | top: ports, pins, pin order, outline; partition: ports, outline | release 2.1 |
| Partition sign-off | SIGNOFF PASS with the release bars | SIGNOFF PASS | release 2.1 |
| Top sign-off | SIGNOFF PASS with the release bars | SIGNOFF PASS | release 2.1 |

## Release 2.1 against 2.0

Release 2.1 closes the verification items that release 2.0 left to the
testbench, which had been held as in release 1.1 through the speed grade.
No new test found a fault in the RTL, so no ECO was made. Nothing in the
bench was removed, and its list of twelve entries grew by three tests
(record `runs/bench_21.rst`):

- `test=workload` raises the core clock to divider 11 by the sequence of
  section 7.7 before its traffic, so both levels' activity is taken at
  0.909 ns, and the sign-off configurations count the workload's power from
  its first name. The rate is unchanged at 3,319 cycles per 1,000 names.
- `full_buckets` joins `labels`, so the sign-off command's mutant check now
  catches the top's mutant 30 (top 30 of 30).
- `speed_divider` (the divider sequence to 11 in mid-traffic) joins `names`,
  and `speed_both_resets` (both resets together at divider 11) joins
  `reg_reset`, each result checked against the reference model. The sign-off
  command's gate-level check runs them on release 2.0's routed netlists of
  both levels from four starts each.
- the PLL model judges a divider move against its reset pin after the move,
  so it fails on release 1.1's register port, which its old check passed.

Beside the bench, the reset hazard runs drive design review R8-1, R8-4 and
R8-5 as the review states them (record `runs/reset_hazards_01.rst`), and
the top's control mutants 94 and 106 are proved to change no output of the
top (record `runs/mutants_94_106.rst`, design review section 9). Each new
run or proof was seen to fail on a faulty copy: release 1.1's register port
and routed top netlist, a copy without the R8-1 and R8-4 fix, mutant 30, and
a changed mutant for each proof.

With the workload at 0.909 ns and counted from its first name, the
partition draws 44.33 mW (43.14 in release 2.0) and the top 237.92 mW
(226.78), and the static drops rise to 0.182% and 1.600% (0.163% and
1.557%), within their shares. The design specification, section 12.4, now
gives the power of both levels by group, the top's by unit and the top's
clock power by register group (`make power-groups`). Flat timing of release
2.0's layouts with the core clock at 1.0 ns passes at SS and FF (integration
notes, section 10.3).

## Releases

Each release is built again from its commit with `make release-<N>`, which
extracts the commit into `build/release_<N>/src` and runs its own flow
there. The releases are given in the following table.

| Release | Commit | Layouts | Record | Change |
|---|---|---|---|---|
| 2.1 | eaf7f68 | release 2.0's | `runs/release_2.1.rst` | testbench and records: divider 11 in the bench, mutant 30 caught, control mutants proved, power by group |
| 2.0 | 0b39f1f | own, 0.909 ns | `runs/release_2.0.rst` | 1.1 GHz speed grade, the register port's power-on order |
| 1.1 | d5056e7 | ECO on release 1.0's | `runs/release_1.1.rst` | identification register, tests where requests meet |
| 1.0 | 9177173 | own, 1.0 ns | `runs/release_1.0.rst` | first release at 1.0 GHz |

Release 2.0 moved `core_clk` and the forwarded clocks to 0.909 ns in the
functional mode and laid the block out again by the whole flow on release
1.1's outlines, with the top's ports, pins and pin order of release 1.1
(records `runs/grade_place_01.rst` and `runs/grade_route_01.rst`). Its
register port takes the divider's and the bypass's reset values one
`reg_clk` edge after the PLL reset pin is asserted at a power-on (design
review, sections 7 and 8).

## Status

Closed in release 2.1:

- both levels signed off at 0.909 ns by the sign-off command with the
  release bars and the grown testbench (SIGNOFF PASS at both levels), with
  the floorplan of release 1.1 held by the frozen check and nothing listed
  in `signoff/pending`;
- the top's mutant 30, caught by the bench's `full_buckets`;
- the top's control mutants 94 and 106, proved to change no output of the
  top (design review, section 9);
- design review R8-1, R8-4 and R8-5, each driven by a reset hazard run;
- the divider sequence to 11 in mid-traffic and both resets at divider 11 on
  the routed netlists of both levels;
- power and static drop with the workload at 0.909 ns at both levels, and
  power by group, by unit and by register group;
- flat timing at 1.0 GHz.

Open, and stated where they apply:

- figures that rest on the kit's typical-only SRAM views or on the PLL's
  written views are estimates: power, static drop and every path through
  the SRAMs; the PLL figures at divider 11 are the clocking team's for the
  1.0 GHz part and are for that team to confirm (integration notes, section
  10);
- the sign-off command's mutant check still counts control mutants 94 and
  106 as survivors, since its draw is fixed, and their proofs start both
  designs from all zeros and cut units outside a stated scope (record
  `runs/mutants_94_106.rst`);
- the gate-level runs have no delays, so the setup that release 1.1 misses
  at divider 11 cannot fail them; release 1.1's routed netlist fails the
  divider-11 runs by its power-on order alone;
- the bench's twelve entries take 31 to 37 s of RTL simulation, close to the
  sign-off command's 40 s mark, which a loaded machine passes (41 s in one
  partition run of CI, which the command notes and passes), so the speed
  grade's two single-reset runs stay in `tests/` beside it (record
  `runs/bench_21.rst`);
- the window of design review R8-1, where two flops see the power-on reset
  on either side of one edge, cannot occur in simulation, so the reset
  hazard runs check the edge order that excludes it (record
  `runs/reset_hazards_01.rst`);
- the speed grade cannot be read from the block, and a readable grade field
  is left to the next functional release (design review, DR-17);
- three hold buffers that global routing's repair puts back at the capture
  flop of the worst name path stay on it, where the path keeps +52.2 ps
  (record `runs/grade_route_01.rst`);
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
20 minutes for release 2.1 from an empty build folder. `make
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
| `make release-1.1` | release 1.1 rebuilt from commit d5056e7 in `build/release_1.1` (likewise 1.0, 2.0 and 2.1) |
| `make pin-map` | the top's north-edge pin map from release 1.1's layout |
| `make bench` | every run of the bench list in the simulator |
| `make speed-grade` | the divider sequence and reset runs of the speed grade |
| `make reset-hazards` | the power-on cases of the register port review |
| `make full-buckets` | full buckets in every partition copy and channel |
| `make clock-gates` | every memory clock gate against its stated enable at every core clock edge, with each gate's open shares (`make clock-gates-fault` runs a faulty copy) |
| `make gated-reset` | a core reset alone while idle with the fence pending, the gated registers at their reset values afterwards (`make gated-reset-fault` runs a faulty copy) |
| `make mutant-proofs` | control mutants 94 and 106 proved to change no output of the top, and the premise of 106's scope |
| `make flat-timing BLOCK=millau_dnm` | timing across both levels, both modes, SS and FF |
| `make flat-timing-1ghz BLOCK=millau_dnm` | the same, functional mode, with the core clock at 1.0 ns |
| `make pll-check BLOCK=millau_dnm` | PLL keep-out and pin conditions after routing |
| `make power-groups BLOCK=millau_dnm` | workload power by group, unit and register group, memory clock pins and gated registers from a sign-off output folder (`POWER_SIGNOFF`), beside an earlier one with `POWER_BEFORE` |
| `make project-checks` | utilization, channels, SLVT share, spine density, port budgets, four-state reset and scan shift |
| `make top-floorplan-check BLOCK=millau_dnm` | placed top against its floorplan and scan targets |
| `make handoff` | hand-off views of both levels and the PLL in `build/handoff`, with a manifest |

Runs that decided something are recorded in `runs/`, with the table of runs in
`runs/runs.rst`.
