Timing views against sign-off and flat timing
=============================================

Release 1.0 wrote both levels' Liberty views with ``write_timing_model``.
That command leaves out ``set_timing_derate``, times the checks at a clock of
zero slew, gives one scalar per check, and writes clock tree paths that are
not the arrivals at the port registers (at slow, ``min_clock_tree_path`` on
``clk`` 2.226 ns above ``max_clock_tree_path`` 1.145 ns, against a mean
arrival of 3.211 ns). ``make handoff-check`` read up to 0.7 ns more slack on
the top's views than sign-off on the same ports, and the top's sign-off read
the tile boundary up to 0.36 ns optimistically against flat timing.

Block model
-----------

``flow/lib/block_model.tcl`` times every port of a level in OpenSTA, one
corner a session, on the final database with sign-off's own extraction of
that corner and sign-off's 5% derates:

- checks at each input, setup and hold against each clock and data edge,
  over clock slew (0.05 to 0.9 ns) by data slew (0.02 to 1.0 ns), five points
  each;
- clock to output, late and early, over clock slew by load (1 fF to 0.3 pF);
- the earliest and latest clock arrival at the registers on port paths, by
  clock slew, which become ``min_clock_tree_path`` and
  ``max_clock_tree_path``.

``flow/lib/block_model.py`` puts these tables into the pins that
``write_timing_model`` writes and says so on the view's first line. The
checks and tree paths carry the derates. The clock-to-output arcs carry none,
because the timer that reads a view derates a macro's delay arcs as it does a
cell's (the top's sign-off does so with the tile). A Liberty view cannot give
one pin two delay arcs of the same kind, so a single arc serves setup and
hold. The script fails where the late and the early path to an output differ
without derates by more than 5 ps; they differ by at most 0.3 ps at the tile
and 0.2 ps at the top.

A lumped pin capacitance cannot show how the long nets behind the top's
clock pins (0.188 pF on ``clk`` at slow) shield a driver, so the top's views
read the clock 35 to 44 ps late at slow behind the specification's driver
(``sg13g2_buf_4``). Each table of the top's views is therefore shifted so
that, read at the slew and delay that this driver gives into the lumped pin,
it returns the timing behind the driver on the real nets, and for outputs
into the specification's 20 fF. Other drivers and loads read the tables'
slopes. The tile's views are read behind the top's own clock tree and are
not shifted.

The top has a functional view (``scan_en`` and ``scan_mode`` held low, both
resets bounded without the clock's latency) and a shift view (both held high,
resets inactive) at each corner; the capture SDCs go with the shift view.

Checks
------

``make handoff-check`` times the top's slow and fast views in a chip wrapper
(``flow/handoff/tcpa_chip.v``) under the hand-off SDCs, leaving out only the
exceptions on the block's inner cells, and compares each port group's worst
setup and hold slack with sign-off's on the final database. A group passes at
most 10 ps above and 0.1 ns below sign-off. ``make boundary-check`` times the
top's sign-off netlist with the tiles' views, as the top's sign-off reads
them, and flat with both netlists and both extractions, and compares the
worst setup and hold slack through every signal pin of each tile, in
``func``, ``shift`` and ``capture`` at slow and fast. A pin passes at most
20 ps above and 0.1 ns below flat timing.

.. code-block:: none

   func_slow setup: 1092 pins, views minus flat from -58.1 ps (u_tile_l0/scan_in[1]) to +13.8 ps (u_tile_l1/scan_in[0]), worst views 0.9232, flat 0.9101
   func_slow hold: 1092 pins, views minus flat from -31.8 ps (u_tile_l0/scan_in[1]) to +17.3 ps (u_tile_l2/south_out_ready[1]), worst views 0.4183, flat 0.4262
   func_fast hold: 1092 pins, views minus flat from -20.1 ps (u_tile_l0/scan_in[1]) to +8.1 ps (u_tile_r1/south_out_ready[1]), worst views 0.0778, flat 0.0769

