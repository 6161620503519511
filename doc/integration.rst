===============================
Aedicule-TCPA integration notes
===============================

The macro ``tcpa_top`` is the twelve-PE tightly coupled processor array of the
radar and radio receiver accelerator, delivered as one hard block on IHP
SG13G2. Inside it six hardened ``tcpa_tile`` instances of two PEs each stand
three high on either side of a crossbar spine, above a foot of eight 256 x 32
two-port SRAMs and a strip of stream and AHB logic. The chip connects to it
through 242 signal pins on the south edge, which face the sample hub: an
AXI4-Stream input and an AXI4-Stream result output on ``clk`` (135 MHz,
7.407 ns), an AHB-Lite slave on ``hclk`` (100 MHz, 10 ns), two asynchronous
resets and the scan ports. Power enters on TopMetal2 straps that cross the
whole block. The macro has one supply domain, ``VDD`` and ``VSS``, and the
SRAMs' array and periphery supplies are both joined to ``VDD`` inside it.

Ports, registers and their behaviour are given in the Aedicule-TCPA interface,
sections "Top ports" and "Integration notes". Timing budgets, uncertainty and
the floorplan are given in the Aedicule-TCPA specification. This document
gives what the chip needs beside them, and every figure names the run that
made it. The layout behind the figures is the one with the antenna stage
before fill, signed off at 5b42a14 (tile) and at 51757dd (top) and again,
unchanged, by the release 1.1 run. Figures that name no run come from that
run's sign-off and own checks, each named by its make target. Release 1.3
changes the top's layout, and the figures that it changes are given in
section "Release 1.3".

Release 1.3
===========

Release 1.3 adds the read-only register ``STREAM_STALLS`` at 0x01C, which
counts the beats that the macro refused on each stream (Aedicule-TCPA
interface, section "Stream stall counters"), and loads the AHB crossing's
holding registers only as the request rises, so that an AHB reset alone can
no longer let a waiting transfer's address reach the core (Aedicule-TCPA
specification, section "AHB crossing"). The top is a new layout of the same
floorplan. The ports, the pins, their order and shapes, the outline and the
tiles are those of release 1.1. Software that never accesses 0x01C sees no
difference, except that an access to 0x01C ends with OKAY instead of ERROR.

Release 1.3 is signed off (run record "Release 1.3"). Every figure in the
rest of this document is release 1.1's unless it names release 1.3. Those of
the top that release 1.3 changes are below, from its sign-off and own checks
on the release run's clone at fc74f3c. The tile's hold for both releases.

.. list-table:: What release 1.3 changes for the chip
   :header-rows: 1
   :widths: 34 22 22 22

   * - Item
     - Release 1.1
     - Release 1.3
     - Source
   * - ports, pins, pin order, outline, supply pins
     - as below
     - unchanged
     - ``check-pin-order``, ``check-floorplan``, sign-off goals
   * - register map
     - 0x01C reserved, ERROR response
     - ``STREAM_STALLS``, read-only, OKAY
     - Aedicule-TCPA interface, "Stream stall counters"
   * - mean ``hclk`` arrival from the pin, slow / fast
     - 1.165 / 0.473 ns
     - 1.294 / 0.518 ns
     - sign-off clock figures
   * - mean ``clk`` arrival from the pin, slow / fast
     - 3.211 / 1.324 ns
     - 3.263 / 1.349 ns
     - sign-off clock figures
   * - workload power at typical
     - 103.54 mW
     - 103.88 mW
     - sign-off power
   * - static IR drop at the top, worst rail
     - 0.160%
     - 0.157%
     - sign-off drop
   * - scan chains 6 and 7 (``clk`` and ``hclk`` flops outside the tiles)
     - 2,940 and 89 flops
     - 2,972 and 100 flops
     - ``scan-shift``
   * - antenna diode on ``clk`` and ``hclk`` inside the macro
     - none
     - one ``sg13g2_antennanp`` each, beside the first load
     - the top's flow
   * - antenna headroom from the LEF figures (Metal4), ``hclk`` / ``clk``
     - -69.5 / 50.8 against 200
     - 40,035 / 40,155 against 40,308 (29,041 and 58,258 um2 of chip metal)
     - ``handoff-lef-antenna``
   * - electromigration, worst at the top
     - 0.850 of the limit
     - 0.862 of the limit, the same kind of tile pin shape
     - ``em-check``

