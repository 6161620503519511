Top floorplan: tie rows, spine width and SRAM channels
======================================================

Three top placements decided the floorplan. Timing is at the slow corner with
the functional SDC, 5% derates, 0.2 ns setup uncertainty, ideal clocks and
estimated parasitics, after the placement-stage repair where one was run. These were trial runs
between commits aa53645 and 3ddc32c, on RTL from 52bdc7a on; the figures of the
committed floorplan are those of the release run in the run table.

.. list-table::
   :header-rows: 1

   * - run
     - floorplan
     - setup WNS / TNS (ns)
     - hold (ns)
     - global-route overflow
   * - first
     - tiles flush with the core, 150 um spine, 60 um SRAM channels
     - -0.857 / -1.392 (no repair)
     - -0.600
     - 33,937 after 5 iterations
   * - r2
     - 20 um tie rows, 300 um spine
     - +0.290 / 0
     - +0.001
     - 646
   * - ch80
     - r2, beat multiplexer held west of the result column, 80 um SRAM channels
     - +0.599 / 0
     - +0.010
     - 0

Tie rows. The tiles' array-edge link inputs are tied at the top, but the tiles
stood flush with the core edges and the channels between them were blocked, so
the legalizer moved the 252 tie cells up to 931 um from their pins. Rows of
20 um outside every outer tile edge and above the top row bring the worst to
30 um.

Spine. The tiles and SRAMs block Metal1 to Metal4 and Metal5 runs east to west,
so every north-south net of the top runs in the spine. About 500 to 640 nets
cross each tile row against about 330 vertical tracks in 150 um, and global
route detoured nets over the tiles, where no capacity exists. Doubling the
spine to 300 um took the overflow from 32,879 to 646. The old -0.857 ns path
(undersized gates driving the crossbar traverse) disappeared with the new
placement and the repair step.

SRAM channels. 530 of the remaining 646 overflow came from about 22 nets routed
straight across SRAMs, mostly the result read data, because the placer had
pulled the 64 beat-multiplexer gates into the lower result pair's channel.
Holding those gates west of the result column left 123, and the channel mouths
then needed more room: each must carry about 160 nets against about 170 tracks.
80 um channels reach zero overflow.

Not run on these databases: clock tree, detailed routing, hold at the fast
corner. The tile views used here come from the placed tile with an ideal clock,
so paths into and out of the tiles are optimistic.
