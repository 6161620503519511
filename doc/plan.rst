===========================
Aedicule-TCPA specification
===========================

Design
======

Aedicule-TCPA is a tightly coupled processor array of twelve processing
elements (PEs) for the radar and radio receiver accelerator. Four complex
baseband channels at 67.5 MSps arrive on a 64-bit AXI4-Stream, are filtered by
programs in the PEs and leave as four result channels on a second 64-bit
AXI4-Stream. The core clock ``clk`` runs at 135 MHz (7.407 ns), twice the
channel rate. An AHB-Lite slave on the asynchronous 100 MHz clock ``hclk`` sets
up the crossbar and the buffers and loads the PEs. The array is one hard macro
on IHP SG13G2, built from a two-PE tile that is hardened once and placed six
times around a crossbar spine.

The PE, its interconnect wrapper and the coarse and fine clock gates follow
"Power-Efficient Tightly-Coupled Processor Arrays for Digital Signal
Processing" (Kissler, 2011), sections 3.1.2, 3.2 and 5.1.2. Ports and
registers are specified in the interface specification of this design.

.. list-table:: Levels
   :header-rows: 1
   :widths: 12 14 40 34

   * - Level
     - Module
     - Instances
     - Contents
   * - tile
     - ``tcpa_tile``
     - ``u_tile_l0`` to ``u_tile_l2``, ``u_tile_r0`` to ``u_tile_r2``,
       numbered from the bottom
     - two PEs (``u_pe0`` outer, ``u_pe1`` spine-facing)
   * - top
     - ``tcpa_top``
     - one
     - six tiles, crossbar, buffers ``u_ibuf0`` to ``u_ibuf3`` and
       ``u_rbuf0`` to ``u_rbuf3``, stream ports, AHB slave and register block

.. list-table:: Sizes
   :header-rows: 1
   :widths: 55 45

   * - Item
     - Value
   * - tile, first estimate
     - 16,000 cells
   * - top without tiles, first estimate
     - 12,000 cells and eight SRAMs
   * - macro, first estimate
     - about 108,000 placed cells, 28,000 unique
   * - ``INSTR_DEPTH`` (package ``tcpa_pkg``)
     - 18 (16 planned, 12 to 24 accepted)
   * - tile, synthesized
     - 15,943 cells without buffers (1,223 buffers), 249,135 um2,
       2,565 flops
   * - top without tiles, synthesized
     - 16,168 cells without buffers (1,895 buffers), 263,081 um2,
       3,041 flops
   * - macro, placed
     - 157,499 standard cells, 47,984 unique (tile 21,903, top 26,081),
       fill excluded

``INSTR_DEPTH`` moves the tile size more than any other parameter. It was set
to 18 at the first synthesis, because that depth brings the tile nearest
16,000 cells without buffers, and it is never overridden at instantiation.
The synthesized figures are taken before scan insertion.

The first estimate of 108,000 placed cells counted logic and a share for the
clock trees. The logic came out as estimated in the tile (15,913 cells with
its clock gates) and larger in the top (16,181), and the rest of the placed
cells are physical implementation that the estimate left out. Every flop of
the kit has a reset pin and every constant SRAM pin needs its own tie cell, so
the array holds about 17,900 tie cells (2,250 a tile, 4,400 in the top, 2,032
of them on SRAM pins). The Liberty's fanout limit of 8 brings about 14,500
buffers, ``scan_en`` alone 437 a tile. The clock trees add about 7,600 cells,
hold repair to its 0.1 ns margin about 1,900, and antenna diodes, port, scan
and SRAM pin buffers about 3,900. The tie cells are 11% of the cells but 5%
of the cell area.

Data flow
=========

One beat of the input stream carries two complex samples. Even beats carry
channels 0 and 1, odd beats channels 2 and 3, and a block is 128 complex
samples per channel (256 beats, ``tlast`` on the last). Each channel ``n`` has
an input buffer ``u_ibuf<n>`` and a result buffer ``u_rbuf<n>``, each a two-port
256 x 32 SRAM whose word is one complex sample (Q in ``[31:16]``, I in
``[15:0]``). A half of a buffer (words 0 to 127 or 128 to 255) holds one block,
so each buffer works as a ping-pong pair.

A lane reader turns the words of its input buffer into a 16-bit lane that
carries I and Q on alternate cycles. One lane therefore carries one channel at
full rate while its buffer is read on every second cycle. The four input lanes
enter the crossbar next to the six PE spine links, and the crossbar delivers
words to the PE spine links and to four result lanes. A result packer pairs
the I and Q words of its lane into result buffer words, and the result reader
interleaves the four result buffers into the output stream with the input's
beat format.

.. list-table:: Rates at full load
   :header-rows: 1
   :widths: 50 50

   * - Point
     - Rate
   * - input stream, result stream
     - one beat per cycle each
   * - buffer port A (write), port B (read)
     - one access per two cycles
   * - lane, PE link
     - one 16-bit word per cycle
   * - PEs
     - 12 MACs per cycle, six per complex sample

Processing element
==================

Each PE is a VLIW engine with an ALU slot, a multiply-accumulate (MAC) slot and
a branch slot in one 32-bit instruction word.

.. list-table:: PE resources
   :header-rows: 1
   :widths: 35 65

   * - Item
     - Size
   * - instruction memory
     - ``INSTR_DEPTH`` x 32 bits, flops, written only by configuration
   * - registers ``r0`` to ``r7``
     - 8 x 16 bits, flops
   * - input FIFOs (north, east, south, west)
     - 2 entries x 16 bits each
   * - output stage ``O``
     - one, 16 bits with a valid bit and the output number
   * - link registers (north, east, south, west)
     - 16 bits and a valid bit each
   * - accumulator ``acc``, narrowed accumulator ``accn``
     - 32 bits, 16 bits
   * - loop counters 0 and 1
     - 16 bits each, with reload values from configuration

Instruction word
----------------

The encoding is frozen.

.. list-table:: Instruction word
   :header-rows: 1
   :widths: 12 16 72

   * - Bits
     - Field
     - Meaning
   * - 31
     - ``imm``
     - 1 makes ``alu_b`` a 4-bit unsigned immediate, zero-extended
   * - 30:28
     - ``alu_op``
     - ALU operation
   * - 27:24
     - ``alu_a``
     - ALU source A
   * - 23:20
     - ``alu_b``
     - ALU source B, or the immediate
   * - 19:16
     - ``alu_dst``
     - ALU destination
   * - 15:14
     - ``mac_op``
     - MAC operation
   * - 13:10
     - ``mac_src``
     - MAC source, the first multiplicand
   * - 9:7
     - ``mac_reg``
     - register ``r0`` to ``r7``, the second multiplicand
   * - 6:5
     - ``br_op``
     - branch operation
   * - 4:0
     - ``br_target``
     - branch target

