Release 1.2
===========

Release 1.2 adds the register ``STREAM_STALLS`` (0x01C, ``clk``), which counts
the beats that the macro refused on each stream, and an antenna diode on
``hclk``. Both are an ECO on release 1.1's routed top. The tiles, the SRAMs,
the pins and the outline did not move, and release 1.1 still rebuilds from
the same files.

The patch
---------

``eco/rtl.patch`` adds the two saturating 16-bit counters and their read and
clear to ``tcpa_regs``, the address 0x01C to the slave's decode of core
registers, and the two stall terms in ``tcpa_top``. ``eco/model.patch`` adds
the register to the reference model and a selftest case, and ``eco/tb.patch``
adds the directed checks to the stalls, ahb, reset_core and reset_ahb runs of
the testbench, which keeps its twelve runs. ``make eco-source`` applies the
three patches to a copy under ``build/eco/source``. The released sources are
not changed.

Estimate
--------

The patched top was synthesised with the released top's settings
(``make eco-synth``) and compared with the released synthesis by
``flow/eco/patch.py``, which proves in yosys which registers' next states
differ.

.. code-block:: none

   eco: estimate: synthesis 18088 cells released, 18337 patched; 32 new and 36 changed registers, 1004 cells in their cones, 1036 cells to add at most

The 36 changed registers are ``u_regs.ack_rdata[31:0]`` (the read
multiplexer) and ``u_ahb.state[3:1]`` and ``u_ahb.hresp`` (0x01C is no longer
an immediate error). The synthesis grows by 249 cells, but an ECO cannot
re-optimise the released logic, so the estimate of the cells to add is the
whole fan-in cones of the 68 registers in the patched synthesis plus the 32
new flops: 1,036. The goal in ``signoff/tcpa_top_eco.toml`` allows twice that.

How the patch is made
---------------------

``patch.py`` copies each changed register's cone from the resynthesised
netlist into the released database, gate by gate from the register back, and
stops where a released net carries the same function. Candidates are found
by random simulation over 65,536 patterns, and every reuse is then proved in
yosys, because a net that differs only on a rare input (the decode of 0x01C
is one input in 2^16) agrees with the wrong net on every random pattern. In
the release run the first attempt reused 300 released nets, of which 59
differed and were banned. The second banned 11 more. In the third, the 15
``result_stalls`` registers were rebuilt from their registers and ports
alone, and the fourth attempt proved every register of the patched database
equal to the resynthesised netlist. Gates that drove only the replaced cones
were then removed.

A new load within 50 um of a released driver joins its net while the net has
room under the fanout limit of 8. A farther load gets a ``buf_4`` tap beside
the released driver, which then drives the new loads within 400 um of it, so
a released gate never sees a long new wire. The taps of one net form a tree:
the first hangs on the net, and a later one on the shallowest tap that still
drives a new gate, which hands that gate to it. A full released net with no
tap yet hands one load to its first tap, a new gate where it has one; 12
released loads were moved behind a tap in this way. New cells start at the
mean of the cells they connect to, leaving out the nets that a tap drives.

New flops are ``sg13g2_sdfrbpq_1`` with their RTL names, on leaves of the
released ``clk`` tree that had room under the fanout limit, and on released
scan-enable nets with room. They join chain 6 (the ``clk`` flops outside the
tiles) between ``u_lane1.u_address_generator.inner[1]`` and
``row_address[1]``, the two released flops nearest to them, so the chain gets
no new port and keeps one clock: 2,940 flops before, 2,972 after.

The patch is written as odb commands (``build/eco/patch/edits.tcl``) and
built in four stages on release 1.1's final database:

- ``eco-route`` (``flow/eco/eco_route.tcl``) rebuilds the global routes of
  the released wires, applies the edits, places the new cells with every
  released cell locked, repairs the patch's setup on placement estimates to a
  margin of 0.6 ns with every released cell and untouched net held and no tap
  removed, and routes only the nets that the patch touched.
- ``eco-finish`` (``eco_finish.tcl``) gives a diode to every gate of a
  touched net within 10% of the cumulative antenna limit, and to any released
  net that the router pushed over it, in up to three rounds, and fills.
