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

The tile is **signed off**: `signoff run signoff/tcpa_tile.toml` gave
SIGNOFF PASS on the tile built by `make tile-final` (settings of 05a56ad,
recorded at 7f72710). The top is **not signed off**. Its whole run on the
layout built at de16550 leaves the misses listed in
[signoff/pending](signoff/pending), with their figures: slew and load at a few
SRAM pins, one setup path 2 ps short, and the checks named there. Flat timing
over both levels misses setup by 0.19 ns inside the top. The records of these
runs are in [runs/](runs/README.rst).

**RTL freeze** is declared at the commit that adds this line. The RTL is that
of 9f019ab, unchanged by every run since. From here an RTL change needs a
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
| top setup, routed | WNS >= 0 at slow, func and shift | -0.002 ns (1 endpoint) / +0.859 ns | de16550, top sign-off |
| top hold, routed | WNS >= 0 at fast | +0.056 ns func and shift | de16550, top sign-off |
| flat timing, both levels | WNS >= 0 | setup -0.191 ns (TNS -1.563, 25 endpoints inside the top), +0.155 ns inside tiles, +0.978 ns tile to tile, +0.782 ns tile and spine; hold +0.029 ns | de16550, `make flat-timing` |
| clock arrival over both levels | tiles within 0.2 ns, spine on their mean, SRAMs about 0.7 ns ahead | slow: tiles within 0.144 ns, spine 0.173 ns early, SRAMs 0.630 to 0.759 ns ahead; fast: SRAMs 0.282 to 0.331 ns ahead | de16550, `make clock-skew` |
| scan shift | every chain shifts | 10 chains (2 tile, 8 top), 0 mismatches | de16550, `make scan-shift` |
| DRC, LVS | no violation | tile 0 and clean; top LVS clean, DRC not finished: 7 of the 9 decks ended with 0 markers, the main rule deck and the latch-up deck were still running after an hour | 7f72710 and de16550, sign-off |
| static IR drop | 1.0% tile plus 2.0% top, 3% per rail | tile 0.038% (VSS), top 0.185% (VDD) and 0.141% (VSS), from the sign-off logs; `make ir-split` not run, since the top's report was not written | 7f72710 and de16550, sign-off |
| power | measured on the workload | 104.1 mW at typical, tiles 9.904 mW each | de16550, top sign-off |
| electromigration | within the technology LEF's DC limits | worst 0.845 of the limit (Metal4, top) | de16550, `make em-check` |
| pin order | the hub's order bit for bit, south edge | 242 pins in order | flow/check_pin_order.tcl in CI |
| channels between stacked tiles | at most 30 um | 18.9 um | check_floorplan on the top |
| coverage | 90% of lines and branches | 100% and 100% (tile level) | 7f72710, sign-off coverage |
| mutants | 26 of 30, 14 of 20 in control logic | top 28 of 30 and 19 of 20, tile 30 of 30 and 20 of 20 | de16550 and 7f72710 |

Closed: every check of the tile's sign-off, the top's function, layout and
power checks, the scan shift simulation through all ten chains, the four-state
simulation on the RTL and the final netlist, the pin order, floorplan and
electromigration checks. Open: the items in `signoff/pending` (the top's
electrical and setup misses, its unfinished DRC, flat setup inside the top and
the SRAM clock lead at the fast corner), the IR split script, which needs the
top's finished report, and a single `make signoff` from a clean checkout, which
has not been run end to end (each level was built by its make targets from
synthesis, and the sign-off runs and checks were started one by one).

## Running

The test command is `make test`; CI runs `.ci/run`, which calls it. It checks
that the committed cases equal a fresh generation by the reference model, runs
the four-state simulation, `signoff run --only lock,design,bench,mutants,coverage`
on both levels, takes the tile through detailed placement and its clock tree,
runs `signoff run --early` on the placed tile and on the top's netlist, holds
the placed tile to its floorplan and scan targets, and checks the top's written
pin order against the hub's order.

`make signoff` builds both levels to GDS (`tile-final`, `tile-views-final`,
`top-final`, `handoff`), runs `signoff run` on the tile and then the top, and
then the project's own checks (`own-checks`: floorplan, pin order, four-state,
scan shift, flat timing, clock skew, electromigration and IR split). It takes
about three hours on four cores and is not part of CI. `make handoff` collects
GDS, LEF, Liberty at slow, typical and fast, netlist, SPEF, constraints and the
pin order of both levels in `build/handoff/`. `make model` runs the Murphi
protocol models.

Tools the project needs: the `signoff` command (the project's sign-off),
OpenROAD and OpenROAD-flow-scripts (`FLOW_HOME`), Yosys with `read_slang`,
Verilator 5, Icarus Verilog, KLayout, Python 3.11 and the IHP SG13G2 kit
(`PDK_ROOT`). `make model` also needs Debian's `rumur`, which is not part of
CI.
