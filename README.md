# Millau-DNM

Millau-DNM is the domain-name rule matcher of a mobile traffic-steering
gateway, built in ASAP7 at 1.0 GHz. Names from the header parser arrive as
16-byte beats; the front end folds case, splits labels and hashes them; a
scheduler walks a rule trie held in four copies of the hardened partition
`dnm_bank` (eight 256x128 SRAMs each, two-choice buckets with SEC-DED); the
deepest exact or wildcard rule indexes an action table, and an 80-bit result
leaves toward the flow action engine. The top `millau_dnm` holds the front
end, the walk engine, the register port, seven SRAMs and the clocking team's
PLL in a vertical spine between the partitions.

![Routed top level, 552 x 225.988 um](runs/top_small.png)

This is release 1.1, made from commit 137c031 (record
`runs/release_1.1.rst`). It is release 1.0 (commit 9177173, record
`runs/release_1.0.rst`) changed on its routed layouts by the flow's ECO
stage: both levels are signed off by the sign-off command, with the final
layouts compared against release 1.0's, flat timing closes and the PLL
conditions hold.

The specification is in `doc/`: the design specification with its
floorplan, clocking and power (`doc/plan.rst`), the ports and registers
(`doc/interface.rst`), the design review (`doc/design_review.rst`) and the
integration notes (`doc/integration.rst`).

## Targets and results

The targets of the requirements and the results of release 1.1 are given in
the following table. Every figure comes from `make signoff` run from an
empty build folder on commit 137c031, followed by `signoff run --release`
at both levels (record `runs/release_1.1.rst`). Every target that release
1.0 met still holds, and the ECO changed none of the worst paths.

| Target | Limit | Result | Run |
|---|---|---|---|
| Clock | 1.0 GHz | met at both levels and flat | release 1.1 |
| Setup, func SS | WNS >= 0 | partition +65.6 ps, top +89.9 ps | release 1.1 |
| Hold, FF | >= 0 | partition +16.0 ps, top +17.7 ps | release 1.1 |
| Flat timing, func SS and FF | >= 0 | setup +65.7 ps, hold +17.5 ps | `make flat-timing`, release 1.1 |
| Flat timing, shift SS and FF | >= 0 | setup +679.9 ps, hold +17.5 ps | `make flat-timing`, release 1.1 |
| Rate | <= 4,000 cycles per 1,000 names | 3,319 | bench `test=workload` |
| Static IR drop | 0.5% partition, 1.5% top | 0.139%; 1.42% VDD, 1.37% VSS, 0.14% VDDPLL from the bumps | release 1.1 |
| Die area (goal) | 25,416 um2 partition, 124,746 um2 top | 25,415 um2 (230 x 110.5 um); 124,745 um2 (552 x 225.988 um) | release 1.1 |
| Partition utilization | 52%, within 1 point | 51.9% | release 1.1 |
| Channels between partitions | <= 10 um | 4.7 um | channel check |
| Spine density | <= 70% | 67.4% | spine density check |
| SLVT share | <= 25% | 7.3% | SLVT check |
| Scan chains | 12, <= 1,500 flops | 12, longest 1,460 | scan shift simulation |
| PLL load | 10 to 15 um, < 25 ps | 12.54 um, 14.1 ps | `make pll-check` |
| PLL reference slew | < 40 ps | 15.2 ps | `make pll-check` |
| PLL keep-out | no cell within 10 um, no routing over it | nearest cell 10.0 um, no net over it | `make pll-check` |
| Partition port budgets | 350 ps in, 350 ps out | all 960 ports, worst +71.2 ps | port budget check |
| Coverage, lines and branches | >= 90% | top 98.6% / 96.6%, partition 100% / 100% | release 1.1 |
| Mutants | >= 85% caught | top 30 of 30, partition 30 of 30 | release 1.1 |
| Layout kept from release 1.0 | sign-off's frozen check | top: ports, pins, pin order, outline, placement, clock tree; partition: netlist and layout unchanged | release 1.1, `runs/eco_01.rst` |
| Partition sign-off | SIGNOFF PASS with the release bars | SIGNOFF PASS, 30 checks | release 1.1 |
| Top sign-off | SIGNOFF PASS with the release bars | SIGNOFF PASS, 31 checks | release 1.1 |

## Release 1.1 against 1.0

Release 1.1 changes the identification register to 0x444E4D02, whose low
byte is now the revision (interface specification, section 6.2). The change
was made on release 1.0's routed databases by the ECO stage (plan, section
11; record `runs/eco_01.rst`). At the top it added 12 cells (10 for the
change, one slew buffer and one hold buffer), reused 6 cells of the old cones
where they stood, resized one and moved none, and rerouted 59 nets. The
partition's DEF, netlist, parasitics and views are byte for byte those of
release 1.0. Four tests now make the requests of interface specification
section 8 meet that had no such test, and they found no fault. The power
figures of the documents now say what the analysis counts, the routed
utilization check holds the one-point band, the partition's input budget in
its configuration is the 350 ps of the constraints, and the release records
give the worst paths (design review, section 5).

