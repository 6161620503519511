=======================
Aedicule-TCPA interface
=======================

The macro ``tcpa_top`` has an input stream (``s_axis_*``) and a result stream
(``m_axis_*``), both AXI4-Stream on ``clk``, and an AHB-Lite slave
(``ahb_*``) on ``hclk``. The two clocks are asynchronous. Cycle behaviour
inside the array, the framing rules and the timing budgets are given in the
Aedicule-TCPA specification, which this document refers to by section title.

Top ports
=========

The table is in pin order, west to east along the south edge, except for the
two stream data buses, whose pins interleave by byte lane
(``s_axis_tdata[7:0]``, ``m_axis_tdata[7:0]``, ``s_axis_tdata[15:8]`` and so
on to ``m_axis_tdata[63:56]``). Buses run LSB first.

.. list-table:: Ports of tcpa_top
   :header-rows: 1
   :widths: 24 8 8 10 50

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``ahb_hsel``
     - in
     - 1
     - ``hclk``
     - slave select
   * - ``ahb_haddr``
     - in
     - 12
     - ``hclk``
     - byte address
   * - ``ahb_htrans``
     - in
     - 2
     - ``hclk``
     - transfer type (IDLE, BUSY, NONSEQ, SEQ)
   * - ``ahb_hwrite``
     - in
     - 1
     - ``hclk``
     - 1 for a write
   * - ``ahb_hsize``
     - in
     - 3
     - ``hclk``
     - transfer size, only word (2) is legal
   * - ``ahb_hready``
     - in
     - 1
     - ``hclk``
     - previous transfer on the bus has completed
   * - ``ahb_hwdata``
     - in
     - 32
     - ``hclk``
     - write data, in the data phase
   * - ``ahb_hreadyout``
     - out
     - 1
     - ``hclk``
     - 0 inserts a wait state
   * - ``ahb_hresp``
     - out
     - 1
     - ``hclk``
     - 0 OKAY, 1 ERROR
   * - ``ahb_hrdata``
     - out
     - 32
     - ``hclk``
     - read data
   * - ``s_axis_tdata``
     - in
     - 64
     - ``clk``
     - input beat
   * - ``m_axis_tdata``
     - out
     - 64
     - ``clk``
     - result beat
   * - ``s_axis_tvalid``
     - in
     - 1
     - ``clk``
     - input beat offered
   * - ``s_axis_tlast``
     - in
     - 1
     - ``clk``
     - last beat of an input block
   * - ``s_axis_tready``
     - out
     - 1
     - ``clk``
     - input beat accepted at this edge if offered
   * - ``m_axis_tvalid``
     - out
     - 1
     - ``clk``
     - result beat offered
   * - ``m_axis_tlast``
     - out
     - 1
     - ``clk``
     - last beat of a result block
   * - ``m_axis_tready``
     - in
     - 1
     - ``clk``
     - result beat taken at this edge if offered
   * - ``hclk``
     - in
     - 1
     - 
     - AHB clock, 100 MHz
   * - ``hresetn``
     - in
     - 1
     - 
     - AHB domain reset, active low, asynchronous assertion
   * - ``clk``
     - in
     - 1
     - 
     - core clock, 135 MHz
   * - ``rst_n``
     - in
     - 1
     - 
     - core domain reset, active low, asynchronous assertion
   * - ``scan_mode``
     - in
     - 1
     - 
     - 1 holds both reset synchronizers inactive
   * - ``scan_en``
     - in
     - 1
     - 
     - 1 selects shift and opens every clock gate
   * - ``scan_in``
     - in
     - 8
     - 
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - 
     - scan chain outputs (0 in the RTL, connected when the chains are
       stitched)

Every output comes from a flop.

Streams
=======

Both streams use the same beat format. A beat ``k`` of a block carries word
``k/2`` of two channels.