.. list-table:: Operations
   :header-rows: 1
   :widths: 14 10 16 60

   * - Field
     - Code
     - Mnemonic
     - Result
   * - ``alu_op``
     - 0
     - add
     - A + B
   * -
     - 1
     - sub
     - A - B
   * -
     - 2
     - and
     - A & B
   * -
     - 3
     - or
     - A | B
   * -
     - 4
     - xor
     - A ^ B
   * -
     - 5
     - asr
     - A >>> B[3:0]
   * -
     - 6
     - shl
     - A << B[3:0]
   * -
     - 7
     - mov
     - A
   * - ``mac_op``
     - 0
     - nop
     - ``acc`` unchanged
   * -
     - 1
     - mul
     - ``acc`` = product
   * -
     - 2
     - mac
     - ``acc`` = ``acc`` + product
   * -
     - 3
     - (reserved)
     - acts as nop
   * - ``br_op``
     - 0
     - next
     - PC + 1
   * -
     - 1
     - loop0
     - if counter 0 is not zero, decrement it and go to the target,
       otherwise reload it and go to PC + 1
   * -
     - 2
     - loop1
     - the same with counter 1
   * -
     - 3
     - jump
     - go to the target

In every branch operation PC + 1 of ``INSTR_DEPTH``-1 is 0, and the program
goes on at instruction 0. ALU arithmetic is 16-bit two's complement and wraps.
The product is signed 16 x 16 bits into 32 bits, and the 32-bit accumulator
wraps on overflow (``2^31-1`` plus 1 gives ``-2^31``).

.. list-table:: Operand codes
   :header-rows: 1
   :widths: 14 43 43

   * - Code
     - Source (``alu_a``, ``alu_b``, ``mac_src``)
     - Destination (``alu_dst``)
   * - 0 to 7
     - ``r0`` to ``r7``
     - ``r0`` to ``r7``
   * - 8
     - head of FIFO north
     - output register ``o0``
   * - 9
     - head of FIFO east
     - ``o1``
   * - 10
     - head of FIFO south
     - ``o2``
   * - 11
     - head of FIFO west
     - ``o3``
   * - 12
     - ``accn``
     - none
   * - 13 to 15
     - constant zero
     - none

The output registers ``o0`` to ``o3`` are not storage. A write to ``o<k>``
enters the PE's output stage and from there loads every link register whose
select names ``o<k>``. A write to an output register that no link selects is
dropped. Constants wider than four bits, such as coefficients, are preloaded
into registers by configuration.

Narrowing
---------

``accn`` is a register loaded from ``acc`` on every advancing cycle::

   accn = sat16((acc + round) >>> s)
   round = 1 << (s-1) for s = 1..31, 0 for s = 0

The sum is formed in 33 bits so that the rounding term cannot wrap, the shift
is arithmetic, and ``sat16`` clamps to -32,768 and 32,767. This rounds half up
(towards plus infinity). The shift ``s`` is the PE configuration field
``PE_CTRL.shift``. Narrowing sits outside the MAC slot, so a PE can issue a MAC
and add a narrowed result in the same instruction.

.. list-table:: Narrowing examples
   :header-rows: 1
   :widths: 15 45 40

   * - ``s``
     - ``acc``
     - ``accn``
   * - 0
     - 40,000 and -40,000
     - 32,767 and -32,768
   * - 1
     - 3 and -3
     - 2 and -1
   * - 1
     - ``2^31-1``
     - 32,767
   * - 15
     - 49,152 and -49,152
     - 2 and -1
   * - 31
     - ``2^31-1``, ``-2^30`` and ``-2^31``
     - 1, 0 and -1

Pipeline and latencies
----------------------

The pipeline has five stages. F reads the instruction at the PC and resolves
the branch. D decodes, reads operands and checks for a stall. E runs the ALU
and the multiplier (into the product register) and writes the ALU result at
its end. A adds into ``acc``, a one-cycle loop by architecture. W loads
``accn``. Every stage advances together or holds together.

An ALU write to ``o0`` to ``o3`` goes at the end of E into the output stage
``O``, which holds a valid bit, the output number ``k`` and 16 bits of data.
``O`` is part of the interconnect wrapper and does not hold with the pipeline.
It accepts a word when it is empty or when its own word leaves at the same
edge. Its word leaves into every link register that selects ``o<k>``, at an
edge where all of them can load, and it leaves at once when no link selects
``o<k>``. ``O`` sustains one word per cycle and is emptied by the start clear.

.. list-table:: Latencies seen by a program (instruction i)
   :header-rows: 1
   :widths: 45 55

   * - Effect of instruction i
     - First seen by
   * - ALU result to ``r0`` to ``r7``
     - instruction i+1 (bypass from E to D)
   * - ALU result to ``o0`` to ``o3``
     - output stage at the end of E of i, selecting link registers one edge
       later
   * - mul or mac into ``acc``
     - the mac of instruction i+1, with no gap
   * - ``acc`` into ``accn``
     - instruction i+4
   * - FIFO read
     - the head is taken when i leaves D
   * - branch
     - instruction fetched after i, with no delay slot and no penalty

The distances are counted in instructions, so stalls never change them. A FIFO
that an instruction names, in any slot and any number of times, is read once.
``alu_a``, and ``alu_b`` unless ``imm`` is set, name a FIFO in every ALU
operation, mov included. ``mac_src`` names one only in mul and mac.
With an unstalled pipeline and free links, a word that i writes to an output
register enters the neighbour's FIFO three cycles after i leaves D, and the
neighbour's instruction in D can use it in the cycle after that.

Branches, loops and halt
------------------------

Branches are resolved in F. ``loopN`` runs its body ``reloadN`` + 1 times, and
both counters are loaded from ``LOOP`` by the start clear. A jump to its own
address, and a jump or taken loop to a target at or above ``INSTR_DEPTH``, halt
issue after this instruction, whose ALU and MAC slots still execute once. A
halted PE drains its pipeline and reports its bit in ``STATUS.halt``. Its
interconnect wrapper keeps running, so route-through continues. Only start
clears halt.

Because a jump to itself halts, an endless one-instruction loop is written as
``loop1`` on itself followed by a copy of the same instruction with a jump
back to it.

Stall rule
----------

The pipeline stalls when either condition holds:

* ``d_wait``: the instruction in D names a FIFO whose head is not available to
  the PE, because the FIFO is empty or because the PE has already taken the
  current head and it has not yet been popped.
* ``e_wait``: the instruction in E writes ``o<k>``, the output stage cannot
  accept a word at this edge, and the output write of this instruction has not
  already been done.

