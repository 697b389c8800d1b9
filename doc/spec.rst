.. ===========================================================================
.. spec.rst : Berehynia-CMC block specification
.. ===========================================================================

==================================
Berehynia-CMC block specification
==================================

1. Design
=========

Berehynia-CMC (``cmc``) is the compression metadata cache and tile packer of
one GPU frame-buffer partition. It sits between the L2 slice (west edge) and
the DRAM channel controller (east edge). It keeps the 4-bit compression state
of every 256-byte tile in a metadata cache, packs fully written tiles into
constant, delta or uncompressed form on their way to DRAM, expands compressed
tiles on their way back, and merges partial writes into compressed tiles by
read-modify-write. The 288-bit crossbar return bus of the neighbouring
partition passes through on its own pipeline registers.

The block is one flat ASAP7 level with one clock, ``clk``, at 1.125 GHz
(888 ps), and one synchronous active-low reset, ``rst_n``. Its timing modes
are ``func`` and ``shift`` (scan shift at 100 MHz, 8 chains). The parameter
``PACK_TILES`` sets the number of tiles that the packer holds in flight, 1
to 3, default 2.

The ports, request formats, tile formats and ordering rules are given in
the Berehynia-CMC interface specification. This document gives the
structure behind them.

2. Units
========

The RTL is made of the units in the following table, one module a file.

======================  ====================================================  =============
Unit                    Contents                                              Macros
======================  ====================================================  =============
``cmc``                 top: unit instances, reset fan-out, stations
``cmc_l2_port``         west port registers, request queue, credit counters
``cmc_cfg``             clear values, enables and locks, metadata base,
                        encoding disables
``cmc_dispatch``        request pipeline, hazard table, read descriptors,
                        read command build, state update engine
``cmc_meta_bank`` (x2)  tags and states, pseudo-LRU, fill, write-back,        6 x 128x64
                        initialization walk, flush walk
``cmc_wq``              write data queue and its routing                      1 x 64x256
``cmc_merge``           32 merge slots, slot table, merge datapath            2 x 256x128,
                                                                              1 x 256x32
``cmc_packer``          ``PACK_TILES`` tile buffers, range detection,
                        encoder, pass-through writes
``cmc_rq``              DRAM read data queue                                  1 x 64x256
``cmc_expander``        D2, D4, constant and uncompressed expansion
``cmc_dram_port``       east port registers, command arbiter, skid
                        buffers, read-return tag FIFO
``cmc_xbar_pipe``       three 288-bit stations
``cmc_station``         one pipeline register of a long bus
``cmc_sram_*``          wrappers of the fakeram macros
``cmc_clock_gate``      wrapper of the integrated clock gate cell
======================  ====================================================  =============

The macros are single-ported, with one read or one write a cycle, no bit
mask, and read data valid in the cycle after the address is captured. The
read data is not defined in any cycle that does not follow a read.

3. Request pipeline
===================

3.1 Stages
----------

Requests are processed in order, one a cycle. The stages are given in the
following table, for a READ that hits in the metadata cache.

=====  ========  =============================================================
Stage  Edge      Work
=====  ========  =============================================================
P1     1         request register at the west port
P2     2         the bank's six macros capture the set; the hazard table and
                 the requests in P2 and P3 are searched for the tile
P3     3         tags compared, way and tile state selected, result registered
P4     4         DRAM command built and registered mid-block
P5     5         command arbitrated into the east port register
=====  ========  =============================================================

A request presented at ``l2_req`` in cycle 0 therefore reaches ``dram_cmd``
in cycle 5. The request queue (8 entries, in ``cmc_l2_port``) holds every
request from P1 until it commits in P3. The lookup is issued either from the
P1 register, when the queue holds nothing older, or from the oldest request
that has not been issued. A request commits in P3 when it hits and nothing
holds it. A request that cannot commit (a miss, a full table, a hazard found
late) is replayed: it and every younger request in flight are cancelled, and
issue restarts from it. Its credit is returned when it commits.

3.2 Holds
---------

A request is not issued while any of the following holds. Each is checked at
issue, so that a request that waited reads the macros again when it goes.

* A hazard table entry has its tile, unless it is a partial write, the entry
  is an open merge slot and the slot still accepts writes.
* A write request to its tile is in P2 or P3.
* The state update engine or the line engine (section 3.5) holds its
  bank's macros in this cycle.
* A CONFIG or FLUSH is waiting for earlier requests to complete, or a walk
  runs.
* A metadata miss is being handled.
* Initialization has not ended.

The macros of the candidate's bank are read in every cycle in which a
candidate waits, whether or not the table holds it, so that the table search
stays off the macro address path. Only initialization, a miss, a walk and a
waiting CONFIG or FLUSH stop these reads.

A request that reaches P3 is replayed when it misses, when it needs a hazard
entry or merge slot and none is free, when it needs a read descriptor and the
descriptor queue is full, when its DRAM read cannot enter P4 (two registers),
when its route descriptor cannot be queued (two registers), or when the merge
slot it joins has stopped accepting writes.

3.3 Hazard table
----------------

