Top clock tree and routing
==========================

The top's clock tree, global route and detailed route were first run in this
order of trials, each stopped at the stage where its fault showed. Every trial
built the top on the tile's views written after the tile's clock tree
(``make tile-views-cts``), whose ``clk`` pin carries the tile's insertion delay
as a clock tree path (1.22 ns minimum, 1.89 ns maximum at the slow corner).
Timing below is from ``flow/stage_timing.tcl``, one corner a session, with the
functional constraints.

Clock tree
----------

The tree builder took the six tile clock pins as macro sinks and balanced them
against the 2,952 registers on ``clk`` with 7 delay buffers
(``CTS-0036 inserted 7 delay buffers``). The tile clock pins arrive at 1.60 to
1.77 ns and the registers at a mean of 3.3 to 3.5 ns at the slow corner, so the
tiles' registers (pin plus about 1.9 ns) and the spine registers share one mean
arrival. The SRAM clock pins, held off the tree and joined afterwards by
``flow/lib/top_sram_clock.tcl``, came out 0.64 to 0.73 ns ahead of the
register mean::

    [INFO FLW-0950] sram_clock: 2952 registers on clk, mean arrival 3.541 ns, SRAM target 2.841 ns
    [INFO FLW-0953] sram_clock: u_rbuf2.u_macro from clkbuf_2_1_1_clk_regs, 2.841 ns, +0.001 ns from the target

The first trial's timing repair after the tree stalled at -1.98 ns, then
-0.44 ns, on paths from ``scan_en`` to the flops on ``hclk`` and to the tiles'
``scan_en`` pins. The flow's constraints left ``scan_en`` free and timed it as a
135 MHz input on ``clk``, so these paths crossed into ``hclk`` with no defined
relation. ``scan_en`` and ``scan_mode`` now get five ``clk`` cycles in the flow
and no path to ``hclk`` (``constraints/tcpa_top.flow.sdc``, reasons in the
specification, section "Scan controls in the flow"). Sign-off times the same
paths in the shift mode.

Global route
------------

The second trial's global route reported ``DRT-0419`` (no routing track
through the centre of a tile pin) up to the message limit of 1,000, on the
first four tiles it read. The tiles stood
on a 0.01 um grid, while their pins sit on the tile's own tracks, so they are
now placed on the top's track grid of 0.48 by 0.42 um
(``flow/lib/top_macros.tcl``); no warning remains. The third trial overflowed
by 20 (Metal3 8, Metal4 1, Metal5 11), all at the east mouths of the input
SRAM channels where the pairs' nets leave sideways. The global router's
capacity reduction on Metal3 went from 0.5 to 0.35 and on Metal5 from 0.15 to
0.1 (``flow/lib/global_route_layers.tcl``), and the fourth trial routed with
no overflow.

The fourth trial also starts and ends each tile chain on a top flop beside
the scan ports (``flow/lib/top_scan_stitch.tcl``), so that no port path ends
on a tile clock pin, which the tree clocks about 1.8 ns before the mean.
Antenna diodes were put beside the 130 gates that tiles drive and beside the
first load of each of the 130 inputs.

.. list-table::
   :header-rows: 1

   * - trial
     - stage
     - slow setup WNS / TNS (ns)
     - fast hold WNS (ns)
     - overflow
   * - 1
     - clock tree repair, stopped
     - -0.44 (scan_en paths)
     - not read
     - not run
   * - 2
     - clock tree (tiles off the track grid)
     - +0.090 / 0
     - +0.099
     - 0 (with the old capacities)
   * - 3
     - global route, tiles on the grid
     - not read
     - not read
     - 20
   * - 4
     - clock tree
     - +0.284 / 0
     - +0.098
     - 
   * - 4
     - global route
     - +0.059 / 0
     - +0.100
     - 0
