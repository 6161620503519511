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
is one input in 2^16) agrees with the wrong net on every random pattern. The
first attempt reused 321 released nets, of which 63 differed and were banned.
The second banned 15 more. In the third, the 15 ``result_stalls`` registers
were rebuilt from their registers and ports alone, and the fourth attempt
proved every register of the patched database equal to the resynthesised
netlist. Gates that drove only the replaced cones were then removed.

New flops are ``sg13g2_sdfrbpq_1`` with their RTL names, on leaves of the
released ``clk`` tree that had room under the fanout limit of 8, and on
released scan-enable nets with room. They join chain 6 (the ``clk`` flops
outside the tiles) between the two released flops nearest to them, so the
chain gets no new port and keeps one clock. A released net that would exceed
the fanout limit hands a load to a new buffer.

The patch is written as odb commands (``build/eco/patch/edits.tcl``).
``flow/eco/eco_route.tcl`` loads release 1.1's final database, rebuilds the
global routes, applies the edits, places the new cells with every released
cell locked, sizes and buffers the new cells with the resizer (released cells
and untouched nets held), routes only the nets that the patch touched and
writes ``5_2_eco_route.odb``. ``eco_finish.tcl`` adds antenna diodes and
fill, and the flow's own final report and GDS steps finish the database.

First layout
------------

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
-------------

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

Before and after
----------------

.. list-table:: Release 1.1 against the release 1.2 layout (slow corner with 5% OCV for setup, fast for hold)
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2 (153f95d)
   * - setup, func / shift / capture, slow (ns)
     - +0.486 / +0.923 / +0.923
     - -1.330 / -1.330 / -1.330 (13 crossing endpoints)
   * - setup, func, fast (ns)
     - +2.648
     - +2.539
   * - hold, func / shift / capture, fast (ns)
     - +0.054 / +0.054 / +0.054
     - +0.054 / +0.054 / +0.054
   * - hold, func, slow (ns)
     - +0.101
     - +0.101
   * - mean ``hclk`` arrival, slow / fast (ns)
     - 1.165 / 0.473
     - 1.214 / 0.491
   * - mean ``clk`` arrival, slow (ns); skew at port registers (ns)
     - 3.211; 0.175
     - 3.224; 0.175
   * - workload power, typical (mW)
     - 103.54
     - 103.94
   * - static IR drop at the top (sign-off)
     - 0.160%
     - 0.161%
   * - registers; logic cells; placed cells (top)
     - 3,041; 16,181; 26,081
     - 3,073; 16,398; 26,821
   * - cell area (um2); utilisation
     - 404,432; 77.0%
     - 414,820; 77.2%
   * - wire length (um); vias
     - 1,948,947; 168,187
     - 2,050,300; 177,080
   * - scan chains (flops)
     - 6 x 2,553, 2,940, 89
     - 6 x 2,553, 2,972, 89
   * - ``hclk`` antenna headroom from the LEF figures (Metal4)
     - -69.5 against 200, no diode
     - 40,037 against 40,308, diode with 2.015 um2 of diffusion
   * - DRC (main decks), LVS, antenna, equivalence, frozen
     - 0, clean, 0, proved, not applicable
     - 0, clean, 0, proved, 0 changes outside the listed cells
   * - coverage, lines / branches; mutants all / control
     - 99.2% / 98.6%; 28 of 30 / 19 of 20
     - 99.2% / 98.7%; 28 of 30 / 19 of 20
   * - cells added / removed / moved / resized
     - not applicable
     - 995 / 281 / 0 / 0 (estimate 1,036, goal 2,072)

The ``hclk`` diode moves the mean ``hclk`` arrival by +49 ps at slow and
+18 ps at fast. Hold at fast is unchanged at +0.054 ns, on a ``clk`` path. The
LEF headroom comes from ``flow/handoff/lef_antenna.py`` on the ECO database
with release 1.1's top abstract (the pins are unchanged): 242 pins annotated,
240 of them with diffusion (239 before), and ``clk`` still has the smallest
headroom, 50.78.

Checks on the ECO layout
------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift (``make eco-scan-shift``)
     - the first layout (ae7d113): 18,379 flops, 6 x 2,553, 2,972 (chain 6, which took the 32 new flops between ``u_lane1.u_address_generator.inner[1]`` and ``row_address[1]``), 89, 0 mismatches. Not run on the second layout, whose patch places the flops at the same point of the chain.
   * - four-state and probe on the netlist, stricter antenna deck
     - the first layout: 0 unknown control outputs; probe 0 errors; 0 markers in 31 rules. Not run on the second.
   * - capture simulation (``tb/capture/capture.py``, 100 random and 29 directed patterns, 7 jobs, 10,611 s)
     - FAIL on the patched netlist of the first layout: 2,366,763 bits compared, 0 mismatches, 0 unknown, but 32 unmapped flops. The script maps netlist flops to the released RTL, which has no stall counters, so the new flops were not compared. 10,152 of 18,345 register bits took a new value in the random patterns and 17,806 with the directed ones.
   * - flat timing, clock skew, tile boundary, EM, IR split, hand-off folder and its checks, idle power
     - not run on the ECO: ``make eco-checks`` waits for a sign-off report of the final layout. The targets were run on release 1.1's outputs through ``ECO_CHECKS_OF=released`` and gave release 1.1's figures.
   * - ``make eco-drc-full-top`` (extra decks)
     - not run: the layout was not final in time for a two-hour run
   * - the patched RTL in CI (``make eco-function``)
     - lock, design, bench, coverage and mutants pass

Clean clone
-----------

A clone of 2cd1129 with an empty build folder (``/var/cache/tcpa/release12``)
built the base from 22:41 to 23:56: ``tile-final``, ``signoff-tile`` beside
``top-final``, and ``tile-views-final``. Every stage database of both levels
equals release 1.1's (the hashes in the release 1.1 record), and the tile's
sign-off gave ``SIGNOFF PASS tcpa_tile: 28 passed``. The clone was then
fast-forwarded to cd0c593 and to 153f95d, whose base stages make found
unchanged, and its ECO stages were started. They were stopped before the end
of routing, because the layout at those commits misses setup, so the ECO's
clean-clone run was not completed.

Not done
--------

- Release 1.2 is not signed off: setup at the crossing bound and the
  rerouted-net goal, as above.
- The capture simulation did not compare the 32 new flops, and ran on the
  first layout's netlist.
- The extra-deck DRC, flat timing, the boundary check, EM, IR split, idle
  power and the hand-off folder of the ECO macro were not run on it.
- The ECO's clean-clone run stopped before its sign-off.