.. list-table:: Beat format
   :header-rows: 1
   :widths: 20 40 40

   * - ``tdata`` bits
     - Even beat
     - Odd beat
   * - ``[15:0]``
     - channel 0, I
     - channel 2, I
   * - ``[31:16]``
     - channel 0, Q
     - channel 2, Q
   * - ``[47:32]``
     - channel 1, I
     - channel 3, I
   * - ``[63:48]``
     - channel 1, Q
     - channel 3, Q

Input channel ``n`` is input buffer ``u_ibuf<n>`` and input lane ``n``. Result
channel ``n`` is result lane ``n`` and result buffer ``u_rbuf<n>``. A block is
256 beats with ``tlast`` on beat 255.

A beat moves at an edge where ``tvalid`` and ``tready`` are both 1. Every
input beat that moves is written, except the beats that the framing rules
discard.
``s_axis_tready`` is 1 only while the core is out of reset, the array runs and
the half to be written is free in all four input buffers. The input beat
counter is 0 after core reset and after start, and framing errors follow the
specification's "Input side" section. ``m_axis_tvalid`` stays 1 until the
offered beat is taken, and ``m_axis_tdata`` and ``m_axis_tlast`` hold with it.
A result channel whose crossbar select is none carries zeros.

AHB-Lite slave
==============

A transfer is taken in its address phase when ``ahb_hsel``, ``ahb_hready`` and
``ahb_htrans`` NONSEQ or SEQ are present together. IDLE and BUSY transfers get
a zero-wait OKAY. Each beat of a burst is handled as a single transfer. Only
word transfers to word-aligned addresses are legal.

``HSTATUS`` is answered with zero wait states. A core register access crosses
to ``clk`` and takes about ten ``hclk`` cycles, with ``ahb_hreadyout`` low
until the last cycle. An ERROR response is the standard two-cycle one, and an
ERROR that depends on core state comes after the crossing.

.. list-table:: ERROR responses
   :header-rows: 1
   :widths: 70 30

   * - Condition
     - Response
   * - ``ahb_hsize`` other than word
     - immediate
   * - ``ahb_haddr[1:0]`` not 0
     - immediate
   * - address not in the register map
     - immediate
   * - read of the configuration window
     - immediate
   * - write to ``HSTATUS``
     - immediate
   * - any core register access that begins while the core domain is in
       reset, or after a core reset until ``HSTATUS[0]`` reads 1
     - after wait states
   * - write to ``XBAR_SEL0``, ``XBAR_SEL1``, ``AG_BASE``, ``AG_COUNT`` or the
       configuration window while the array runs or a start is pending
     - after the crossing

No transfer that ends with ERROR changes anything, and every other transfer
ends with OKAY. Writes to read-only bits are ignored and unused bits read 0.

Register map
============

.. list-table:: Registers
   :header-rows: 1
   :widths: 16 16 8 10 14 36

   * - Address
     - Name
     - Clock
     - Access
     - Reset
     - Content
   * - 0x000
     - ``HSTATUS``
     - ``hclk``
     - RO
     - 0x00000000
     - core domain state
   * - 0x010
     - ``CTRL``
     - ``clk``
     - RW
     - 0x00000000
     - run and stop
   * - 0x014
     - ``STATUS``
     - ``clk``
     - RO, W1C
     - 0x00000000
     - array state and errors
   * - 0x018
     - ``PE_MASK``
     - ``clk``
     - RW
     - 0x00000000
     - PEs that take configuration writes
   * - 0x01C
     - ``STREAM_STALLS``
     - ``clk``
     - RO, WC
     - 0x00000000
     - refused stream beats, from release 1.2
   * - 0x020
     - ``XBAR_SEL0``
     - ``clk``
     - RW
     - 0xFFFFFFFF
     - selects of destinations 0 to 7
   * - 0x024
     - ``XBAR_SEL1``
     - ``clk``
     - RW
     - 0x000000FF
     - selects of destinations 8 and 9
   * - 0x040 + 8b
     - ``AG_BASE`` b
     - ``clk``
     - RW
     - 0x00000100
     - address generator b, base and strides
   * - 0x044 + 8b
     - ``AG_COUNT`` b
     - ``clk``
     - RW
     - 0x0000007F
     - address generator b, counts
   * - 0x800 to 0x8FC
     - configuration window
     - ``clk``
     - WO
     - 
     - PE instructions, preloads and configuration

