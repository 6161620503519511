Release 1.1
===========

Release 1.1 keeps release 1.0's layouts. It replaces the hand-off views and
adds antenna data to both LEFs, a timed and simulated scan capture, a hand-off
folder written afresh with a manifest, the tile's Metal4 straps in the
electromigration check, and a buffer-path check on every lane word.

The run
-------

The clone was taken of fe19ac9 at 16:24 into a folder outside the project's
parent, with an empty build folder. ``make signoff SIGNOFF_FLAGS=--release``
built the tile from synthesis to GDS on four cores. It ran the tile's
sign-off while the top was built, wrote the tile's views from that sign-off's
extraction, and ran the top's sign-off on eight cores beside the checks that
read the layout alone. Last it ran the checks that read sign-off's output,
which now include the tile-boundary check, the top's views, their check and
the LEF antenna data.

It ended at 19:25 with exit status 0, after 3 hours 1 minute. Two things
added time over release 1.0's run: the capture mode in both sign-off runs,
and the views, each of which now waits for its level's sign-off (the top's
six views took about 15 minutes). The top's sign-off took 9 minutes 22
seconds on eight cores.

.. code-block:: none

   SIGNOFF PASS tcpa_tile: 28 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS tcpa_top: 30 passed; not applicable: lock, frozen, rebuilt, faults

Both runs used ``--release``, compared the record (tile 20 of 20 items, top
22 of 22, each figure within 2%), met the outline goals and found nothing
open in signoff/pending. The lock check had nothing to compare in the clone,
whose parent folder holds no copy of the locked limits, and so counts as not
applicable. The lock passes in CI (``make test`` at 55d3294: ``PASS lock 2 of
2 items``) and in the working tree. That accounts for one check fewer at each
level than release 1.0.

Commits after fe19ac9 change no file that ``make signoff`` reads, except the
Makefile's include of ``tb/capture/capture.mk``. That file only defines the
``capture-sim`` targets, which make signoff does not run. The rest are
records, documents and ``tb/capture/``.

Layouts
-------

Every stage database of both levels equals release 1.0's, so both layouts are
unchanged.

.. list-table:: Stage databases (first 16 hex digits of SHA-256), equal to release 1.0
   :header-rows: 1

   * - database
     - tile
     - top
   * - ``1_synth.odb``
     - 3212fdd1ba3b1ad5
     - e6a4812b8516d412
   * - ``2_floorplan.odb``
     - b183ff50f5ce67b6
     - 121ce591ca644601
   * - ``3_place.odb``
     - 93efea11a84d29ce
     - a602644213809601
   * - ``4_cts.odb``
     - 8c137605598d5c8c
     - f51bce772e2c8d6d
   * - ``5_2_route.odb``
     - e3f24ff4b07f3311
     - 9d8670a203fe2e68
   * - ``5_3_fillcell.odb``
     - 0584045220638228
     - ec256da70f63adfd
   * - ``6_final.odb``
     - c35f54764254212a
     - 956313f8b94e2687

Before and after
----------------