- ``eco-fix`` (``eco_fix.tcl``) extracts the routes with the kit's OpenRCX
  rules and times them with the flow's constraints. A patch gate whose
  output slews slower than 0.45 ns at the slow corner gets a ``buf_4``
  beside it, and the resizer then sizes and clones the patch alone to a
  margin of 0.7 ns. The resizer's own buffering is left out: on a routed
  database it plans from global routes, which missed pins (RSZ-0074) on
  released and patch nets alike. Only the nets whose pins changed are routed
  again, and ``eco_finish.tcl`` then gives them their diodes and fills.
- ``eco-final`` runs the flow's own final report and GDS steps on that
  database.

The layouts
-----------

Release 1.2 is the third layout. The first two are kept here for what they
showed.

First layout
~~~~~~~~~~~~

The first routed layout (at ae7d113) missed setup by 3.26 ns at the slow
corner in the functional mode, with 436 endpoints failing:

.. code-block:: none

   fail setup/func/slow_1p08V_125C: -3.2577 ns (at least 0), u_regs.u_req_sync.q$_DFF_PN1_/Q to u_regs.ack_rdata[2]$_DFFE_PP_/D; 436 of 7234 endpoints miss, by 426.5 ns in all
   fail setup/shift/slow_1p08V_125C: -2.0123 ns (at least 0), u_ahb.req_address[4]$_DFFE_PP_/Q to u_regs.ack_rdata[3]$_DFFE_PP_/D; 25 of 7226 endpoints miss, by 17.76 ns in all

The path shows the cause. ``patch.py`` had joined new loads straight to a
released net whenever it had room, however far they stood. The released
``nor2_1`` ``_15946_`` at (762, 144) um then drove new gates 400 to 560 um
away, 192 fF with a 2.4 ns slew, and its inverter behind it 127 fF. Two fixes
went into the next run. A new load more than 50 um from a released driver
now gets a buffer placed beside that driver, which then drives the new
loads, so a released gate never sees a long new wire. The resizer then sizes
and buffers the new cells against the flow's constraints, with every released
cell and every untouched net held. The same run also found that the router
had rerouted one released neighbour (``net4431``) to 333 of the Metal3 limit
of 200, so the finish stage now gives any net over the limit a diode.

Second layout
~~~~~~~~~~~~~

Built at 153f95d by ``make eco-final`` (patch, route, finish and the flow's
final report and GDS) and signed off by ``make eco-signoff`` at the same
commit:

.. code-block:: none

   eco: 32 new registers, 36 changed, 3005 unchanged; 994 cells added, 284 removed, 1438 nets touched; chain scan_out[6] 2940 to 2972 flops
   eco_route: 1487 touched nets routed again
   eco_route: 28 antenna diodes on touched nets
   fail setup/func/slow_1p08V_125C: -1.3302 ns (at least 0), u_ahb.req_address[3]$_DFFE_PP_/Q to u_regs.ack_rdata[1]$_DFFE_PP_/D; 13 of 7234 endpoints miss, by 7.907 ns in all
   fail nets_rerouted: 2277 (at most 1487)
   SIGNOFF FAIL tcpa_top_eco (not signed off): 28 passed; failed: slack, levels, goals, record

Setup still misses by 1.33 ns on 13 endpoints of the 7 ns bound between
``hclk`` and ``clk`` (``u_ahb.req_address`` to ``u_regs.ack_rdata``), in all
three modes at the slow corner. The path runs through released logic to
3.43 ns, then through seven ``buf_4`` tap buffers in a row (1.5 ns) and an
``a221oi_1`` that drives 107 fF with a 2.1 ns slew (1.75 ns). The string of
taps is a fault of ``patch.py``: when a tap buffer fills, the next one takes
the earlier tap as the load it moves, so the taps chain. The placement
estimate that the resizer used in the route stage read +0.12 ns on the same
paths. ``flow/eco/eco_fix.tcl`` repairs setup on the extracted routes (the
kit's OpenRCX rules read -0.76 ns there), but the resizer stops on the routed
database: with no global routes it crashed in ``makeBufferedNetGroute``, and
after a fresh ``global_route`` it stopped with ``RSZ-0074`` on a released net
that keeps its wires. The fix stage is therefore left out of the chain and
release 1.2 is not signed off. The next step is in ``patch.py``: a full tap
hands its own load to a new tap beside the same driver instead of chaining,
and the consumers of each tap are grouped by place.

The other misses are of the run, not of the layout. ``levels`` read a tile
report of an earlier run in this build folder that had failed, and
``record`` had no row for the ECO. Both are answered in the run below.
``nets_rerouted`` is 2,277 against the 1,487 nets whose wires the ECO
removes, because detailed routing of those nets rerouted about 790 released
neighbours. Both misses stand in ``signoff/pending``.

After the tile's sign-off was run again in this build folder (``SIGNOFF PASS
tcpa_tile: 29 passed``), ``make eco-signoff ECO_SIGNOFF_FLAGS=--record`` on
the same layout wrote the ECO's rows of ``runs/signoff.csv``:

