Release 1.3
===========

Release 1.3 mends the AHB crossing and carries release 1.2's stream stall
counters in the RTL. The top is built anew from that RTL by the released flow.
The tile's RTL and scripts did not change, and every stage database of the
tile equals release 1.1's (``6_final.odb`` c35f54764254212a).

The fault
---------

An AHB reset alone during a core register access made the core write a
register that no transfer addressed. ``tcpa_ahb_slave`` loaded ``req_address``
and ``req_write`` at every ``hclk`` edge in ``STATE_IDLE`` with a transfer on
the bus, in reset too. While a core access has wait states, the master's next
transfer waits in its address phase. ``hresetn`` drops ``req`` at once, but a
request already in the core's synchronizer is carried out up to three ``clk``
edges after ``req`` rose, and ``ahb_hreadyout`` goes to 1 in reset, so the bus
completes the waiting address phase first. The core then wrote the cut
write's data (``PE_MASK``, 0x63A) to the waiting transfer's register
(``XBAR_SEL0``). A cut read was carried out as a write of older data, and with
the array running a waiting write of 1 to ``CTRL`` took the cut write's bit 0
and stopped it.

The fix (44639dc) keeps the address phase in ``phase_address`` and
``phase_write`` on the ``hclk`` side and loads ``req_address``, ``req_write``
and ``req_wdata`` only at the edge where ``req`` rises, which happens only out
of reset and with the synchronized ``ack`` at 0. The write data is taken from
the bus at that edge, since the transfer is then in its data phase with wait
states. The released slave raises its first request at the fifth ``hclk``
edge after ``hresetn`` rises at the earliest, so a cut request has read its
own values long before. Eleven ``hclk`` flops are added (scan chain 7 grows
from 89 to 100).

The other values that cross were read for the same fault. ``ack_rdata`` and
``ack_error`` are loaded only on an access, which needs a new rising ``req``,
and a core reset holds the synchronizer at 1, so they cannot change under the
``hclk`` side. ``core_up`` and the three synchronized handshake bits are
single bits through two flops.

The test
--------

``reset_ahb`` (53b712f and 39cc5f2) sweeps ``hresetn`` alone from 4.9 ns
before to 28.1 ns after ``req`` rises, in 0.5 ns steps, with W1 a ``PE_MASK``
write and a ``PE_MASK`` read and W2 a write waiting in its address phase, to
``XBAR_SEL0`` with the array stopped and to ``CTRL`` with it running: 268
cases, with a master that is not reset with the slave. On the RTL before
44639dc it fails (Verilator, seeds 1, 2 and 7):

.. code-block:: none

   BENCH FAIL XBAR_SEL0 is 000000f0 after an ahb reset 0.6 ns from req of a PE_MASK read, with a XBAR_SEL0 write waiting and the array stopped, expected a5f4a1f0

With the stop at the first failure removed, 19, 21, 17 and 24 of the 67
delays failed in the four variants. On the fixed RTL it passes with seeds 1,
2, 7 and 123, and sign-off's bench passes 16 of 16.

Why a new run and not an ECO
----------------------------

