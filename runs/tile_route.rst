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

Through make
------------

The tile was then built from synthesis to GDS by ``make tile-final`` on four
cores in 47 minutes, with the committed settings of 05a56ad. Two settings
changed on the way. Setup is repaired to a margin of 0.05 ns
(``SETUP_SLACK_MARGIN``), since 24 ps was all that was left after hold repair.
With that margin the repair after global route stalled on one hold path
(``RSZ-0064 Unable to repair all hold checks within margin``, at
``run_q/SCD``, +0.006 ns), because the path's driver also feeds a tile output
with little setup slack. Routing took 73 ps from it, and sign-off's timing
check on that database read -0.073 ns of hold at the fast corner::

    fail hold/func/fast_1p32V_m40C: -0.072933 ns (at least 0), u_pe1/u_interconnect/g_link[1].word[4]$_DFF_P_/Q to run_q$_DFF_PN0_/SCD

A hold repair on the routed database was tried first and dropped. Its
detailed route stopped on ``DRT-1010 Unsupported non-orthogonal wire`` at port
nets that it had not touched, and with those nets' wires routed again it ended
its first pass with 167,878 violations. Instead, after the global route's own
repair, ``flow/lib/hold_leftovers.tcl`` now gives each endpoint still under the
hold margin, with at least 1 ns of setup to spare, a ``sg13g2_dlygate4sd3_1``
of its own (22 endpoints, all scan data pins).

.. list-table::
   :header-rows: 1

   * - stage (05a56ad)
     - slow setup WNS / TNS (ns)
     - fast hold WNS (ns)
     - clock arrival, slow
     - router violations
   * - 4_cts
     - +0.052 / 0
     - +0.014
     - 1.750 to 2.141 ns, mean 1.985
     - 
   * - 5_1_grt
     - +0.029 / 0
     - +0.053 (a tile output)
     - 1.859 to 2.221 ns
     - overflow 0
   * - 5_2_route
     - +0.061 / 0
     - +0.030
     - 1.771 to 2.188 ns, port registers within 0.265 ns of the mean
     - 0, no antenna violation

The views written from the routed tile (``make tile-views-final``) give the
``clk`` pin a clock tree path of 1.957 ns (rise) at the slow corner, against
1.887 ns in the views after the tree that the top was built on.
