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

![Routed top level](runs/top_final.png)

The specification is in `doc/`: the plan with its floorplan, clocking and
power (`doc/plan.rst`), the ports and registers (`doc/interface.rst`), the
design review (`doc/design_review.rst`) and integration notes
(`doc/integration.rst`).

## Targets and results

The targets of the requirements and the results measured at the outline
derived at RTL freeze are given in the following table. Every figure comes
from `make signoff` run from a clean build folder on commit 9f08b81 (runs
bank_signoff_02 and top_signoff_02, whose records are in `runs/`), unless
the run column names another.

| Target | Limit | Result | Run |
|---|---|---|---|
| Clock | 1.0 GHz | met at both levels and flat | both sign-offs, flat timing |
| Setup, func SS | WNS >= 0 | partition +65.6 ps, top +89.9 ps | bank_signoff_02, top_signoff_02 |
| Hold, FF | >= 0 | partition +16.0 ps, top +17.7 ps | bank_signoff_02, top_signoff_02 |
| Flat timing, func SS and FF | >= 0 | setup +65.7 ps, hold +17.5 ps | `make flat-timing`, top_signoff_02 |
| Flat timing, shift SS and FF | >= 0 | setup +679.9 ps, hold +17.5 ps | `make flat-timing`, top_signoff_02 |
| Rate | <= 4,000 cycles per 1,000 names | 3,319 | bench `test=workload` |
| Static IR drop | 0.5% partition, 1.5% top | 0.139%; 1.42% VDD, 1.37% VSS, 0.14% VDDPLL from the bumps | both sign-offs |
| Die area (goal) | 25,416 um2 partition, 124,746 um2 top | 25,415 um2 (230 x 110.5 um); 124,745 um2 (552 x 225.988 um) | both sign-offs |
| Partition utilization | 52% | 51.9% | bank_signoff_02 |
| Channels between partitions | <= 10 um | 4.7 um | channel check |
| Spine density | <= 70% | 67.3% | spine density check |
| SLVT share | <= 25% | 7.3% | SLVT check |
| Scan chains | 12, <= 1,500 flops | 12, longest 1,460 | scan shift simulation |
| PLL load | 10 to 15 um, < 25 ps | 12.54 um, 14.1 ps | `make pll-check` |
| PLL reference slew | < 40 ps | 15.1 ps | `make pll-check` |
| PLL keep-out | no cell within 10 um, no routing over it | nearest cell 10.0 um, no net over it | `make pll-check` |
| Partition port budgets | 350 ps in, 350 ps out | all 960 ports, worst +74.2 ps | port budget check |
| Coverage, lines and branches | >= 90% | top 98.6% / 96.6%, partition 100% / 100% | both sign-offs |
| Mutants | >= 85% caught | top 30 of 30, partition 30 of 30 | both sign-offs |
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | bank_signoff_02 |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | top_signoff_02 |

## Status

Both levels are built at full size on the outline derived at RTL freeze,
with partitions of 230 x 110.5 um at 52% utilization and a die of
552 x 225.988 um, and both are signed off by the sign-off command (SIGNOFF
PASS in runs bank_signoff_02 and top_signoff_02, with both die-area goals
met). Flat timing across both levels meets in both modes at SS and FF, the
PLL conditions hold after routing, and the project's own checks pass.
Nothing is listed in `signoff/pending`. The sign-off command's verdict is the
only sign-off, and the project's own checks (`make project-checks`,
`make flat-timing`, `make pll-check`) cover targets that it does not
measure.

The RTL is frozen at the netlists of runs bank_signoff_01 and
top_signoff_01. Later RTL changes need a reason from a report, a review or a
failing test. Figures that rest on the kit's typical-only SRAM views or on
the PLL's written views (power, static drop, paths through the spine's
SRAMs) are estimates. The top's static drop is within 0.08 points of its
share.

## Building and testing

The test command, which CI runs, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks at both levels, the partition's flow through global placement with its
checks, equivalence of that netlist with the RTL, the early constraint checks
of both levels, and the floorplan and scan checks of the placed partition and
the placed top.

`make signoff` rebuilds both levels from a clean checkout to GDS, runs the
sign-off command whole on the partition and then on the top, and runs flat
timing, the PLL check and the project's own checks. On a machine with 15
cores and 47 GB it took 18 minutes for runs bank_signoff_02 and
top_signoff_02: under a minute for the partition's layout and views, about 5
minutes for its sign-off, a minute for the top's layout, 11 minutes for its
sign-off and under a minute for the rest. `make signoff
SIGNOFF_OPTIONS=--record` also records the sign-off figures in
`runs/signoff.csv`.

The project needs the installed `signoff` command, the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`, OpenROAD and KLayout, Python 3 and
Tcl with tcllib. The synthesis, layout, simulation and equivalence tools, their
versions and the steps each one runs are listed in `tools/README.rst`.
`build/` is a work folder and is never committed; a link to a larger disk
serves.

| Target | Result |
|---|---|
| `make place BLOCK=dnm_bank` | partition through detailed placement |
| `make finish views BLOCK=dnm_bank` | routed partition, GDS, LEF and Liberty at SS, TT and FF |
| `make finish BLOCK=millau_dnm` | routed top, GDS, netlist, SPEF, SDC |
| `make flat-timing BLOCK=millau_dnm` | timing across both levels, both modes, SS and FF |
| `make pll-check BLOCK=millau_dnm` | PLL keep-out and pin conditions after routing |
| `make project-checks` | utilization, channels, SLVT share, spine density, port budgets, four-state reset and scan shift |
| `make top-floorplan-check BLOCK=millau_dnm` | placed top against its floorplan and scan targets |
| `make handoff` | hand-off views of both levels and the PLL in `build/handoff`, with a manifest |

Runs that decided something are recorded in `runs/`, with the table of runs in
`runs/runs.rst`.
