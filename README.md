# Aedicule-TCPA

Aedicule-TCPA is the twelve-PE tightly coupled processor array of the radar and
radio receiver accelerator, built as one hard macro on IHP SG13G2 at 135 MHz.
Six hardened two-PE tiles stand three high on each side of a crossbar spine.
Four complex baseband channels arrive on a 64-bit AXI4-Stream, are filtered by
the PEs and leave on a second 64-bit AXI4-Stream. Eight 256x32 two-port SRAMs
buffer the samples and results, and an AHB-Lite slave on the 100 MHz fabric
clock loads the PEs and sets the crossbar. The specification is
[doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst) and the review table is in
[doc/design_review.rst](doc/design_review.rst).

![routed top](runs/top_routed.png)

## Status

Both levels are **signed off**. `make signoff` on a clean clone (8309a1a,
fast-forwarded to 8d4ed5c for records and documents only while the top was
built; runs/signoff_second.rst) built both levels from synthesis to GDS and
gave SIGNOFF PASS for the tile (28 checks) and for the top (31 checks, the
record compared), and every own check passed: floorplan, pin order, four-state
on RTL and netlist, scan shift through all ten chains, the select proof, flat
timing, clock arrival, electromigration and the IR split. The top's layout in
that run is the one first built at b672e27 (every stage database's hash
equal); signoff/pending is empty. The records are in
[runs/](runs/README.rst), the last ones in
[runs/signoff_second.rst](runs/signoff_second.rst).

**RTL freeze** is declared at 76c5e75. The RTL is that of 9f019ab, unchanged
by every run since (an assertion added at b672e27 was withdrawn at 8309a1a;
runs/signoff_second.rst gives the reason). From here an RTL change needs a
reason from a report, a review or a failing test, written in its commit and in
runs/, and coverage is part of CI.

| target | specification | measured | commit, run |
|---|---|---|---|
| throughput | 12 MACs per cycle | 12.000 | 9f019ab and later, bench run workload |
| input and result streams | 1 beat per cycle each | 1.000, 1.000 | 9f019ab and later, bench run workload |
| crossbar latencies | neighbour 1, spine at most 4, buffer path at most 6 | 1 (inside and across tiles), 3, 4 | 5bb121c, bench run crossbar |
| tile size | about 16,000 cells | 15,927 logic cells, 21,901 placed | 05a56ad, tile sign-off |
| tile outline | near 1.4:1 at 58% | 852.48 x 612.36 um core (1.392), 57.8% at the floorplan | 05a56ad, check_floorplan |
| tile setup, routed | WNS >= 0 at slow, func and shift | +0.059 ns / +5.240 ns, TNS 0 | 7f72710, tile sign-off |
| tile hold, routed | WNS >= 0 at fast | +0.029 ns func and shift | 7f72710, tile sign-off |
| top setup, routed | WNS >= 0 at slow, func and shift | +0.484 ns / +0.923 ns, TNS 0 | b672e27 layout: top sign-off at 8309a1a and in make signoff at 8d4ed5c |
| top hold, routed | WNS >= 0 at fast | +0.054 ns func and shift (slow +0.100 ns) | b672e27 layout: top sign-off at 8309a1a and in make signoff at 8d4ed5c |
| top slew, load, fanout | Liberty's limits | 0 pins over | b672e27 layout: top sign-off at 8309a1a and in make signoff at 8d4ed5c |
| flat timing, both levels | WNS >= 0 | setup +0.155 ns (inside tiles), +1.001 ns tile to tile, +0.723 ns tile and spine, +0.160 ns inside the top; hold +0.030 ns at fast | b672e27 layout, `make flat-timing`, again in make signoff at 8d4ed5c |
| clock arrival over both levels | tiles within 0.2 ns, spine on their mean, SRAMs about 0.7 ns ahead | slow: tiles within 0.160 ns (ports 0.164 ns), spine 0.192 ns early, SRAMs 0.601 to 0.726 ns ahead; fast: SRAMs 0.270 to 0.320 ns ahead (not judged) | b672e27 layout, `make clock-skew`, again in make signoff at 8d4ed5c |
| scan shift | every chain shifts | 10 chains (tile 1,276 and 1,275; top 6 x 2,553, 2,940, 89), 0 mismatches | make signoff at 8d4ed5c, `scan-shift` |
| DRC, LVS | no violation | tile 0 markers and clean; top 0 markers in the main rule decks (590 rules) and clean; the kit's extra rule decks are left out at the top, as at a release | 7f72710; b672e27 layout: top sign-off at 8309a1a and in make signoff at 8d4ed5c |
| static IR drop | 1.0% tile plus 2.0% top, 3% per rail | VDD 0.028% + 0.160% = 0.188%, VSS 0.038% + 0.152% = 0.190% | make signoff at 8d4ed5c, `ir-split` |
| power | measured on the workload | 103.54 mW at typical, tiles 9.887 mW each | make signoff at 8d4ed5c, both sign-off runs |
| electromigration | within the technology LEF's DC limits | worst 0.850 of the limit (VSS, Metal4, top) | make signoff at 8d4ed5c, `em-check` |
| pin order | the hub's order bit for bit, south edge | 242 pins in order | flow/check_pin_order.tcl in CI |
| channels between stacked tiles | at most 30 um | 18.9 um | check_floorplan on the top |
| coverage | 90% of lines and branches | tile 100% and 100%; top 99.2% and 98.6% | 7f72710 and 8309a1a, sign-off coverage |
| mutants | 26 of 30, 14 of 20 in control logic | top 28 of 30 and 19 of 20, tile 30 of 30 and 20 of 20 | 8309a1a and 7f72710 |

