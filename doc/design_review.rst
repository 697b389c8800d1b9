.. ===========================================================================
.. design_review.rst : plan review findings and their tests
.. ===========================================================================

=========================
Berehynia-CMC plan review
=========================

1. Findings
===========

The plan was reviewed against the requirements before design work, and a
second review of the plan added five cases. Each finding is given below by
its failing case, with its severity, the fix taken into the Berehynia-CMC
specifications, and the bench run or flow run that covers it. Bench runs are
named by their plusargs (``test=NAME``).

.. list-table:: Review findings
   :header-rows: 1
   :widths: 6 36 8 30 20

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Full-tile write data reaches the packer while its request waits on a
       hazard or behind a miss, so DRAM receives it ahead of an older merge
       of the same tile, or ahead of a read that still sees the old state.
     - high
     - Write data leaves the write queue only against a route descriptor,
       sent when its request commits in P3 with a hit and no hazard.
     - ``test=review``
   * - R2
     - The single-port 64x256 read queue must read and write in the same
       cycle once a backlog has formed, so a beat is lost or throughput
       halves.
     - high
     - ``dram_rdata_ready`` is flow control; while the queue's SRAM holds
       data its input waits and the port drains; a 2-entry output FIFO
       hides the SRAM's read latency.
     - ``test=review``, ``test=backpressure``
   * - R3
     - The DRAM ordering contract covered only equal addresses, so a READ of
       sector 5 could pass a WRITE of the whole tile.
     - high
     - The contract orders every pair that touches one tile or one metadata
       sector; the bench's DRAM model reorders every other pair.
     - every run (reordering DRAM model), ``test=review``
   * - R4
     - Reserving read-queue space per read capped read throughput at 0.64
       sector a cycle for a 100-cycle round trip.
     - medium
     - Outstanding tile reads are limited by a count of 128 commands, not by
       queue space.
     - ``test=workload``
   * - R5
     - CONFIG applied before earlier reads returned, so a constant tile read
       earlier returned the new clear value; a base change left dirty lines
       of the old base cached.
     - high
     - CONFIG waits until every earlier request has completed; a base change
       writes back and invalidates every line first.
     - ``test=config``
   * - R6
     - FLUSH wrote back a line while a merge of one of its tiles was pending,
       leaving new data under the old state in DRAM.
     - high
     - FLUSH waits until every earlier request has completed, and later
       requests wait for its last write-back.
     - ``test=config``
   * - R7
     - Read-data credits sent in the first cycles after reset were lost;
       a reset of one side split DRAM transfers.
     - medium
     - ``rst_n`` is the partition reset taken by all three parties in the
       same cycle; the L2 grants read credits only after the first request
       credit.
     - ``test=reset``
   * - R8
     - The merge macros had no room for their pins mid-block, and only M6
       crosses them east to west.
     - medium
     - The merge macros stand at the west end, back to back with their pins
       facing open rows.
     - placement run, congestion map at global route
   * - R9
     - The sizing rule counted cells before placement repair, which adds 15
       to 20%.
     - medium
     - ``PACK_TILES`` is set from the placed cell count at each value.
     - sizing runs in runs/
   * - R10
     - Chains cut by eighths of the block's length differ by a factor of
       2.6.
     - medium
     - Flops are ordered west to east and cut into 8 chains that differ by
       at most one flop.
     - floorplan check script, scan shift simulation
   * - R11
     - The output budget of ``xbar_out`` seemed to leave no time against the
       insertion cap.
     - none
     - Port budgets count from the mean clock arrival, and every output is
       driven straight from its register.
     - sign-off timing, port skew
   * - S1
     - A CONFIG of a clear value rewrote the contents of tiles stored as
       constant with it.
     - high
     - A clear value locks once enabled, until reset; disabling stops only
       new constant encodings.
     - ``test=config``
   * - S2
     - Withholding write-data credits did not stop beats for credits the L2
       already held, while the queue's SRAM port was busy reading.
     - high
     - Arriving beats have priority on the SRAM port; 64 credits for a
       70-beat queue; freed credits are withheld while the SRAM holds data.
     - ``test=review``
   * - S3
     - A READ issued one cycle after a WRITE_TILE of the same tile found no
       hazard entry and read old data.
     - high
     - The search at issue covers the write requests in P2 and P3 as well
       as the table; a request that waited reads the macros again.
     - ``test=review``
   * - S4
     - A merge slot closed before the data of a second accepted partial
       write arrived.
     - high
     - Each slot counts its owed beats, stops accepting writes when its old
       data arrives, and is merged only when the count is zero.
     - ``test=review``
   * - S5
     - 32 outstanding reads sustain one sector a cycle only when each READ
       returns four sectors.
     - medium
     - 128 outstanding tile reads, with the tag FIFO and read descriptors
       sized to match.
     - ``test=workload`` (single-sector reads)
