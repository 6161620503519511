Runs
====

Every run that decided something, with its commit. Timing is at the slow corner
(1.08 V, 125 C) in the functional mode with 5% derates and the specification's
uncertainty. Up to release 1 the clocks are ideal and the parasitics estimated
from placement, so those figures are estimates; the rows after it are timed
with the clock trees and extracted parasitics. Hold is
read with ideal clocks and says little before the tree. The top is timed with
the tile's views written from its placed database (ideal clock) and the SRAM's
slow Liberty.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - setup WNS / TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - cell area (um2), utilization
   * - :doc:`instr_depth`
     - b501cc5
     - tile
     - synthesis at five depths
     - not timed
     - not timed
     - no route
     - no route
     - 249,135 cells only at depth 18
   * - :doc:`top_floorplan` first
     - aa53645
     - top
     - placement
     - -0.857 / -1.392
     - -0.600
     - 33,937
     - no route
     - not read
   * - :doc:`top_floorplan` r2
     - between aa53645 and 3ddc32c
     - top
     - placement repair, global route
     - +0.290 / 0
     - +0.001
     - 646
     - no route
     - 366,717 std cells
   * - release 1
     - 3ddc32c
     - tile
     - placement repair (3_6)
     - +0.080 / 0 (3_place: -0.027 / -0.027)
     - +0.287
     - no route
     - no route
     - 318,012, 60.9%
   * - release 1
     - 3ddc32c
     - top
     - placement repair, global route (3_7)
     - +0.599 / 0
     - +0.010 (243 hold buffers)
     - 0
     - no route
     - 369,644 std cells, 76.4% with macros
   * - :doc:`tile_route` through make
     - 05a56ad
     - tile
     - GDS (6_final)
     - +0.061 / 0 (flow extraction)
     - +0.030 at fast
     - 0
     - 0 router violations
     - 347,704 (66.6% with tree and repair)
   * - :doc:`signoff_first` tile
     - 7f72710
     - tile
     - signoff run, SIGNOFF PASS
     - +0.059 / 0 (shift +5.240)
     - +0.029 at fast
     - 0
     - 0 (DRC and LVS clean)
     - 347,704
   * - :doc:`top_route` trial 4
     - e58aa36
     - top
     - GDS (6_final)
     - +0.337 / 0 (flow extraction), -0.061 / -0.378 in sign-off
     - +0.085 at fast, -0.015 at slow in sign-off
     - 0
     - 0 router violations
     - 
   * - :doc:`signoff_first` top
     - de16550
     - top
     - GDS, signoff run
     - -0.002 / -0.002 (shift +0.859)
     - +0.056 at fast
     - 0
     - see :doc:`signoff_first`
     - 
   * - :doc:`signoff_second` top
     - b672e27 layout, sign-off at 8309a1a
     - top
     - GDS, signoff run
     - +0.484 / 0 (shift +0.923)
     - +0.054 at fast
     - 0
     - 0 markers (main rule decks)
     - 404,330, 77.0%
   * - :doc:`signoff_second` make signoff
     - clean clone of 8309a1a (8d4ed5c records)
     - tile and top
     - GDS, signoff runs, own checks
     - tile +0.059, top +0.484 / 0
     - tile +0.029, top +0.054 at fast
     - 0
     - 0 markers at both levels
     - same layouts as the rows above
   * - :doc:`antenna_eco` tile
     - e643b4d, sign-off record at 5b42a14
     - tile
     - antenna stage before fill, GDS, signoff run --record
     - +0.059 / 0 (shift +5.239)
     - +0.029 at fast
     - 0
     - 0 markers; stricter antenna deck 0
     - 347,715, 66.6% of the core
   * - :doc:`antenna_eco` top
     - e643b4d, sign-off record at 51757dd
     - top
     - antenna stage before fill, GDS, signoff run --record
     - +0.486 / 0 (shift +0.923)
     - +0.054 at fast
     - 0
     - 0 markers (main rule decks); stricter antenna deck 0
     - 404,432, 77.0%
   * - :doc:`release_1.0`
     - clean clone of e643b4d (51757dd records)
     - tile and top
     - GDS, signoff runs with --release, own checks, hand-off
     - see the record
     - see the record
     - 0
     - see the record
     - same layouts as the two rows above
   * - :doc:`release_1.1`
     - clean clone of fe19ac9
     - tile and top
     - GDS, signoff runs with --release, own checks, hand-off
     - see the record
     - see the record
     - 0
     - see the record
     - same layouts as release 1.0
   * - :doc:`release_1.2` first ECO layout
     - ae7d113
     - top
     - ECO to GDS, signoff
     - -3.258 / 426.5 (436 endpoints)
     - +0.054
     - 0
     - 0 (router)
     - 710 cells added, 281 removed
   * - :doc:`release_1.2` second ECO layout
     - 153f95d
     - top
     - ECO to GDS, signoff
     - -1.330 / 7.907 (13 endpoints)
     - +0.054
     - 0
     - 0 markers (main decks)
     - 414,820, 77.2%
   * - :doc:`release_1.2` third ECO layout (release 1.2)
     - 322691e
     - top
     - ECO to GDS, setup repair on extracted wires, signoff
     - +0.395 / 0
     - +0.054
     - 0
     - 0 markers (main decks)
     - 415,969, 77.2%

