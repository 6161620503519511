Antenna data in both LEFs
=========================

Release 1.0's abstracts, written by ``write_abstract_lef``, carried no antenna
figures, so a chip's antenna check could count neither the gate area behind
an input pin nor the diffusion behind an output.

``flow/handoff/lef_antenna.py`` (``make handoff``, through
``flow/handoff/lef_antenna.mk``) reads each level's final database and writes
on every signal pin of its LEF:

- ``ANTENNAGATEAREA``: the sum of the cells' LEF gate areas of every input
  pin that the pin's net reaches inside the block;
- ``ANTENNADIFFAREA``: the sum of the cells' LEF diffusion areas on the net,
  the antenna stage's diodes and the output of a driving cell included;
- ``ANTENNAPARTIALMETALAREA`` and ``ANTENNAPARTIALCUTAREA`` per layer: the
  routed metal and cut area of the net inside the block.

At the top, a net that reaches a tile or an SRAM pin counts that macro pin
with the figures of the tile's annotated LEF and of the kit's SRAM LEF. The
tile is therefore annotated first.

Checks
------

``make handoff-lef-antenna`` runs at the commit that adds this record, on
the release 1.1 build, whose databases equal release 1.0's. It takes 48 s
and does the following:

- It queries three pins of each level with a separate script
  (``lef_antenna_check.tcl``) that walks the database's wires and cell pins
  on its own, and compares every figure with the annotation. All of them
  agree to 0.0001 um2. The tile pins are ``clk`` (two gates),
  ``cfg_addr[0]`` (with its diode) and ``outer_in_ready`` (an output). The
  top pins are ``clk`` (no diode), ``scan_out[0]`` (an output) and
  ``scan_in[6]`` (with its diode), plus the instance pins
  ``u_tile_l0/cfg_addr[0]`` and ``u_ibuf0.u_macro/A_ADDR[2]``, which bring in
  the tile's and the SRAM's figures.
- It reads both LEFs back. OpenROAD reads the figures of every signal pin
  as written (268 at the tile, 242 at the top), and KLayout finds the same
  pin labels and pin shapes as in the LEF before annotation.
- It gives each input's headroom: the cumulative ratio that a chip wire may
  still add on the pin's layer before the technology LEF's limit. This is
  computed from the LEF figures, with every metal of the net counted on its
  layer, and again from the flow's checker on the database, where metal
  counts only once it is joined to the gate.

.. code-block:: none

   lef_antenna: tcpa_tile: 268 signal pins annotated, 156 with gates, 268 with diffusion
   lef_antenna: tcpa_top: 242 signal pins annotated, 132 with gates, 239 with diffusion
   tcpa_tile  smallest headroom from the LEF figures: scan_in[1] 39290.59 (8376.75 um2 of metal)
   tcpa_tile  smallest headroom from the flow's checker: south_in_data[31] 136.35 (14.89 um2 of metal)
   tcpa_top   smallest headroom from the LEF figures: hclk -69.54 (-50.44 um2 of metal)
   tcpa_top   smallest headroom from the flow's checker: hclk 67.26 (48.79 um2 of metal)
   tcpa_top   smallest cut headroom: hclk 19.75 on Via3
   tcpa_top   inputs without a gate: ahb_htrans[0]

.. list-table:: Headroom at the top's inputs (ratio a chip wire may add, Metal4)
   :header-rows: 1

   * - inputs
     - limit
     - from the LEF figures
     - from the checker
   * - data and control inputs (each with its port diode)
     - 40,308
     - 40,141.9 at least (``ahb_haddr[2]``)
     - 40,149.2 at least
   * - ``clk`` (no diode)
     - 200
     - 50.8 (73.7 um2 of metal)
     - 72.9
   * - ``hclk`` (no diode)
     - 200
     - -69.5 (over by 50.4 um2 of metal)
     - 67.3

Both LEFs list the ratio of every input in
``build/handoff_antenna/<level>.headroom.txt``.

Bad inputs:

- A tile LEF with an extra pin ``cfg_spare`` fails: ``pin cfg_spare has no
  net in the database``.
- A tile database whose gate on ``cfg_addr[0]`` is a copy of its cell with no
  antenna figures fails: ``has no ANTENNAGATEAREA or ANTENNADIFFAREA``.

Open
----

``hclk`` has no diode at the top. Its net already carries 195.5 um2 of
metal on Metal1 to Metal4 inside the block, against 0.725 um2 of gate. Read
as a cumulative sum of the LEF's partial areas, that is a ratio of 269.5
against the limit of 200 before any chip wire. The flow's checker on the
database orders the metal by layer and leaves 67.3. A chip checker that sums
the LEF figures will therefore flag ``hclk`` whatever wire the chip adds.
The fix is a diode at ``hclk``'s first gate. It changes the layout, so this
release leaves it out. ``clk`` keeps a headroom of 50.8 by the same reading.

Release 1.2
-----------

Release 1.2 gives ``hclk`` its diode (``eco_hclk_diode``, an
``sg13g2_antennanp`` beside the pin's root buffer). ``make eco-handoff``
wrote the ECO top's LEF with its antenna figures and read them back (0 macro
pins without figures, the bad inputs caught), from the release 1.2 layout at
322691e:

.. list-table:: ``hclk`` in the top's LEF
   :header-rows: 1

   * - release
     - gate / diffusion (um2)
     - limit
     - from the LEF figures
     - from the checker
   * - 1.1
     - 0.725 / none
     - 200
     - -69.5 (over by 50.4 um2 of metal)
     - 67.3
   * - 1.2
     - 0.725 / 2.015
     - 40,308
     - 40,035.0 (29,041 um2 of metal)
     - 40,224.8 (29,179 um2)

A chip wire of up to 29,041 um2 of metal on ``hclk`` therefore passes a chip
antenna check that sums the LEF figures; its ratio headroom is that of the
other inputs with a diode (40,141.9 at least). ``clk``
keeps the smallest headroom of the top, 50.78 by the LEF figures (73.68 um2
of metal), as in release 1.1; the smallest cut headroom is ``clk``'s 19.93
on Via3.

Release 1.3
-----------

Release 1.3's top flow puts a diode beside the first load of every input pin,
the clocks included (``flow/lib/top_global_route.tcl``). ``make
handoff-lef-antenna`` in the release run's clone at fc74f3c:

.. code-block:: none

   clk                      Metal4     1.4508    2.0154    40308    152.17  40155.83  58258.08  40157.28  58260.18   1007.63 Via2
   hclk                     Metal4     0.7254    2.0154    40308    272.31  40035.69  29041.89  40134.76  29113.75   1007.50 Via2
   smallest headroom from the LEF figures: scan_in[7] 38757.14 (8263.02 um2 of metal)
   smallest headroom from the flow's checker: m_axis_tready 39341.49 (7109.01 um2 of metal)
   smallest cut headroom: s_axis_tdata[13] 1006.71 on Via2

``hclk`` keeps release 1.2's headroom of 40,035, and ``clk`` goes from 50.8
to 40,155. No input of the top is left at the limit of 200.