Outline and placement
=====================

.. list-table:: Outline
   :header-rows: 1
   :widths: 34 40 26

   * - Item
     - Value
     - Source
   * - outline (LEF ``SIZE``, class ``BLOCK``)
     - 2,083.68 x 2,770.74 um, 5.773 mm2
     - LEF of sign-off at 51757dd
   * - origin
     - (0, 0) at the south-west corner (``FOREIGN tcpa_top 0 0``, no
       ``ORIGIN`` statement)
     - LEF of sign-off at 51757dd
   * - GDS top cell ``tcpa_top``
     - (0, 0) to (2,083.68, 2,770.74) um, equal to the outline
     - GDS of sign-off at 51757dd, read with KLayout
   * - core area
     - (9.6, 7.56) to (2,074.08, 2,763.18) um, 2,064.48 x 2,755.62 um
     - layout figures of sign-off at 51757dd

The macro is built for placement in R0 with the hub to its south, because its
pin order is the hub's order from west to east (Aedicule-TCPA specification,
section "Pins"). No halo around the outline is specified, and no chip-level
DRC across the macro's edge has been run.

Pins
====

Every signal pin is a Metal4 rectangle 0.20 um wide and 1.00 um deep, from
y = 0 to y = 1 um on the south edge, centred on the 0.48 um Metal4 track grid.
The pins are spread over the middle four fifths of the edge at a pitch of
6.72 to 7.20 um (6.89 um on average), as read from the LEF of sign-off at
51757dd. The pin order, bit for bit, is in the hand-off folder
(``pin_order.txt``) and is checked against the hub's order in CI and by the
own checks at 51757dd (``make check-pin-order``).

.. list-table:: Pin groups, west to east (LEF of sign-off at 51757dd)
   :header-rows: 1
   :widths: 30 10 30 30

   * - Group
     - Pins
     - First and last pin
     - x span (um)
   * - AHB-Lite slave
     - 86
     - ``ahb_hsel`` to ``ahb_hrdata[31]``
     - 211.58 to 797.38
   * - stream data, interleaved by byte lane
     - 128
     - ``s_axis_tdata[0]`` to ``m_axis_tdata[63]``
     - 803.90 to 1,679.14
   * - stream handshakes
     - 6
     - ``s_axis_tvalid`` to ``m_axis_tready``
     - 1,685.66 to 1,720.42
   * - clocks and resets
     - 4
     - ``hclk``, ``hresetn``, ``clk``, ``rst_n``
     - 1,726.94 to 1,747.78
   * - test
     - 18
     - ``scan_mode`` to ``scan_out[7]``
     - 1,754.78 to 1,872.10

Sign-off timed every input, the clocks included, driven by an
``sg13g2_buf_4`` at the pin, and every output into 20 fF, as the
Aedicule-TCPA specification gives in section "Top ports". A chip that drives
or loads the pins otherwise times them with the Liberty views.

.. list-table:: Pin capacitance in the Liberty views (sign-off at 51757dd)
   :header-rows: 1
   :widths: 34 22 22 22

   * - Pin
     - Slow
     - Typical
     - Fast
   * - ``clk``
     - 0.188 pF
     - 0.171 pF
     - 0.153 pF
   * - ``hclk``
     - 0.150 pF
     - 0.135 pF
     - 0.121 pF
   * - ``scan_in[6]``, the largest input
     - 0.485 pF
     - 0.434 pF
     - 0.382 pF
   * - ``scan_in[7]``, the next largest
     - 0.235 pF
     - 0.211 pF
     - 0.186 pF

Layers
======