.. list-table:: make boundary-check, views minus flat over every tile pin (ps)
   :header-rows: 1

   * - mode, corner
     - pins
     - setup
     - hold
   * - func, slow
     - 1,092
     - -67.8 to +13.8
     - -24.1 to +17.4
   * - func, fast
     - 1,092
     - -42.5 to +8.3
     - -13.5 to +8.5
   * - shift, slow
     - 1,086
     - -67.9 to +13.8
     - -24.1 to +17.3
   * - shift, fast
     - 1,086
     - -42.5 to +8.3
     - -13.5 to +8.5
   * - capture, slow
     - 1,086
     - -67.8 to +13.8
     - -24.1 to +17.4
   * - capture, fast
     - 1,086
     - -42.5 to +8.3
     - -13.5 to +8.5

The extremes at ``u_tile_l0/scan_in[1]`` lie far from the worst paths: the
worst boundary setup reads 0.9232 ns with the views against 0.9101 ns flat
(func, slow), and the worst boundary hold 0.0778 ns against 0.0769 ns (fast).

``make handoff-check`` compared 66 rows (port group, side, mode, corner). Every
group's worst slack read with the views is within 0.1 ps of sign-off's, and
every single port is within 0.1 ps too (``ahb_haddr[11]`` -0.1 ps to
``scan_out[5]`` +0.1 ps).

.. list-table:: Worst slack per port group, func mode (ns), sign-off and views alike to 0.1 ps
   :header-rows: 1

   * - group
     - setup, slow
     - hold, fast
   * - ``s_axis_*`` inputs
     - 0.4858
     - 0.1010
   * - ``m_axis_tready``
     - 0.6282
     - 0.1375
   * - ``ahb_*`` inputs
     - 0.6847
     - 0.2121
   * - ``rst_n``, ``hresetn`` (7 ns bound)
     - 1.3770
     - no hold check
   * - scan inputs
     - 2.4530
     - 0.1997
   * - ``m_axis_*`` outputs
     - 2.2073
     - 0.1656
   * - ``s_axis_tready``
     - 2.8528
     - 0.3492
   * - ``ahb_*`` outputs
     - 4.1621
     - 0.1701
   * - scan outputs
     - 3.1272
     - 0.2159

Before release 1.1, the same comparison read up to 0.55 ns more slack with
the views on the stream outputs. Without the driver shift, the views read
+21 to +35 ps more setup slack than sign-off on the inputs at slow, and
``scan_in[6]`` was off by up to 147 ps. With release 1.1's first tables,
timed at one stale port load (see below), the outputs read up to 0.54 ns
pessimistic once the load took effect.

The top's sign-off with the new tile views gave the same worst figures as
with release 1.0's views (setup +0.486 ns at slow, hold +0.054 ns at fast),
since neither worst path crosses a tile boundary. What moved are the paths
across the boundary, which now read within the bounds above of flat timing.

Bad inputs
----------

- a slow tile view whose setup on ``north_in_data[0]`` is 50 ps shorter:
  ``boundary-check`` fails on that pin of the tiles (``FAIL bad setup
  u_tile_l0/north_in_data[0]: views 4.8822 flat 4.8388 (+43.4 ps)``);
- a slow top view whose setup on every ``s_axis`` input is 50 ps shorter:
  ``handoff-check`` fails the group;
- slow arcs whose early path to ``m_axis_tvalid`` is 0.1 ns shorter than the
  late one: ``block_model.py`` refuses to write one arc for both.

Two faults found on the way
---------------------------

- OpenSTA times a port load set after a timing update only once the SPEF is
  read again. The first tables were therefore flat in load from 1 fF to
  30 fF. ``block_model.tcl`` now rereads the extraction at each load.
- ``write_timing_model`` gives an output pin the capacitance of the block's
  own net behind it, which the clock-to-output tables already include. A
  reader then counted that net twice. ``block_model.py`` writes 0 there.

Not checked
-----------

- The typical views are written alike but compared with nothing.
- The shift of the top's tables is exact for ``sg13g2_buf_4`` into the pins
  and 20 fF at the outputs. Another driver or load reads the slopes of tables
  timed from ideal ramps, whose error against a driven net was up to 35 ps at
  slow before the shift.
- ``min_clock_tree_path`` and ``max_clock_tree_path`` are not read by
  OpenSTA's timing, so no check here exercises them; they are given for a
  chip's tree balancing.