Release 1 was built from a clean clone of 3ddc32c with
``make tile-place-repair top-place-route pictures`` on 4 cores in 22 minutes of
CPU time. The placed pictures come from it. ``tile_routed.png`` and
``top_routed.png`` are drawn from the GDS by ``flow/layout_picture.py`` (as
``make pictures-routed`` does): the tile's of 05a56ad and the top's of the
b672e27 layout. The released layouts differ from those only by the antenna
stage's 2 and 18 diodes and their nets, which the pictures do not show.

The records:

- :doc:`instr_depth`: the instruction depth from the first tile synthesis
- :doc:`workload_priming`: why the PE gained an output register
- :doc:`rtl_timing_fixes`: RTL changes made for timing
- :doc:`top_floorplan`: tie rows, spine width and SRAM channels at the top
- :doc:`tile_route`: the tile's clock tree and detailed routing
- :doc:`top_route`: the top's clock tree, global and detailed routing
- :doc:`signoff_first`: the first whole sign-off runs of both levels
- :doc:`signoff_second`: the top's second layout, with buffers at the SRAM pins, and its sign-off
- :doc:`cell_classes`: the placed cells of both levels by class, and the causes of the large classes
- :doc:`flat_vs_top`: why flat timing read slower than sign-off, and which margin to quote
- :doc:`antenna_eco`: diodes for gate pins near the cumulative antenna limit, and the stricter deck
- :doc:`idle_pes`: the idle run, the probe testbench, the buffer path and idle power
- :doc:`handoff_views`: the hand-off SDCs and the top's Liberty against the port budgets
- :doc:`release_1.0`: release 1.0, its runs, layouts and hand-off
- :doc:`em_straps`: electromigration on the tile's Metal4 straps at both levels
- :doc:`drc_full_top`: the top's DRC with the kit's extra rule decks, to a verdict
- :doc:`lef_antenna`: antenna figures on every signal pin of both LEFs
- :doc:`scan_capture`: the capture mode, its protocol and the capture simulation of both netlists
- :doc:`timing_views`: views with sign-off's derates, against sign-off and flat timing
- :doc:`release_1.1`: release 1.1, its run and the comparison with release 1.0
- :doc:`release_1.2`: the stream stall counters and the ``hclk`` diode as an ECO on release 1.1's top, its three layouts and its sign-off
- :doc:`release_1.3`: the AHB crossing fix with the stall counters in the RTL, the top built anew, the clock leaf step and the sign-off
- ``signoff.csv``: the main figures of the recorded sign-off runs, written by ``signoff run --record``


Floorplan check and open supplies
---------------------------------

The CI check script (``flow/check_floorplan.tcl``) gained three items:
every supply pin on a supply net, each supply grid in one piece
(``check_power_grid``) and every macro fixed inside the core without overlap.
On release 1's placed databases the first item failed at both levels (4,440
open supply pins in the tile, 6,112 at the top): the buffers that placement and
repair add get no supply connection in the flow until its final report. A
``global_connect`` after detailed placement (``flow/lib/connect_supplies.tcl``)
clears it, and CI now checks the tile after detailed placement, where every
cell stands on a row. The failing and passing runs, from the repository root::

    TCPA_LEVEL=tcpa_tile TCPA_PLACED=<release 1>/tcpa_tile/results/3_place.odb \
    TCPA_FLOORPLAN=<release 1>/tcpa_tile/results/2_floorplan.odb \
    TCPA_CONFIG=flow/tcpa_tile/config.mk openroad -no_init -exit flow/check_floorplan.tcl

gave ``FAIL supply_connected 4440 open supply pins`` on the database as built
and ``PASS supply_connected 0 open supply pins`` after ``global_connect``.