.. code-block:: none

   OPEN  slack        48 of 51 items passed, 163 s
   OPEN  goals        8 of 9 items passed, 0 s
   SIGNOFF OPEN tcpa_top_eco (not signed off): 29 passed; open: slack, goals; not applicable: rebuilt, faults, record

No run with ``--release`` was made, since two items are open.

Third layout: release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~

The second layout missed setup by 1.33 ns on 13 crossing endpoints. Its path
ran through seven ``buf_4`` taps in a row and an ``a221oi_1`` that drove
107 fF. Three faults of ``patch.py`` made it: a full tap took the earlier tap
as the load it moved, so taps chained; each new load was counted twice toward
the fanout limit (by the net's live pins and by a tally), so taps filled at
half their room; and the starting places pulled a cone's last gate toward
its taps, so that gate, not the tap, drove the long wire. All three were
fixed (26af634). Placement estimates had read those paths +0.12 ns where
sign-off read -1.33 ns, so the route stage repairs the patch to 0.6 ns, and
the fix stage repairs it on extracted wires. The stages at 322691e:

.. code-block:: none

   eco: estimate: synthesis 18088 cells released, 18337 patched; 32 new and 36 changed registers, 1004 cells in their cones, 1036 cells to add at most
   eco: 32 new registers, 36 changed, 3005 unchanged; 971 cells added, 285 removed, 1384 nets touched; chain scan_out[6] 2940 to 2972 flops
   eco_route: 15 cells added by the resizer (56 sized; worst slack on placement estimates +0.16 ns, on a released path)
   eco_route: 7241 released nets share a routing cell and layer with the touched nets
   eco_route: 1460 touched nets routed again
   eco_route: 46 antenna diodes on touched nets
   eco_fix: worst slack on extracted wires -0.05 ns (s_axis_tvalid to u_regs.input_stalls[13], flow constraints)
   eco_fix: 57 buffers beside slow patch gates; 13 gates sized; worst slack +0.43 ns
   eco_fix: 145 nets routed again; 8772 nets within reach
   eco_route: 5 antenna diodes on touched nets

``make eco-signoff ECO_SIGNOFF_FLAGS=--record`` at the same commit on that
layout (05:42 to 05:51):

.. code-block:: none

   PASS  slack, goals, frozen, equiv, rtl, bench, gatesim, coverage, mutants, drc, lvs, antenna, ...
   setup func / shift / capture slow: +0.395 / +0.444 / +0.443 ns; worst s_axis_tvalid to u_regs.input_stalls[13]
   crossing bound (7 ns, hclk to clk): +0.444 ns, u_ahb.req_address[4] to u_regs.ack_rdata[11]
   hold fast +0.054 ns, slow +0.101 ns
   cells_added 1042 (at most 2072), cells_removed 282, cells_moved 0, cells_resized 0
   nets_rerouted 2464 (at most 8772)
   SIGNOFF PASS tcpa_top_eco: 31 passed; not applicable: rebuilt, faults, record

The fix stage's margin of 0.7 ns comes from timing sessions outside the flow
(scratch scripts, not committed) that read the same OpenRCX extraction: on
release 1.1, sign-off read the worst crossing path 0.36 ns lower than they
did, and on the second layout 0.57 ns lower. On this layout, with the sign-off
mode's constraints, sign-off read the stall counter's path from
``s_axis_tvalid`` 0.26 ns and the crossing bound 0.37 ns lower than such a
session on the fix stage's routed database.

Rerouted nets and their bound
-----------------------------

A released net is rerouted only where the detailed router meets a new wire.
The route and fix stages therefore list the nets within reach of their new
routes: every net whose wires they remove (those whose pins the patch, the
resizer or a diode changes, 1,460 + 145 + the diode nets) and every other
net whose global-route guide shares a routing cell and layer with one of
theirs. The list (``5_5_eco_fix_finish.reach``, 8,772 nets) is written into
``signoff/tcpa_top_eco.toml`` as the ``nets_rerouted`` goal by
``flow/eco/frozen_except.py``, which ``make eco-signoff`` checks against the
build. Sign-off counted 2,464 rerouted nets, of 26,890 placed cells' nets. The
bound is loose: it holds every neighbour that could be pushed, and the router
pushed about one in eight of them. The second layout's bound, the nets whose
wires the ECO removes alone, was exceeded by the router's neighbours (2,277
against 1,487).

