Scan capture, timed and simulated
=================================

Release 1.0 signed off the full-scan target on shift alone. Capture
(``scan_mode`` 1, ``scan_en`` 0) clocks every scan flop's functional input at
the 25 MHz test clock. The reset synchronizers stay held by ``scan_mode``, and
the paths between ``clk`` and ``hclk``, whose hold both timed modes declare
false, matter once the tester pulses both clocks.

Protocol
--------

The tester loads every chain with ``scan_en`` high and both clocks running
together, as in shift. It then holds ``scan_en`` low and gives one pulse of
``clk`` and, in a later test cycle, one pulse of ``hclk``. It never pulses both
in one cycle, and then unloads. Because no crossing launches and captures on
the same edge, the hold between the clocks stays false in capture too. The
top's shift SDC says so beside the exception, and the capture testbench
asserts it.

Timing
------

Both levels' sign-off configurations gained the mode ``capture``, which reads
the shift SDC with ``TCPA_SCAN_CAPTURE=1``: ``scan_en`` low by case analysis,
at the tile also ``rst_n`` high (the top's synchronizer holds it under
``scan_mode``). No path failed, so the layout did not change.

.. list-table:: Capture in the release 1.1 run (ns)
   :header-rows: 1

   * - level
     - setup, slow
     - hold, fast
     - hold, slow
   * - tile
     - +5.239
     - +0.029
     - +0.154
   * - top
     - +0.923 (``u_ahb.req_address`` to ``u_regs.ack_rdata``, the 7 ns bound)
     - +0.054
     - +0.101

Simulation
----------

``make capture-sim`` (``tb/capture/``) simulates the final netlists in Icarus
with the kit's cell models. Each pattern loads a random state through every
chain, holds random values on the primary inputs and fills all eight SRAMs
alike, then gives the capture pulses of the protocol and unloads. A second
simulation of the RTL with the same state, inputs, SRAM contents and pulses
gives the reference. Each netlist flop is mapped to its RTL register bit
through the RTL's net names after Yosys's ``proc``. Every captured bit is
compared.

.. code-block:: none

   capture: tcpa_tile: 2551 scan flops, 2 chains, 100 patterns, 255100 bits compared, 0 mismatches, 0 unknown, 0 unmapped flops, 132804 netlist test cycles in 414 s, pass
   capture: tcpa_top: 18347 scan flops, 8 chains, 100 patterns, 1834700 bits compared, 0 mismatches, 0 unknown, 0 unmapped flops, 305960 netlist test cycles in 11371 s, pass
   capture: no ATPG tool is installed here, so no fault coverage is given; the patterns are random

Of the compared bits, 20,877 (tile) and 157,926 (top) took a new value in
the capture cycle. The run took 203 minutes on four cores, outside ``make
signoff``, on the final netlists of this build. Their databases equal the
release run's.

Bad inputs:

- A tile netlist in which the functional inputs of ``cfg_data_q[3]`` and
  ``cfg_data_q[6]`` are swapped fails with 10 mismatches in 6 patterns.
- A top run that pulses ``clk`` and ``hclk`` in the same capture cycle fails
  on the protocol assertion in both simulations.

Directed patterns
-----------------

``capture.py --directed N`` adds N patterns after the random ones, each of
which loads a configuration write through the chains (at the tile the
configuration bus registers, at the top also the register block's request),
so that the capture clock opens the configuration clock gates. Every register
that the write loads starts at the complement of its new value. ``make
capture-sim`` adds 29 (``CAPTURE_DIRECTED``). On the release 1.1 netlists the
share of register bits that changed value rose at the tile from 1,260 of
2,551 (49.4%) to 2,549 (99.9%) in a full netlist run with 0 mismatches. At the
top the RTL reference over all 129 patterns gives 9,799 of 18,345 (53.4%)
before and 17,809 (97.1%) after, and 3 of them were run on the netlist with 0
mismatches. The random patterns are unchanged, so the release 1.1 figures stay
comparable.

Not covered
-----------

- No fault coverage is given, since no ATPG tool is installed. Over the 100
  patterns, 1,291 of the tile's 2,551 flops and 8,546 of the top's 18,345
  register bits never took a new value: the instruction words, register
  files, link select and loop registers, and at the top the address
  generator, crossbar select and configuration registers. Those flops sit
  behind clock gates that open only on a matching configuration write, so
  for them only the hold of their value is checked.
- Each PE's ``pc`` is drawn from 0 to 17 only. Above 17 the RTL reads
  ``instr_words`` out of range and gives X, where the netlist's multiplexer
  gives a word. ``u_ahb.state``, which synthesis encodes one-hot in five
  flops, is drawn from its five legal states only.
- Bits with no scan flop are held unknown in the reference, and none reached
  a compared bit: ``d_instr`` bits 0 to 6 of every PE, which synthesis
  removed, and ``u_result_reader.read_address`` bits 0 to 22 and 31, which
  it merged. An ``if`` on an unknown takes a branch in simulation, so a held
  unknown bit could in principle steer the reference unseen.
- The simulation has zero delay. Capture timing is the sign-off mode above,
  and the primary outputs are not strobed.

Release 1.2
-----------

``make eco-capture`` ran ``capture.py --rtl build/eco/source/rtl`` on the
release 1.2 top netlist (the ECO layout of 322691e, with the released tile
netlist in each tile), 6 jobs, 05:42 to 09:23 on 23 December:

.. code-block:: none

   capture: tcpa_top: 18379 scan flops, 8 chains, 100 random and 29 directed patterns, 2370891 bits compared, 0 mismatches, 0 unknown, 0 unmapped flops, 401478 netlist test cycles in 13489 s, pass
   capture: tcpa_top: 10299 of 18377 register bits took a new value in the 100 random patterns, 17839 with the 29 directed ones

The 32 new flops of the stall counters are mapped to the patched RTL's
registers and compared.

Release 1.3
-----------

``make capture-sim-top CAPTURE_JOBS=12 CAPTURE_DIRECTED=0`` ran on the release
1.3 top netlist in the main build (its ``6_final.odb`` equals the release
clone's at fc74f3c), against ``rtl/``, from 23:54 on 23 December to 01:36:

.. code-block:: none

   capture: tcpa_top: 10008 of 18388 register bits took a new value in the 100 random patterns
   capture: tcpa_top: 18390 scan flops, 8 chains, 100 patterns, 1839000 bits compared, 0 mismatches, 0 unknown, 0 unmapped flops, 333064 netlist test cycles in 5642 s, pass

The 29 directed patterns were left out to finish in the time at hand, and the
bad inputs (``capture-sim-bad``) and the tile were not run again. The tile's
netlist is release 1.1's.
