.. ===========================================================================
.. interface.rst : ports, protocols and request ordering of cmc
.. ===========================================================================

=========================================
Berehynia-CMC interface specification
=========================================

1. Overview
===========

``cmc`` sits between the L2 slice on its west edge and the DRAM channel
controller on its east edge. It has one clock, ``clk`` (888 ps, 1.125 GHz),
and one synchronous active-low reset, ``rst_n``. Every input is captured by a
register at its edge, and every output is driven straight from a register.
This document gives everything that is observable at the ports, fully enough
to build a self-checking testbench from it. The sizes and the pipeline behind
the ports are in the Berehynia-CMC specification.

2. Ports
========

The ports are listed in the following table. Widths are in bits.

=====================  ===  =====  =====  =====================================
Port                   Dir  Width  Edge   Function
=====================  ===  =====  =====  =====================================
``clk``                in   1      north  clock, middle of the north edge
``rst_n``              in   1      north  partition reset, synchronous, low
``l2_req_valid``       in   1      west   request beat
``l2_req``             in   80     west   request, section 3.1
``l2_req_credit``      out  1      west   returns one request credit
``l2_wdata_valid``     in   1      west   write-data beat
``l2_wdata``           in   256    west   one sector of write data
``l2_wdata_credit``    out  1      west   returns one write-data credit
``l2_rdata_valid``     out  1      west   read-data beat
``l2_rdata``           out  256    west   one sector of read data
``l2_rdata_credit``    in   1      west   grants one read-data credit
``dram_cmd_valid``     out  1      east   command valid
``dram_cmd_ready``     in   1      east   command ready
``dram_cmd``           out  48     east   command, section 4.1
``dram_wdata_valid``   out  1      east   write-data valid
``dram_wdata_ready``   in   1      east   write-data ready
``dram_wdata``         out  256    east   write-data beat
``dram_rdata_valid``   in   1      east   read-data valid
``dram_rdata_ready``   out  1      east   read-data ready
``dram_rdata``         in   256    east   read-data beat
``xbar_in``            in   288    west   neighbouring partition's return bus
``xbar_out``           out  288    east   ``xbar_in`` three cycles later
``scan_en``            in   1      north  scan shift enable
``scan_in``            in   8      north  scan chain inputs
``scan_out``           out  8      north  scan chain outputs
=====================  ===  =====  =====  =====================================

In functional mode ``scan_en`` must be held low. ``scan_in`` and ``scan_out``
are joined to the eight scan chains in the layout. In the RTL ``scan_out`` is
driven low.

3. L2 interface
===============

3.1 Request format
------------------

A request is one beat of ``l2_req`` with ``l2_req_valid`` high. Its fields
are given in the following table.

==========  =========  ======================================================
Bits        Field      Meaning
==========  =========  ======================================================
[79:75]     op         operation, table below
[74:32]     addr       43-bit sector address (a sector is 32 bytes)
[31:0]      mask       byte mask, sector mask or configuration value
==========  =========  ======================================================

The address is split as follows: ``addr[2:0]`` selects the sector in the
tile, ``addr[6:3]`` the tile in the metadata line, ``addr[7]`` the bank,
``addr[14:8]`` the set and ``addr[42:15]`` the 28-bit tag. The tile address
is ``addr[42:3]`` and the metadata line index is ``addr[42:7]``.

The operations are given in the following table. A code not listed is
ignored: the request returns its credit and has no other effect.

======  ==============  ========================================================
Code    Operation       Effect
======  ==============  ========================================================
1       READ            returns the sectors set in ``mask[7:0]`` of the tile
2       WRITE           writes the bytes set in ``mask[31:0]`` of sector
                        ``addr[2:0]``, one data beat
3       WRITE_TILE      writes whole the sectors set in ``mask[7:0]``, one data
                        beat for each, in ascending sector order
4       CONFIG          writes ``mask[31:0]`` to the register ``addr[3:0]``
5       FLUSH           writes back every dirty metadata line
======  ==============  ========================================================

Byte ``b`` of a sector is ``data[8b+7:8b]``. A READ or WRITE_TILE with
``mask[7:0]`` zero has no effect and carries no data. A WRITE with
``mask[31:0]`` zero still carries its data beat and writes nothing. For READ
and WRITE_TILE, ``addr[2:0]`` and ``mask[31:8]`` are ignored.

3.2 Credits
-----------

All three L2 channels are credit based. Credits are zero at reset on both
sides.

* Requests. ``cmc`` holds a request queue of 8 entries. After reset and the
  metadata initialization (section 6), it returns 8 credits, one pulse of
  ``l2_req_credit`` a cycle. Each later pulse returns the credit of one
  request that has left the queue. The L2 may send a request in any cycle in
  which it holds a credit.
