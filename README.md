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

![placed top](runs/top_placed.png)

## Status

The design is **not signed off**. RTL, reference model, testbench, constraints
and the flow through placement and the top's global route exist at both levels,
and the tile has been taken through its clock tree and detailed routing to a
first GDS. The top's clock tree and routing, the hand-off views and a whole
`signoff run` have not been done. Layout figures are estimates with ideal clocks
and placement parasitics (see [runs/README.rst](runs/README.rst)).

| target | specification | measured | commit, run |
|---|---|---|---|
| throughput | 12 MACs per cycle | 12.000 | 5bb121c, bench run workload |
| input stream | 1 beat per cycle | 1.000 | 5bb121c, bench run workload |
| result stream | 1 beat per cycle | 1.000 | 5bb121c, bench run workload |
| crossbar latencies | neighbour 1, spine at most 4, buffer path at most 6 | 1 (inside and across tiles), 3, 4 | 5bb121c, bench run crossbar |
| tile size | about 16,000 cells | 15,943 cells without buffers at `INSTR_DEPTH` 18 | 52bdc7a, [runs/instr_depth.rst](runs/instr_depth.rst) |
| top size without tiles | about 12,000 cells | 16,168 cells without buffers | 3ddc32c, release 1 |
| tile outline | near 1.4:1 at 58% | 852.48 x 612.36 um core, 1.392:1, 58.0% | 3ddc32c, release 1 |
| tile setup, placed | within 5% of 7.407 ns (WNS no worse than -0.37 ns) | -0.027 ns, +0.080 ns after placement repair | 3ddc32c, release 1 |
| top setup, placed | within 5% of 7.407 ns | +0.599 ns after placement repair | 3ddc32c, release 1 |
| top global route | no overflow | 0 | 3ddc32c, release 1 |
| pin order | the hub's order bit for bit, south edge | 242 pins in order | flow/check_pin_order.tcl in CI |
| tile routing | no router violation | 0, GDS written (trial, not yet a make run) | [runs/tile_route.rst](runs/tile_route.rst) |
| channels between stacked tiles | at most 30 um | 18.9 um | 3ddc32c, release 1 |
| coverage | 90% of lines and branches | 99.2% of lines, 98.6% of branches | 9f019ab, signoff coverage |
| mutants | 26 of 30, 14 of 20 in control logic | top 28 of 30 and 19 of 20, tile 30 of 30 and 20 of 20 | 9f019ab, signoff mutants |

Closed: the function checks `lock`, `design`, `bench`, `coverage` and
`mutants` at both levels, `--early` on both levels, placed timing within the 5%
target at both levels, and the top's global route. Open: everything after
placement, which a whole `signoff run` judges (clock trees, routing, GDS,
extraction, the fast corner, shift mode, power, IR drop, DRC and LVS), and the
project's own scripts that stand beside it (scan shift simulation, four-state
simulation, flat timing, skew, IR split and electromigration).

## Running

The test command is `make test`; CI runs `.ci/run`, which calls it. It checks
that the committed cases equal a fresh generation by the reference model, runs
`signoff run --only lock,design,bench,mutants` on both levels, takes the tile
through global placement, runs `signoff run --early` on the placed tile and on
the top's netlist, holds the placed tile to its floorplan and scan targets, and
checks the top's written pin order against the hub's order.
`make tile-place-repair top-place-route pictures` builds both levels through
placement and the top's global route. `make model` runs the Murphi protocol
models.

Tools the project needs: the `signoff` command (the project's sign-off),
OpenROAD and OpenROAD-flow-scripts (`FLOW_HOME`), Yosys with `read_slang`,
Verilator 5, Icarus Verilog, KLayout, Python 3.11 and the IHP SG13G2 kit
(`PDK_ROOT`). `make model` also needs Debian's `rumur`, which is not part of
CI.
