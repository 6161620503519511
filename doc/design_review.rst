=============
Design review
=============

Findings DR-1 to DR-9 come from the review of the plan before design work,
and DR-10 to DR-15 from a second review of the revised plan. Each finding was
shown with a concrete failing case, and each is fixed in the specification.
The last column names the testbench run or sign-off run that covers it.

.. list-table:: Findings
   :header-rows: 1
   :widths: 6 36 8 30 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Narrowing was a MAC-slot operation and the ALU could not read the
       accumulator. One result beat per cycle needs four narrows per cycle,
       so 12 MACs and 4 narrows asked for 16 MAC-slot issues out of 12. The
       best kernel reached 9 MACs per cycle at 0.75 beat per cycle.
     - high
     - The MAC slot has only nop, mul and mac. Narrowing fills the ``accn``
       register, which the ALU and MAC read as a source.
     - workload (12 MACs and one beat each way per cycle), isa (``accn`` at
       shifts 0, 1, 15 and 31 with ``acc`` at ``-2^31`` and ``2^31-1``)
   * - DR-2
     - The listed fields of the three slots came to 33 bits or more, with no
       room for an immediate, in a word fixed at 32 bits.
     - high
     - Frozen budget of ALU 15, MAC 9, branch 7 and an immediate flag of 1
       bit. Halt is a jump to itself. Wide constants are preloaded into
       registers.
     - isa (every operation and operand class)
   * - DR-3
     - The PE clock gate that included "no stall" also clocked the FIFOs,
       ``ready`` flops and link registers. A PE stalled on an empty FIFO kept
       ``ready`` high with the FIFO unclocked and lost the neighbour's word.
       A PE stalled on a full link register sent its word twice, and
       route-through across a stalled PE deadlocked the kernel at start-up.
     - high
     - A separate wrapper gate (active and run) clocks the FIFOs, ``ready``,
       link registers and route-through. Only the pipeline gate has "no
       stall". An idle PE holds ``ready`` at 0.
     - stalls (1 to 1,000 cycles on an empty FIFO and a full link register,
       across a tile edge and a route-through, exact word counts), on RTL and
       netlist
   * - DR-4
     - A full link register could not load in the cycle its word left, so
       every link, route-through and crossbar stage moved one word per two
       cycles and both streams ran at 0.5 beat per cycle.
     - medium
     - A register loads when it is empty or when its word leaves at the same
       edge. A write stalls only on a full register that is not sending.
     - crossbar (back-to-back words arrive one per cycle after the stated
       latency), workload
   * - DR-5
     - In the first kernel each PE computed whole outputs, and the
       spine-facing PE had to merge three PEs' results with ALU moves because
       link selects are static. Its ALU was busy in every cycle with no
       slack.
     - medium
     - The kernel is a transposed filter. Samples reach all three PEs by
       route-through and partial sums flow back, so each PE issues one MAC
       and one add per cycle.
     - workload
   * - DR-6
     - An AHB reset after the core had synchronized a write request cleared
       the holding registers, and the core wrote 0 to address 0. A core reset
       during a read returned reset data with OKAY. An AHB reset alone during
       a core access let the next transfer, waiting in its address phase,
       reload the holding registers, and the core wrote the cut write's data
       to the waiting transfer's register.
     - high
     - The holding registers have no reset and are loaded only at the edge
       where the AHB side raises the request, out of reset and with the
       synchronized acknowledge low. Only the request, acknowledge and
       synchronizer flops are reset. A request that reached the core is
       carried out at most once with its own address and data.
     - reset_ahb, reset_core (each reset stepped across a write and a
       read), reset_ahb (an AHB reset alone swept across a core access with
       the next transfer waiting, array stopped and running)
   * - DR-7
     - A core reset at beat 137, with the hub still sending, restarted the
       even and odd beat parity, so channels 0 and 1 swapped with 2 and 3 for
       good. The result side sent a frame longer than 256 beats.
     - high
     - Framing rules: the beat counter is 0 after reset and start, an early
       ``tlast`` discards the half, a missing one discards up to the next
       ``tlast``, and a status bit records both. A core reset ends the
       result block without ``tlast``.
     - reset_core (reset at beat 137), framing (early ``tlast`` at beat 100,
       missing ``tlast``)
   * - DR-8
     - Start cleared the crossbar stages but not the lane I/Q phase, the
       read-data registers, the result pairing registers or the address
       generators. After a stop in mid-block, Q was taken for I and results
       were paired across outputs.
     - high
     - Start clears every datapath state between the buffer ports and keeps
       configuration, instructions and preloaded registers. An offered result
       beat stays offered across a stop.
     - startstop (stop after an odd number of lane words, next two blocks
       bit-exact)
   * - DR-9
     - SRAM input hold was eased with a later SRAM clock, which worsens both
       hold and the read path. The slow-corner hold was given as at most 1 ns
       where the Liberty reaches 1.38 ns.
     - medium
     - The SRAMs are clocked about 0.7 ns ahead of the channel registers,
       with delay cells where hold is still short. Figures corrected.
     - sign-off timing (setup at slow, hold at slow and fast, every SRAM
       pin), flat timing script
   * - DR-10
     - Closed clock gates kept the start clear from stalled and idle PEs.
       Kernel B started from kernel A's PC and idle PEs kept ``ready`` high.
     - high
     - The clear opens every gate and has priority over stall. The register
       gates sit outside the pipeline gate, so preload works while stopped.
     - startstop (kernel A stalls on an empty FIFO, stop, load kernel B,
       start); idle, with the probe testbench checking every gate and ready
       of the inactive PEs
   * - DR-11
     - A stall of the whole pipeline on an empty FIFO also held the output
       write of the instruction in E, so the last result words of a block
       never left when the input paused.
     - high
     - The output write is done during a decode stall, once, recorded by
       ``out_done``.
     - startstop (one block in, input paused, all 256 result beats leave)
   * - DR-12
     - Taps one sample apart put two words in a partial-sum loop of about
       five cycles between neighbour PEs, which limits the kernel to less
       than half rate.
     - high
     - Taps are three samples apart. Each partial-sum link is primed with six
       zero words.
     - workload
   * - DR-13
     - A result lane left at none, or an input lane that no destination
       selected, could block both streams. The reader waited for a half that
       never filled, and the unread input half held ``s_axis_tready`` low.
     - high
     - A source that no destination selects discards its words. A result
       lane at none is ignored by the full check and sends zeros.
     - startstop (result lane 1 at none, one input lane unselected)
   * - DR-14
     - Nothing said whether the PE consumes a FIFO head that a route-through
       also takes. A sample that arrived while the PE ran its setup
       instructions could be popped before the PE read it.
     - medium
     - A ``pe_reads`` bit per FIFO makes the PE a consumer, and the head pops
       only when every consumer has taken it.
     - startstop (sample arriving during setup), stalls
   * - DR-15
     - Stop and start cut a result packet short and joined it to the next
       one on ``m_axis``.
     - high
     - The result reader finishes its block through ``tlast`` even while
       stopped, and a start waits for it with ``STATUS.start_pending`` set.
     - startstop (stop in mid-block, then start)

Checked by arithmetic and found to close: the tile area against the
800 x 571 um estimate, the SRAM foot height, pin counts on every edge, the
crossbar traverse (about 1 ns buffered over 2.3 mm), ``ready`` into the stall
logic across a tile edge (about 3.7 ns left), the stream and AHB budgets, the
7.0 ns crossing bound, the tile's IR drop and the scan chain count.