Address generators 0 to 3 belong to ``u_ibuf0`` to ``u_ibuf3`` and 4 to 7 to
``u_rbuf0`` to ``u_rbuf3``.

.. list-table:: Register fields
   :header-rows: 1
   :widths: 16 12 16 56

   * - Register
     - Bits
     - Field
     - Meaning
   * - ``HSTATUS``
     - 0
     - ``core_up``
     - 1 when the core domain is out of reset, as seen on ``hclk``
   * - ``CTRL``
     - 0
     - ``run``
     - A write of 1 while stopped starts the array and a write of 0 stops
       it. Reads 1 while running.
   * - ``STATUS``
     - 0
     - ``running``
     - array running
   * - 
     - 1
     - ``start_pending``
     - start waits for the result block in progress
   * - 
     - 2
     - ``frame_error``
     - set by an input framing error, write 1 to clear
   * - 
     - 27:16
     - ``halt``
     - bit p set while PE p is halted
   * - ``PE_MASK``
     - 11:0
     - ``mask``
     - bit p selects PE p
   * - ``STREAM_STALLS``
     - 15:0
     - ``input_stalls``
     - ``clk`` cycles with ``s_axis_tvalid`` 1 and ``s_axis_tready`` 0
   * - 
     - 31:16
     - ``result_stalls``
     - ``clk`` cycles with ``m_axis_tvalid`` 1 and ``m_axis_tready`` 0
   * - ``XBAR_SEL0``
     - 4d+3:4d
     - ``select`` d
     - source of destination d (d = 0 to 7), 0 to 9 a source, 10 to 15 none
   * - ``XBAR_SEL1``
     - 3:0, 7:4
     - ``select`` 8, 9
     - source of destinations 8 and 9, coded as above
   * - ``AG_BASE`` b
     - 6:0
     - ``base``
     - first address within the half
   * - 
     - 14:8
     - ``stride0``
     - inner stride
   * - 
     - 22:16
     - ``stride1``
     - outer stride
   * - ``AG_COUNT`` b
     - 6:0
     - ``count0``
     - inner count, the loop runs ``count0`` + 1 times
   * - 
     - 14:8
     - ``count1``
     - outer count, the loop runs ``count1`` + 1 times

PE ``p`` is ``2*t + e``, where ``e`` is the PE within the tile (0 outer, 1
spine-facing) and ``t`` numbers the tiles l0, l1, l2, r0, r1, r2 from 0 to 5.
The same numbering holds for ``PE_MASK`` and ``STATUS.halt``. Crossbar sources
0 to 5 are the spine links out of tiles l0 to r2 and sources 6 to 9 the input
lanes 0 to 3. Destinations 0 to 5 are the spine links into the same tiles and
destinations 6 to 9 the result lanes 0 to 3. The address generator follows
the specification's "Address generators" section.

Stream stall counters
---------------------

``STREAM_STALLS`` was added in release 1.2. Release 1.1 answers an access to
0x01C with an immediate ERROR, as for any address outside the map.

Each field counts the rising ``clk`` edges at which its stream offered a beat
that the macro refused, as sampled at the ports: ``input_stalls`` the edges
with ``s_axis_tvalid`` 1 and ``s_axis_tready`` 0, ``result_stalls`` the edges
with ``m_axis_tvalid`` 1 and ``m_axis_tready`` 0. A field stops at 0xFFFF and
holds that value until it is cleared. A write of any data clears both fields
at the edge where the core carries out the write. A read returns both fields
as they stood at one edge, so the two always come from the same cycle.

The counters are reset by the core reset alone. While the core domain is in
reset, including the two ``clk`` cycles of its reset synchronizer, both
fields stay 0 and nothing is counted, although ``s_axis_tready`` is 0 then.
An AHB reset alone leaves both fields counting. Cycles in which the array is
stopped count like any other, because ``s_axis_tready`` is 0 while stopped
and a beat offered then is refused. ``m_axis_tvalid`` can be 1 while stopped
only for a result block that is finishing. Accesses get the wait states and
ERROR responses of every ``clk`` register (section "AHB-Lite slave"). A write
is never refused for a running array.