Exceptions and choices that these figures rest on: the crossbar select
registers' paths into the crossbar have two cycles for setup, on a property
that `make select-proof` proves (doc/plan.rst, "Crossbar select"); each SRAM
pin with a far-reaching net has a buffer beside it; the flow times the stream
inputs 0.3 ns later than their budget; the SRAM clock lead is judged at the
slow corner only, where it was planned (at fast it is 0.270 to 0.320 ns); the
top's DRC runs the kit's main rule decks, and its extra decks are left out as
a release leaves them out over 10,000 cells.

Open and weak points:

- The kit's extra rule decks were run at the top only on the de16550 layout
  (`signoff run --only drc` with them on): 0 markers in 862 rules, in
  11,813 s, two decks taking over three hours on one core each. They were not
  run on the b672e27 layout.
- A stricter copy of the kit's antenna deck, which counts no diode that only a
  higher metal joins, finds one net at a cumulative ratio of 200.8 against 200
  on the b672e27 layout (three nets, up to 215, on de16550). Sign-off's antenna
  check and the kit's own deck pass.
- Flat timing reads data paths about 2% slower than the top's own run on the
  same parasitics; the cause was not traced.

## Running

The test command is `make test`; CI runs `.ci/run`, which calls it. It checks
that the committed cases equal a fresh generation by the reference model, runs
the four-state simulation, proves the crossbar select property
(`make select-proof`, SymbiYosys), runs
`signoff run --only lock,design,bench,mutants,coverage` on both levels, takes
the tile through detailed placement and its clock tree, runs
`signoff run --early` on the placed tile and on the top's netlist, holds the
placed tile to its floorplan and scan targets, and checks the top's written
pin order against the hub's order.

`make signoff` builds both levels to GDS (`tile-final`, `tile-views-final`,
`top-final`, `handoff`), runs `signoff run` on the tile while the top is
built, then on the top while the checks that read only the layout run
(`own-checks-layout`: floorplan, pin order, four-state on RTL and netlist,
scan shift, select proof), and last the checks that read sign-off's output
(`own-checks-signoff`: flat timing, clock skew, electromigration and IR
split). It took 3 hours 3 minutes on this machine (four cores for the flow,
four and eight for the two sign-off runs) and is not part of CI. `make handoff`
collects GDS, LEF, Liberty at slow, typical and fast, netlist, SPEF,
constraints and the pin order of both levels in `build/handoff/`.
`make model` runs the Murphi protocol models.

Tools the project needs: the `signoff` command (the project's sign-off),
OpenROAD and OpenROAD-flow-scripts (`FLOW_HOME`), Yosys with `read_slang`,
Verilator 5, Icarus Verilog, SymbiYosys with Yices, KLayout, Python 3.11 and
the IHP SG13G2 kit (`PDK_ROOT`). `make model` also needs Debian's `rumur`,
which is not part of CI.