The hazard table has 32 entries. An entry is taken when a write request with
an effect commits in P3, and records the tile address, the bank, set and way
of its metadata line, and whether it is a merge slot. Entry ``i`` is also
merge slot ``i``. Every WRITE takes an entry, also one with an empty byte
mask, so that its data beat leaves the write queue by the usual route. To an
uncompressed tile such a WRITE gives a WRITE_MASKED that enables no byte.
An entry is freed as follows:

* a direct write to an uncompressed tile: when its last DRAM command has been
  granted by the command arbiter;
* a full-tile write or a merged tile: when the new state has been written to
  the state macro.

A line is pinned while any entry names its bank, set and way, and a pinned
line is never chosen as a victim.

3.4 State update
----------------

A state update is a read-modify-write of one 64-bit state word, and also sets
the line's dirty bit in its tag word. The state update engine of each bank
takes the bank's macros for two cycles: it reads the state word and the tag
word, and writes both back. No lookup is issued to that bank in those two
cycles. Updates are done one at a time per bank, in the order their
completions arrive. Because a request to a tile with a pending update is
held at issue, and every lookup that is issued reads the macros, no bypass
of the state word is needed. The dispatch passes a completion that carries a
state to its bank only when the engines of both banks are free, which keeps
the table lookup of the bank off the packer's ready path. A bank's line
engine (initialization, miss, fill and walk) goes before its state update
engine on the macros, and the update engine starts only in a cycle in which
the line engine asks for nothing.

3.5 Metadata miss
-----------------

On a miss the bank reads the set's tag words and chooses a victim way: an
invalid way first, else the pseudo-LRU way if it is not pinned, else the
lowest unpinned way. With every way pinned it waits. The pinned ways come
from the hazard table one cycle late, which is safe because no entry is
taken while a miss is handled. The victim's tag word and state word are then
read again, because a state update may have set its dirty bit after the
first read and then released the line. If the victim is valid and dirty, its
state word is written back (one WRITE of one sector). The line is then fetched
(one READ of one sector). When the fill returns, the bank reads the tag
word, and in the next cycle writes the tag word with the new tag, valid and
clean, and the state word with the fill's bits [63:0]. The missed request is
then replayed. Pseudo-LRU is a 3-bit tree per set, in flops, updated on each
committed hit and on each fill.

3.6 CONFIG and FLUSH
--------------------

A CONFIG or FLUSH waits in P1 until every earlier request has completed:
P2 and P3 are empty, the read descriptor queue is empty, every hazard entry
is free and every write data beat owed to an earlier request has left the
write queue. P2 and P3 must be empty too, because a write in P3 has no
hazard entry yet. Without that rule a FLUSH could walk a clean line while
a WRITE_TILE in P3 still has its state update to come. A CONFIG then writes its register, and commits. A FLUSH starts the flush walk
in both banks: for each of the 128 sets each dirty way's state word is read
and written back, and its dirty bit is cleared. A CONFIG of ``meta_base``
runs the same walk and also clears every valid bit before it writes the
register. The request commits when the last write-back command has been
granted.

4. Write path
=============

Write data enters ``cmc_wq`` from the west port register. The queue keeps
its beats in arrival order in three parts: a flop stage of 4 entries, the
64x256 macro, and a 2-entry output FIFO. A beat goes to the flop stage
unless the macro holds data or the flop stage is full, in which case it goes
to the macro. A beat arriving has priority on the macro's port, and the
macro is read in the other cycles. The output FIFO takes from the flop stage
first, and from the macro when the flop stage is empty. The queue holds 70
beats, and 64 credits are given, so every beat the L2 sends has room. The 64
credits of initialization and the credits of departed beats wait in one
pending count, and one credit a cycle is returned from it while the macro
holds no data. Each flop stage entry and each output FIFO entry loads
through a clock gate of its own, and the same structure serves ``cmc_rq``.

Beats leave the queue only against route descriptors, which the dispatch
sends when a write request commits. A descriptor names the destination (the
packer, to encode a full tile; the packer, to pass a direct write through;
or a merge slot), the number of beats, the hazard entry and the fields that
the destination needs. At hits, with the data already queued, a full tile's
beats start to leave three cycles after its request was presented, one a
cycle.

Full tiles and direct writes travel east to the packer on the write path,
through one mid-block station. The packer holds ``PACK_TILES`` tile buffers,
which the requests take in turn. A tile is written into its buffer one
sector a cycle, while the minimum and maximum of each channel are reduced in
two register stages. The format (interface specification, section 5.2) is
therefore chosen two cycles after the last sector is in. The choice reads
``encode_disable`` from ``cmc_cfg`` in that cycle: a tile that fits D2 with
D2 barred takes D4 unless D4 is barred too, and any tile takes the
uncompressed format where D4 would be barred. The register can change only
while the packer is empty (section 3.6), so every tile of one request is
encoded under one value. The tile is then
emitted: a DRAM WRITE and its beats, one compressed sector a cycle, and a
completion that carries the new state once the WRITE has been granted. A
constant tile sends only the completion.