Whether the output stage can accept depends only on flops and on the
registered ``ready`` inputs of the links, so the stall decision stays short.

When the pipeline holds only because of ``d_wait``, the output write of the
instruction in E into the output stage still happens, once, at the first edge
at which the output stage can accept. A wrapper-clocked ``out_done`` flag
records the write, suppresses a second one and is cleared when the pipeline
advances. Without this rule the last output of a block would wait for the next
block's first input.

Interconnect wrapper
====================

The interconnect wrapper (Kissler, sections 3.1.2 and 3.2) connects the PE to
its four links. It holds the input FIFOs, the ``ready`` flops, the output
stage, the link registers and the route-through paths, and it never stalls
with the pipeline.

Links
-----

A link carries 16-bit data and ``valid`` forward and ``ready`` backward. A word
moves at an edge where the sender's ``valid`` and the receiver's ``ready`` are
both 1. ``ready`` is a flop in the receiver that is 1 when a word can be
written at the next edge, that is, when an entry will be free after this
edge's push and pop, the FIFO has at least one consumer and the PE is active.
A full FIFO is never written, and a FIFO with no consumer keeps ``ready`` at 0.

A link register loads when it is empty or when its word leaves at the same
edge, so a link carries one word per cycle. The same rule holds for
route-through and for every crossbar stage. Link data and ``valid`` at the
tile edge come straight from the link register flops. PE to neighbour PE takes
one edge, inside a tile and across a tile edge.

Link selects
------------

Each link register has a 4-bit select in ``LINK_SEL``.

.. list-table:: Link select codes
   :header-rows: 1
   :widths: 15 85

   * - Code
     - Link register loads from
   * - 0, 9 to 15
     - nothing (the link stays idle)
   * - 1 to 4
     - output register ``o0`` to ``o3``
   * - 5 to 8
     - route-through from the head of FIFO north, east, south or west

A route-through link register takes its FIFO's head when it can load, one edge
after the word was written into the FIFO. Any FIFO can be routed to any link,
including the link of its own direction, which turns a word back to its
sender.

Consumers and pop
-----------------

The consumers of FIFO ``f`` are every link register that routes from ``f``
and, when ``PE_CTRL.pe_reads[f]`` is set, the PE itself. Each consumer takes
the head exactly once, tracked by a taken bit per consumer, and the head pops
at the edge where the last consumer takes it. The consumers may take the head
in any order or at the same edge. With ``pe_reads[f]`` clear the PE still
stalls on an empty ``f`` and can read its head when a program names it, but it
never holds the pop, so programs must not name such a FIFO.

Clock gating
============

Each PE has three coarse clock gates and fine gates below them, following the
hybrid hierarchical clock gating of Kissler, section 5.1.2. Every gate is an
``sg13g2_slgcp_1`` inside ``tcpa_clock_gate``, with its test enable on
``scan_en``.

.. list-table:: Clock gates of a PE
   :header-rows: 1
   :widths: 22 43 35

   * - Gate
     - Clocks
     - Enable
   * - wrapper
     - FIFOs, ``ready`` flops, output stage, link registers, taken bits,
       ``out_done``
     - (active and run) or clear
   * - pipeline
     - PC, loop counters, halt, stage registers, product, ``acc``, ``accn``
     - (active and run and not stall) or clear
   * - configuration
     - instruction memory, ``PE_CTRL``, ``LINK_SEL``, ``LOOP``
     - configuration write to this PE
   * - register word (fine)
     - one of ``r0`` to ``r7``
     - ALU write to that word while the pipeline advances, or a preload
       write to it
   * - instruction word (fine, under the configuration gate)
     - one instruction
     - configuration write to that word
   * - FIFO entry (fine)
     - one FIFO entry
     - push into that entry
   * - output stage data (fine)
     - data and output number of ``O``
     - output write from E
   * - link data (fine)
     - one link register's data
     - load

Clear has priority over stall, so the start clear reaches a stalled PE and an
inactive one. The register word gates are rooted on ``clk`` and not under the
pipeline gate, because register preloads arrive while the array is stopped.
An inactive PE has no toggling clock after the clear, and its ``ready`` flops,
cleared by it, stay 0.

Tile
====