Signals are routed on Metal2 to Metal5, and the power grid uses Metal1,
Metal4, Metal5, TopMetal1 and TopMetal2. The routing limits are those of the
top's flow settings (``MIN_ROUTING_LAYER`` Metal2, ``MAX_ROUTING_LAYER``
Metal5), and the grid is that of the top's and the tile's power grid scripts.

.. list-table:: Layer use
   :header-rows: 1
   :widths: 14 38 48

   * - Layer
     - Signals
     - Power grid
   * - Metal1
     - cell pins only, no routed wire
     - 0.44 um rails on every row
   * - Metal2, Metal3
     - routing
     - none
   * - Metal4
     - routing, every signal pin
     - 1.6 um straps at a 40.32 um pitch between the macros and inside each
       tile (the tile's supply pins), and the SRAMs' supply pins
   * - Metal5
     - routing, east to west
     - 2.0 um straps at a 30.24 um pitch across the whole core, and 2.0 um
       straps at 15.12 um over each SRAM
   * - TopMetal1
     - none
     - 2.2 um straps, north to south, at a 75.6 um pitch per net
   * - TopMetal2
     - none
     - 2.2 um straps, east to west, at a 75.6 um pitch per net, which are
       the supply pins

.. list-table:: Routed signal wire by layer (routing figures of sign-off at 51757dd)
   :header-rows: 1
   :widths: 50 50

   * - Layer
     - Wire length
   * - Metal1
     - 0 um
   * - Metal2
     - 461,701 um
   * - Metal3
     - 680,593 um
   * - Metal4
     - 594,692 um
   * - Metal5
     - 211,961 um
   * - TopMetal1, TopMetal2
     - 0 um

Sign-off's routing check found no net above Metal5 and no supply wire above
TopMetal2 (sign-off at 51757dd).

The LEF obstructs every layer from Metal1 to TopMetal2 over one rectangle,
(1.295, 0) to (2,077.105, 2,763.4) um, because the abstract is written with
occupied layers bloated over the block. The chip may therefore route over the
macro on no layer. Although TopMetal1 and TopMetal2 carry only the grid, with
gaps of about 35 um between straps, the abstract does not offer those gaps.
The strips of the outline that the obstruction leaves open (1.3 um on the
west, 6.6 um on the east and 7.3 um on the north) are not meant for routing
either, and the chip keeps its wires outside the outline.

Antenna data
============

Every signal pin of the LEF carries the antenna figures of the macro's net
behind it, taken from the final database: ``ANTENNAGATEAREA`` (the gates that
the net reaches inside the macro, the tiles' and SRAMs' pins by their own
LEF figures), ``ANTENNADIFFAREA`` (the diffusion of the driving cell or the
port diode) and ``ANTENNAPARTIALMETALAREA`` and ``ANTENNAPARTIALCUTAREA`` on
each layer. Every input, ``clk`` and ``hclk`` included, has a diode beside
its first load, and its remaining cumulative ratio on Metal4 is 38,757 or
more against a limit of 40,308 (release 1.3 run). Run record "Antenna data in
both LEFs" gives the figures and the checks.

Supplies
========

.. list-table:: Supply pins (LEF of sign-off at 51757dd)
   :header-rows: 1
   :widths: 12 14 14 30 30

   * - Net
     - Layer
     - Straps
     - Centre lines, south to north
     - Extent
   * - ``VSS``
     - TopMetal2
     - 37
     - y = 21.16 um, then every 75.6 um to 2,742.76 um
     - x = 9.6 to 2,074.08 um, 2.2 um wide
   * - ``VDD``
     - TopMetal2
     - 36
     - y = 58.96 um, then every 75.6 um to 2,704.96 um
     - x = 9.6 to 2,074.08 um, 2.2 um wide

The straps alternate, ``VSS`` and ``VDD`` 37.8 um apart. TopMetal2 is the top
routing layer of IHP SG13G2, and the LEF obstructs it over the macro, so the
chip's grid joins the straps on TopMetal2 itself, at their west and east ends.
Each strap ends 9.6 um inside the outline, within the obstruction. The chip
should join every strap of both nets, because sign-off fed each net over all
of its strap shapes as ideal supplies, and the IR and electromigration figures
below hold only for that feed. No chip-level grid has yet been built against
this abstract, so how a chip's grid generator and router reach pins inside a
same-layer obstruction has not been tried.

A hand estimate, from no run, shows what an end-fed grid adds. At a sheet
resistance of 0.0145 ohm per square (sign-off's value for TopMetal2) one strap
of 2,064.48 x 2.2 um has 13.6 ohm end to end, and 36 in parallel have
0.38 ohm. The 86.3 mA of the workload on one rail, drawn evenly and fed from
both ends, then drops 4.1 mV (0.34% of 1.20 V) at the middle, less with the
TopMetal1 and Metal5 straps in parallel.

The Liberty views of sign-off at 51757dd give ``VDD`` and ``VSS`` as
``pg_pin`` groups (primary power and primary ground) with a ``voltage_map`` at
the corner's supply voltage, and give the cell the outline's area of
5,773,336 um2.

Static IR drop
==============

The Aedicule-TCPA specification, section "Power grid and IR drop", splits a
3% static IR budget per rail into 1.0% inside the tile, measured from its
Metal4 pins, and 2.0% at the top, from the macro's TopMetal2 pins to the tile
and SRAM pins. The drops of the two levels add. Both runs are at the workload
power at the typical corner, 1.20 V.

.. list-table:: Static IR drop (sign-off at 5b42a14 and 51757dd, own checks at 51757dd, make ir-split)
   :header-rows: 1
   :widths: 12 22 22 22 22

   * - Rail
     - Tile, of 1.0%
     - Top, of 2.0%
     - Macro, of 3%
     - Left of 3%
   * - ``VDD``
     - 0.028% (0.336 mV)
     - 0.160% (1.92 mV)
     - 0.188%
     - 2.812%
   * - ``VSS``
     - 0.038% (0.456 mV)
     - 0.152% (1.82 mV)
     - 0.190%
     - 2.810%

The specification gives the whole 3% to the macro and sets no share for the
chip's grid or the package. If the chip counts its own drop, from its supply
to the macro's TopMetal2 pins, against the same 3% per rail, 2.81% is left for
it on either rail with the macro as measured.

The worst current density in the top's grid is 0.862 of the technology LEF's
DC limit (``VSS``, Metal4), from the release 1.3 run's own checks (``make
em-check``).

Clocks
======

The port budgets of the Aedicule-TCPA specification, section "Top ports",
count from the mean clock arrival at the macro's own registers, not from the
pins. The chip's tree must therefore treat ``clk`` and ``hclk`` of the macro
as sinks with the insertion delays below, so that its registers on the stream
and AHB ports are clocked at the macro's mean arrival.

.. list-table:: Mean clock arrival from the pin (clock figures of sign-off at 51757dd)
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Corner
     - ``clk``
     - ``hclk``
     - ``clk`` port registers, farthest from the mean
     - ``hclk`` port registers, farthest from the mean
   * - slow
     - 3.211 ns
     - 1.165 ns
     - 0.175 ns
     - 0.076 ns
   * - typical
     - 1.983 ns
     - 0.720 ns
     - 0.107 ns
     - 0.048 ns
   * - fast
     - 1.324 ns
     - 0.473 ns
     - 0.070 ns
     - 0.033 ns

The spread of clock arrival over all of the top's own registers is 0.361 ns
at worst, and the worst clock slew at a register is 126.9 ps at the typical
corner, both from sign-off at 51757dd. The farthest port registers lie
within sign-off's limit of 0.5 ns, and their offsets are part of the Liberty
arcs.

A chip register clocked later than the mean arrival takes from the macro's
input setup and output hold margins, and one clocked earlier takes from its
input hold and output setup margins. The table gives what sign-off left at
the specification's budgets in the functional mode.

.. list-table:: Port slack at the specification's budgets (timing of sign-off at 51757dd)
   :header-rows: 1
   :widths: 28 36 36

   * - Ports
     - Setup, slow
     - Hold, fast
   * - ``s_axis_*`` inputs, ``m_axis_tready``
     - 0.486 ns (``s_axis_tvalid``)
     - 0.101 ns (``s_axis_tdata[15]``)
   * - ``m_axis_*`` outputs, ``s_axis_tready``
     - 2.207 ns (``m_axis_tdata[60]``)
     - 0.166 ns (``m_axis_tdata[31]``)
   * - ``ahb_*`` inputs
     - 0.685 ns (``ahb_haddr[8]``)
     - 0.212 ns (``ahb_haddr[9]``)
   * - ``ahb_*`` outputs
     - 4.162 ns (``ahb_hrdata[5]``)
     - 0.170 ns (``ahb_hrdata[30]``)

Against these figures the chip's registers on ``clk`` may be at most
0.166 ns later and 0.101 ns earlier than the macro's mean arrival, and those
on ``hclk`` at most 0.170 ns later and 0.212 ns earlier. The budgets take the
chip's minimum delays as zero, so the hold side of both limits is
conservative.

The two clocks are asynchronous to each other (Aedicule-TCPA interface,
section "Clocks and resets"), and every crossing between them lies inside the
macro.

The views' ``min_clock_tree_path`` and ``max_clock_tree_path`` are the
earliest and latest arrival at the macro's port registers from the pin, with
the derates, shifted to a pin driven by ``sg13g2_buf_4`` (section "Corners and
views"). They are tabled against the clock slew at the pin. Read at the slew
that that driver gives, and with the driver's own delay added, they give the
arrivals below.

.. list-table:: Earliest and latest arrival at the port registers behind ``sg13g2_buf_4`` (block model of the release 1.1 run)
   :header-rows: 1
   :widths: 20 40 40

   * - Corner
     - ``clk``
     - ``hclk``
   * - slow
     - 2.884 to 3.553 ns
     - 1.087 to 1.304 ns
   * - typical
     - 1.781 to 2.193 ns
     - 0.671 to 0.806 ns
   * - fast
     - 1.192 to 1.461 ns
     - 0.442 to 0.532 ns

The setup margin to quote for the macro is that of flat timing over both
levels at the slow corner, +0.419 ns between registers inside the tiles and
+0.318 ns overall (``make flat-timing``). The top's sign-off times the tiles
through their views, which now read every path across the tile boundary
within 20 ps above and 0.1 ns below flat timing in every mode (``make
boundary-check``), so its +0.486 ns no longer rests on an optimistic view.

Corners and views
=================

.. list-table:: Corners
   :header-rows: 1
   :widths: 14 20 22 22 22

   * - Corner
     - Standard cells
     - SRAM Liberty
     - Extraction
     - Macro view
   * - slow
     - 1.08 V, 125 C
     - 1.08 V, 125 C
     - max RC
     - ``tcpa_top_slow.lib``
   * - typical
     - 1.20 V, 25 C
     - 1.20 V, 25 C
     - nominal RC
     - ``tcpa_top_typ.lib``
   * - fast
     - 1.32 V, -40 C
     - 1.32 V, -55 C
     - min RC
     - ``tcpa_top_fast.lib``

Sign-off timed the functional, shift and capture modes at all three corners
and held setup and hold to zero slack at each. All modes carry 5%
on-chip variation, early 0.95 and late 1.05, on cell and net delays. The
clock uncertainties are those of the Aedicule-TCPA specification, table
"Clocks and uncertainty". The typical corner gives power, IR drop and clock
slew.

Sign-off extracts each corner afresh with OpenRCX and the kit's
``IHP_rcx_patterns.rules``, which is nominal only. Its max RC and min RC are
the nominal capacitance times 1.12 and 0.88. Wire capacitance came to
363.9 pF at slow, 324.9 pF at typical and 285.9 pF at fast (sign-off at
51757dd).

The Liberty views are generated by ``flow/lib/block_model.py`` (their first
line says so) from tables that ``flow/lib/block_model.tcl`` times port by
port in OpenSTA on the final top, with sign-off's extraction of that corner,
the tile's views and the SRAM's Liberty of that corner, and sign-off's 5%
derates. Each input carries setup and hold tables against each clock over the
clock slew at the clock pin and the data slew at the pin, and each output a
clock-to-output table over clock slew and load. The checks carry the derates
(late data and early clock for setup, the reverse for hold). The
clock-to-output arcs carry none, because the chip's timing derates a macro's
delay arcs as it does a cell's, so the chip must apply its own 5% derates to
the macro's cell delays, as sign-off did. ``min_clock_tree_path`` and
``max_clock_tree_path`` give the earliest and latest arrival at the registers
on port paths, with the derates.

The tables are timed from an ideal slew at each pin, and then shifted so
that behind the specification's port driver (``sg13g2_buf_4``, input slew 0)
and into 20 fF at each output, as sign-off's SDC sets them, they give sign-off's
timing exactly, although a lumped pin cannot show how the long clock nets
behind the pins (0.19 pF on ``clk`` at slow) shield that driver. A different
driver or load is read from the tables' slopes.

.. list-table:: Views for each mode
   :header-rows: 1
   :widths: 30 70

   * - SDC of the hand-off
     - View
   * - ``tcpa_top.func.<corner>.sdc``
     - ``tcpa_top_<corner>.lib`` (``scan_en`` and ``scan_mode`` held low)
   * - ``tcpa_top.shift.<corner>.sdc``, ``tcpa_top.capture.<corner>.sdc``
     - ``tcpa_top_shift_<corner>.lib`` (``scan_en`` and ``scan_mode`` high,
       both resets inactive)

``make handoff-check`` times the slow and fast views of both modes in a chip
wrapper under the hand-off SDCs and compares each port group's worst setup
and hold slack with sign-off's (run record "Timing views against sign-off and
flat timing").

Scan
====

The macro is full scan with eight chains, which shift at 25 MHz (40 ns) on
both clocks. No chain mixes ``clk`` and ``hclk`` flops, so no lockup latch is
needed, and no chain inverts.

.. list-table:: Scan chains (own checks at 51757dd, make scan-shift)
   :header-rows: 1
   :widths: 10 12 12 66

   * - Chain
     - Clock
     - Flops
     - Contents, from ``scan_in`` to ``scan_out``
   * - 0 to 5
     - ``clk``
     - 2,553 each
     - one top flop, the tile's chain 0 (1,276) and chain 1 (1,275), one top
       flop, through tiles l0, l1, l2, r0, r1 and r2 in chain order
   * - 6
     - ``clk``
     - 2,940
     - the top's other ``clk`` flops (crossbar, result reader, register
       block, lane readers, input writer, packers)
   * - 7
     - ``hclk``
     - 89
     - the AHB slave (87) and its reset synchronizer (2)

The chains hold 18,347 flops, and a full load takes 2,940 shift cycles
(117.6 us at 25 MHz), set by chain 6.

.. list-table:: Test controls
   :header-rows: 1
   :widths: 28 24 24 24

   * - Signal
     - Functional
     - Shift
     - Capture
   * - ``scan_mode``
     - 0
     - 1
     - 1
   * - ``scan_en``
     - 0
     - 1
     - 0

``scan_en`` opens every clock gate and selects the scan data of every flop.
``scan_mode`` holds the outputs of both reset synchronizers inactive, so shift
and capture never reset a scan flop. Both resets are held inactive (1) and
both clocks run at 25 MHz through shift. The shift mode times every port at a
quarter of the 40 ns period from the mean clock arrival, with ``scan_in[7]``
and ``scan_out[7]`` on ``hclk`` and the other scan ports on ``clk``. The shift
check drove ``scan_in`` a quarter period before each rising edge and read
``scan_out`` three quarters of a period after it, with both clocks in phase
and the functional inputs at 0.

Capture holds ``scan_en`` low with ``scan_mode`` high and both resets
inactive. After a load the tester gives one pulse of ``clk`` and then, in a
later test cycle, one pulse of ``hclk``, and then unloads. It must never pulse
both clocks in one test cycle. The hold between the two clocks is declared
false in every mode, and it holds in capture only because no crossing
launches and captures on the same edge. Sign-off timed capture at the 25 MHz
test clock: setup +0.923 ns at slow and hold +0.054 ns at fast at the top.
``make capture-sim`` loaded 100 random states into each level's final
netlist, captured by this protocol and unloaded. Every captured bit equalled
the RTL's next state from the same state and inputs (1,834,700 bits at the
top, 0 mismatches; run record "Scan capture, timed and simulated"). No ATPG
tool is installed, so no test patterns exist and no fault coverage is given.
The chains are stitched by the flow after placement and ``scan_out`` is 0 in
the RTL, so any scan work uses the final netlist.