* Write data. ``cmc`` returns 64 write-data credits after initialization, one
  pulse a cycle, and afterwards one pulse for each beat that has left its
  write queue. Freed credits are withheld while the queue's SRAM holds data,
  and returned once it is empty. The initial credits wait with the freed ones
  and are withheld in the same way. The L2 may send a beat in any cycle in which
  it holds a credit, and every beat it sends is accepted.
* Read data. The L2 grants one credit with each pulse of
  ``l2_rdata_credit``, and grants none before the cycle of the first request
  credit pulse. ``cmc`` sends one ``l2_rdata`` beat for each credit. Up to
  255 credits may be outstanding.

Write data beats are sent in the order of their requests (WRITE and
WRITE_TILE), but independently of the request beats: a beat may come before
its request, in the same cycle, or any number of cycles after it.

3.3 Read data
-------------

Read data returns in request order. A READ returns one beat for each sector
set in ``mask[7:0]``, in ascending sector order. ``l2_rdata`` carries no tag;
the L2 matches beats to requests by order.

3.4 Configuration registers
---------------------------

A CONFIG request writes one register, given in the following table. The
value is ``mask[31:0]``. All registers are zero after reset.

=========  ==================  ===============================================
Index      Register            Function
=========  ==================  ===============================================
0 to 7     ``clear_value``     clear value 0 to 7, a 32-bit pixel
8          ``clear_enable``    bit k enables clear value k for new encodings
9          ``meta_base``       bits [42:11] of the metadata base sector address
10         ``encode_disable``  bit 0 disables D2 and bit 1 disables D4 for new
                               encodings; bits [31:2] are ignored
11 to 15   none                ignored
=========  ==================  ===============================================

A clear value is locked from the first cycle in which its enable bit is set
until the next reset: a later CONFIG of that clear value is ignored. Clearing
an enable bit stops new constant encodings with that value only. Tiles stored
as constant keep expanding to the value they were encoded with, because that
value cannot change before reset. After reset, DRAM contents and metadata are
undefined to ``cmc`` until software writes them. A change of ``meta_base``
writes back the lines of the old region, but the controller may order those
write-backs and the first fills from the new region either way, because
they touch different sectors. The new region must therefore hold valid
metadata before the CONFIG is sent.

``encode_disable`` lets software stop new delta encodings without a reset.
A tile that would be encoded in a disabled format takes the next larger
format that is enabled: D2 becomes D4, and D4 becomes uncompressed, so a
tile whose deltas fit D2 is stored uncompressed when both bits are set.
Constant encodings depend only on ``clear_enable``. Tiles already stored
keep expanding as they were encoded, and a change of the register writes
nothing back. Like every register, it applies to the requests after the
CONFIG in request order and to none before it (section 7.2). A merge
encodes with the value in force when it encodes, which for every merge is
the value seen by the writes that opened it.

4. DRAM interface
=================

4.1 Command format
------------------

A command is one beat of ``dram_cmd`` while ``dram_cmd_valid`` and
``dram_cmd_ready`` are both high. The fields are given in the following
table.

==========  =======  ==========================================================
Bits        Field    Meaning
==========  =======  ==========================================================
[47:46]     op       0 READ, 1 WRITE, 2 WRITE_MASKED
[45:43]     len      READ and WRITE: ``len`` + 1 contiguous sectors
[42:0]      addr     sector address of the first sector
==========  =======  ==========================================================

WRITE_MASKED writes one sector (``len`` is 0) and carries two data beats: a
mask beat whose bits [31:0] enable bytes 0 to 31 (other bits zero), followed
by the data beat. A READ or WRITE never crosses a tile.

4.2 Handshakes and data
-----------------------

All three DRAM channels are valid/ready. A transfer happens in a cycle in
which both are high. ``cmc`` never lowers a valid before its transfer, nor
changes the beat under it. Write data beats are sent in the order of the
write commands, each command's beats in ascending sector order, and may be
sent before, with or after their command. Read data beats return in the
order of the READ commands, each in ascending sector order.
``dram_rdata_ready`` is flow control and may be low for any number of
cycles. Up to 130 READ commands of tile data may be outstanding, plus one
metadata fill for each bank.

4.3 Ordering contract
---------------------

The controller completes in command order every pair of commands that touch
the same 256-byte tile or the same metadata sector. It may reorder any other
pair. A READ completes when its data is read from memory, a write when its
data is written.

4.4 Metadata in DRAM
--------------------

Metadata line ``n`` (``n`` = ``addr[42:7]``) is stored in the DRAM sector at
``meta_base`` + ``n``, where ``meta_base`` is the register value shifted left
by 11. Bits [4t+3:4t] of that sector hold the 4-bit state of tile ``t`` of
the line, for ``t`` from 0 to 15. Bits [255:64] are written as zero and
ignored when read. Fills and write-backs are single-sector READ and WRITE
commands.