The release 1.2 database was not on the build machine, and its ECO chain
(release 1.1's build, then the patch, route, finish and fix stages) takes
longer than the flow from RTL. Folding the three patches of release 1.2 into
``rtl/``, ``model/`` and ``tb/`` and building the top anew gives one flow for
the whole design again. The ECO recipe stays in the tree outside the Makefile
and CI and runs at 2bcec8e, since its patches apply only to the sources before
44639dc. The top's flow now puts a diode beside the first load of every input
pin, the clocks included, which gives ``hclk`` the diode that release 1.2's
ECO patch added.

The runs
--------

The first layout (d0153aa) was built in the working build folder. Its
sign-off failed two items:

.. code-block:: none

   FAIL  clocks       21 of 24 items passed
         fail slew/func/typ_1p20V_25C: 168.1 ps (at most 150), u_lane2.word[0][1]$_DFFE_PP_/CLK; 1 of 3084 pins over
   FAIL  record       21 of 22 items passed
         fail excepted_endpoints: 4366, recorded as 4176 (within 0.02)

The record held release 1.1's figures, and release 1.2's ECO had read 4,368.
The slew is a layout fault. The tree builder had left
``u_lane2.word[0][1]`` on the branch net ``clknet_7_8_0_clk_regs``, 442 um
from its buffer, beside four leaf buffers. A few other registers hang on
branch nets, all closer. The top's finish stage now runs
``flow/lib/top_clock_leaves.tcl`` ahead of the antenna step (fc74f3c). It
moves every register more than 200 um from its branch buffer, twice the
tree's buffer distance, to the nearest buffer on the same branch net with
fewer than eight loads, and the antenna step's detailed route joins both nets
again.

.. code-block:: none

   [INFO FLW-0991] top_clock_leaves: u_lane1.data_q\[10\]$_DFF_P_ from clknet_7_2_0_clk_regs (213.0 um from its buffer) to clknet_leaf_555_clk_regs
   [INFO FLW-0991] top_clock_leaves: u_lane2.word\[0\]\[1\]$_DFFE_PP_ from clknet_7_8_0_clk_regs (442.3 um from its buffer) to clknet_leaf_18_clk_regs
   [INFO FLW-0992] top_clock_leaves: 2 registers moved to leaf nets

The release run was a clone in a folder outside the project's parent. It was
taken at d0153aa with an empty build folder, and its first ``make signoff``
built both levels and was stopped during the top's sign-off, once the working
build had shown the slew miss. It was then fast-forwarded to fc74f3c, and
``make signoff SIGNOFF_FLAGS=--record`` ran again. The content stamps redid
the top's finish stage and everything after it, and the tile's sign-off and
views. It signed both levels off:

.. code-block:: none

   SIGNOFF PASS tcpa_tile: 27 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults, record
   SIGNOFF PASS tcpa_top: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

The lock has nothing to compare in the clone, whose parent holds no copy of
the locked limits, and the record was written, not compared. Every stage
database of the top in the clone equals the working build's (``6_final.odb``
d09c710b03da473c), and the tile's equal release 1.1's.

The clone's ``make signoff`` ended with status 1, because four own checks of
the layout group failed to build: the select and run-after-clear proofs, whose
harnesses lacked the register block's two new inputs, and the probe testbench
on the RTL and on the netlists, which Icarus could not compile once release
1.2's bench was folded in. 53b712f mends both. The four ran again at e0d7708
on the same build and passed, each bad input still caught.

With the record committed (e0d7708), a second clone of e0d7708 ran
``signoff run --release`` on the same build, each level into a folder of its
own:

.. code-block:: none

   SIGNOFF PASS tcpa_tile: 28 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS tcpa_top: 30 passed; not applicable: lock, frozen, rebuilt, faults

The record was compared at both levels (20 of 20 and 22 of 22 items).

Own checks
----------

Each ran in the release clone's ``make signoff`` on the release 1.3 layout,
unless the row names another run.

.. list-table::
   :header-rows: 1

   * - check
     - release 1.3
   * - floorplan and pin order (``check-floorplan``, ``check-pin-order``)
     - pass; 242 pins in the hub's order, channels 18.9 um
   * - four-state simulation, RTL and netlist
     - 0 unknown control values in both
   * - scan shift (``scan-shift``)
     - 10 chains, 0 mismatches; top 6 x 2,553, 2,972, 100 (18,390 scan flops)
   * - select and mutant proofs, probe on RTL and netlists
     - pass at e0d7708 (see above); probe 6 idle and 6 busy PEs over 2,118
       cycles, buffer path 4 4 4 edges, 0 errors
   * - stricter antenna deck (``antenna-strict``)
     - 0 markers in 31 rules on both GDS
   * - placed cells by class
     - tile 21,903 and top 26,182, as in the final reports
   * - flat timing (``flat-timing``)
     - setup +0.315 ns overall: +0.419 inside tiles, +1.200 tile to tile,
       +1.008 tile and spine, +0.315 inside the top; hold at fast +0.058 ns
       (+0.058 inside tiles)
   * - clock skew (``clock-skew``), slow
     - tiles within 0.170 ns (ports 0.174), top registers 0.144 ns ahead of
       the tiles' mean, SRAMs 0.588 to 0.816 ns ahead of their channel
   * - tile boundary (``boundary-check``)
     - every tile pin -69.5 to +16.6 ps against flat timing, every mode and
       corner
   * - timing views (``handoff-check``)
     - 66 port groups, every one within 0.2 ps of sign-off
   * - hand-off folder and manifest
     - 44 files; the manifest notes the clone's rewritten runs/signoff.csv
       as an uncommitted change
   * - LEF antenna data (``handoff-lef-antenna``)
     - smallest headroom by the LEF figures ``scan_in[7]`` 38,757;
       ``hclk`` 40,035 and ``clk`` 40,155, each with its diode
   * - IR split (``ir-split``)
     - VDD 0.028% + 0.147% = 0.175%, VSS 0.038% + 0.157% = 0.195%
   * - electromigration (``em-check``)
     - worst 0.862 of the limit (VSS, Metal4, top, a tile pin shape held to
       minimum width); on the tile's own layout 0.198 at worst
       (VSS, Metal1)
   * - idle power (``power-idle``)
     - a tile with both PEs inactive 1.37 mW
   * - DRC with the kit's extra decks (``drc-full-top``, main build)
     - 0 violations in 862 rules, 3,734 s on 5 cores
   * - scan capture (``capture-sim-top``, main build at d54b229)
     - 18,390 flops, 100 random patterns against the RTL, 0 mismatches in
       1,839,000 bits, 0 unknown, 0 unmapped, 5,642 s on 12 jobs