Power
=====

.. list-table:: Power at the typical corner, 1.20 V, 25 C
   :header-rows: 1
   :widths: 46 20 34

   * - Condition
     - Power
     - Run
   * - workload, all twelve PEs running the filter kernel
     - 103.54 mW
     - sign-off at 51757dd
   * - each tile within it
     - 9.887 mW
     - sign-off at 5b42a14
   * - six tiles and eight SRAMs within it
     - 64.31 mW
     - sign-off at 51757dd
   * - clock within it
     - 16.98 mW
     - sign-off at 51757dd
   * - mean supply current on the workload
     - 86.3 mA
     - from the workload power at 1.20 V
   * - one tile in the bench's idle run, both PEs inactive (``u_tile_l2``)
     - 1.37 mW
     - own checks at 51757dd, ``make power-idle``
   * - one tile in the bench's idle run, both PEs busy (``u_tile_r2``)
     - 12.39 mW
     - own checks at 51757dd, ``make power-idle``
   * - whole array in the idle run
     - not measured
     -
   * - array stopped
     - not measured
     -

The workload runs ``clk`` at 7.408 ns and ``hclk`` at 10 ns. Its activity
comes from a simulation without cell delays, so glitch power is not counted.
The tiles enter the top's figure at the power of their own run.

The idle rows time one tile instance over the kernel of the bench's idle run,
with the tile's final netlist and its own extraction. An inactive tile keeps
its clock tree above the PE clock gates running, which draws most of its
power. The top's power run counts every tile at its own sign-off figure, so
the array's power in the idle run was not measured as a whole.