The tile holds two PEs side by side. PE 0 is the outer one (west in the
tile's own orientation), PE 1 faces the spine (east), and PE 0's east link
joins PE 1's west link inside the tile.

.. list-table:: Tile edges
   :header-rows: 1
   :widths: 18 82

   * - Edge
     - Ports
   * - north, south
     - both PEs' north (south) links, 72 pins per edge, PE 0 in the low bits
   * - west (outer)
     - PE 0's west link
   * - east (spine)
     - PE 1's east link, configuration bus, run and clear, ``status_halt``,
       ``clk``, ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``

North and south pins line up pin for pin. ``north_out_data[i]`` lies at the
same x as ``south_in_data[i]``, ``north_in_data[i]`` at the x of
``south_out_data[i]``, and the same holds for every ``valid`` and ``ready``
pair, so stacked tiles join with straight wires across the channel. The tile
registers the configuration bus, ``ctl_run`` and ``ctl_clear`` once at its
inputs, and ``status_halt`` comes from flops. Left tiles are placed R0 and
right tiles MY, so the spine edge of every tile faces the spine. The top ties
off the outer links of every tile, the south links of row 0 and the north
links of row 2 (input ``valid`` and data 0, ``*_out_ready`` 0).

Crossbar
========

The crossbar in the spine connects ten sources to ten destinations, any source
to any destination, on 16-bit lanes.

.. list-table:: Crossbar ports
   :header-rows: 1
   :widths: 15 45 40

   * - Index
     - Source
     - Destination
   * - 0 to 5
     - spine link out of l0, l1, l2, r0, r1, r2
     - spine link into the same tiles
   * - 6 to 9
     - input lanes 0 to 3
     - result lanes 0 to 3

Each destination has a 4-bit select (0 to 9 a source, 10 to 15 none, reset
15). Every source and every destination has a two-entry skid stage with
registered ``ready``, ``valid`` and data, so no ``ready`` path crosses more
than one stage and only the select mux lies between a source stage and a
destination stage. This traverse spans the spine, about 2.3 mm, and takes
about 1 ns with buffering.

A source word moves at an edge where every destination that selects the source
is ready, and all of them take it at that edge. A source that no destination
selects discards its words, so an unused input lane never holds the common
input stream. A destination whose select is none drives ``valid`` 0. Run low
freezes every stage and clear empties them.

.. list-table:: Latencies (clock edges)
   :header-rows: 1
   :widths: 60 12 28

   * - Path
     - Edges
     - Bound
   * - PE link register to neighbour PE FIFO
     - 1
     - 1
   * - PE link register, source stage, destination stage, PE FIFO
     - 3
     - 4
   * - SRAM read address edge, read-data register, lane source stage,
       destination stage, PE FIFO
     - 4
     - 6

The buffer path bound holds for every lane word, the I and the Q half of each
SRAM word alike. The latency of a lane word is the number of edges from the
SRAM read edge of its word to its write into the PE FIFO, counting only the
edges at which it can move. An edge is not counted when an earlier lane word
of the same lane still holds the stage that the lane word waits to leave (the
lane reader, the source stage or the destination stage), or when the stage it
waits to enter is full and holds its ``ready`` low. The edge that loads the
read-data register is always counted. An I half that finds the path empty
therefore takes the four edges in the table, and the Q half behind it takes
five, one of which is spent behind the I half and is not counted.

Buffers
=======

The eight buffers are ``tcpa_sram_2p`` instances of
``RM_IHPSG13_2P_256x32_c2_bm_bist``. Port A writes and port B reads. The
wrapper ties the delay inputs to 1 and the BIST inputs off, and its read data
changes only at an edge with a read enable.

Half ownership
--------------

Each half of each buffer has a state.

.. list-table:: Half states
   :header-rows: 1
   :widths: 20 20 60

   * - From
     - To
     - Event
   * - empty
     - filling
     - the writer begins a block in the half
   * - filling
     - full
     - the writer completes the block
   * - filling
     - empty
     - the input block is discarded by the framing rules
   * - full
     - draining
     - the reader begins the block
   * - draining
     - empty
     - the reader completes the block
   * - any
     - empty
     - start, core reset

The writer of a buffer takes halves in the order 0, 1, 0, 1, from half 0 after
a core reset and after every start, and begins only on an empty half. The
reader takes halves in the same order and only full ones. A half changes owner
only at block boundaries. A read of a half must never reach the SRAM before the
last write of its block, and the first write into a freed half must never reach
the SRAM before the last read of the previous block. After a discard the writer
fills the same half again, so blocks keep their order. Ownership alone keeps
the two ports from touching one word in one cycle, because the SRAM has no
conflict handling.

Address generators
------------------

Each buffer has an address generator on its array side. Input buffers use it
for the lane reads and result buffers for the packer writes. The stream side
always runs sequentially over the 128 words of a half.

::

   address in half = (base + i*stride0 + j*stride1) mod 128
   i = 0..count0 (inner), j = 0..count1

A block is (``count0`` + 1) x (``count1`` + 1) accesses. The reset values
(base 0, stride0 1, stride1 0, count0 127, count1 0) give 128 sequential
accesses. A result half whose generator does not reach every word keeps the
old contents of the words it misses, and those go out with the block.

Input side
----------

The input writer stores beat ``k`` (0 to 255) of a block at word ``k/2`` of
the current half. Even beats write ``tdata[31:0]`` to ``u_ibuf0`` and
``tdata[63:32]`` to ``u_ibuf1``, odd beats write ``u_ibuf2`` and ``u_ibuf3``.
``s_axis_tready`` is a flop, 1 only while the core is out of reset, the array
runs and the half to be written is empty or filling in all four input buffers,
judged on the half states that hold after the same edge.

.. list-table:: Input framing
   :header-rows: 1
   :widths: 35 65

   * - Event
     - Outcome
   * - ``tlast`` on beat 255
     - the half becomes full in all four input buffers
   * - ``tlast`` on beat k < 255
     - the half is discarded, ``STATUS.frame_error`` is set and the next beat
       is beat 0
   * - beat 255 without ``tlast``
     - the half is discarded and ``frame_error`` is set. Beats are then
       accepted but not written up to and including the next ``tlast``, and
       the beat after it is beat 0
   * - core reset, start
     - the beat counter is 0

Each lane reader takes the next full half of its input buffer and reads
(``count0`` + 1) x (``count1`` + 1) words in generator order. Each word goes
into a read-data register, the first flop after the SRAM output, and a
serializer presents I and then Q to crossbar source 6 + n. The reader sustains
one lane word per cycle, and the half becomes empty after its last read.

The reader issues a read whenever fewer than four words are in flight or
waiting in it. Two of these words cover the read latency, and the other two
let a lane end its block up to four cycles ahead of a slower lane, which the
result reader waits for, without stalling the input stream. The reader can
read one word per cycle while its lane takes one every two cycles, so a word
can wait in the reader behind earlier words even when no stage ahead of it is
full. Such edges are left out of the buffer path latency.

Result side
-----------

Each result packer takes lane words from crossbar destination 6 + n, I first
and then Q (the first word after start is I). It writes each pair ``{Q, I}``
at the generator's next address in the half being filled, and the half is
full after (``count0`` + 1) x (``count1`` + 1) writes. Its ``ready`` to the
destination stage is 0 while no half is free.

The result reader starts a block when the next half of every used result
buffer is full. A result buffer whose destination select is none is unused.
The check ignores it and its 32 bits of every beat are zero. With no result
lane in use the reader sends nothing. A block is 256 beats, beat ``k`` even is
``{rbuf1[w], rbuf0[w]}`` and beat ``k`` odd is ``{rbuf3[w], rbuf2[w]}`` with
``w = k/2`` in half order, and ``tlast`` marks beat 255. The halves then become
empty. ``m_axis_tvalid``, ``m_axis_tdata`` and ``m_axis_tlast`` come from the
flops of an output skid buffer that sustains one beat per cycle.

Run control
===========

Start
-----

Writing 1 to ``CTRL.run`` while stopped requests a start. The register block
drives ``ctl_clear`` for one cycle with ``ctl_run`` low and raises ``ctl_run``
in the next cycle. The tiles register both signals once, and the spine,
buffer and stream logic uses a copy delayed by one flop, so every part clears
and starts at the same edge.

.. list-table:: Start clear
   :header-rows: 1
   :widths: 20 80

   * - Effect
     - State
   * - cleared in every PE, active or not
     - PC (to 0), halt, loop counters (reloaded), stage valids, product,
       ``acc``, ``accn``, FIFOs, ``ready`` flops, output stage, link
       registers, taken bits, ``out_done``
   * - cleared in the spine and buffers
     - crossbar stages, read-data registers, lane I/Q phase, result pairing
       registers, address generators, half states, input beat counter and
       discard state
   * - kept
     - instruction memories, ``r0`` to ``r7``, PE configuration, crossbar
       selects, address generator settings, ``PE_MASK``,
       ``STATUS.frame_error``

Start empties every half, so blocks held in the buffers are dropped and the
first beat accepted after start is taken as beat 0 of a block. A start
requested while the result reader is inside a block waits, with
``STATUS.start_pending`` set, until the block's ``tlast`` beat has been
accepted. Otherwise start would cut the packet short and join it to the next
one.

Stop
----

Writing 0 to ``CTRL.run`` stops the array. ``ctl_run`` falls, the wrapper and
pipeline gates of every PE close, every stage holds and ``s_axis_tready``
falls. The result reader finishes the block it has begun, through ``tlast``,
even while stopped, and begins no new block until the array runs again. A
beat already offered on ``m_axis`` stays offered until it is accepted.

Configuration writes
--------------------

Instruction, register preload and PE configuration writes reach the PEs over
a registered bus (``cfg_valid``, ``cfg_pe``, ``cfg_addr``, ``cfg_data``) as a
multicast to every PE set in ``PE_MASK`` (the row and column multicast of
Kissler, section 3.2, reduced to one mask bit per PE). These writes, and
writes to the crossbar selects and address generators, are accepted only
while the array is stopped and no start is pending. Otherwise the AHB
transfer ends with ERROR and nothing changes.

Resets
======

Both resets are active low, asserted asynchronously and released through a
``tcpa_reset_sync`` in their own domain at the top. The tiles receive the
synchronized core reset. Only control state is reset (valid bits, pointers,
counters, state machines, configuration registers). Data storage has no
reset: FIFO words, link data, registers, instruction memory, SRAM contents and
the crossing's holding registers.

.. list-table:: Reset of one domain alone
   :header-rows: 1
   :widths: 15 42 43

   * - Reset
     - While asserted
     - After release
   * - ``rst_n``
     - ``s_axis_tready`` and ``m_axis_tvalid`` are 0. A result block in
       progress ends without ``tlast``. Every AHB access to a core register
       that begins while ``rst_n`` is asserted ends with ERROR. ``HSTATUS``
       stays readable, and its bit 0 clears within two ``hclk`` cycles of
       the assertion.
     - The array is stopped with every configuration register at its reset
       value, every half empty and the beat counter at 0. Core-register
       accesses end with ERROR until ``HSTATUS[0]`` reads 1, about three
       ``clk`` and two ``hclk`` cycles after the core reset synchronizer
       releases.
   * - ``hresetn``
     - The core keeps running and no configuration changes. No AHB transfer
       is accepted.
     - A request that reached the core before the reset has been carried out
       at most once, with its own address and data. The first transfer
       taken after release completes normally, with wait states until the
       crossing is idle.

A handshake cut by either reset leaves both sides of the crossing idle once
both are out of reset.

The AHB reset synchronizer releases the slave at the second rising ``hclk``
edge after ``hresetn`` rises, so the first address phase that the slave takes
is sampled at the third rising edge. A transfer started earlier is not taken,
and the master must not start one, as with any slave that synchronizes its
reset.

AHB crossing
============

The AHB-Lite slave runs on ``hclk`` and reaches the core registers through a
four-phase request and acknowledge handshake. The ``hclk`` side keeps the
address phase in registers of its own. At the edge where it raises ``req``,
which it does only out of reset and while the synchronized ``ack`` is 0, it
loads the holding registers (address, direction, write data). The write data
is taken from the bus at that edge, since the master holds it through the
wait states of the data phase. The core side synchronizes ``req`` in a
``tcpa_sync``, performs the access on the rising edge of the synchronized
``req``, loads the read data and an error flag into its own holding registers
and raises ``ack``. The ``hclk`` side synchronizes ``ack``. Held values change only when a new request is raised, so the data
crossing is qualified by the handshake, across a reset of either side too.

The holding registers have no reset, and only ``req``, ``ack`` and the
synchronizers are reset, so a reset on either side never changes a value under
a synchronizer. Both handshake synchronizers reset to 1. A side that leaves
reset first therefore waits to see the other side idle. With ``hresetn`` held
asserted as long as the interface requires, a request cut by a reset is
never carried out twice and never completes with stale data. A request that
an AHB reset cuts can still reach the core up to three ``clk`` edges after
``req`` rose. The released slave raises its first request at the fifth
``hclk`` edge after ``hresetn`` rises at the earliest, so with that reset
width the core has read the cut request's own values and acknowledged it by
then. If the core domain enters reset
while a request waits that the core has not carried out, the ``hclk`` side
ends the transfer with ERROR. A core-register access takes about ten ``hclk`` cycles. The
crossing paths are bounded at 7.0 ns, below one period of either clock, so
held values settle before the two-flop synchronizer can pass the request.

Scan
====

The design is full scan. Shift runs at 25 MHz on every clock.

* Every clock gate takes its test enable from ``scan_en``, so all gates are
  open during shift.
* ``scan_mode`` holds the outputs of both reset synchronizers inactive, so
  shift and capture never reset a scan flop. The tile has no ``scan_mode``
  port because its reset arrives bypassed from the top.
* Each tile has two chains (``scan_in[1:0]``, ``scan_out[1:0]``), stitched by
  location. The flops are split at the median height, and the chains hold
  1,276 and 1,275 flops.
* The top has eight chains (``scan_in[7:0]``, ``scan_out[7:0]``). Chains 0 to
  5 each run through the two chains of one tile, from its ``scan_in[0]`` to
  its ``scan_out[1]``, in the order l0, l1, l2, r0, r1, r2. Chain 6 holds the
  top's own ``clk`` flops and chain 7 its ``hclk`` flops.
* No chain mixes ``clk`` and ``hclk`` flops, so no lockup latch is needed
  although the two trees are not balanced to each other.
* No chain ends on the first stage of a synchronizer. That flop can go
  metastable in functional operation and would drive a ``scan_out`` pin.

``scan_out`` is tied to 0 in the RTL, and the chains are stitched by the flow
after placement.

Workload kernel
===============

The sustained load is a three-tap transposed filter per channel on a chain of
three neighbouring PEs whose first PE faces the spine. Samples reach all three
PEs by route-through, and partial sums flow back along the chain. Every PE
issues, in each instruction, a mul of the sample with its coefficient (product
restart) and an ALU add of ``accn`` and the partial sum from the next PE into
the output register that leads towards the spine. The last PE adds constant
zero. Twelve PEs issue 12 MACs per cycle.

.. list-table:: Kernel mapping, left side
   :header-rows: 1
   :widths: 16 28 28 28

   * - Channel
     - First PE (coefficient h0)
     - Second PE (h1)
     - Third PE (h2)
   * - A (lane 0)
     - l0 PE 1
     - l0 PE 0
     - l1 PE 0
   * - B (lane 1)
     - l1 PE 1
     - l2 PE 1
     - l2 PE 0

The right side maps channels 2 and 3 onto tiles r0, r1 and r2 in the same way.

The partial-sum link between two neighbouring PEs of a chain closes a loop. The
later PE runs two cycles behind the earlier one, because a routed sample spends
one edge in the earlier PE's link register before it reaches the later PE's
FIFO. The partial sum that the later PE writes in its instruction k passes
through its output stage and link register and enters the earlier PE's FIFO
three cycles after that instruction leaves D. The earlier PE can therefore
first add it in its own instruction k+6, so the loop latency is L = 6 cycles.

If the earlier PE adds, in instruction k, the partial sum of instruction k-P,
the loop carries P words. With two-entry FIFOs whose ``ready`` is a flop, the
loop runs at full rate only when P equals L. A smaller P leaves the loop
waiting for its partial sums, and a larger P leaves words queued in the
FIFOs, which holds the chain back as well.

.. list-table:: Workload rate against priming (reference model, steady state)
   :header-rows: 1
   :widths: 20 40 40

   * - P
     - MACs per cycle
     - Beats per cycle, in and out
   * - 4
     - 8.31
     - 0.692
   * - 5
     - 10.15
     - 0.846
   * - 6
     - 12.00
     - 1.000
   * - 7
     - 7.20
     - 0.600
   * - 8
     - 2.40
     - 0.200

Each partial-sum link is therefore primed with six zero words. Six is even, so
I stays with I and Q with Q. The consuming PE adds constant zero in place of
the partial-sum FIFO for its first six instructions (``loop0`` with reload 5)
and then loops on the real FIFO.

The taps are therefore three samples apart. Per lane word, with 16-bit
wrapping adds, the kernel computes::

   y[k] = n(h0*x[k-4]) + n(h1*x[k-10]) + n(h2*x[k-16])

where ``n`` is the narrowing and the offset of 4 is the ``accn`` distance. The
reference model (``model/``) is the authority on the exact figures and
programs of the workload.

Floorplan
=========

The die is a rectangle with every pin on the south edge. From south to north
it holds a pin strip, the SRAM foot and three rows of tiles, and the spine runs
up the middle from the pin strip to the top tile row.

Tile size
---------

The tile outline is sized by the flow from the synthesized netlist. Flops
count at the area of their scan twins and every tie cell once per load,
because scan replacement and tie repair come after the outline is fixed. The
tile holds 265,465 um2 of cells with ties and 37,231 um2 of scan growth. At
58% starting utilization and 1.4:1 on whole sites and rows this gives a core
of 852.48 x 612.36 um (aspect 1.392, 58.0% utilization) and a die of
862.08 x 619.92 um. The tile routes on Metal1 to Metal4 only, with Metal1
rails and Metal4 straps, and the straps are its supply pins. The north and
south edges carry 72 pins each, the west edge 36 and the east edge 88.

Spine
-----

The spine carries the crossbar stages, the lane stages, the configuration
bus, the run and status signals and the clock trunk. The tiles and SRAMs
block Metal1 to Metal4 and Metal5 runs east to west, so every north-south net
of the top runs in the spine. About 500 to 640 nets cross each tile row, and
a spine of 150 um offers only about 330 vertical tracks, so the spine is
300 um wide.

Rows 20 um wide stand outside the outer edge of every tile and above tile
row 2 for the tie cells that hold the array-edge link inputs. The core is
2 x (862.08 + 20) + 300 = 2,064.16 um wide before rounding to whole sites,
and the die is 2,083.68 um wide.

SRAM foot
---------

An SRAM is 702.83 x 136.97 um with its pins on the bottom edge, and it blocks
Metal1 to Metal4. The four input buffers stand under the left tile column and
the four result buffers under the right one, each flush with its outer core
edge. They form two pairs per column. In each pair the lower SRAM is placed
MX (pins facing north) and the upper one R0 (pins facing south), so both pin
edges face the logic channel between them. The channel holds the read-data
registers, the write registers and the SRAM hold buffers. The two pairs stand
back to back, separated by their 5 um halos.

Every net of a pair leaves its channel sideways, on Metal3 and Metal5,
through the mouth on the spine side. A 60 um channel gives its mouth about
170 tracks for about 160 nets, so the channels are 80 um. The result reader's
beat multiplexer, which joins the read data of both result pairs, is placed
west of the result column between the two channel mouths, so that no read
data crosses an SRAM.

The tile pitch is rounded down to whole 3.78 um rows so that every channel is
the same, which leaves 18.9 um between stacked tiles (the limit is 30 um).

.. list-table:: Die height, south to north
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Height (um)
   * - core margin
     - 7.56
   * - pin strip (stream and AHB logic)
     - 100
   * - SRAM foot (two pairs of 136.97 + 80 + 136.97, 10 apart)
     - 717.88
   * - channel under tile row 0
     - 20
   * - three tile rows with two channels of 18.9 um
     - 1,897.56
   * - tie rows above tile row 2
     - 20
   * - rounding to whole rows, core margin
     - 7.74
   * - total
     - 2,770.74

Pins
----

Every top pin is on the south edge, west to east in the hub's order: the AHB
group, the stream data interleaved by byte lane (``s_axis_tdata[7:0]``,
``m_axis_tdata[7:0]``, ``s_axis_tdata[15:8]`` and so on to
``m_axis_tdata[63:56]``), the stream handshakes, the clocks and resets, and
the test ports, buses LSB first. The 242 pins are spread over the middle four
fifths of the edge, at a pitch of about 6.9 um. The written pin order is
checked against this list bit for bit. The AHB slave therefore sits at the
west end of the pin strip and the stream logic in its middle, below the spine.

Clocks and timing budgets
=========================

``clk`` drives the tiles, the spine, both ports of every SRAM and the stream
ports. ``hclk`` drives only the AHB slave and its side of the crossing. The
clock trunk runs up the spine, and the top tree treats each tile's clock pin
as a sink with the tile's own insertion delay, so that the registers of the six
tiles receive ``clk`` within 0.2 ns of each other. The spine registers are
balanced to the same mean arrival, and the SRAM clock pins are the planned
exception (below).

.. list-table:: Clocks and uncertainty
   :header-rows: 1
   :widths: 20 20 30 30

   * - Clock
     - Period
     - Setup uncertainty
     - Hold uncertainty
   * - ``clk``
     - 7.407 ns
     - 0.2 ns
     - 0.05 ns
   * - ``hclk``
     - 10.0 ns
     - 0.3 ns
     - 0.05 ns
   * - every clock, shift
     - 40.0 ns
     - 0.3 ns
     - 0.05 ns

Timing is signed off at the slow corner (1.08 V, 125 C) with 5% OCV, and hold
at the fast corner as well.

Tile ports
----------

Tile port budgets are relative to the mean clock arrival at the tile's
registers. An output must be valid 1.2 ns after that arrival, which is an
output delay of 7.407 - 1.2 = 6.2 ns in the tile's constraints. An input
arrives by 1.8 ns, which covers the sending tile's 1.2 ns, 0.2 ns of skew
between tiles and the short wire across a channel. The receiving tile keeps
7.407 - 1.8 - 0.2 = 5.4 ns for the FIFO write and for ``ready`` into the
stall logic and the pipeline gate enable.

Clock trees
-----------

The tile's tree is built from ``sg13g2_buf_2`` to ``sg13g2_buf_8`` in
clusters of at most eight sinks, within the Liberty fanout limit of 8, with no
spacing rule on its nets. Its views, written after the tree, give the top the
insertion delay from the tile's ``clk`` pin to its registers as the clock tree
path of that pin.

The top's tree is built by the same rules. The tree builder takes the six tile
clock pins as macro sinks with that insertion delay and adds delay buffers to
the register tree until both arrive together, so that the spine registers and
the tiles' registers share one mean arrival. The SRAM clock pins are taken off
the net before the tree is built and joined afterwards by a branch of their
own, two ``sg13g2_buf_4`` per SRAM (one at a tree buffer, one at the SRAM's
clock pins). The branch is moved along the tree until each SRAM is clocked
0.7 ns, within 0.06 ns, before the mean arrival at the registers on ``clk``.

Scan controls in the flow
-------------------------

The flow times one mode, with ``scan_en`` and ``scan_mode`` left free so that
shift paths get hold repair. Both ports change only between shift cycles at
25 MHz and are held low in functional operation, so the flow gives their paths
five ``clk`` cycles, close to the 40 ns shift period, and does not time them to
the flops on ``hclk``. These exceptions stand only in the flow's own
constraints. Sign-off holds both ports constant in the functional mode and
times every path from them in the shift mode at 40 ns.

Crossbar select
---------------

The crossbar's select registers are written over AHB only while the array is
stopped; a write while it runs or waits to start gets an error response. The
spine's run bit follows the register block's run state two cycles later, so
the spine is still stopped on the first clock edge after a select write, and a
crossbar stage loads only under run (under clear it loads constants). The paths
from the select registers into the crossbar's registers therefore carry a
two-cycle setup exception in the functional constraints, with hold on the
launch edge. ``make select-proof`` proves the property it rests on, that the
register block never changes the select while the spine runs in the next
cycle, by k-induction on the register block with every input free after one
cycle of reset (``tb/formal/select_settles.sv``), and shows a block that takes
a select write while the array runs failing it.

SRAM read and write paths
-------------------------

SRAM clock to data out is 5.35 ns at the slow corner and 5.61 ns with the 5%
derate. At equal clock arrival this leaves 7.407 - 0.2 - 5.61 = 1.6 ns, about
1.3 ns after the register's setup, for wire to the read-data register, so
that register is placed at the SRAM pins. SRAM input hold is 0.85 to 1.38 ns
at the slow corner and up to 0.64 ns at the fast one. The SRAMs are clocked
about 0.7 ns ahead of the channel registers, which adds 0.7 ns to the read
path and takes 0.7 ns from every hold requirement. SRAM input setup is
negative, so the earlier capture costs the write paths little. Delay cells are
added where hold is still short after the shift.

Each SRAM signal pin whose net reaches more than 40 um at global placement gets
a buffer of its own beside the pin before repair: ``sg13g2_buf_2`` at an input,
``sg13g2_buf_8`` at an output. The SRAM pins' limits (0.595 ns of slew at an
input, 64 fF at an output at the slow corner) then bind only a short stub,
whatever way the router takes the long net round the channel mouths, and the
long wire is repaired against the standard cells' limits. The buffer adds
about 0.15 ns to the read path.