A buffer row is free again as soon as the beat that reads it has been
encoded, so the next tile of a buffer fills behind the emission of the
last. With two buffers, full-tile writes stream at one sector a cycle in
every format. With one, the next tile waits for the rows of the last, and a
stream of uncompressed tiles runs at about two thirds of a sector a cycle.
Each request also holds one of ``PACK_TILES`` + 1 records (tag, tile
address, format, base) from its first beat until its beats and its
completion are out. Every buffer row and every record loads through a clock
gate of its own. A merged tile and a write path request are each taken
whole, and when both wait the packer takes them in turn.

A direct write (a partial write to an uncompressed tile) passes through the
packer in order with the tiles, in a buffer and a record like a tile: one
WRITE or WRITE_MASKED command for each sector, then a completion without a
state. At most 34 beats are owed to granted packer commands at any time,
which bounds the count in the DRAM port.

5. Merge
========

A partial write to a compressed tile opens a merge slot, which is the
tile's hazard entry. The slot holds 8 sectors of data in the two 256x128
macros (low and high halves) and 8 byte masks in the 256x32 macro, at
addresses slot x 8 + row. The tile's old data is requested on the read
return path as a read whose destination is the slot.

* A write beat for the slot (from the write queue) is merged into the stored
  sector: the sector and its mask are read, the new bytes replace the old,
  and the result and the joined mask are written back.
* An expanded sector of the old tile fills only the bytes whose mask bit is
  clear, and its mask becomes all ones.
* A later partial write to the same tile joins the slot while the slot
  accepts writes. The slot counts the accepted writes whose data has not yet
  arrived. It stops accepting writes when its first old sector arrives, and
  once all 8 old sectors and every counted beat are in, the 8 merged sectors
  are sent to the packer as a full tile, and the slot waits for the packer's
  completion before it is freed.

Sectors of the old tile have priority on the macro ports, then the reads of
a merged tile. Write beats wait for a free port cycle.

A flag for each row of each slot (256 flops) records the rows that hold
written bytes, and is cleared when the slot opens, so that the masks of a
new slot need no clearing. An old sector or a write beat whose row holds no
written byte is written in one cycle, and its mask with it. Either one takes
two cycles when its row already holds written bytes: the row and its mask
are read, and the merged row is written. The expander sends old sectors one
a cycle and has no ready, so the merge keeps a buffer of 5 old sectors, and
the dispatch lets a merge read into the expander only when that buffer is
empty and the last old sector of the merge read before it has arrived. One
tile at two cycles a sector leaves at most 5 sectors in the buffer. The
merged rows are read one every three cycles into a register that drives
``mt_*``, and the tile address is taken from the slot's hazard entry.

6. Read path
============

When a READ commits, the dispatch writes a read descriptor (the format, the
row mask, the clear value index, the first compressed or raw sector and the
number of DRAM sectors, and the destination: L2 or a merge slot) into the
descriptor queue of 131 entries, and sends the DRAM READ, if any, to the
command arbiter. The DRAM port keeps a tag for each READ in a FIFO of 132
entries (130 tile reads and one fill for each bank), and sends fill data to
its bank and tile data to ``cmc_rq``. It grants a tile READ only while fewer
than 130 tile READs hold a tag, and a tag is freed in the cycle the READ's
last beat leaves the east port register.

Both sizes follow from a stream of single-sector READs, one a cycle, at a
DRAM round trip of T cycles from the command's acceptance to its first data.
The steps of a READ that commits in cycle t are given in the following
table.

==========================================  ==========
Step                                        Cycle
==========================================  ==========
commit in P3, descriptor written            t
P4 register, READ granted, tag taken        t + 1
command accepted at ``dram_cmd``            t + 2
data valid at ``dram_rdata``                t + 2 + T
R1, tag freed                               t + 3 + T
R2, sector taken by the expander            t + 4 + T
==========================================  ==========

When the READ of cycle t frees its tag, it and the T + 1 READs committed
after it hold T + 2 tags, and the READ of cycle t + 2 + T takes the freed
place in the same cycle. The limit of T + 2 = 130 therefore lets a READ be
granted in every cycle at T = 128. A descriptor leaves the queue for the
dispatch's output register two cycles before its sector reaches the
expander, so T + 2 descriptors are queued when the next READ commits, and
T + 3 = 131 entries are needed. With either one smaller, a READ fails in P3
or waits in P4 once in every round trip, and each replay costs several
cycles. A controller that returns data without delay sees at most T = 128
READs open. One that holds read data back can see 130, which is the limit
given in the interface specification.

``cmc_rq`` has the same structure as the write queue. When it is empty, a
beat passes through its bypass register. While its macro holds unread
beats, ``dram_rdata_ready`` is low, so that its port can drain. Ready rises
when the macro is empty, or in the cycle in which the read of its last
unread beat issues, because a beat let in then arrives two cycles later,
behind that beat. Ready does not rise earlier, at one unread beat, because
that read waits for room in the output FIFO, which a D2 sector holds for up
to four cycles, and beats let in meanwhile would be written to the macro
and take its single port ahead of the read. A ready that waited for an
empty macro would leave the expander without a sector for up to two cycles
after each drain, which tile reads of mixed formats meet often.