Before and after
----------------

.. list-table:: Release 1.1 against release 1.2 (sign-off; slow corner with 5% OCV for setup, fast for hold)
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2 (322691e)
   * - setup, func / shift / capture, slow (ns)
     - +0.486 / +0.923 / +0.923
     - +0.395 / +0.444 / +0.443
   * - setup, func / shift / capture, fast (ns)
     - +2.648 / +4.824 / +4.824
     - +2.577 / +4.620 / +4.620
   * - hold, func / shift / capture, fast (ns)
     - +0.054 / +0.054 / +0.054
     - +0.054 / +0.054 / +0.054
   * - hold, func / shift / capture, slow (ns)
     - +0.101 / +0.101 / +0.101
     - +0.101 / +0.101 / +0.101
   * - worst ``hclk`` hold, func, fast (ns)
     - +0.140 (``u_ahb.req_address[7]`` to ``[6]``)
     - +0.148 (the same path)
   * - mean ``hclk`` arrival, slow / fast (ns)
     - 1.165 / 0.473
     - 1.234 / 0.500
   * - mean ``clk`` arrival, slow (ns); skew at port registers (ns)
     - 3.211; 0.175
     - 3.225; 0.175
   * - workload power, typical (mW)
     - 103.54
     - 103.96
   * - static IR drop at the top (sign-off)
     - 0.160%
     - 0.161%
   * - registers; logic cells; placed cells (top)
     - 3,041; 16,181; 26,081
     - 3,073; 16,398; 26,890
   * - cell area (um2); utilisation
     - 404,432; 77.0%
     - 415,969; 77.2%
   * - wire length (um); vias
     - 1,948,947; 168,187
     - 2,135,291; 179,179
   * - scan chains (flops)
     - 6 x 2,553, 2,940, 89
     - 6 x 2,553, 2,972, 89
   * - DRC (main decks), LVS, antenna, equivalence, frozen
     - 0, clean, 0, proved, not applicable
     - 0, clean, 0, proved, 0 changes outside the listed cells
   * - coverage, lines / branches; mutants all / control
     - 99.2% / 98.6%; 28 of 30 / 19 of 20
     - 99.2% / 98.7%; 28 of 30 / 19 of 20
   * - cells added / removed / moved / resized; nets rerouted
     - not applicable
     - 1,042 / 282 / 0 / 0 (estimate 1,036, goal 2,072); 2,464 (bound 8,772)

The ``hclk`` diode and the rerouted ``hclk`` pin net move the mean ``hclk``
arrival by +69 ps at slow and +27 ps at fast. The worst hold at fast is
unchanged at +0.054 ns, on a ``clk`` path, and the worst ``hclk`` hold rose
from +0.140 to +0.148 ns. The worst setup is now the stall counter's path
from ``s_axis_tvalid``, at its 3.0 ns input budget. Release 1.1's worst,
``s_axis_tvalid`` to ``u_input_writer.data_q[39]`` (+0.486 ns), reads
+0.585 ns in release 1.2.

.. figure:: eco_area.png

   The ECO area (``make eco-picture``): new and resized cells in green over
   the released layout, around the register block at the foot of the spine.

Checks on the ECO layout
------------------------

Each was run on the release 1.2 layout (322691e) in the main build, by the
``make eco-checks`` groups one at a time (their logs under
``build/eco_checks/logs``), beside release 1.1's figure.

