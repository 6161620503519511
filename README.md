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

**Release 1.3** is the commit that adds its row below, built from fc74f3c. It
carries release 1.2's stream stall counters (`STREAM_STALLS` at 0x01C) and
mends the AHB crossing: an AHB reset alone during a core register access had
let the next transfer, waiting in its address phase, reload the holding
registers, so the core wrote one transfer's data to another's register. The
holding registers are now loaded only at the edge where the slave raises its
request (doc/plan.rst, "AHB crossing"), and `reset_ahb` sweeps that case. The
top is built anew from this RTL. The tile's RTL and layout are release 1.1's:
every stage database of the tile equals release 1.1's. On a clone built from
an empty build folder at d0153aa and fast-forwarded to fc74f3c, whose flow
change redid the top's finish stage onward, `make signoff
SIGNOFF_FLAGS=--record` gave SIGNOFF PASS for the tile
(27 checks) and the top (29 checks) and ran every own check. With that record
committed (e0d7708), `signoff run --release` on the same build gave SIGNOFF
PASS with the release bars for the tile (28 checks) and the top (30 checks),
each with its record compared. `.ci/run` passed on a clean clone of e0d7708
with an empty HOME in 11 minutes. The record, with the comparison against
release 1.2, is [runs/release_1.3.rst](runs/release_1.3.rst).

Release 1.2 made the stall counters and an `hclk` antenna diode as an ECO on
release 1.1's routed top (runs/release_1.2.rst). Its recipe (`flow/eco.mk`,
`flow/eco_checks.mk`, `flow/eco/`, `flow/tcpa_top_eco/`, `eco/` and
`signoff/tcpa_top_eco.toml`) stays in the tree, outside the Makefile and CI.
Its patches apply to the sources before 44639dc, and it runs at 2bcec8e.
Release 1.3's top needs none of it: its RTL holds the counters, and the flow
gives every input of the top, the clocks included, a diode beside its first
load.

The figures below come from the release 1.3 run unless the row names another.
Rows that judge the tile alone come from the release 1.1 run, whose tile
layout release 1.3 keeps.

### Releases

Releases are named by their commit. Release 1.0 has no tag in the
repository.

| release | commit | what changed |
|---|---|---|
| 1.0 | d93bfbe | both levels signed off on the layouts with the antenna stage before fill (runs/release_1.0.rst) |
| 1.3 | the commit that adds this row (built from fc74f3c) | the stall counters in the RTL and the AHB holding registers loaded only as the request rises, the top built anew: setup +0.440 ns, hold +0.071 ns; the tile's layout kept (runs/release_1.3.rst) |
| 1.2 | 389508a (built from afd0611) | `STREAM_STALLS` at 0x01C and a diode on `hclk`, an ECO on release 1.1's routed top: 1,042 cells added, 282 removed, none moved; setup +0.395 ns, hold +0.054 ns (runs/release_1.2.rst) |
| 1.1 | 276dda0 (built from fe19ac9) | layouts unchanged. Timing views that carry sign-off's derates, clock slew and measured clock tree paths, checked against sign-off and flat timing. A shift view of the top's own. Antenna figures in both LEFs. A capture mode timed at both levels and a capture simulation of both netlists. A hand-off folder written afresh with a manifest. The tile's Metal4 straps covered by the EM check. The buffer path judged on every lane word. The top's DRC with the extra decks run to a verdict (runs/release_1.1.rst) |

**RTL freeze** is declared at 76c5e75. Since then the RTL has changed once,
at 44639dc, which adds the stall counters of release 1.2 and the AHB crossing
fix, each for the reason given in its commit and in runs/. Coverage is part of
CI.

| target | specification | measured | commit, run |
|---|---|---|---|
| throughput | 12 MACs per cycle | 12.000 | 9f019ab and later, bench run workload |
| input and result streams | 1 beat per cycle each | 1.000, 1.000 | 9f019ab and later, bench run workload |
| crossbar latencies | neighbour 1, spine at most 4, buffer path at most 6 | 1 (inside and across tiles), 3; buffer path at most 4 edges on every lane word of lanes 0 to 2 (256 each), timed at the SRAM pins | 5bb121c, bench run crossbar; release 1.3 build at e0d7708, `make bench-probe` on RTL and `bench-probe-netlist` on the final netlists (runs/idle_pes.rst, doc/plan.rst "Crossbar") |
| idle PEs | clocks stopped, ready held at 0 | 6 inactive PEs: 0 gated clock edges and ready low over 2,118 cycles; every busy PE's clocks toggle | e643b4d, `make bench-probe` and `bench-probe-netlist` (runs/idle_pes.rst) |
| tile size | about 16,000 cells | 15,927 logic cells, 21,903 placed | 5b42a14, tile sign-off |
| outlines | goals of the specification | tile 534,421 um2 (at most 535,000), top 5,773,340 um2 (at most 5,780,000) | 5b42a14 and release 1.3 run, sign-off goals |
| tile outline | near 1.4:1 at 58% | 852.48 x 612.36 um core (1.392), 57.8% at the floorplan | 05a56ad, check_floorplan |
| tile setup, routed | WNS >= 0 at slow, func, shift and capture | +0.059 ns / +5.239 ns / +5.239 ns, TNS 0 | release 1.1 run, tile sign-off |
| tile hold, routed | WNS >= 0 at fast | +0.029 ns func, shift and capture | release 1.1 run, tile sign-off |
| top setup, routed | WNS >= 0 at slow, func, shift and capture | +0.440 ns / +0.524 ns / +0.524 ns, TNS 0 | release 1.3 run, top sign-off |
| top hold, routed | WNS >= 0 at fast | +0.071 ns func, shift and capture (slow +0.136 ns) | release 1.3 run, top sign-off |
| top slew, load, fanout | Liberty's limits; clock slew at most 150 ps | 0 pins over; worst clock slew 135.3 ps at typical | release 1.3 run, top sign-off |
| flat timing, both levels | WNS >= 0 | setup +0.315 ns overall: +0.419 ns inside tiles, +1.200 ns tile to tile, +1.008 ns tile and spine, +0.315 ns inside the top; hold +0.058 ns at fast (+0.058 ns inside tiles) | release 1.3 run, `make flat-timing` |
| clock arrival over both levels | tiles within 0.2 ns, spine on their mean, SRAMs about 0.7 ns ahead | slow: tiles within 0.170 ns (ports 0.174 ns), spine 0.144 ns early, SRAMs 0.588 to 0.816 ns ahead; fast: SRAMs 0.262 to 0.366 ns ahead (not judged) | release 1.3 run, `make clock-skew` |
| scan shift | every chain shifts | 10 chains (tile 1,276 and 1,275; top 6 x 2,553, 2,972, 100), 0 mismatches | release 1.3 run, `scan-shift` |
| scan capture | simulated on the final netlists, at least 100 patterns per level | tile 2,551 flops and top 18,347 flops, 100 random patterns each, 0 mismatches in 255,100 and 1,834,700 bits; release 1.2 top 18,379 flops, 100 random and 29 directed patterns against the patched RTL, 0 mismatches in 2,370,891 bits; release 1.3 top 18,390 flops, 100 random patterns, 0 mismatches in 1,839,000 bits; no fault coverage (no ATPG tool) | 55d3294 on the release 1.1 layouts, `make capture-sim`; release 1.2 layout, `make eco-capture`; release 1.3 layout, `make capture-sim-top` at d54b229 (runs/scan_capture.rst, runs/release_1.3.rst) |
| timing views | at most sign-off's slack (10 ps) and at most 0.1 ns below, every port group, func and shift, slow and fast | every group and port within 0.2 ps of sign-off (66 rows) | release 1.3 run, `make handoff-check` (runs/timing_views.rst) |
| tile boundary in the top's sign-off | at most 20 ps above flat timing and 0.1 ns below, every tile pin | every tile pin -69.5 to +16.6 ps, func, shift and capture at slow and fast | release 1.3 run, `make boundary-check` (runs/timing_views.rst) |
| DRC, LVS | no violation | tile 0 markers (main and extra decks) and clean; top 0 markers in the main rule decks (590 rules) and clean; top with the kit's extra decks 0 violations in 862 rules | release 1.1 run (tile) and release 1.3 run (top), sign-off; `make drc-full-top` on 8 cores at 1cd0edd, 6,584 s; release 1.3 0 violations in 862 rules, `make drc-full-top` on 5 cores, 3,734 s (runs/drc_full_top.rst) |
| antenna | the kit's rules | sign-off's check 0 nets at both levels; the stricter deck 0 markers on both GDS; both LEFs carry the antenna figures of every signal pin, the top's smallest headroom 38,757 (`scan_in[7]`) with every input, `clk` and `hclk` included, behind a diode | release 1.3 run, sign-off, `make antenna-strict` and `make handoff-lef-antenna` (runs/lef_antenna.rst) |
| static IR drop | 1.0% tile plus 2.0% top, 3% per rail | VDD 0.028% + 0.147% = 0.175%, VSS 0.038% + 0.157% = 0.195% | release 1.3 run, `ir-split` |
| power | measured on the workload | 103.88 mW at typical, tiles 9.887 mW each; in the idle kernel a tile with both PEs inactive 1.37 mW | release 1.3 run, both sign-off runs and `make power-idle` |
| electromigration | within the technology LEF's DC limits | worst 0.862 of the limit (VSS, Metal4, top, a tile pin shape held to minimum width); tile Metal4 straps solved on the tile's layout 0.126 (tile feed) and 0.025 (top feed) | release 1.3 run (top) and release 1.1 run (tile straps), `em-check` (runs/em_straps.rst) |
| pin order | the hub's order bit for bit, south edge | 242 pins in order, written as a table | flow/check_pin_order.tcl in CI |
| channels between stacked tiles | at most 30 um | 18.9 um | check_floorplan on the top |
| coverage | 90% of lines and branches | tile 100% and 100%; top 99.2% and 98.7% | release 1.1 run (tile) and release 1.3 run (top), sign-off coverage |
| mutants | 26 of 30, 14 of 20 in control logic | top 28 of 30 and 19 of 20, tile 30 of 30 and 20 of 20; the three top survivors answered by `make bench-probe` (18) and `make mutant-proofs` (16, 108) | 5b42a14 and release 1.3 run |

Exceptions and choices that these figures rest on: the crossbar select
registers' paths into the crossbar have two cycles for setup, on a property
that `make select-proof` proves (doc/plan.rst, "Crossbar select"); each SRAM
pin with a far-reaching net has a buffer beside it; gate pins within 10% of
the cumulative antenna limit get a diode before fill; the flow times the
stream inputs 0.3 ns later than their budget; the SRAM clock lead is judged
at the slow corner only, where it was planned; the top's sign-off runs the
kit's main rule decks, as a release does over 10,000 cells, and its extra
decks run by `make drc-full-top`.

The hierarchy's setup margin for hand-off is the flat figure: +0.419 ns
register to register inside the tiles and +0.315 ns over the whole array
(runs/flat_vs_top.rst). The tile's own +0.059 ns is its port budget toward a
neighbour, and those paths read +1.200 ns flat. The top's +0.440 ns is timed
with the tile's views, which read every path across a tile boundary within
20 ps above and 0.1 ns below flat timing.

Open and weak points:

- Release 1.3's capture simulation ran 100 random patterns on the top
  without the 29 directed ones, to finish in the time at hand.
- The worst clock slew at typical is 135.3 ps of 150, at `u_rst_ahb.sync_q`,
  794 um from the last `hclk` buffer. The clock leaf step moves registers only
  off branch nets, and the `hclk` tree's last level drives registers alone.
- The top's views are exact behind `sg13g2_buf_4` and into 20 fF, the
  specification's port driver and load. Other drivers and loads read the
  tables' slopes, timed from ideal ramps (runs/timing_views.rst).
- Mutants 16, 18 and 108 of the top still survive sign-off's own mutant run,
  which judges the bench at the ports. Mutant 18 is caught by the probe
  testbench, and 16 and 108 are proved equivalent at the outputs of their
  scopes (108 under an assumption that `run_after_clear` proves of the
  register block). The mutant bars pass without them.
- Flat timing and sign-off read the flow's platform copy of the standard-cell
  Liberty. The kit's later revision gives input pins a capacitance range and
  times every data path 2 to 4.5% slower; with it, flat timing read +0.155 ns
  inside the tiles on the previous layout (runs/flat_vs_top.rst).
- The top's registers lead the tiles' mean clock arrival by 0.144 ns at slow,
  against the script's 0.2 ns.
- The capture simulation uses random patterns. No ATPG tool is installed, so
  there are no test patterns and no fault coverage is given.
- The tile's views keep VDD and VSS as plain pins, because the top's sign-off
  reads them; the top's views give them as power pins. No chip-level run has
  joined the supply straps.
- The top's EM figure of 0.862 is a tile pin shape that the top's run holds
  to the layer's minimum width; the straps solved on the tile's own layout
  reach 0.126. The current that the top's grid passes across a tile's straps
  is not solved.
- Lane 3 feeds no PE FIFO in the idle kernel, so its buffer path is not
  judged. The array's power in the idle kernel was not measured as a whole,
  since the top's power run counts each tile with its own sign-off figure.

## Hand-off

`make handoff` removes `build/handoff/` and writes it again for both levels:
the GDS, the final netlist, sign-off's SPEF of each extraction corner, the
SDCs that sign-off reads (under `signoff/`), the LEF with the antenna figures
of its signal pins (checked by `make handoff-lef-antenna`), Liberty at slow,
typical and fast, and SDCs with every budget as a plain number, one for each
mode and corner. The top's pin order is a table (`pin_order.txt`: index, pin,
direction, edge, x, layer).

`flow/handoff/write_sdc.tcl` writes the plain SDCs from the final database
into `build/handoff_sdc/` for the modes `func`, `shift` and `capture`; capture
reads the shift SDC with `TCPA_SCAN_CAPTURE=1`, as sign-off does. The final
database must time alike to 1 ps under a plain SDC and the one it came from.
The tile's Liberty serves every mode. The top has two views per corner:
`tcpa_top_<corner>.lib` goes with the `func` SDCs, and
`tcpa_top_shift_<corner>.lib` with the `shift` and `capture` SDCs.

`MANIFEST` gives the commit the folder was made at, says when the working tree
had uncommitted changes, and lists the SHA-256 of every file in the format of
`sha256sum`, so `sha256sum -c MANIFEST` in the folder checks it, as `make
handoff` does after writing.

The views come from `flow/lib/block_model.tcl` and `flow/lib/block_model.py`,
which time every port in OpenSTA with sign-off's extraction and derates
(runs/timing_views.rst). `make handoff-check` times the top's slow and fast
views of both modes in a chip wrapper under the hand-off SDCs and compares
every port group with sign-off, and `make boundary-check` compares every tile
pin in the top's sign-off netlist with flat timing. The integration notes are
[doc/integration.rst](doc/integration.rst).

## Running

The test command is `make test`; CI runs `.ci/run`, which calls it. It checks
that the committed cases equal a fresh generation by the reference model, runs
the four-state simulation, proves the crossbar select property
(`make select-proof`) and the two mutants' equivalence (`make mutant-proofs`,
both SymbiYosys), runs the probe testbench on the RTL (`make bench-probe`),
runs `signoff run --only lock,design,bench,mutants,coverage` on both levels,
takes the tile through detailed placement and its clock tree, runs
`signoff run --early` on the placed tile and on the top's netlist, holds the
placed tile to its floorplan and scan targets, and checks the top's pin order
against the hub's order.

`make signoff` builds the tile to GDS (`tile-final`), runs `signoff run` on
the tile while the top is built (`top-final`), writes the tile's views from
the tile's sign-off extraction (`tile-views-final`), then runs `signoff run`
on the top while the checks that read only the layout run
(`own-checks-layout`: floorplan, pin order, four-state on RTL and netlist,
scan shift, select and mutant proofs, the probe on RTL and netlists, the
stricter antenna deck, placed cells by class), and last the checks that read
sign-off's output (`own-checks-signoff`: flat timing, clock skew, the tile
boundary, electromigration, IR split, the hand-off with the top's views, its
view check and the LEF antenna data, idle power).
`SIGNOFF_FLAGS=--release` gives sign-off's release bars and `--record`
rewrites runs/signoff.csv. It is not part of CI.

Release 1.3 is built by `make signoff`. The top's finish stage moves registers
far out on the clock tree's branch nets to a leaf buffer
(`flow/lib/top_clock_leaves.tcl`) before the antenna diodes. Two checks run outside it,
on the same build, because of their length: `make drc-full-top` runs the
top's DRC with the kit's extra rule decks (1 hour 50 minutes on 8 cores), and
`make capture-sim` simulates scan capture on both final netlists. `make
model` runs the Murphi protocol models.

Tools the project needs: the `signoff` command (the project's sign-off),
OpenROAD and OpenROAD-flow-scripts (`FLOW_HOME`), Yosys with `read_slang`,
Verilator 5, Icarus Verilog, SymbiYosys with Yices, KLayout, Python 3.11 and
the IHP SG13G2 kit (`PDK_ROOT`). `make model` also needs Debian's `rumur`,
which is not part of CI.