5. Tile formats and request results
===================================

5.1 Tiles
---------

A tile is 8 sectors, and sector ``r`` holds pixel row ``r``. Pixel ``c`` of a
row is ``data[32c+31:32c]``, and channel ``ch`` of a pixel is bits
``[8ch+7:8ch]``. The tile state is given in the following table.

=========  ===============================================================
State      Format
=========  ===============================================================
0          uncompressed: 8 sectors at the tile's own address
1 to 8     constant, clear value (state - 1): no data in DRAM
9          D2: base and 2, 2, 2, 1-bit deltas, in compressed sectors 0, 1
10         D4: base and 4, 4, 4, 2-bit deltas, in compressed sectors 0 to 3
11 to 15   never written; read as uncompressed
=========  ===============================================================

Compressed sectors are stored at the first two (D2) or four (D4) sectors of
the tile's own address. Each compressed sector holds the base pixel in bits
[31:0], followed by the deltas of its rows. The base is the per-channel
minimum over the 64 pixels. Each pixel's delta is its per-channel difference
from the base. The delta fields are packed from bit 32 upwards, pixel by
pixel, in row order and then column order, and within a pixel channel 0 is
lowest. The packing is given in the following table.

======  =========  ======================================  =================
Format  Bits a     Delta of row ``r``, column ``c``, in     Rows in sector k
        pixel      compressed sector ``k``
======  =========  ======================================  =================
D2      7          ``[32+7j+6:32+7j]``, j = 8(r-4k)+c      4k to 4k+3
D4      14         ``[32+14j+13:32+14j]``, j = 8(r-2k)+c   2k and 2k+1
======  =========  ======================================  =================

In D2 the pixel's field is {ch3[0], ch2[1:0], ch1[1:0], ch0[1:0]} from high
to low, and in D4 {ch3[1:0], ch2[3:0], ch1[3:0], ch0[3:0]}. The expanded
pixel is the base plus the delta in each channel, with no carry between
channels.

5.2 Encoding
------------

A WRITE_TILE with ``mask[7:0]`` = 0xFF writes a full tile, which is encoded
in the first format that fits, in this order:

1. constant: all 64 pixels are equal, and equal to an enabled clear value.
   The lowest such clear value ``k`` gives state ``k`` + 1. No data is
   written.
2. D2: the range (maximum minus minimum) of each channel is at most 3, 3, 3
   and 1 for channels 0 to 3, and ``encode_disable[0]`` is 0.
3. D4: the ranges are at most 15, 15, 15 and 3, and ``encode_disable[1]``
   is 0.
4. uncompressed: one WRITE of 8 sectors.

A D2 tile is written as one WRITE of 2 sectors at the tile's sector 0, and a
D4 tile as one WRITE of 4 sectors.

5.3 Partial writes
------------------

A WRITE, or a WRITE_TILE with some but not all sectors set, is a partial
write. Its result is given in the following table.

===============  ==============================================================
Tile state       Result
===============  ==============================================================
0, 11 to 15      written straight to DRAM; the state is unchanged. WRITE
                 with all 32 bytes set: one WRITE of one sector. WRITE with fewer
                 bytes: one WRITE_MASKED. WRITE_TILE: one WRITE of one sector
                 for each sector set, in ascending order.
1 to 10          read-modify-write: the tile is read (constant tiles need no
                 DRAM read), the written bytes replace the old ones, and the
                 merged tile is encoded again as in section 5.2, so that it
                 may take any state.
===============  ==============================================================

5.4 Reads
---------

A READ of a tile returns the sectors set in its mask. The DRAM reads that it
causes are given in the following table (sector numbers relative to the
tile).

===========  ===============================================================
State        DRAM read
===========  ===============================================================
0            one READ from the lowest to the highest sector set in the mask
1 to 8       none; every sector returns the clear value in all 8 pixels
9 (D2)       one READ of the compressed sectors that hold a requested row:
             sector 0 for rows 0 to 3, sector 1 for rows 4 to 7, from the
             lowest needed to the highest
10 (D4)      likewise, compressed sector k holding rows 2k and 2k+1
===========  ===============================================================

6. Reset and initialization
===========================

