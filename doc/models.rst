.. ===========================================================================
.. models.rst : protocol models and reference model of cmc
.. ===========================================================================

===================================
Berehynia-CMC protocol models
===================================

1. Models
=========

The ordering and replay rules of ``cmc`` are checked by two Murphi models
with the rumur model checker, and the tile formats and request results are
given by a Python reference model. The message model
(``model/murphi/cmc_messages.m``) holds the messages between the L2, the
request pipeline, the merge, the packer and the DRAM. The pipeline model
(``model/murphi/cmc_pipeline.m``) holds the request pipeline cycle by cycle,
with its tables, and only the holds, replays and bypasses of the
Berehynia-CMC specification, section 3. The reference model
(``model/cmc_model.py``) is written from the Berehynia-CMC interface
specification, sections 5 and 7.

Both Murphi models are kept at the smallest size at which requests collide,
which is given in the following table.

==========================  ==================================================
Item                        Size in the models
==========================  ==================================================
Tiles                       3, tiles 0 and 1 of line 0 and tile 2 of line 1
Metadata cache              1 set of 1 way, both lines in that set
Hazard table                2 entries, at most one of them a merge slot
Packer                      ``PACK_TILES`` = 1 and 2, both checked
Read descriptor queue       2 entries
DRAM                        3 commands held, ordering contract only
Requests                    3 in each run, any mix of the operations
Tile data                   2 halves (sectors 0 to 3 and 4 to 7)
==========================  ==================================================

Each half of a tile holds one of three solid colours or a noisy value. A tile
whose halves both equal an enabled clear value is stored as constant, a tile
of solid halves is packed, and a tile with a noisy half is stored
uncompressed. D2 and D4 are one packed format in the models. The DRAM keeps a
raw and a packed image of each tile, and a write of one kind spoils the
sectors of the other that it overwrites (a packed write spoils raw sectors 0
to 3). A READ made with a wrong or stale state therefore returns a wrong
value. The DRAM completes any command that has no earlier pending command to
the same tile or the same metadata sector, and returns read data in the order
of the READ commands.

2. Properties
=============

Both models check the properties in the following table. A property that
fails stops the run with a counterexample trace.

==================  ==========================================================
Property            Check
==================  ==========================================================
Data                Every READ returns, for each half, the value of the last
                    earlier write. The reference value is taken when the L2
                    sends the request. When a run ends, every tile read
                    through its state must hold its last written value.
Order               Read data carries its request number and must arrive in
                    request order. In the pipeline model every commit must be
                    the oldest request.
Ownership           One hazard entry per tile, the merge slot owned by its
                    entry, one merge entry, one packer buffer per tile.
Messages            A message that no state expects is an error: a fill no
                    miss waits for, a write beat or old sector for a slot
                    that is not open or already sent, a completion for a free
                    entry, read data for another tile.
FLUSH and base      No state update of a request older than a FLUSH lands
                    after the FLUSH walk. No write-back goes to a base other
                    than the one its line was filled from, and no lookup hits
                    a line of an old base.
Deadlock            The message model uses the checker's deadlock test,
                    because no rule can fire again without consuming a
                    message, so every endless path passes through the end
                    of a run. In the pipeline model the end of a run must be
                    reachable from every state (liveness).
Coverage            Each model lists the situations it must reach (a pinned
                    victim, a dirty victim, a join, a full packer, a DRAM
                    reorder and others). A cover that is not hit fails.
==================  ==========================================================

3. Message model
================

3.1 Contents
------------

Each unit is a set of rules that takes one message and sends its answers in
one step. The units and their messages are given in the following table.

==================  ==========================================================
Unit                Messages
==================  ==========================================================
L2                  sends requests against the request queue (2 entries)
                    and write beats in request order against the write queue
                    (4 beats); takes read data
Request pipeline    looks up and commits the oldest request, or holds it;
                    sends route descriptors, read descriptors, tile READs and
                    the metadata commands of a miss or a walk