Unlike the write queue, ``cmc_rq`` writes a beat to its flop stage and not
to the macro when the beat arrives in the cycle the last macro read lands.
While the expander takes a sector only every other cycle (D4 tiles), that
read goes out a cycle late. A beat written to the macro then would hold off
the macro reads until the burst ends, because writes take the single macro
port first, and the expander would wait two to four cycles for a sector.

The read queue described above is that of the ECO layout, whose RTL is
the released RTL with the ECO's patch. The base layout keeps the released
read queue, which raises ready at one unread macro beat whether or not its
read can issue, and writes a beat that arrives as the last macro read lands
to the macro. Its tile reads at metadata hits and a 128-cycle round trip
return one sector a cycle for uncompressed tiles and for single-sector
READs, but 0.80 sectors a cycle for full-tile READs of D4 tiles back to
back, 0.91 for D2 and D4 tiles in turn and 0.97 for a random mix of
formats, below the one sector a cycle that the interface specification
requires.

The expander takes descriptors in order. For an uncompressed tile it passes
the requested sectors and drops the others of the READ. For D2 and D4 it
expands each compressed sector into the rows it holds and sends those that
are requested, one a cycle. For a constant tile it makes the rows from the
clear value with no DRAM data. It sends a beat to the L2 only against a
read-data credit, which it counts up to 255. A DRAM sector with no requested
row is dropped in one cycle, and a compressed sector stays at the read queue
output until its last requested row has been sent. The expander holds one
waiting descriptor besides the current one, so that READs of one sector
follow each other with no gap. The row select and the base plus delta sums
both lie between the R2 and R3 registers. The read return stages are given
in the following table.

=====  ==========================================================
Stage  Work
=====  ==========================================================
R1     east port register
R2     read queue bypass register, row select
R3     base plus delta, output register of the expander
R4     mid-block station
R5     west port register
=====  ==========================================================

The first expanded sector therefore reaches ``l2_rdata`` 5 cycles after its
compressed sector reached ``dram_rdata``.

7. Reset
========

``rst_n`` is registered at the north edge and passed through one register
for each unit, which that unit uses as its synchronous reset. Only control
registers are reset. Data registers, the stations and the macros are not.
The reset must be held for 8 cycles: 2 to reach the units, and the rest so
that every pipeline stage is cleared with margin. After the release each
bank clears the valid bits and the pseudo-LRU bits of its 128 sets, one set
a cycle, and the credits are then returned. Counted from the cycle in
which ``rst_n`` is presented high, as the interface specification counts
latencies (section 8), the first write-data credit comes 132 cycles later
and the first request credit 133.

8. Unit interfaces
==================

8.1 Conventions
---------------

Every unit has ``clk`` and ``reset`` (active high, synchronous, from its own
reset register), except ``cmc_xbar_pipe``, which has ``clk`` only because its
stations are not reset. A stream is valid/ready: a beat moves in a cycle in
which ``*_valid`` and ``*_ready`` are both high. A pulse is one cycle high with
no ready. Widths are in bits.

8.2 Write queue and write path
------------------------------

``cmc_wq`` is given in the following table.

=====================  ===  =====  ========================================
Port                   Dir  Width  Function
=====================  ===  =====  ========================================
``in_valid``           in   1      beat from the west port register
``in_data``            in   256
``scan_en``            in   1      opens the queue clock gates
``credit_enable``      in   1      initialization has ended
``credit_return``      out  1      pulse: return one write-data credit
``route_valid``        in   1      route descriptor stream from dispatch
``route_ready``        out  1
``route_dest``         in   2      0 packer encode, 1 packer pass-through,
                                   2 merge
``route_beats``        in   4      beats of the request, 1 to 8
``route_tag``          in   5      hazard entry or merge slot
``route_sectors``      in   8      sector mask (WRITE_TILE) or one-hot
``route_bytes``        in   32     byte mask (all ones for WRITE_TILE)
``route_tile``         in   40     tile address
``pack_valid``         out  1      write path beat to the packer
``pack_ready``         in   1
``pack_data``          out  256
``pack_dest``          out  2      0 encode, 1 pass-through
``pack_tag``           out  5
``pack_row``           out  3      sector of this beat in the tile
``pack_bytes``         out  32
``pack_tile``          out  40
``pack_last``          out  1      last beat of the request
``merge_valid``        out  1      write beat to a merge slot
``merge_ready``        in   1
``merge_data``         out  256
``merge_tag``          out  5
``merge_row``          out  3
``merge_bytes``        out  32
=====================  ===  =====  ========================================

The beat's row is the n-th set bit of ``route_sectors`` for its n-th beat.
The ``pack_*`` stream passes through a ``cmc_station`` on its way east.

8.3 Packer
----------

``cmc_packer`` takes the write path (``in_*``, as ``pack_*`` above) and
merged tiles (``mt_*``), and gives DRAM writes and completions, as in the
following table.