.. list-table:: Release 1.0 against release 1.1 (slow corner with 5% OCV for setup, fast for hold)
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - verdicts
     - tile PASS (29), top PASS (31)
     - tile PASS (28), top PASS (30); lock not applicable in the clone
   * - modes timed
     - func, shift
     - func, shift, capture
   * - tile setup, func / shift / capture (ns)
     - +0.059 / +5.239 / not timed
     - +0.059 / +5.239 / +5.239
   * - tile hold at fast, all modes (ns)
     - +0.029
     - +0.029
   * - top setup, func / shift / capture (ns)
     - +0.486 / +0.923 / not timed
     - +0.486 / +0.923 / +0.923
   * - top hold at fast, all modes (ns)
     - +0.054 (slow +0.101)
     - +0.054 (slow +0.101)
   * - timed endpoints, exceptions: tile / top
     - 11,222, 2 / 15,477, 17
     - 16,532, 4 / 22,748, 18
   * - tile views read by the top's sign-off
     - no derates, clock slew 0, boundary up to 0.36 ns optimistic
     - derates and clock slew, every tile pin -67.9 to +17.4 ps against flat timing
   * - top's views against sign-off (``make handoff-check``)
     - against the port budgets only, up to 0.55 ns more slack than sign-off
     - every port group within 0.1 ps of sign-off, func and shift, slow and fast
   * - clock tree paths on ``clk`` at slow (rise)
     - min 2.226 ns above max 1.145 ns
     - measured: min 2.585 to 2.802 ns and max 3.222 to 3.462 ns over the slew table (2.884 and 3.553 ns behind ``sg13g2_buf_4``, mean arrival 3.211 ns)
   * - LEF antenna figures
     - none
     - every signal pin, tile 268, top 242
   * - electromigration
     - 0.850 (top, tile pin shape held to minimum width); straps not covered
     - 0.850 as before; tile Metal4 straps 0.126 (tile feed), 0.025 (top feed)
   * - buffer path
     - first word of each lane, 4 cycles
     - every lane word of lanes 0 to 2 (256 each), at most 4 edges
   * - scan capture
     - neither timed nor simulated
     - timed; simulated on both netlists, 100 patterns each, 0 mismatches
   * - top DRC with the extra decks
     - no verdict
     - PASS, 0 violations in 862 rules (6,584 s on 8 cores)
   * - DRC, LVS, antenna, IR, power, coverage, mutants, die area
     - as recorded
     - equal to release 1.0

Own checks
----------

Every own check of make signoff passed in the release run, and each caught
its bad inputs.

.. list-table::
   :header-rows: 1

   * - check
     - result in the release run
   * - floorplan, pin order, four-state, scan shift, select and mutant proofs, stricter antenna deck, cells by class
     - as in release 1.0
   * - probe, RTL and final netlists
     - 6 inactive PEs with 0 gated edges, 6 busy PEs toggling; every lane word of lanes 0 to 2 at most 4 edges; the RTL whose lane readers hold words back fails
   * - flat timing
     - setup +0.318 ns (+0.419 inside tiles, +1.195 tile to tile, +0.910 tile and spine, +0.318 inside the top); hold +0.101 ns slow, +0.054 ns fast, as in release 1.0
   * - clock arrival
     - as in release 1.0
   * - tile boundary (new)
     - every tile pin within -67.9 and +17.4 ps of flat timing in func, shift and capture at slow and fast
   * - electromigration
     - 0.850 in the top's run, as before; tile Metal4 straps 0.126 (tile feed) and 0.025 (top feed), every strap carrying current
   * - IR split
     - as in release 1.0
   * - hand-off SDCs against sign-off's
     - 18 sets (func, shift and capture at three corners, both levels) within 0.1 ps
   * - hand-off folder
     - written afresh, 44 files, 257 MB, ``MANIFEST`` at fe19ac9, checked; a changed byte and an unlisted file fail
   * - top's views against sign-off (new)
     - 66 rows, every port group and every port within 0.1 ps of sign-off, func and shift at slow and fast
   * - LEF antenna data (new)
     - tile 268 and top 242 signal pins annotated, three pins of each level equal to a separate query, smallest headroom ``hclk`` -69.5 (open)
   * - idle power
     - tile with both PEs inactive 1.37 mW, both busy 12.39 mW

Not run or open
---------------

- ``make capture-sim`` (203 minutes on four cores) and ``make drc-full-top``
  (6,584 s on eight) run outside make signoff. Both ran on this machine's
  build, whose stage databases equal the release run's (runs/scan_capture.rst,
  runs/drc_full_top.rst).
- ``hclk`` reads 269.5 against the Metal4 limit of 200 when the LEF's partial
  areas are summed (runs/lef_antenna.rst). A diode would change the layout,
  so this release leaves it open.
- At a release the tile's sign-off leaves the kit's extra decks out (over
  10,000 cells). Its recorded run at 5b42a14 ran all 862 rules with 0 markers
  on the same layout.
- Sign-off's mutant run still counts top mutants 16, 18 and 108 as
  survivors. The probe and the proofs answer them.
- No chip-level run has used the abstract.
