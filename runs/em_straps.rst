Electromigration on the tile's Metal4 straps
============================================

The tile's grid ends in 21 ``VDD`` and 21 ``VSS`` straps on Metal4, 1.6 um
wide, which are also its supply pins. ``make em-check`` read the current of
every supply segment from sign-off's IR runs, but neither run gave the straps
a current. The tile's own run feeds each net over all of its Metal4 pin
shapes as ideal supplies, so a strap carries only noise there (0.00 uA in
every row). The top's run sees the tile only as its abstract: it treats the
pin shapes as Metal4 wires fed at the strap centres and holds them to the
layer's 0.2 um minimum width, which gave the 0.850 of release 1.0 (a row in
``u_tile_r1``) and says nothing of the real strap.

Fix
---

``flow/power/tile_straps.py`` solves the straps again on sign-off's own tile
layout (``layout/final.odb``) with ``analyze_power_grid -enable_em`` and the
tile's sign-off power (9.887 mW), once for each feed:

- tile level: the straps fed at their south ends, where the top's Metal5
  reaches them only through the vias at the tile's edge, which is the worst
  case the tile can meet on its own;
- top level: for each of the six instances, fed at the Via4 landings that
  the top's grid puts on each strap, taken from the top's final layout and
  moved into the tile's frame with the instance's orientation.

``em_check.py --straps Metal4`` then requires that every strap of both nets
carries current in each run, so that a run which again fed the straps as
supplies fails instead of passing at zero.

Result
------

``make em-check`` at the commit that adds this record, on the release 1.1
build (both levels' stage databases equal to release 1.0), 1 min 42 s:

.. code-block:: none

   build/power/em_straps/tile
     VSS    Metal4     worst   0.1263  404.30 uA of 3200.00 uA, 1.600 um, (821.200, 63.560) Metal4 to (821.200, 68.360) Metal4 (2688 rows)
   build/power/em_straps/top/u_tile_l0
     VDD    Metal4     worst   0.0253  80.98 uA of 3200.00 uA, 1.600 um, (438.160, 543.020) Metal4 to (438.160, 548.360) Metal4 (2667 rows)
   worst 0.8495 of the limit, build/signoff/tcpa_top VSS Metal4
   worst 0.1981 of the limit, build/power/em_straps/tile VSS Metal1

.. list-table:: Worst ratio to the technology LEF's DC limit
   :header-rows: 1

   * - run
     - Metal4 straps
     - every layer
   * - tile, fed at the south ends
     - 0.126 (``VSS``)
     - 0.198 (``VSS`` Metal1)
   * - top, each tile fed at the top's Via4 landings
     - 0.025 (``VDD``, ``u_tile_l0`` and ``u_tile_r0``)
     - 0.189
   * - sign-off's top run (abstract pins held to minimum width)
     - 0.850
     - 0.850

Every strap of both nets carries current in all seven runs (21 of 21 each).
Bad inputs: a copy of the committed case with its Metal4 rows set to zero
current fails ("carry no current"), and a top whose Metal5 crosses a tile
without a via (``tests/cases/em_straps_unfed``) fails ("no feeds on VDD").

Not checked
-----------

- The straps' current from the top's grid passing across a tile, from one
  Via4 landing to another, is not in these runs, which draw only the tile's
  own current. An estimate from the top's IR run gives at most about 0.82 mA
  on one strap, about 0.26 of its limit.
- The 0.850 of the top's own run still stands in the check's overall figure,
  since that run is read as it is; it is a row inside an abstract pin held to
  the layer's minimum width, not a real wire.