Release 1.0 is built again with `make release-base`, which extracts commit
9177173 into `build/release_1.0/src` and runs its own flow there, or with
`git checkout 9177173` and `make signoff`. The rebuilt DEFs equal the
release's byte for byte.

## Status

Closed in release 1.1:

- both levels signed off by the sign-off command with the release bars
  (`signoff run --release`, SIGNOFF PASS at both levels), the final layouts
  compared with release 1.0's by the frozen check, both die-area goals met
  and nothing listed in `signoff/pending`;
- the ECO stage of the flow at both levels, with its netlist proved against
  the new synthesis, seen to fail on an incomplete patch and seen to repair
  a spoiled constraint to zero violations (`runs/eco_01.rst`);
- flat timing across both levels with extracted parasitics, in both modes
  at SS and FF;
- the PLL conditions after routing (keep-out, no routing over it, one load
  within 15 um under 25 ps, reference under 40 ps);
- the project's own checks of the targets that sign-off does not measure:
  partition utilization within its band, channels, spine density, SLVT
  share, port budgets in all four placements, the four-state reset and the
  scan shift of all 12 chains;
- every request pair of interface specification, section 8, with a test that
  makes the two meet;
- the hand-off views, built by `make handoff` and checked for agreement.

Open, and stated where they apply:

- figures that rest on the kit's typical-only SRAM views or on the PLL's
  written views are estimates: power, static drop and every path through
  the spine's SRAMs;
- the top's static drop from the bumps is 1.42% against its 1.5% share, a
  small margin on an estimate, which is pessimistic because the analysis
  counts every SRAM with its Liberty power on top of its stated load
  (design specification, section 8);
- two control mutants of the top survive, 94 and 106; they change no value
  that the design uses (records `runs/top_signoff_02.rst` and the design
  review, section 6), and 106 survives although a test now makes row
  operations and first steps meet in one partition;
- sign-off's frozen check judges the partition against the released netlist
  only, because it refuses a start layout that equals the final one; the
  partition's DEF, netlist, SPEF and views are shown equal to release 1.0's
  by their hashes (`runs/release_1.1.rst`);
- the ECO takes a net from the layout only where its structure equals a
  released net's, so its 10 new cells may not be the fewest;
- the GDS holds filler cells but no metal fill, and the kit's SRAMs and the
  PLL are empty cells in it.

The sign-off command's verdict is the only sign-off, and the project's own
checks (`make project-checks`, `make flat-timing`, `make pll-check`) cover
targets that it does not measure. The RTL is frozen at the netlists of runs
bank_signoff_01 and top_signoff_01; release 1.1's one RTL change is the
identification register, which carries the release.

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
the partition's flow through global placement with its checks, equivalence
of that netlist with the RTL, the early constraint checks of both levels,
and the floorplan and scan checks of the placed partition and the placed
top. CI builds the partition's views through the flow's own route stage, so
that a clone needs none of the release's history.

`make signoff` rebuilds release 1.0 at both levels from its commit, takes
each level through the ECO stage to release 1.1, runs the sign-off command
whole on the partition and then on the top, and runs flat timing, the PLL
check and the project's own checks. On a machine with 15 cores and 47 GB it
took 20 minutes for release 1.1 from an empty build folder. `make
signoff SIGNOFF_OPTIONS=--record` also records the sign-off figures in
`runs/signoff.csv`. With `ECO_BASE_RELEASE=` on the command line, make
builds the current RTL through the whole flow instead of the ECO stage.

The project needs the installed `signoff` command, which is its sign-off,
the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`, OpenROAD and
KLayout, Python 3 and Tcl with tcllib. The synthesis, layout, simulation and
equivalence tools, their versions and the steps each one runs are listed in
`tools/README.rst`.
`build/` is a work folder and is never committed; a link to a larger disk
serves.

| Target | Result |
|---|---|
| `make place BLOCK=dnm_bank` | partition through detailed placement |
| `make finish views BLOCK=dnm_bank` | routed partition (through the ECO stage), GDS, LEF and Liberty at SS, TT and FF |
| `make finish BLOCK=millau_dnm` | routed top, GDS, netlist, SPEF, SDC |
| `make release-base` | release 1.0 rebuilt from commit 9177173 in `build/release_1.0` |
| `make bench` | every run of the bench list in the simulator |
| `make flat-timing BLOCK=millau_dnm` | timing across both levels, both modes, SS and FF |
| `make pll-check BLOCK=millau_dnm` | PLL keep-out and pin conditions after routing |
| `make project-checks` | utilization, channels, SLVT share, spine density, port budgets, four-state reset and scan shift |
| `make top-floorplan-check BLOCK=millau_dnm` | placed top against its floorplan and scan targets |
| `make handoff` | hand-off views of both levels and the PLL in `build/handoff`, with a manifest |

Runs that decided something are recorded in `runs/`, with the table of runs in
`runs/runs.rst`.