``rst_n`` is the partition reset. The L2 slice and the DRAM controller take
it in the same cycle, and transfers in flight on every interface are
discarded. Its minimum length is 8 cycles of ``clk``. It is registered at
the port and passed through one more register to each unit, so it acts 2
cycles after it is presented. From the third cycle after ``rst_n`` falls,
the control outputs (``l2_req_credit``, ``l2_wdata_credit``,
``l2_rdata_valid``, ``dram_cmd_valid``, ``dram_wdata_valid`` and
``dram_rdata_ready``) are low, and they stay low until the initialization
below has ended. ``l2_rdata``, ``dram_cmd`` and ``dram_wdata`` are not
defined while their valid is low. After the release each bank clears the valid bits of its 128
sets, one set a cycle, and then ``cmc`` returns its credits (section 3.2).
The first credit pulse comes at most 140 cycles after ``rst_n`` rises. No
port accepts a transfer while the logic behind it is in reset or
initializing: requests and write data are sent only against credits,
``dram_rdata_ready`` stays low, and no command or write data is sent.
``xbar_out`` follows ``xbar_in`` through reset.

7. Ordering
===========

7.1 Results
-----------

Requests take effect in request order. A READ returns, for each byte, the
value of the last earlier write to that byte, or the DRAM contents if there
was none since reset. No later write is seen. This holds whatever the tile's
state and whatever the timing of write data, credits and DRAM responses.

7.2 Where requests meet
-----------------------

The outcome where requests meet on one resource is given in the following
table.

====================================  ========================================
Case                                  Outcome
====================================  ========================================
two requests to one sector or tile    in request order (section 7.1)
write, then read of the same tile     the read waits until the write's DRAM
                                      command has been issued and, where the
                                      state changes, the new state has been
                                      written; it returns the new data
partial write to a tile with an open  merges into the same slot and passes
merge slot                            the wait; the slot closes for new
                                      writes when the tile's old data has
                                      been read, and is merged and encoded
                                      once every accepted write's data beat
                                      has arrived
full-tile write to a tile with an     waits until the merged tile has been
open merge slot                       written and its state updated
requests to different tiles           DRAM commands may be issued in any
                                      order the ordering contract allows;
                                      read data still returns in request
                                      order
two tiles of one metadata line        independent, as different tiles; the
                                      line's state word is updated one tile
                                      at a time
metadata miss                         every later request waits until the
                                      line is filled; the victim is written
                                      back first if dirty
victim choice                         the lowest invalid way, else the way
                                      of the set's 3-bit pseudo-LRU tree,
                                      which points away from the way last
                                      hit or filled, else, where that way is
                                      pinned by a pending state update, the
                                      lowest unpinned way; with every way of
                                      the set pinned the miss waits until
                                      one way is released
CONFIG                                waits until every earlier request has
                                      completed (read data returned, merges
                                      closed, packer empty, state written),
                                      then applies; later requests see the
                                      new value
CONFIG of ``meta_base``               as CONFIG, and first writes back every
                                      dirty line and invalidates every line
FLUSH                                 waits as CONFIG, then writes back every
                                      dirty line and marks it clean; later
                                      requests are looked up only after the
                                      last write-back command is accepted
write data ahead of its request       waits in the write queue
read credits withheld                 read data waits; when the read queue's
                                      SRAM holds unread beats,
                                      ``dram_rdata_ready`` falls until the
                                      read of the last one issues
====================================  ========================================

8. Latency and throughput
=========================

The latencies below hold without contention: empty queues, no earlier
request waiting, a read-data credit available and the DRAM ports ready.
Cycles count from the cycle in which a beat is presented at an input to the
cycle in which the resulting beat is valid at an output.

=========================================  ============  =================
Path                                       Bound         Design value
=========================================  ============  =================
metadata-hit READ, ``l2_req`` to           5 cycles      5
``dram_cmd``                               at most
compressed read return, ``dram_rdata`` to  6 cycles      5
first expanded sector at ``l2_rdata``      at most
``xbar_in`` to ``xbar_out``                3 cycles      3 exactly
metadata-hit write, last ``l2_wdata``      8 cycles      8 exactly
beat to first ``dram_cmd``
metadata-hit write, each ``l2_wdata``      4 cycles      4 exactly
beat to its ``l2_wdata_credit`` pulse
metadata-hit write, ``l2_req`` to its      5 cycles      5 exactly
``l2_req_credit`` pulse
=========================================  ============  =================

The write rows hold for a WRITE or WRITE_TILE that needs no
read-modify-write (section 5.3), whose data beats are sent one a cycle, the
first at least 3 cycles after the request. Beats sent earlier wait for the
request. With the first beat in the request's cycle, the first command comes
11 cycles after the last beat and each credit 7 cycles after its beat, and
both come one cycle sooner for each cycle that the first beat is later, up
to the third.

At metadata hits, with the DRAM ports always ready, read credits always
available and a DRAM round trip of up to 128 cycles, full-tile writes are
accepted at one sector a cycle at ``l2_wdata``, and reads return one sector a
cycle at ``l2_rdata``, also when each READ asks for a single sector.
