Runs
====

Every run that decided something, with its commit. Timing is at the slow corner
(1.08 V, 125 C) in the functional mode with 5% derates and the specification's
uncertainty, with ideal clocks and parasitics estimated from placement, so every
figure here is an estimate until the clock tree and extraction exist. Hold is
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

Release 1 was built from a clean clone of 3ddc32c with
``make tile-place-repair top-place-route pictures`` on 4 cores in 22 minutes of
CPU time. The pictures in this folder come from it.

The records:

- :doc:`instr_depth`: the instruction depth from the first tile synthesis
- :doc:`workload_priming`: why the PE gained an output register
- :doc:`rtl_timing_fixes`: RTL changes made for timing
- :doc:`top_floorplan`: tie rows, spine width and SRAM channels at the top

Not run yet at either level: clock tree, detailed routing, extraction, fast
corner, shift mode timing, IR drop, DRC and LVS.
