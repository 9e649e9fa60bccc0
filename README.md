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

The targets of the requirements and the results measured at RTL freeze are
given in the following table. Each result names the run that gave it; the
records are in `runs/`.

| Target | Limit | Result | Run |
|---|---|---|---|
| Clock | 1.0 GHz | met at both levels and flat | both sign-offs, flat timing |
| Setup, func SS | WNS >= 0 | partition +56.2 ps, top +58.6 ps | bank_signoff_01, top_signoff_01 |
| Hold, FF | >= 0 | partition +16.3 ps, top +10.9 ps | bank_signoff_01, top_signoff_01 |
| Flat timing, func SS and FF | >= 0 | setup +47.4 ps, hold +16.6 ps | `make flat-timing`, top_signoff_01 |
| Flat timing, shift SS and FF | >= 0 | setup +611.0 ps, hold +16.6 ps | `make flat-timing`, top_signoff_01 |
| Rate | <= 4,000 cycles per 1,000 names | 3,319 | bench `test=workload` |
| Static IR drop | 0.5% partition, 1.5% top | 0.18%, 1.26% | both sign-offs |
| Partition utilization | 52% | 46.2% on the first outline | bank_signoff_01 |
| Channels between partitions | <= 10 um | 4.98 um | channel check |
| Spine density | <= 70% | 54.5% | spine density check |
| SLVT share | <= 25% | 6.1% | SLVT check |
| Scan chains | 12, <= 1,500 flops | 12, longest 1,460 | scan shift simulation |
| PLL load | 10 to 15 um, < 25 ps | 12.65 um, 14.0 ps | `make pll-check` |
| PLL reference slew | < 40 ps | 14.0 ps | `make pll-check` |
| Partition port budgets | 300 / 350 ps | estimate -51.3 ps at 30 ports (open) | port budget check |
| Coverage, lines and branches | >= 90% | top 98.6% / 96.4%, partition 100% / 100% | both sign-offs |
| Mutants | >= 85% caught | top 90%, partition 100% | both sign-offs |
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks | bank_signoff_01 |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | top_signoff_01 |

## Status

Both levels are synthesized at full size, placed, clocked and routed to GDS
on the designed floorplan at 1.0 GHz. Both levels are signed off by the
sign-off command (SIGNOFF PASS in runs bank_signoff_01 and top_signoff_01),
and flat timing across both levels meets in both modes at SS and FF. The one
open item is the project's estimate of the partition port budgets, listed in
`signoff/pending`, which flat timing does not confirm. The sign-off command's verdict is the only sign-off, and the
project's own checks (`make project-checks`, `make flat-timing`,
`make pll-check`) cover targets that it does not measure.

The RTL is frozen at the netlists of runs bank_signoff_01 and
top_signoff_01. Later RTL changes need a reason from a report, a review or a
failing test. At freeze the partition outline derived at 52% utilization is
230 x 110.5 um, and the die that follows is 552 x 225.988 um, a bounding box
of 124,745 um2 (`die_area_um2`), as the plan derives in its section 6.5. The
layouts and sign-off runs named here are on the first outline (230 x 124 um
partitions, a die of 552 x 253 um and 139,656 um2).

## Building and testing

The test command, which CI runs, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks at both levels, the partition's flow through global placement with its
checks, equivalence of that netlist with the RTL, the early constraint checks
of both levels, and the floorplan and scan check.

`make signoff` rebuilds both levels from a clean checkout to GDS, runs the
sign-off command whole on the partition and then on the top, and runs flat
timing, the PLL check and the project's own checks. On a machine with 15 cores
and 47 GB it takes about 20 minutes, as measured step by step on the runs of
bank_signoff_01 and top_signoff_01: 35 s for the partition's layout and views,
5 minutes for its sign-off, 1 minute for the top's layout, 12 minutes for its
sign-off and under a minute for the rest.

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

Runs that decided something are recorded in `runs/`, with the table of runs in
`runs/runs.rst`.