Merge slot          takes write beats and old sectors, sends the merged tile
                    to the packer once every counted beat and both old halves
                    are in
Packer              takes whole tiles from the write queue or the merge,
                    encodes them in order, sends the DRAM WRITE and then the
                    completion
State update        takes completions in order, writes the tile state and
                    the dirty bit, frees the entry
Expander            takes descriptors in order, makes constant tiles from the
                    clear value, sends to the L2 or the merge slot
DRAM                stores commands and completes them as in section 1
==================  ==========================================================

The operations are READ of the whole tile, WRITE of one half (colours 2 and
3), WRITE_TILE of both halves (colours 0, 2 and 3), CONFIG of clear value 0 or
1, CONFIG of the clear enables (which enables clear value 1 alone), CONFIG of
``meta_base`` and FLUSH. Clear value 0 holds colour 1 and is enabled from the
start, so it is locked. A run starts in one of three cache states: line 0
clean, line 0 dirty over a stale metadata sector in DRAM, or nothing cached.

A CONFIG of ``meta_base`` is followed by software's copy of the metadata
region to the new base. The model writes the copy as DRAM writes after the
walk's write-back, which the ordering contract then keeps in order (section
6, rule M5).

3.2 Left out
------------

The message model leaves out the cycle timing of every unit, write data sent
before its request, READ masks other than the whole tile, the difference
between WRITE and WRITE_MASKED, read-data credits (always available), reset
and initialization, the pseudo-LRU choice among several ways, and more than
one open merge slot. With 4 requests in a run the model did not finish: it
had passed 60 million states after 265 seconds. It is therefore run with 3.

4. Pipeline model
=================

4.1 Contents
------------

One rule is the clock edge. It computes every register from the state before
the edge, as the RTL does. Between two edges the environment may present a
request and a write beat at the west port, hold ``dram_cmd_ready`` low for
the cycle, and complete DRAM commands. The stages of a request are given in
the following table.

=====  =====================================================================
Edge   Work in the model
=====  =====================================================================
1      request enters the queue (P1)
2      issue: holds checked, the bank's macros read (P2)
3      result registered (P3)
4      commit or replay: entry, route descriptor, read descriptor, READ in P4
=====  =====================================================================

Issue checks the hazard table, the requests in P2 and P3, the bank port, a
miss being handled and a walk. A replay cancels every younger request in
flight, and issue restarts from the replayed request. The bank port is
arbitrated at each edge in this order: the second cycle of a two-cycle
operation, the fill, the state update engine, the victim read, the walk and
last the lookup. The state update engine reads the state word at one edge
and writes it at the next, and the entry is freed with the write. A miss
chooses the victim, waits while it is pinned, reads and writes back a dirty
victim, sends the fill, and writes the tag and state word in two cycles when
the fill returns. The merge slot counts accepted writes whose beat has not
arrived, stops accepting at its first old sector, and closes once both old
halves and every counted beat are in. Old sectors have priority over write
beats on the merge port. The packer fills a buffer from one input at a time
and emits in order.

The operations are READ, WRITE of one half (colour 2), WRITE_TILE (colour 0
or 3), FLUSH and CONFIG of ``meta_base``. Clear value 0 holds colour 1 and is
enabled throughout. One metadata region stands for both bases, so the DRAM
orders the commands of one line whatever their base.

4.2 Left out
------------

The pipeline model leaves out CONFIG of clear values (checked in the message
model), write data sent before its request, the second way of a tag word and
with it any clash between a fill and a state update on one tag word, the P5
register and the skid stations, the beat timing of packer writes and of DRAM
read data (one tile a cycle), read-data credits, the write queue's macro and
flop stages, and initialization. P4 is one register, which takes a new READ
in the cycle its READ is granted.

5. Results
==========

``model/run_models.sh`` builds and runs every verifier with 4 threads and a
limit of 300 seconds a run. The runs of the models as specified are given in
the following table.