Top ports
---------

.. list-table:: Top port budgets
   :header-rows: 1
   :widths: 24 16 30 30

   * - Ports
     - Clock
     - Input delay
     - Output delay
   * - ``s_axis_*``
     - ``clk``
     - 3.0 ns
     - 3.0 ns (``s_axis_tready``)
   * - ``m_axis_*``
     - ``clk``
     - 3.3 ns (``m_axis_tready``)
     - 3.3 ns
   * - ``ahb_*``
     - ``hclk``
     - 5.0 ns
     - 4.5 ns
   * - ``scan_*``
     - shift clock
     - 25% of the period
     - 25% of the period

Every top output and every tile link output comes straight from a flop. Each
top port is modelled with an ``sg13g2_buf_4`` driver and a 20 fF load. The crossing paths
between ``clk`` and ``hclk``, and the asynchronous reset inputs, are bounded
by a maximum delay of 7.0 ns with no hold check.

The flow times the stream inputs on ``clk`` 0.3 ns later than these budgets.
Over both levels the mean clock arrival takes in the tiles' registers, which
the tree reaches about 0.2 ns after the top's own, and flat timing then reads
those inputs tighter than the top's run does.

Power grid and IR drop
======================

The tile grid has Metal1 rails and Metal4 straps. The top adds Metal5 straps
across the tiles and SRAMs, and TopMetal1 and TopMetal2 above them, with
macro grids that reach the SRAM supply pins (``VDD!``, ``VDDARRAY!``,
``VSS!``) on Metal4. The drops of the two levels add, so the 3% static IR
budget per rail is split into 1.0% inside the tile, measured from its Metal4
pins, and 2.0% at the top, from the macro's supply to the tile and SRAM pins.
The tile gets the smaller share because its grid has only two thin layers,
while the top's long paths run on the thick top metals. Currents from the IR
run are also checked against the DC electromigration limits.