Limits and open points
======================

* The top's sign-off runs the kit's main rule decks only (590 rules,
  0 markers), while the tile's runs the main and extra decks (862 rules,
  0 markers). ``make drc-full-top`` ran the top with the extra decks on the
  release 1.3 layout and ended with 0 violations in 862 rules (run record "The top's DRC with the kit's extra rule decks").
* The views are exact for ``sg13g2_buf_4`` at the pins and 20 fF at the
  outputs. Another driver or load is read from the tables' slopes, which were
  timed from ideal ramps. Their clock-to-output arcs carry no derate, so the
  chip must derate the macro's cell delays by 5% early and late, as sign-off
  did.
* The tile's Liberty views keep ``VDD`` and ``VSS`` as plain input pins,
  because the top's sign-off reads them. Only the top's views give them as
  ``pg_pin``.
* Sign-off, flat timing and the views read the flow's platform copy of the
  standard-cell Liberty. The kit's later revision gives input pins a
  capacitance range, whose upper end OpenSTA takes on the late side, so every
  data path times slower with it. Which revision is the more accurate was not
  judged.
* The top's electromigration run reads the tiles' Metal4 pin shapes as wires
  of the layer's minimum width and gives 0.862 of the limit there. Solved on
  the tile's own layout, the straps reach 0.126 at most (run record
  "Electromigration on the tile's Metal4 straps").
* No chip-level run has used the abstract. Pin access at the south edge, the
  join to the TopMetal2 straps, the chip's IR drop and its DRC across the
  macro's edge are untried.
* The array's power in the idle run was not measured as a whole, and a
  stopped array was not measured. The capture simulation uses random
  patterns. No ATPG tool is installed, so no test patterns exist and no
  fault coverage is given.