======================  ===========  =============  ========  ==============
Run                     Requests     States         Time (s)  Result
======================  ===========  =============  ========  ==============
messages, 1 buffer      3            10,910,743     44        no error
messages, 2 buffers     3            10,951,975     44        no error
pipeline, 1 buffer      3            4,286,172      165       no error
pipeline, 2 buffers     3            4,452,612      182       no error
======================  ===========  =============  ========  ==============

The pipeline model explores its states in about 30 seconds, and the rest of
its time is the liveness proof. Every cover is hit in every run.

Each model also has variants that break one rule, and the run requires each
of them to fail with its counterexample. They are run with 2 requests and
one thread, so that the trace is the same in every run. The variants are
given in the following table.

==========================  ==================================================
Variant                     Counterexample found
==========================  ==================================================
``BAD_NO_LOCK``             a CONFIG of the enabled clear value 0 changes
                            the value a READ of constant tile 0 returns
                            (test T1)
``BAD_READ_BYPASS``         a READ passes the hazard entry of a WRITE_TILE
                            to its tile and returns the old tile (test T2)
``BAD_FLUSH_EARLY``         a CONFIG of ``meta_base`` that does not wait for
                            hazard entries drops the line before a WRITE_TILE
                            has written its state (test T3)
``BAD_NO_INFLIGHT``         issue does not search P2 and P3, so a partial
                            WRITE and a WRITE_TILE to one tile take two
                            entries (test T4)
``BAD_EARLY_CLOSE``         the merge slot of a constant tile closes before
                            its write beat arrives, and the beat is lost
                            (test T5)
``JOIN_RECHECK`` false      a join decided at issue commits after its slot
                            closed (rule M1, test T6)
``CONFIG_DRAIN`` false      FLUSH walks while an earlier WRITE_TILE is in P3
                            (rule M2, test T7)
==========================  ==================================================

6. Rules decided by the models
==============================

The models needed the rules below. Rules M1, M3 and M4 are stated in the
Berehynia-CMC specification, sections 3.2 and 3.4, and rule M2 in its
section 3.6. Rules M5 and M6 are stated in the interface specification,
sections 3.4 and 5.3.

M1. A partial write that was issued to join an open merge slot is replayed
at P3 if the slot stopped accepting writes after issue. Without this rule
the model gives the following trace. A WRITE to packed tile 1 opens the slot
at edge 4 and its old tile is read. A second WRITE to tile 1 issues at
edge 7, the edge at which the first old sector arrives. The second old
sector arrives at edge 8, and at edge 9 the slot sends the merged tile while
the join commits, so the join's beat reaches a closed slot. In the block the
old tile is 8 sectors and takes at least 8 cycles, which covers the two
cycles from issue to commit, but the rule keeps the slot safe without that
margin.

M2. A CONFIG or FLUSH starts only when no earlier request is in P2 or P3,
besides the conditions of the specification, section 3.6. The model counts
the beats owed to earlier requests from the route descriptors, because the
dispatch knows a request's beats once it commits. Without the rule the model
gives the following trace. A WRITE_TILE to tile 0 enters P1 at edge 1 and a
FLUSH at edge 2. At edge 3 the WRITE_TILE is in P3 with no entry and no
route descriptor yet, so the FLUSH finds the table empty and walks line 0,
which is clean. The WRITE_TILE commits at edge 4, and its state update at
edges 8 and 9 leaves the line dirty after the FLUSH. Counting owed beats from
P1 would also close the gap, but the rule above is simpler to build.

M3. No lookup is issued while a metadata miss of the bank is handled, from
the miss at P3 until the fill is written. The missed request is then issued
again.

M4. A two-cycle operation on a bank's macros (state update, fill) keeps the
port for both cycles. The fill goes before the state update, and both go
before the lookup.

M5. The walk of a CONFIG of ``meta_base`` writes back to the old region, and
fills then read the new region. These are different metadata sectors, so the
ordering contract does not order them. The new region must therefore hold
the metadata software wants before the CONFIG, or be written by commands
that follow the walk's write-backs. A first version of the message model,
which copied the region in one step, gave a trace in which a write-back to
the old region landed after the copy.

