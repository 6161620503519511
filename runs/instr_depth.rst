Instruction depth from the first tile synthesis
===============================================

The tile was synthesized with the flow's own script (``make tile-synth``,
``ABC_AREA = 1``, ``REMOVE_ABC_BUFFERS = 1``, slow-corner Liberty) at five
instruction depths, on the RTL of commit b501cc5 with only ``INSTR_DEPTH``
changed. Cells were counted in ``1_2_yosys.v``. Buffers and delay cells are
counted apart, as the specification asks.

.. list-table::
   :header-rows: 1

   * - ``INSTR_DEPTH``
     - cells
     - buffers
     - cells without buffers
     - area (um2)
   * - 12
     - 16,009
     - 1,153
     - 14,856
     - 236,000
   * - 16
     - 16,704
     - 1,160
     - 15,544
     - 252,000
   * - 18
     - 17,166
     - 1,223
     - 15,943
     - not read
   * - 19
     - 17,513
     - 1,241
     - 16,272
     - not read
   * - 20
     - 17,526
     - 1,247
     - 16,279
     - not read

Each instruction word costs about 170 cells in the tile (two PEs, 32 flops,
a word gate and the read multiplexer). Depth 18 brings the tile nearest the
planned 16,000 cells without buffers, so ``INSTR_DEPTH`` is set to 18 in
``tcpa_pkg`` and in the reference model. The generated cases are unchanged by
it, since every test program fits in 16 words. Areas for depths 18 to 20 were
not read from the reports.
