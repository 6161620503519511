First whole sign-off runs
=========================

Tile
----

``signoff run signoff/tcpa_tile.toml`` on the tile built by ``make tile-final``
(settings of 05a56ad) passed every check but ``record``, which had no figures
to compare with. The run with ``--record`` at 7f72710 wrote
``runs/signoff.csv`` and ended::

    SIGNOFF PASS tcpa_tile: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record

After the bench's power-up changed (47e408a), a whole run on the same tile at
de16550 passed again, with the record compared::

    SIGNOFF PASS tcpa_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup WNS, slow, func / shift
     - +0.059 ns / +5.240 ns, TNS 0
   * - hold WNS, fast, func / shift
     - +0.029 ns / +0.029 ns, TNS 0
   * - clock latency, skew, port skew (slow)
     - 2.092 ns, 0.395 ns, 0.269 ns
   * - DRC, LVS
     - 0 violations, clean
   * - router violations, antenna violations
     - 0, 0
   * - power (workload, typical corner)
     - 9.904 mW, of which clock 3.707 mW and leakage 0.005 mW
   * - static IR drop
     - 0.038% (0.457 mV) on VSS, within the tile's 1.0%
   * - placed cells, cell area, utilization
     - 21,901, 347,704 um2, 66.6%
   * - coverage, mutants
     - 100% of lines and branches, 100% of mutants

Top, first layout
-----------------

A scratch run on the first routed top (built from 05a56ad, before the SRAM
clock nets were renamed) and the whole run on the second (e58aa36) found these
faults. Their causes and what was done:

- ``parasitics``: eight nets without parasitics. Each SRAM clock branch gave a
  buffer and a net the same name, which the written Verilog cannot hold. The
  nets were renamed (e58aa36), and the second layout passes.
- ``slack``, shift mode: recovery at the core reset synchronizer missed by
  6.7 ns. The shift constraints gave ``rst_n`` and ``hresetn`` a quarter of the
  40 ns period as input delay under the 7.0 ns bound of the asynchronous
  inputs, which no layout meets. Both resets are now held inactive by case
  analysis in shift (7f72710), and ``sdc``, ``constrained`` and ``exceptions``
  pass with it.
- ``gatesim``, run ahb: ``STATUS.halt`` read nonzero after reset from some
  random starts. The RTL failed the same way from 2 of 40 seeds. A reset net
  that starts low gives no falling edge, so flops behind a closed clock gate
  kept their random values. The bench now pulses both resets (47e408a).
- ``structure``, ``crossings``, ``equiv``, ``rtl``: the unread ``htrans[0]``,
  the handshake's crossings and the tiles' scan inputs that scan insertion
  rewires were not yet listed in ``signoff/tcpa_top.toml`` (47e408a).
- ``electrical``: 48 SRAM data inputs over their 0.595 ns slew limit (worst
  1.125 ns at ``u_ibuf2.u_macro/A_DIN[16]``), SRAM outputs over their 64 fF
  load limit (worst 98 fF) and one write-data register over 300 fF, at the
  slow corner with sign-off's maximum RC. The flow repairs slew and load with
  estimated parasitics and no margin.
- ``slack``, functional mode: setup -0.061 ns at the slow corner on nine paths
  from the crossbar select registers to destination stages (TNS -0.378 ns),
  and hold -0.015 ns at the slow corner into ``u_rbuf0.u_macro/A_DIN[9]``. The
  flow's own extraction read +0.337 ns and +0.085 ns on the same database.

Checks that passed on the second layout: lock, design, size, placement,
antenna, grid, bench, parasitics, corners, routing, constrained, clocks,
exceptions, sdc, macros, coverage, power, ir, mutants and lvs.

Top, built with margins
-----------------------

The top was then built from synthesis with slew and load repaired to 30%
margin and setup to 0.15 ns (de16550), and run whole with ``--record``.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup WNS, slow, func / shift
     - -0.002 ns on one endpoint (``u_regs.xbar_select[9]`` to
       ``u_xbar.g_destination[4].u_stage.out_data[1]``) / +0.859 ns
   * - hold WNS, fast, func / shift
     - +0.056 ns / +0.056 ns (slow +0.108 ns)
   * - slew, load
     - 9 SRAM data inputs over 0.595 ns (worst 0.771 ns), 2 SRAM read outputs
       over 64 fF (worst 77.1 fF) at the slow corner
   * - power (workload, typical corner)
     - 104.1 mW, the six tiles counted with 9.904 mW each
   * - static IR drop
     - 0.185% (2.22 mV) on VDD, 0.141% on VSS, within the top's 2.0%
   * - LVS
     - clean, 335,412 instances and 26,725 nets compared
   * - DRC
     - not finished: 7 of 9 decks (front, back, wells and four others) ended
       with 0 markers; the main rule deck and the latch-up deck were still
       running after an hour on one core each
   * - mutants
     - 28 of 30, and 19 of 20 in control logic

``rtl`` and ``equiv`` stopped in this run on the ``[[inserted]]`` entry that
named the tiles' scan pins as ports. With the entry corrected (7bd3f5a) both
pass 6 of 6 on the same layout (``signoff run --only rtl,equiv``). Every other
check that finished passed except ``electrical`` and ``slack``, which stand in
``signoff/pending`` with ``drc``. The run wrote no report before the results
were committed, so ``make ir-split`` was not run.