M6. The reference model treats a partial write to a tile of state 11 to 15
as a write to an uncompressed tile, because such a tile reads as
uncompressed (interface specification, section 5.1). Section 5.3 of the
interface specification lists states 0 and 11 to 15 together.

7. Bench tests from the counterexamples
=======================================

Each counterexample becomes a bench test, given in the following table. The
tile states are those of section 1, and the DRAM delays are chosen to
reproduce the trace.

====  ======================================================  ===================================
Test  Requests and timing                                     Check
====  ======================================================  ===================================
T1    CONFIG clear value k, enable k, WRITE_TILE of a         the READ returns the first value,
      constant tile of value k, CONFIG clear value k to a     and no DRAM command is issued
      new value, READ of the tile
T2    WRITE_TILE of a D2 tile over a constant one, READ of    the READ returns the new tile
      the tile in the next cycle
T3    WRITE_TILE of a D2 tile, CONFIG of ``meta_base`` in     the write-back to the old base
      the next cycle; the same with FLUSH                     holds the tile's new state
T4    partial WRITE to a constant tile, WRITE_TILE to the     the WRITE_TILE's data is what a
      same tile in the next cycle, write data sent early      later READ returns
T5    partial WRITE to a constant tile, its data beat sent    the merged tile holds the
      20 cycles after the request                             written bytes
T6    partial WRITE to a D2 tile, a second partial WRITE to   both writes are merged, for every
      it presented 0 to 10 cycles after the first old         delay of the second write
      sector arrives
T7    WRITE_TILE to a cached tile, FLUSH in the next cycle,   the write-back after the FLUSH
      write data sent with the requests                       holds the new state
====  ======================================================  ===================================

8. Reference model
==================

``model/cmc_model.py`` uses the standard library only. It contains the
encoder (constant, D2, D4 and uncompressed, with the bit packing of the
interface specification, section 5.1), the expander, the DRAM commands of
READs, full-tile writes and partial writes (sections 5.3 and 5.4), the 48-bit
command word, and ``RequestModel``, which applies requests in request order
and returns the data of each READ (section 7.1). Tile data and metadata live
in a dictionary of DRAM sectors, and the metadata sector of a line is
``meta_base`` shifted left by 11 plus the line index. The clear value lock
follows section 3.4, and an enable bit locks its value until reset, which
is a new ``RequestModel``. A WRITE with an empty byte mask gives a WRITE_MASKED that enables no
byte to an uncompressed tile, and a read-modify-write to a compressed one.

``model/test_cmc_model.py`` holds 27 pytest tests: round trips of 200 random
tiles for each format, the format choice at the range limits (3 and 1 against
4 and 2, 15 and 3 against 16 and 4, in each channel), constant tiles against
enabled and disabled clear values, two packing examples computed by hand and
typed in as hex, command words, four short request sequences, and 3,000
random requests checked against a byte memory. All 27 pass.

Two deliberately wrong encoders were run against the tests as patched copies
in ``build/model``. The results are given in the following table.

=========================================  ===================================
Wrong encoder                              Tests that failed
=========================================  ===================================
D2 limit of channel 3 raised from 1 to 2   1 of 27 (format boundary)
delta fields packed with channel 3 lowest  11 of 27 (round trips, boundaries,
                                           both packing examples, sequences,
                                           random requests)
=========================================  ===================================

9. Running
==========

``make model`` runs ``model/run_models.sh``, which installs nothing and
needs rumur and gcc. It compiles each verifier with ``-O2 -mcx16``, and exits
1 when a tool is missing, a build fails, a run passes its time limit, a model
as specified reports an error, or a variant fails to give its counterexample.
``MODEL_THREADS``, ``MODEL_TIME_LIMIT`` and ``MODEL_BUILD`` set the thread
count, the limit in seconds and the output folder (``build/model``), which
holds each run's log, its counterexample trace and ``summary.txt``. The whole
script takes about 10 minutes. The reference model's tests run with
``python3 -m pytest model/test_cmc_model.py``.