Antennas
========

The flow repairs antennas after global and detailed routing against the
technology LEF's cumulative limit of 200. Its checker leaves out the metal
inside a gate's own pin, which the kit's deck counts, and a diode that only a
higher metal joins protects no gate while a lower layer is etched. Before
fill, at both levels, every gate pin whose cumulative ratio on a metal with no
diffusion joined below comes within 10% of the limit gets a diode beside its
cell, and its net is routed again (``flow/lib/antenna_eco.tcl``). A stricter
copy of the kit's deck, which credits a diode only at or below the etched
layer, must then find nothing in either GDS (``make antenna-strict``).

Protocol models
===============

Two Murphi models (``model/murphi/``, run by ``make model``) check the buffer
and crossbar protocols at the smallest size at which requests collide. Both
pass with the rules of this specification and give no counterexample.

.. list-table:: Model runs
   :header-rows: 1
   :widths: 22 48 14 16

   * - Model
     - Scope
     - States
     - Run time
   * - ``buffer_halves.m``
     - one input and one result buffer, two halves of 3 words, framing
       discards, lane reads at any addresses, packer, result reader, stop,
       at most two starts
     - 2,021,976
     - about 9 s
   * - ``xbar_broadcast.m``
     - every clock edge of a spine link register, a source stage, two
       destination stages under all four select combinations, a PE FIFO
       read by both the PE and a route-through, and a result lane
     - 2,351
     - under 1 s

