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

The targets of the requirements and the results measured so far are given in
the following table. Each result names the run that gave it (sign-off runs are
in `build/signoff/`, flow and check runs in `runs/`).

| Target | Limit | Result | Run |
|---|---|---|---|
| Clock | 1.0 GHz | met at both levels | sign-off slack, partition; flat timing |
| Partition setup, SS | WNS >= 0 | +56 ps | partition whole sign-off (slack) |
| Partition hold, FF | >= 0 | +16 ps | partition whole sign-off (slack) |
| Flat setup, func SS | >= 0 | +86.6 ps | `make flat-timing`, after the power-on gating |
| Flat hold, func FF | >= 0 | +17.6 ps | `make flat-timing` |
| Flat shift, SS and FF | >= 0 | +650 / +17.6 ps | `make flat-timing` |
| Rate | <= 4,000 cycles per 1,000 names | 3,319 | bench `test=workload` |
| Partition utilization | <= 52% | 46.2% | `bank_route_02`, utilization check |
| Channels between partitions | <= 10 um | 4.98 um | channel check |
| Spine density | <= 70% | 54.8% | spine density check |
| Scan chains | 12, <= 1,500 flops | 12, longest 1,460 | scan shift simulation |
| PLL load | 10 to 15 um, < 25 ps | 12.65 um, 14.0 ps | `make pll-check` |
| PLL reference slew | < 40 ps | 13.8 ps | `make pll-check` |
| Partition port budgets | 300 / 350 ps | -57.7 ps at 12 ports (open) | port budget check |
| Mutants | >= 85% caught | top 90% (27 of 30), partition 100% (30 of 30) | CI, signoff --only lock,design,bench,mutants |
| Partition sign-off | SIGNOFF PASS | 25 checks pass; gatesim fixed and mutants passing since, record open | partition whole run |
| Top sign-off | SIGNOFF PASS | not complete (open) | see `signoff/pending` |

## Status

The trial netlist is complete: both levels synthesize at full size, are
placed, clocked and routed to GDS on the designed floorplan at 1.0 GHz, and
every bench run passes. The partition's whole sign-off passes every check but
the run record, and mutants now pass at both levels. The top's whole sign-off has not yet completed,
and the RTL is not frozen. Every open item stands in `signoff/pending` with
its figure. The sign-off command's verdict is the only sign-off, and the
project's own checks (`make project-checks`, `make flat-timing`,
`make pll-check`) cover targets that it does not measure.

## Building and testing

The test command, which CI runs, is

    make ci

It runs the sign-off command's lock, design and bench checks at both levels,
the partition's flow through global placement with its checks, equivalence of
that netlist with the RTL, the early constraint checks of both levels, and the
floorplan and scan check. `make signoff` rebuilds both levels from a clean
checkout to GDS and runs the whole sign-off and the project's own checks.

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