Configuration window
--------------------

A write to the window sends ``cfg_addr = haddr[7:2]`` and the write data to
every PE set in ``PE_MASK``, and all of them take it at the same edge. With
``PE_MASK`` at 0 the write ends with OKAY and changes nothing.

.. list-table:: PE configuration space
   :header-rows: 1
   :widths: 20 16 64

   * - ``haddr``
     - ``cfg_addr``
     - Content
   * - 0x800 to 0x87C
     - 0x00 to 0x1F
     - instruction word at index ``cfg_addr``, ignored at or above
       ``INSTR_DEPTH``
   * - 0x880 to 0x89C
     - 0x20 to 0x27
     - preload of ``r0`` to ``r7`` from data ``[15:0]``
   * - 0x8A0
     - 0x28
     - ``PE_CTRL``
   * - 0x8A4
     - 0x29
     - ``LINK_SEL``
   * - 0x8A8
     - 0x2A
     - ``LOOP``
   * - 0x8AC to 0x8FC
     - 0x2B to 0x3F
     - ignored

.. list-table:: PE configuration fields (reset 0)
   :header-rows: 1
   :widths: 16 12 18 54

   * - Register
     - Bits
     - Field
     - Meaning
   * - ``PE_CTRL``
     - 0
     - ``active``
     - PE takes part in the kernel
   * - 
     - 12:8
     - ``shift``
     - narrowing shift ``s``, 0 to 31
   * - 
     - 19:16
     - ``pe_reads``
     - PE consumes FIFO north (16), east (17), south (18), west (19)
   * - ``LINK_SEL``
     - 3:0, 7:4, 11:8, 15:12
     - ``select``
     - link select of north, east, south, west
   * - ``LOOP``
     - 15:0
     - ``reload0``
     - reload value of loop counter 0
   * - 
     - 31:16
     - ``reload1``
     - reload value of loop counter 1

The instruction memory and the registers ``r0`` to ``r7`` have no reset.

Tile ports
==========

Edges are named in the tile's own orientation, with the spine-facing edge to
the east. In two-bit and 32-bit ports, bit 0 and bits ``[15:0]`` belong to PE
0, bit 1 and bits ``[31:16]`` to PE 1. An ``*_out_*`` group is a link register
side (data and ``valid`` out, ``ready`` in) and an ``*_in_*`` group a FIFO side
(data and ``valid`` in, ``ready`` out). Link outputs must be valid 1.2 ns
after the mean clock arrival at the tile's registers, and link inputs arrive
by 1.8 ns.