=====================  ===  =====  ========================================
Port                   Dir  Width  Function
=====================  ===  =====  ========================================
``in_*``               in          write path stream, as ``pack_*``
``mt_valid``           in   1      merged tile, 8 beats, rows 0 to 7
``mt_ready``           out  1
``mt_data``            in   256
``mt_tag``             in   5
``mt_tile``            in   40
``mt_last``            in   1
``clear_value``        in   256    8 x 32, value k at [32k+31:32k]
``clear_enable``       in   8
``encode_disable``     in   2      bit 0 bars D2, bit 1 bars D4
``scan_en``            in   1      opens the packer clock gates
``cmd_valid``          out  1      write command to the arbiter
``cmd_ready``          in   1      granted
``cmd``                out  48     as ``dram_cmd``
``cmd_beats``          out  4      data beats of the command
``wd_valid``           out  1      write data, in command order
``wd_ready``           in   1
``wd_data``            out  256
``done_valid``         out  1      completion to dispatch
``done_ready``         in   1
``done_tag``           out  5
``done_has_state``     out  1      0 for a direct write
``done_state``         out  4
=====================  ===  =====  ========================================

A completion is sent after the last command of its request has been granted.
A tile is taken whole from one input before the next is started.

8.4 DRAM port
-------------

``cmc_dram_port`` holds the east port registers and is given in the
following table.

=====================  ===  =====  ========================================
Port                   Dir  Width  Function
=====================  ===  =====  ========================================
``dram_*``                         the east ports of ``cmc``
``scan_en``            in   1      opens the station clock gates
``rd_valid``           in   1      tile READ from dispatch (P4 register)
``rd_ready``           out  1      granted into P5
``rd_addr``            in   43
``rd_len``             in   3
``meta_valid``         in   2      metadata command of bank 0 and 1
``meta_ready``         out  2      granted
``meta_write``         in   2      1 write-back, 0 fill
``meta_addr``          in   86     43 bits for each bank
``meta_data``          in   128    64-bit state word for each bank
``pk_cmd_valid``       in   1      packer command, as ``cmd_*`` in 8.3
``pk_cmd_ready``       out  1
``pk_cmd``             in   48
``pk_cmd_beats``       in   4
``pk_wd_valid``        in   1      packer write data, as ``wd_*`` in 8.3
``pk_wd_ready``        out  1
``pk_wd_data``         in   256
``fill_valid``         out  2      fill data for bank 0 and 1
``fill_data``          out  64
``rq_valid``           out  1      tile data to ``cmc_rq``
``rq_data``            out  256
``rq_space``           in   1      ``cmc_rq`` can take beats
=====================  ===  =====  ========================================

The arbiter gives reads priority, then metadata commands, then the packer,
and grants at most one command a cycle into the port register. A tile READ
presented to an idle port is granted in the same cycle, so it leaves the
port register in the next. A tile READ that waits for a tag (section 6)
holds back the other commands too, so that no later write to its tile can
pass it. Every granted command precedes on ``dram_cmd`` every command
granted later. Write data beats leave in the order of the granted writes. A
count of the packer beats owed by granted commands lets ``pk_wd_*`` through.
A metadata write-back is granted only when that count is zero, and its beat
enters the write data station in the cycle of the grant, so it needs no
buffer of its own. While a write-back waits, the packer is not granted.

The command and write data ports each leave through a two-entry skid
station, so ``dram_cmd_ready`` and ``dram_wdata_ready`` reach only the
station registers. ``dram_rdata_ready`` is registered from ``rq_space`` and
from a non-empty tag FIFO. The read queue accepts every beat, so the beats
still in flight when ready falls need no skid register.

8.5 Read queue and expander
---------------------------

``cmc_rq`` is given in the following table.

=====================  ===  =====  ========================================
Port                   Dir  Width  Function
=====================  ===  =====  ========================================
``in_valid``           in   1      ``rq_valid`` of the DRAM port
``in_data``            in   256    ``rq_data``
``in_space``           out  1      ``rq_space``: at most one unread macro
                                   beat
``scan_en``            in   1      opens the queue clock gates
``out_valid``          out  1      R2 register, to the expander
``out_ready``          in   1
``out_data``           out  256
=====================  ===  =====  ========================================

``cmc_expander`` is given in the following table.

=====================  ===  =====  ========================================
Port                   Dir  Width  Function
=====================  ===  =====  ========================================
``desc_valid``         in   1      read descriptor from dispatch
``desc_ready``         out  1
``desc_dest``          in   1      0 L2, 1 merge slot
``desc_slot``          in   5
``desc_format``        in   2      0 raw, 1 constant, 2 D2, 3 D4
``desc_clear``         in   3      clear value index
``desc_rows``          in   8      rows to send
``desc_first``         in   3      first DRAM sector of the READ
``desc_count``         in   4      DRAM sectors to take, 0 to 8
``in_valid``           in   1      data from ``cmc_rq``
``in_ready``           out  1
``in_data``            in   256
``clear_value``        in   256
``credit``             in   1      pulse: one read-data credit
``out_valid``          out  1      expanded sector, R3 register
``out_data``           out  256
``out_dest``           out  1
``out_slot``           out  5
``out_row``            out  3
``out_last``           out  1      last beat of the descriptor
``done``               out  1      pulse: a descriptor has finished
=====================  ===  =====  ========================================

