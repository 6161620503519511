Tile clock tree and routing
===========================

A first pass of the stock flow's clock tree and routing on the tile (RTL of
52bdc7a) stalled in detailed routing: after 77 minutes, 13 violations were
left, every one a Metal2 spacing error or short on a root net below a
register-word clock gate. The tree builder had given 242 such nets double
spacing and built the tree from ``sg13g2_buf_16`` (970 buffers, about
44,000 um2), which took utilization from 61% to 70% and crowded the register
files. Its -2.10 ns after the tree was the report printed before the
constraints are read again: the port budgets still counted from an ideal clock
edge while the port registers were clocked 2.05 ns late. After the SDC is read
again the repair finds no setup violation.

The tile's clock tree now uses ``sg13g2_buf_8`` at most, no spacing rule and
clusters of eight (``flow/tcpa_tile/config.mk``), and global routing puts an
antenna diode on each of the 156 tile inputs, because the tile's abstract
carries no antenna data for the top's router (``flow/lib/tile_global_route.tcl``).
Timing below is from ``flow/stage_timing.tcl``, one corner per session, with
the routed database extracted with the flow's nominal rules.

.. list-table::
   :header-rows: 1

   * - stage
     - slow setup WNS / TNS (ns)
     - fast hold WNS (ns)
     - clock arrival spread slow / fast (ns)
     - router violations
   * - 4_cts
     - +0.103 / 0
     - +0.048
     - 0.391 / 0.133 (mean 1.985 slow)
     - 
   * - 5_1_grt
     - +0.007 / 0
     - +0.050
     - 0.359 / 0.146
     - overflow 0
   * - 5_2_route, hold margin 0.05
     - +0.094 / 0
     - -0.010 (one scan path into ``cfg_data_q[29]``)
     - 0.426 / 0.181
     - 0 after 29 minutes
   * - 5_2_route, hold margin 0.1
     - +0.024 / 0
     - +0.057
     - port registers within 0.264 / 0.113 of the mean
     - 0 after 30 minutes

Both routed databases reached ``6_final.gds``. The committed configuration
(hold margin 0.1) is the second row's; that run was started by hand with the
margin on the command line, from the placed database of the same
configuration, not through ``make tile-final`` from a clean checkout.

Not run on these databases: signoff, KLayout DRC and LVS, the strict antenna
deck, shift-mode timing, the minimum and maximum RC corners and IR drop.
The port registers sit 270 ps from the mean arrival at the slow corner, within
300 ps but not within 2% of the period. The clock's insertion delay is about
2 ns, which the top's tree must allow for.