.. list-table:: Ports of tcpa_tile
   :header-rows: 1
   :widths: 12 26 8 8 46

   * - Edge
     - Port
     - Dir
     - Width
     - Function
   * - north
     - ``north_out_data``
     - out
     - 32
     - link register data
   * - 
     - ``north_out_valid``
     - out
     - 2
     - link register full
   * - 
     - ``north_out_ready``
     - in
     - 2
     - neighbour FIFO can take a word
   * - 
     - ``north_in_data``
     - in
     - 32
     - FIFO data
   * - 
     - ``north_in_valid``
     - in
     - 2
     - word offered
   * - 
     - ``north_in_ready``
     - out
     - 2
     - FIFO can take a word at the next edge
   * - south
     - ``south_*``
     - 
     - 
     - the same six ports as north
   * - west
     - ``outer_out_data``, ``outer_out_valid``, ``outer_out_ready``
     - out, out, in
     - 16, 1, 1
     - PE 0 west link register
   * - 
     - ``outer_in_data``, ``outer_in_valid``, ``outer_in_ready``
     - in, in, out
     - 16, 1, 1
     - PE 0 west FIFO
   * - east
     - ``spine_out_data``, ``spine_out_valid``, ``spine_out_ready``
     - out, out, in
     - 16, 1, 1
     - PE 1 east link register, to a crossbar source stage
   * - 
     - ``spine_in_data``, ``spine_in_valid``, ``spine_in_ready``
     - in, in, out
     - 16, 1, 1
     - PE 1 east FIFO, from a crossbar destination stage
   * - 
     - ``cfg_valid``
     - in
     - 1
     - configuration write
   * - 
     - ``cfg_pe``
     - in
     - 2
     - PEs addressed (bits ``[2t+1:2t]`` of ``PE_MASK``)
   * - 
     - ``cfg_addr``
     - in
     - 6
     - configuration address
   * - 
     - ``cfg_data``
     - in
     - 32
     - configuration data
   * - 
     - ``ctl_run``
     - in
     - 1
     - array running
   * - 
     - ``ctl_clear``
     - in
     - 1
     - start clear, one cycle with ``ctl_run`` low
   * - 
     - ``status_halt``
     - out
     - 2
     - PE halted
   * - 
     - ``clk``, ``rst_n``
     - in
     - 1, 1
     - core clock, synchronized core reset
   * - 
     - ``scan_en``
     - in
     - 1
     - shift enable and clock gate test enable
   * - 
     - ``scan_in``, ``scan_out``
     - in, out
     - 2, 2
     - scan chains (``scan_out`` 0 in the RTL)

The tile registers every configuration, run and clear input once before use,
and every output comes from a flop. At the top, ``north_*`` of row 0 joins
``south_*`` of row 1, and row 1 joins row 2 the same way. The outer links,
the south links of row 0 and the north links of row 2 are tied off (input
``valid`` and data 0, ``*_out_ready`` 0).

Requests that meet
==================

.. list-table:: Outcomes where requests meet
   :header-rows: 1
   :widths: 40 60

   * - Requests
     - Outcome
   * - a route-through and the PE read one FIFO head
     - The order is free. Each consumer takes the head once, in either order
       or at one edge, and the head pops at the edge where the last consumer
       takes it.
   * - two or more destinations select one source
     - The word moves at an edge where every selecting destination is ready,
       and all take it at that edge. A destination that is not ready holds
       the source for all of them.
   * - a destination feeds a PE that is inactive, or a FIFO with no consumer
     - That FIFO's ``ready`` stays 0, the destination stage fills, and the
       source stops for every destination that selects it.
   * - no destination selects a source
     - The source discards its words, so an unused input lane never holds
       the input stream.
   * - the hardware sets ``STATUS.frame_error`` in the cycle of a write of 1
       to clear it
     - The hardware set wins and the bit stays 1.
   * - a write to the configuration window, ``XBAR_SEL*`` or ``AG_*`` while
       the array runs or a start is pending
     - ERROR, and nothing changes.
   * - ``CTRL`` write of 1 while running, or while a start is pending
     - OKAY, no further effect.
   * - ``CTRL`` write of 0 while a start is pending
     - The pending start is cancelled and the array stays stopped.
   * - start while the result reader is inside a block
     - Start waits, with ``STATUS.start_pending`` set, until the block's
       ``tlast`` beat has been taken on ``m_axis``.
   * - SRAM port A and port B on one word
     - Never happens. Half ownership gives the two ports different halves
       whenever both are active.
   * - an input beat and a stop in one cycle
     - A beat that meets ``s_axis_tready`` at 1 is written like any other.
       ``s_axis_tready`` is 0 from the third ``clk`` edge after the core
       carries out the stop, which at the rated clocks is before the write's
       OKAY. The next start drops the partial block.
   * - a result beat and a stop in one cycle
     - The beat stays offered, and the reader sends the rest of the block
       through ``tlast`` before it stops.
   * - a core reset during an AHB access
     - The access ends with ERROR, except one that the core carried out
       before the reset, which can end with OKAY up to three ``hclk`` cycles
       after the assertion. A core register is at its reset value
       afterwards. A configuration window write may or may not have reached
       the PEs, so each target word holds its old or its new value.
   * - an AHB reset during an AHB access
     - No response is given. A request that had reached the core is carried
       out at most once, with its own address and data.
   * - a core reset during a result block
     - The block ends without ``tlast``.
   * - a write to ``STREAM_STALLS`` at the edge of a counted cycle
     - The clear and the count both act, so the field reads 1 afterwards.
       A refused beat is never lost to a clear.
   * - a counted cycle while a field is at 0xFFFF
     - The field stays at 0xFFFF.
   * - a read of ``STREAM_STALLS`` at the edge of a counted cycle
     - The read returns the count from before that edge.