The read return goes west through one station (R4) with no ready. Beats for
the L2 are taken by the west port register (R5), and beats for a merge slot
by ``cmc_merge``, which always accepts them.

8.6 Stations
------------

``cmc_station`` is one pipeline register of a long bus. Its parameters are
``WIDTH`` and ``READY``. With ``READY`` = 0 it registers ``in_valid`` and
``in_data``, ``in_ready`` is high and ``out_ready`` is not used. With
``READY`` = 1 it is a two-entry skid buffer that keeps one beat a cycle,
``in_ready`` is driven from a register, and its two data registers load
through clock gates. Its ports are given in the following table.

=====================  ===  =====  ========================================
Port                   Dir  Width  Function
=====================  ===  =====  ========================================
``in_valid``           in   1
``in_ready``           out  1
``in_data``            in   WIDTH
``out_valid``          out  1
``out_ready``          in   1
``out_data``           out  WIDTH
``scan_en``            in   1      opens the clock gates (``READY`` = 1)
=====================  ===  =====  ========================================

Only the valid and skid state is reset. ``cmc_xbar_pipe`` has ``xbar_in``
and ``xbar_out`` (288 bits) and three registers, ``stage_west``,
``stage_middle`` and ``stage_east``.

9. Floorplan
============

The core is 448 um by 112 um, about 4:1 with the long side east-west,
fixed at RTL freeze from the measured area (section 12). It lies 1.08 um
inside the die, which is 450.16 um by 114.16 um. Its rows fill 447.984 um
by 111.78 um from the south-west corner (8,296 sites of 0.054 um, 414 rows
of 0.27 um). Units are placed in data-flow order from west to east. The
cache macros line the north and south edges, and a middle corridor of
standard cells carries the wide buses. The regions are given in the
following table, with x measured from the west edge of the core.

==============  ==================================================================
x (um)          Contents
==============  ==================================================================
0 to 13.3       L2 port registers and west ``xbar`` station, which extend east
                between the write queue and mask macros
13.3 to 46.5    write queue macro on the south edge, mask macro on the north
                edge, request queue and configuration between them
46.5 to 119.8   the two merge data macros back to back on the south edge,
                merge datapath
119.8 to 254.9  bank 0 macros on the north edge, bank 1 on the south edge, each
                as three pairs facing a shared pin channel; dispatch and the
                mid-block stations of the write path, read return and ``xbar``
                between them
254.9 to 299.4  read queue macro on the north edge
299.4 to 418    expander, packer, DRAM command arbiter
418 to 448      DRAM port registers, east ``xbar`` station
==============  ==================================================================

The macros stand as given in the following table, which names each by the
wrapper instance that holds it. The coordinates are those of the placed
layout, measured from the south-west corner of the core. Every x lies on
the 0.054 um site grid, and the pin channel of each bank pair is 11.61 um
wide. The layout tool puts the macro pins on M4 tracks, which leaves the
north macros 0.012 um below the top row and the write queue and merge data
macros 0.024 um above the bottom row.

=======================  ===============  ==================  ==================  ===========
Macro                    Master           x (um)              y (um)              Orientation
=======================  ===============  ==================  ==================  ===========
``u_wq.u_ram``           fakeram7_64x256  13.284 to 46.534    0.024 to 46.824     R0
``u_merge.u_mask``       fakeram7_256x32  13.284 to 21.644    69.768 to 111.768   R0
``u_merge.u_data_lo``    fakeram_256x128  68.654 to 85.374    0.024 to 84.024     R0
``u_merge.u_data_hi``    fakeram_256x128  85.374 to 102.094   0.024 to 84.024     MY
``u_bank0.u_state0``     fakeram7_128x64  119.772 to 136.492  90.168 to 111.768   MY
``u_bank0.u_state1``     fakeram7_128x64  148.102 to 164.822  90.168 to 111.768   R0
``u_bank0.u_tag0``       fakeram7_128x64  164.822 to 181.542  90.168 to 111.768   MY
``u_bank0.u_tag1``       fakeram7_128x64  193.152 to 209.872  90.168 to 111.768   R0
``u_bank0.u_state2``     fakeram7_128x64  209.872 to 226.592  90.168 to 111.768   MY
``u_bank0.u_state3``     fakeram7_128x64  238.202 to 254.922  90.168 to 111.768   R0
``u_bank1.u_state0``     fakeram7_128x64  119.772 to 136.492  0 to 21.6           R180
``u_bank1.u_state1``     fakeram7_128x64  148.102 to 164.822  0 to 21.6           MX
``u_bank1.u_tag0``       fakeram7_128x64  164.822 to 181.542  0 to 21.6           R180
``u_bank1.u_tag1``       fakeram7_128x64  193.152 to 209.872  0 to 21.6           MX
``u_bank1.u_state2``     fakeram7_128x64  209.872 to 226.592  0 to 21.6           R180
``u_bank1.u_state3``     fakeram7_128x64  238.202 to 254.922  0 to 21.6           MX
``u_rq.u_ram``           fakeram7_64x256  266.112 to 299.362  64.968 to 111.768   MY
=======================  ===============  ==================  ==================  ===========