.. list-table::
   :header-rows: 1

   * - check
     - release 1.1
     - release 1.2
   * - scan shift (``make eco-scan-shift``)
     - 10 chains, 0 mismatches; top 6 x 2,553, 2,940, 89
     - 18,379 flops on 8 chains of the top, 6 x 2,553, 2,972, 89, 0 mismatches. Chain 6 (``scan_in[6]`` to ``scan_out[6]``, the ``clk`` flops outside the tiles) took the 32 new flops, between ``u_lane1.u_address_generator.inner[1]`` and ``row_address[1]``: 2,940 to 2,972
   * - four-state simulation of the netlist (``make eco-four-state``)
     - 0 unknown control values
     - 0 unknown control values, 0 AHB errors; the bad netlist (reset of ``m_axis_tvalid`` tied off) caught
   * - probe on the netlist (``make eco-bench-probe``)
     - 6 idle and 6 busy PEs, buffer path 4 4 4, 0 errors
     - the same, 0 errors; the bad tile netlist caught
   * - stricter antenna deck (``make eco-antenna-strict``)
     - 0 markers in 31 rules
     - 0 markers in 31 rules
   * - flat timing over both levels (``make eco-flat-timing``)
     - setup +0.318 ns (inside tiles +0.419, tile to tile +1.195, tile and spine +0.910, inside the top +0.318); hold +0.054 ns fast
     - setup +0.237 ns (inside tiles +0.419, tile to tile +1.195, tile and spine +0.903, inside the top +0.237); hold +0.054 ns fast, +0.101 ns slow; PASS
   * - clock arrival over both levels (same target)
     - tiles within 0.160 ns, top registers 0.193 ns early, SRAMs 0.601 to 0.727 ns ahead
     - tiles within 0.160 ns (ports 0.164), top registers 0.182 ns early, SRAMs 0.602 to 0.728 ns ahead; PASS
   * - tile boundary in the top's sign-off (same target, 13 sessions)
     - every tile pin -67.9 to +17.4 ps against flat timing
     - every tile pin -67.9 to +17.4 ps, func, shift and capture at slow and fast; PASS; the bad view caught
   * - hand-off folder of the ECO macro (``make eco-handoff``: ``handoff-sdc``, ``handoff``, ``handoff-check``, ``handoff-lef-antenna``)
     - written and checked (release 1.1 record)
     - written into ``build/eco_checks/handoff``: GDS, LEF with antenna figures, Liberty slow, typical and fast and the shift views, netlist, SPEF of each corner, SDCs by mode and corner, pin order, manifest; ``sha256sum -c MANIFEST`` passes; the views within +10 / -100 ps of sign-off in every port group, func and shift, slow and fast; every pin's LEF figures read back; every bad input caught
   * - pin order (``make eco-pin-order``)
     - 242 pins in order
     - 242 pins, west to east as expected
   * - workload and idle power (sign-off; ``power-idle`` in ``make eco-power``)
     - 103.54 mW; a tile with both PEs inactive 1.37 mW
     - 103.96 mW (clock 17.16 mW); idle kernel: the tile with both PEs inactive 1.37 mW, the busy one 12.39 mW (the tiles are unchanged, and so is the idle run)
   * - static IR drop per rail, tile plus top (``ir-split``)
     - VDD 0.028% + 0.160% = 0.188%, VSS 0.038% + 0.152% = 0.190%
     - VDD 0.028% + 0.161% = 0.189%, VSS 0.038% + 0.153% = 0.191%; PASS (shares 1% and 2%, sum 3%)
   * - electromigration (``em-check``)
     - worst 0.850 of the DC limit (VSS, Metal4, a tile pin shape at minimum width)
     - worst 0.8495 (the same shape); the tile's Metal4 straps 0.126 (tile feed) and 0.025 (top feed), as the tile is unchanged; PASS, every bad input caught
   * - capture simulation of the ECO netlist (``make eco-capture``: ``tb/capture/capture.py --rtl build/eco/source/rtl``, 100 random and 29 directed patterns, 6 jobs)
     - tile 2,551 and top 18,347 flops, 100 random patterns each, 0 mismatches (release 1.1 record)
     - PASS on the release 1.2 netlist against the patched RTL: 18,379 scan flops on 8 chains, 100 random and 29 directed patterns, 2,370,891 bits compared, 0 mismatches, 0 unknown, 0 unmapped flops (the 32 new flops compared); 10,299 of 18,377 register bits took a new value in the random patterns and 17,839 with the directed ones; 13,489 s (05:42 to 09:23 on 23 December, at 389508a's scripts); no fault coverage (no ATPG tool)
   * - ``make eco-drc-full-top`` (the kit's extra decks, 6 cores)
     - 0 violations in 862 rules, 6,584 s on 8 cores
     - PASS, 0 violations in 862 rules (main and extra decks), 5,217 s on 6 cores; the tile and SRAMs black boxes, density not checked (run record "The top's DRC with the kit's extra rule decks")
   * - the patched RTL in CI (``make eco-function``)
     - not applicable
     - lock, design, bench, coverage and mutants pass

``capture.py`` now takes the RTL to compare with (``--rtl``). On the second
layout's netlist a one-pattern run against the patched RTL mapped all 18,379
scan flops (0 unmapped, 0 mismatches); the first layout's run against the
released RTL had left the 32 new flops unmapped. A folder with no RTL fails
(``capture: no tcpa_pkg.sv in /tmp/none``).

How the main build was made
---------------------------

The layout above was built in the main build folder, in steps, while the
scripts changed: the patch, route and finish stages with the scripts of
26af634, the fix stage with those of 06a96f3, and the finish after it, the
final steps and the sign-off at 322691e, whose only change to the stages is
the naming of a later finish's diodes (the first finish names its diodes as
before). After that change the finish stage's content stamp was
written again by hand, not by a run, and the finish after the fix was run by
hand with the recipe's command. The clean clone below ran every stage from
the committed files, and every ECO stage database of it is byte for byte the
main build's: ``5_2_eco_route.odb``, ``5_3_eco_finish.odb``,
``5_4_eco_fix.odb``, ``5_5_eco_fix_finish.odb`` and ``6_final.odb``, the
final netlist and the reach lists. The two GDS files differ only in their
time stamps: KLayout's ``strmcmp`` finds no difference between them.

Clean clone
-----------

The clone at ``/var/cache/tcpa/release12`` was made of 2cd1129 with an empty
build folder and built the base from 22:41 to 23:56 on 22 December:
``tile-final``, ``signoff-tile`` beside ``top-final``, and
``tile-views-final``. Every stage database of both levels equals release
1.1's (the hashes in the release 1.1 record), and the tile's sign-off gave
``SIGNOFF PASS tcpa_tile: 28 passed``. The clone was then fast-forwarded, and
make found the base stages unchanged each time, since their inputs are
stamped by content: to 879bb38 for ``make eco-finish`` (patch and route; its
finish was stopped for the diode-name fix), to 322691e for ``make eco-fix``
(finish, fix and the finish after it) and to afd0611 for ``make
eco-signoff ECO_SIGNOFF_FLAGS=--release`` (the final steps and the release
sign-off, which compares the record written by the main build's run).

The release sign-off in the clone ran from 07:56 to 08:14 on 23 December
(final steps and sign-off at ``-j 8``, beside other runs):

.. code-block:: none

   afd0611 Record the ECO's sign-off: SIGNOFF PASS with setup +0.395 ns at slow, and drop the pending rows
   frozen_except: 314 names and a bound of 8772 rerouted nets agree with the patch
   PASS  slack        51 of 51 items passed
   PASS  goals        9 of 9 items passed
   PASS  record       22 of 22 items passed
   PASS  drc          3 of 3 items passed, 880 s
   SIGNOFF PASS tcpa_top_eco: 31 passed; not applicable: lock, rebuilt, faults

Its figures equal the main build's run (setup +0.395 ns, hold +0.054 ns,
1,042 cells added, 282 removed, 0 moved, 2,464 nets rerouted, 103.96 mW,
0.161% drop). ``lock`` has nothing to compare in a clone without the lock
folder and passes in CI, as in release 1.1's run. The own checks, the
extra-deck DRC and the capture simulation ran on the main build's layout,
which is the clone's byte for byte (``6_final.odb``).


Not done and weak points
------------------------

- The ``nets_rerouted`` bound (8,772) is derived from the routes' reach and
  is loose; the router pushed 2,464 nets. The second layout showed that the
  touched nets alone (1,487) are not a bound for this router.
- The patch moved 12 released loads behind tap buffers, which adds a buffer
  to those released paths. Sign-off times them; its worst released path
  reads +0.494 ns (func, slow).
- The finish stage gives a pin within 10% of the limit a further diode in each
  of its three rounds even once it has one: ``eco_cell_298/A`` and
  ``_27684_/A`` got three each, and every round costs a detailed route (the
  first finish took an hour). It was left so, since a change of the script
  would have rebuilt the finish of both builds.
- The reach rule is written twice: inline in ``eco_route.tcl`` and as a
  procedure in ``reach.tcl``, which the fix stage uses. Folding the first
  into the second changes the route stage's stamp, and was left for the next
  change of that stage.
- The fix stage's 0.7 ns margin and the route stage's 0.6 ns rest on readings
  of timing sessions outside the flow, as above.
- The ECO's bench does not compile in Icarus (whole unpacked-array assigns),
  so the four-state simulation and the probe run the released bench, which
  does not access 0x01C.