Before and after
----------------

.. list-table:: Release 1.2 against release 1.3 (sign-off; slow corner with 5% OCV for setup, fast for hold)
   :header-rows: 1

   * - figure
     - release 1.2 (ECO on release 1.1)
     - release 1.3 (fc74f3c, release clone)
   * - setup, func / shift / capture, slow (ns)
     - +0.395 / +0.444 / +0.443
     - +0.440 / +0.524 / +0.524
   * - worst setup path, func, slow
     - ``s_axis_tvalid`` to ``u_regs.input_stalls[13]``
     - ``m_axis_tready`` to ``u_result_reader.m_axis_tdata[14]``
   * - hold, func, fast / slow (ns)
     - +0.054 / +0.101
     - +0.071 / +0.136
   * - mean ``hclk`` arrival, slow / fast (ns)
     - 1.234 / 0.500
     - 1.294 / 0.518
   * - mean ``clk`` arrival, slow / fast (ns)
     - 3.225 / 1.329
     - 3.263 / 1.349
   * - worst clock slew at typical (ps, at most 150)
     - not read
     - 135.3 (``u_rst_ahb.sync_q``; 168.1 before the clock leaf step)
   * - workload power, typical (mW)
     - 103.96
     - 103.88
   * - static IR drop at the top, VSS / VDD (sign-off)
     - 0.161%
     - 0.157% / 0.147%
   * - registers; synthesised cells; placed cells (top)
     - 3,073; 18,323; 26,890
     - 3,084; 18,299; 26,182
   * - cell area (um2); utilisation
     - 415,969; 77.2%
     - 405,437; 77.0%
   * - wire length (um); vias
     - 2,135,291; 179,179
     - 1,949,290; 170,280
   * - DRC (main decks, 590 rules), LVS, antenna, equivalence
     - 0, clean, 0, proved
     - 0, clean, 0, proved (3,084 registers, 101 outputs)
   * - coverage, lines / branches; mutants all / control
     - 99.2% / 98.7%; 28 of 30 / 19 of 20
     - 99.2% / 98.7%; 28 of 30 / 19 of 20

The top is a new layout, so its figures move as a new run's do. Release 1.2's
ECO cells (1,042 added by hand) are gone, and synthesis maps the counters with
the rest of the register block, which gives 708 fewer placed cells and 186 mm
less wire. The worst setup path is now the result stream's ``m_axis_tready``
input, timed from its budget.

Weak points and what was not run
--------------------------------

- The worst clock slew at typical is now 135.3 ps of 150, at
  ``u_rst_ahb.sync_q`` on the ``hclk`` leaf net ``clknet_4_6_0_hclk``, 794 um
  from its buffer. The ``hclk`` tree's last level drives registers only, so
  the clock leaf step does not touch it.
- The crossing's 7.0 ns bound leaves one case open on paper. If ``hresetn``
  is asserted and released within one ``hclk`` cycle and the ``req`` and ``ack``
  paths each took close to the whole bound, the released slave could sample ``ack`` before a
  cut request's acknowledge arrives and then take that acknowledge for its
  next request, with the cut request's read data. The routed paths are far
  shorter than the bound, and no run has shown it. Settled after the release
  in the documents alone (3a08c4e): the interface now requires ``hresetn`` to
  be held asserted for at least two ``clk`` cycles, so the cut request's
  acknowledge is raised before the released slave samples it at any ratio of
  the clocks, and at the rated clocks for crossing paths up to 20 ns together.
  The layout and the sign-off of release 1.3 are unchanged by it.
- The capture simulation ran on the top alone, with 100 random patterns and
  without the 29 directed ones, on 12 jobs to finish in the time at hand. The
  tile's netlist is release 1.1's and keeps its own result.
- The ECO recipe of release 1.2 does not run at the current commit. It is
  kept for the record at 2bcec8e.