Macros keep the orientations R0, MX, MY and R180, because their pins and
supply stripes are on M4. Over the 84 um merge macros only M6 runs east to
west. Pins are on M4 and M6. On the west edge, from north to south, they are
``xbar_in``, ``l2_rdata``, ``l2_req`` and ``l2_wdata``, and on the east edge
``xbar_out``, ``dram_cmd``, ``dram_rdata`` and ``dram_wdata``. Clock, reset
and scan pins are on the north edge near its middle.

Signals route on M1 to M7. The power grid has M1 and M2 rails, M5 straps over
the rows and over the macros' M4 pins, M6 straps (0.288 um at a 10.8 um
pitch) and M7 straps (0.544 um at a 21.6 um pitch), and an M8 and M9 mesh
whose M9 straps are the block's supply pins. Each pair of adjacent strap
layers is joined by its own vias, because a via stack from M5 straight to M8
leaves M6 pads wider than the 640 nm that M6 allows.

The station and port registers of the wide buses are fenced into the
windows of the bus plan before placement, and placement and the clock tree
step buffer every net longer than 80 um. After the repairs of global
routing and of each ECO round, a bus net whose run from its driver to its
farthest load passes 90 um gets a repeater, and the bus nets that span more
than 25 um are held to M4 to M7, as the bus plan requires.

10. Clocking
============

``clk`` enters at the middle of the north edge on M7. The root buffer
stands in the pin channel of the north bank next to the pin and drives a
trunk west and east along the corridor to eight taps, one for each eighth
of the core's width. Every clock gate with more than 32 registers is cloned,
one clone for each cluster of 32 registers, placed at the cluster, so that
at most one buffer level stands behind a gate. A register placed more than
30 um from the middle of its cluster joins a nearer clone of the same gate,
or gets a clone of its own. The gates take the clock from two gate roots
below the root, one for each half, through a slice buffer in each eighth
and gate taps that each serve up to eight gates. The clock tree builder
builds the leaves beneath the taps and the gates, each leaf driving at most
32 registers, and delay buffers ahead of the early branches balance them on
the extracted layout.

The root, trunk, gate root and slice nets are routed on M6 and M7 under a
rule of 160 nm width and 72 nm spacing. These layers allow only the widths
of their width table (32, 160, 288 nm and up), and metal wider than 32 nm
needs 72 nm of spacing, so a rule at twice the default width (64 nm) could
not be kept by the router. The macros' clock pins hang on the register tree, each through a
buffer of its own. The root, trunk, taps and gate roots are fixed on their
rows where they are placed, and every cell of the clock path is SLVT, so
that the branches track across corners.

Insertion delay must stay within 350 ps and skew within 80 ps at every
corner, macros included, because the neighbouring partitions are built to
the same insertion. Port budgets count from the mean clock arrival at the
registers, so each port register's offset from that mean comes off its
budget. Port registers therefore sit at their edge, and every output is
driven straight from its register.

After the branches are balanced, a trim round brings the port registers
nearer the mean at all three corners. The offset of every port register is
measured on the extracted layout at SS, TT and FF, each corner in a session
of its own, under every size of the leaf buffer or gate that clocks it and
of the buffer or gate above that. Where a port register stands more than
8 ps from the mean at some corner, its driver takes the size with the
smallest worst offset over the corners, if that gains at least 1 ps and
keeps the slew at its loads within 48 ps at TT. A leaf buffer with at most
four port registers may instead hand them up to the net that feeds it,
behind the same gates, with its parent resized where no other port
register lies below the parent. The branches do not track across corners
alike (a gated branch with a long trunk comes later at FF, a tap branch
with more cells later at SS), so a branch plan balanced at SS alone left
port registers up to 13.6 ps from the mean at FF.

11. Modes and scan
==================

The timing modes are given in the following table.

=======  ========  ========  ==================================================
Mode     Period    scan_en   Port budgets
=======  ========  ========  ==================================================
func     888 ps    0         L2 320 ps, DRAM 400 ps, ``xbar`` 450 ps, others
                             320 ps
shift    10 ns     1         4 ns on every port
=======  ========  ========  ==================================================

Every flop is replaced by a scan flop after the floorplan. After global
placement the flops are ordered along a west-to-east path by location and
cut into 8 chains that differ in length by at most one flop, from
``scan_in[i]`` to ``scan_out[i]``. ASAP7's scan flop has only an inverted
output, so the chains invert between stages. Scan flops have no
asynchronous reset, so every reset is synchronous.

12. Sizes and margins
=====================

12.1 Timing margins
-------------------

The setup budget of a cycle is 888 ps less 25 ps of uncertainty, with a 5%
derate on cells and nets and 10% on the macros, which have a typical view
only. A macro read takes 218 ps, or 240 ps derated, which leaves about
570 ps in P3 for the tag compare, the way select and the wires. The port
budgets are 320 ps at the L2 ports, 400 ps at the DRAM ports and 450 ps on
``xbar``, counted from the mean clock arrival at the registers. A port
register's offset from that mean comes off its budget, so port registers
stand at their edge.

12.2 Outline
------------