The buffer model checks every half-state event against the state that must
receive it, checks that each read returns a word written in the current block
of the next completed block, keeps the two ports off one half and one word,
and checks that every result block has exactly one ``tlast``, on its last
beat. Liveness shows that ``s_axis_tready``, the packer's ``ready``, a lane
claim and a result block start stay reachable without a start. The crossbar
model tags words modulo 4 and checks each of its three sinks for loss,
duplication and order, checks that no stage is written while full, and in a
full-rate mode checks that a word moves at every edge. Faulty variants
(popping after one consumer, no taken bits, broadcasting when any destination
is ready, link registers that load only when empty) are each caught.

The buffer model leaves out the four-buffer width of each side, blocks of 128
words, result pairing, the I/Q phase, ``frame_error``, core reset and stop
without a start on the input side. The crossbar model leaves out PE stalls
other than reading, the ``out_done`` write, run and clear, select changes,
more than one source and rings of route-throughs, whose freedom from deadlock
depends on the kernel. The buffer model settles these points, which the
specification adopts:

* A half becomes full at the edge that writes its last word into the SRAM,
  not when ``tlast`` is accepted, and a lane reader frees a half at the edge
  of its last read, not when it issues the last read address. An
  implementation may change these state edges only if the ordering rule of
  the section "Half ownership" still holds.
