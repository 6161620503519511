RTL changes for timing
======================

Each change below was made because a placed or estimated path missed the
7.407 ns period at the slow corner. None changes what a program sees.

.. list-table::
   :header-rows: 1

   * - unit
     - path before
     - change
     - after
   * - PE narrowing (``tcpa_pe_narrow``)
     - 33-bit add, then barrel shift and saturate: 10.5 ns (quick placement,
       ideal clock)
     - shift ``{acc, 0}`` first, then a 17-bit rounding increment; bit-exact
       with the specification over 640,000 vectors including s = 0 and 31
     - about 6.0 ns
   * - PE multiplier (``tcpa_pe_datapath``)
     - one 16x16 multiply into the product register: 0.36 ns short
     - two 24-bit partial products (A times the low byte unsigned, times the
       high byte signed), summed by the accumulate stage in one three-input add
     - about 6.8 ns
   * - result queue (``tcpa_result_reader``)
     - ``m_axis_tready`` (3.3 ns input delay) through 11 gates into the
       queue's write enables: -0.125 ns at top placement
     - the tail slot is written on every arriving beat and only the pointers
       depend on ``tready`` (commit bbf3b83)
     - path gone from the top's worst list

The first two were made before the RTL's first commit and were measured with
OpenROAD's quick placement and ideal clocks, not with the flow.
