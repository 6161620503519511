Workload priming and the PE output register
===========================================

The first reference-model run of the workload kernel (three-tap transposed
filter on three chained PEs per channel) reached full rate only with the
partial-sum links primed with five words. The model's priming table, measured
over input beats 512 to 1280:

.. list-table::
   :header-rows: 1

   * - primed words
     - MACs per cycle, E writes the link
     - MACs per cycle, with the output register
   * - 4
     - 9.82
     - 8.31
   * - 5
     - 12.00
     - 10.15
   * - 6
     - 7.20
     - 12.00
   * - 7
     - 2.40
     - 7.20
   * - 8
     - deadlock
     - 2.40

A two-entry FIFO whose ready is a flop keeps full rate only while it holds at
most one word, so the loop between two neighbour PEs runs at full rate only
when it carries exactly as many words as its latency in cycles. That latency was
five cycles (two per hop and one for the PE), which would have made the taps an
odd number of lane words apart and mixed I with Q.

The fix is a one-word output register between the PE's E stage and its link
registers (commit b501cc5). The loop is now six cycles, so six primed zero words
give taps three samples apart at 12.00 MACs and 1.000 beat per cycle in the
model. The testbench's workload run on the RTL of the same commit printed
``FIGURE macs_per_cycle 12.000``, ``in_beats_per_cycle 1.000`` and
``out_beats_per_cycle 1.000``. The closed form
y[k] = n(h0 x[k-4]) + n(h1 x[k-10]) + n(h2 x[k-16]) holds on all 6,144 lane words
of the generated case. A cycle-by-cycle comparison of one PE against the model
over 300 random programs showed no mismatch, and the same harness flags the RTL
from before the change within a few cycles.