* After a discard the writer stays on the same half.
* Start also clears the input writer's discard-until-``tlast`` state.
* ``s_axis_tready`` follows the half states that hold after the same edge, so
  it never stays 1 for a cycle after the next half stopped being free. The
  model assumes this rather than modelling the flop.

Each fault that a model catches becomes a testbench case.

.. list-table:: Model traces and their testbench cases
   :header-rows: 1
   :widths: 40 60

   * - Fault
     - Testbench case
   * - half marked full at ``tlast``, so a lane read meets the last write
     - lane generator starting at the last word (base 127, stride0 1,
       count0 127), input kept ahead of the lanes, data bit-exact
   * - half freed at the last read address, so the writer's first write
       meets the pending read
     - writer waiting on a draining half whose last read is word 0 (base 1,
       stride0 1, count0 127), data bit-exact
   * - writer advancing after a discard, so two blocks leave out of order
     - early ``tlast`` on the first beat of a block, then two whole blocks in
       order
   * - start without waiting for the result block, or a reader frozen by
       stop
     - stop in mid result block and start at once, then exactly 256 beats
       ending in ``tlast`` before the next block

Verification
============

The self-checking testbench ``tcpa_tb`` drives the top and compares both
streams with cases that the reference model writes into ``tests/cases/``.

.. list-table:: Testbench runs
   :header-rows: 1
   :widths: 18 82

   * - Run
     - Checks
   * - workload
     - the filter kernel on all four channels for several blocks, reporting
       ``macs_per_cycle``, ``in_beats_per_cycle`` and
       ``out_beats_per_cycle`` over a steady-state window
   * - crossbar
     - every source to every destination, with the three latencies
   * - array
     - all twelve PEs running programs that use every operation, every
       instruction word and links in all four directions, and short probes
       that count the words crossing route-throughs, shared FIFOs and
       array-edge links
   * - buffers
     - address-generator patterns on all eight buffers, reads of half a
       block and of every word twice, and a result lane left at none
   * - isa
     - every operation and operand class, narrowing, accumulator wrap,
       loops, halt, preload, bypass and the ``accn`` distance
   * - stalls
     - stalls on an empty FIFO and a full link register, across a
       route-through and a tile edge
   * - startstop
     - stop in mid-block and restart, and the start, stop and lane cases
       of the design review
   * - framing
     - early and missing ``tlast``, with a normal block after each
   * - reset_core, reset_ahb
     - each reset alone in mid-traffic, with an access in the first cycle
       after it ends
   * - ahb
     - ERROR cases, bursts, back-to-back transfers, IDLE and BUSY
   * - idle
     - a kernel that leaves six PEs inactive (``PE_MASK`` bits 1, 2, 4, 5,
       6 and 8), after a kernel that raised every ready, and a sender in
       ``u_tile_l0`` whose third word stalls it for good if the west FIFO
       of its inactive neighbour takes a word

The bench sees only the ports. A probe testbench (``tb/probe``, ``make
bench-probe`` on the RTL and ``make bench-probe-netlist`` on the final
netlists) wraps the idle run and checks inside the array. Every clock gate of
an inactive PE must pass no edge and every ready of its four FIFOs must stay
low while the kernel runs, and the wrapper and pipeline clocks of every busy
PE must toggle. It also times the buffer path of every lane word on lanes 0 to
2 as it is defined in the section "Crossbar", from the read enable and address
at the SRAM pins to the write into the first PE's input FIFO, and fails any
lane word above six edges. It places each lane word by the phase flop of the
lane reader, the valid and ready flops of both crossbar stages and the FIFO's
entry clocks and ``ready``. It fails when the stage occupancies disagree with
the handshakes, when a stage flop is unknown, or when a word is in flight while
the array is stopped. The summary of each lane gives the lane words judged,
those excluded because they were still in flight when the kernel ended, the
worst latency and the edges left out behind earlier lane words and at full
stages. The names it reads keep their RTL paths in the netlists, and the script
that maps them stops if one is missing. A copy of the RTL whose lane readers
hold buffered words back from a free lane must fail the check.

Mutants that no port shows are answered by proofs. ``make mutant-proofs``
runs SymbiYosys (k-induction with Yices) on the original and the mutated copy
of the smallest enclosing scope with every input free, and compares every
output in every cycle.

.. list-table:: Equivalence proofs
   :header-rows: 1
   :widths: 25 40 35

   * - Mutant
     - Scope and assumption
     - Why no output differs
   * - ``claim`` stuck at 1 in the result packer of buffer 1
     - packer 1 and the result reader, none
     - it moves an empty half to filling before data arrives, and every
       reader of the half state treats the two alike
   * - ``sram_valid`` of lane 1 never reset
     - lane reader 1 and its crossbar source stage, with run held low after
       a core reset until a clear has been seen (proved of the register
       block by ``run_after_clear``)
     - the one word that a power-up value lets through is removed by the
       start's clear before run rises

Each proof has a bad copy with a visible mutation that must fail, and an
undecided proof fails the target.