Integration notes
=================

Clocks and resets
-----------------

``clk`` (135 MHz) and ``hclk`` (100 MHz) need no phase or frequency
relation. Each reset is asserted asynchronously and released inside the macro
through a synchronizer in its own domain, and either may be asserted alone.

* While ``rst_n`` is asserted, ``s_axis_tready`` and ``m_axis_tvalid`` are 0,
  and every core register access that begins then ends with ERROR.
  ``HSTATUS[0]`` can read 1 for two ``hclk`` cycles after ``rst_n`` is
  asserted, so ``rst_n`` must be held asserted for at least two ``hclk``
  cycles. A result block in progress ends without ``tlast``, so the receiver
  must drop a packet shorter than 256 beats. After release every core register
  is at its reset value, the array is stopped and every buffer half is empty.
  Core register accesses end with ERROR until ``HSTATUS[0]`` reads 1, about
  three ``clk`` and two ``hclk`` cycles after the core reset synchronizer
  releases, so software waits for that bit before it accesses a core register.
  The instruction memories and the registers ``r0`` to ``r7`` keep their
  contents across a core reset but have no defined value after power-up.
* While ``hresetn`` is asserted no AHB transfer is taken, ``ahb_hreadyout``
  is 1 and ``ahb_hresp`` is OKAY. The core keeps running and its
  configuration does not change. ``hresetn`` must be held asserted for at
  least two ``clk`` cycles. The slave's reset synchronizer releases it
  at the second rising ``hclk`` edge after ``hresetn`` rises, so the first
  address phase that it takes is sampled at the third rising edge. A
  transfer started earlier is not taken, and the master must not start one,
  as with any slave that synchronizes its reset. ``HSTATUS[0]`` then reads 0
  until its two-flop synchronizer has sampled the core side, and the first
  core register access completes normally, with wait states until the
  crossing is idle.

Stream restart
--------------

After a core reset and after every start, the next beat taken is beat 0 of a
block. A source that was inside a block keeps its beat offered, as
AXI4-Stream requires, and ends that block through ``tlast``. The macro
discards the rest of that block and sets ``STATUS.frame_error``, and it takes
the next block whole. A source that begins a new block after the held beat
loses that block as well, because its beat 255 comes without ``tlast``. Start
empties every buffer half, so blocks that were held in the buffers are
dropped, input and result alike, except a result block that the reader had
begun, which finishes before the start takes effect.

Programming
-----------

A kernel is loaded while the array is stopped. Set ``PE_MASK``, write the
instructions, the register preloads, ``PE_CTRL``, ``LINK_SEL`` and ``LOOP``
through the configuration window, then the crossbar selects and the address
generators, and write 1 to ``CTRL``. PEs that a kernel does not use keep
``PE_CTRL.active`` at 0 and stop their clocks. A crossbar destination that
leads to such a PE must be set to none, because its FIFO never becomes
ready. A program must not name a FIFO whose ``pe_reads`` bit is clear.

Scan
----

In functional operation ``scan_mode`` and ``scan_en`` are tied to 0. In test,
``scan_mode`` is 1, ``scan_en`` selects shift, and the eight chains run from
``scan_in[i]`` to ``scan_out[i]`` at 25 MHz. Chains 0 to 5 pass through tiles
l0, l1, l2, r0, r1 and r2, chain 6 holds the ``clk`` flops outside the tiles
and chain 7 the ``hclk`` flops, so no chain mixes the two clocks. ``scan_out``
is driven only once the chains are stitched by the flow.