The core was sized from the first placement of the full RTL. Its cells took
14,296 um2 with scan flops, and the 17 macros take 10,606 um2. At 50%
utilization that needs 49,800 um2, which at about 4:1 gives 448 um by
112 um (50,176 um2). The clock tree's hold buffers and the ECO rounds raise
utilization to about 54%, within the floorplan check's bound of 55%.

12.3 Standard cells
-------------------

Synthesis at ``PACK_TILES`` = 2 gives 71,712 standard cells besides the 17
macros, 21,678 of them registers. Placement adds about 9,800 buffers and
4,600 inverters in its repair steps, so the placed layout holds about
86,700 cells without the taps. These counts replace the plan's estimate of
about 50,000 cells, and the specification's ceiling of 100,000 cells
stands. They follow from the structures specified in the sections above, as
the tables below show.

The cells of each unit are given in the following table. It is made by
``make unit-sizes``, which synthesizes the design once more with every
module kept and counts the cells below each instance of the top. The
target fails when this table differs from its result. Registers are flops,
and the logic includes the 41 clock gates.

.. Generated by make unit-sizes (scripts/unit_sizes.py) at PACK_TILES = 2.

=================================  =========  =========  =========  ======
Unit                               Registers      Logic      Total   Share
=================================  =========  =========  =========  ======
``cmc_l2_port``                        1,264      1,747      3,011    4.1%
``cmc_cfg``                              304        643        947    1.3%
``cmc_dispatch``                       3,739     12,495     16,234   22.2%
``cmc_meta_bank`` (bank 0)               833      3,846      4,679    6.4%
``cmc_meta_bank`` (bank 1)               833      3,851      4,684    6.4%
``cmc_wq``                             1,760      2,521      4,281    5.9%
``cmc_station`` (write path)             680      1,028      1,708    2.3%
``cmc_merge``                          2,624      8,252     10,876   14.9%
``cmc_packer``                         5,141      8,225     13,366   18.3%
``cmc_rq``                             1,569      2,210      3,779    5.2%
``cmc_expander``                         345      1,776      2,121    2.9%
``cmc_station`` (read return)            267        269        536    0.7%
``cmc_dram_port``                      1,441      3,623      5,064    6.9%
``cmc_xbar_pipe``                        864        864      1,728    2.4%
``cmc`` (reset fan-out)                   14         50         64    0.1%
Sum of the units                      21,678     51,400     73,078  100.0%
Flat synthesis                        21,678     50,034     71,712
=================================  =========  =========  =========  ======

Logic is not merged across a kept module border, so the units add up to
73,078 cells, 1,366 (1.9%) more than the flat synthesis. Most of the
difference is inverters (1,429 more INVx1), which the flat synthesis folds
into the logic of the neighbouring unit. Both netlists hold the same
registers in every unit.

Registers are 30% of the cells. Their largest groups are given in the
following table.

==================  ========================================  =====  ==============================
Unit                Registers                                 Flops  Structure
==================  ========================================  =====  ==============================
``cmc_packer``      tile buffer rows                          4,096  2 tiles of 8 rows of 256 bits
``cmc_dispatch``    read descriptor queue                     1,703  131 entries of 13 bits
``cmc_wq``          flop stage and output FIFO                1,536  6 beats of 256 bits
``cmc_rq``          flop stage and output FIFO                1,536  6 beats of 256 bits
``cmc_dispatch``    tile addresses of the hazard table        1,280  32 entries of 40 bits
``cmc_merge``       buffer of old sectors                     1,280  5 sectors of 256 bits
``cmc_xbar_pipe``   three stations                              864  3 of 288 bits
``cmc_station``     write path station                          678  main and skid, 339 bits each
``cmc_l2_port``     request queue                               640  8 entries of 80 bits
``cmc_dram_port``   read-return tag FIFO                        524  131 tags of 4 bits
``cmc_dram_port``   write data skid station                     512  main and skid, 256 bits each
``cmc_l2_port``     ``l2_wdata`` and ``l2_rdata`` registers     512  2 of 256 bits
``cmc_meta_bank``   pseudo-LRU of each bank                     384  128 sets of 3 bits
``cmc_station``     read return station                         266  266 bits
``cmc_dram_port``   ``dram_rdata`` register                     256  256 bits
``cmc_merge``       row flags                                   256  32 slots of 8 rows
``cmc_cfg``         clear values                                256  8 of 32 bits
==================  ========================================  =====  ==============================

The stations and port registers of the wide buses take 3,088 flops, and
the queues, buffers and tables that the specification sizes take most of
the rest. Logic is the other 70% of the cells, and much of it stands next
to a register. 13,251 INVx1 are fed by a register output, because the flop
has only an inverted output and every register keeps the polarity of the
RTL. 9,795 AO32x1 drive a register input and select its next value. The
dispatch, the merge and the packer hold 28,972 of the 51,400 logic cells
in the unit table.

``PACK_TILES`` is 2. At 1 the packer cannot fill a tile while it emits the
last, and full-tile writes fall below one sector a cycle, which the
specification requires. The synthesized cell counts at each value are kept
in the run table.
