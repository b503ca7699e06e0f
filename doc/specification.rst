Potosi-ZRU specification
========================

Potosi-ZRU resolves depth for shadow-map passes of a tile-based GPU core. It
tests coverage records from the rasterizer against the depth of a 32x32-sample
screen tile, keeps each 8x8 block either as up to four planes with a 2-bit
index per sample or as 64 raw 16-bit samples, and writes every block back once
per screen tile. It is built in ASAP7 at 1.125 GHz as one top level, ``zru``,
with eight copies of one hardened partition, ``zru_tile``, and ten SRAM macros.

This document refines the architecture plan. The port-level behaviour that a
testbench checks is in :doc:`interface`, and the review findings with the tests
that cover them are in :doc:`design_review`.

Numbers and formats
-------------------

Depth is 16-bit unsigned normalized. Plane coefficients are fixed point with
16 fraction bits.

.. list-table::
   :header-rows: 1

   * - field
     - width
     - format
   * - ``z0``
     - 32
     - unsigned, depth at the screen-tile origin, 16 fraction bits
   * - ``dzdx``, ``dzdy``
     - 32
     - two's complement, depth per sample, 16 fraction bits
   * - corner depth
     - 38
     - two's complement, 22 integer and 16 fraction bits
   * - compare function
     - 3
     - see below
   * - clear value
     - 16
     - depth of every sample at the start of a screen tile

A screen tile holds 16 blocks in four rows of four. Block ``b`` has its corner
at ``cx = 8*(b % 4)``, ``cy = 8*(b / 4)``. Sample ``s`` of a block (0 to 63,
row-major) lies at ``x = cx + s % 8``, ``y = cy + s / 8``. A plane's depth at a
sample is::

   acc   = z0 + dzdx*x + dzdy*y + 0x8000        (signed, 40 bits)
   depth = clamp(acc >>> 16, 0, 65535)

The shift is arithmetic, so the result is rounded to nearest, ties up. No
intermediate value overflows 40 bits.

Compare functions follow the usual encoding. A sample passes when it is
covered and ``new op stored`` holds, with ``new`` the incoming plane's depth.

.. list-table::
   :header-rows: 1

   * - code
     - function
     - code
     - function
   * - 0
     - never
     - 4
     - greater
   * - 1
     - less
     - 5
     - not equal
   * - 2
     - equal
     - 6
     - greater or equal
   * - 3
     - less or equal
     - 7
     - always

Block state
-----------

Every block has, for the screen tile in progress, either four plane slots and a
2-bit index for each sample (compressed), or 64 raw samples (raw). A slot holds
``z0``, ``dzdx``, ``dzdy`` as they arrived, a 7-bit plane ID with a valid bit,
and a live count from 0 to 64. A slot is free when its live count is zero.

At the first record of a screen tile the block is compressed, slot 0 holds the
clear value as a flat plane (``z0 = clear << 16``, slopes zero, no plane ID,
live count 64), slots 1 to 3 are free, and every index is 0. The clear value is
the one that this first record carries.

Each record steps through all 64 samples of its block and evaluates two planes
at each covered sample: the record's own plane and the stored one, which is the
slot that the sample's index selects or, in a raw block, the raw sample. A
winning sample takes the record's plane.

Record processing
~~~~~~~~~~~~~~~~~

For a compressed block the record's slot is chosen once, at the compare of its
first step, from the state that all earlier records to the block have left:

1. If a slot that is not free has a valid ID equal to the record's, the record
   uses it.
2. Otherwise the lowest-numbered free slot is allocated. It takes the record's
   ID and coefficients, with live count 0.
3. Otherwise the record is a fifth plane. Every sample is evaluated and the
   resulting depth (the new depth where the sample wins, the stored depth
   elsewhere) is written to the block's half of its raw RAM bank. If the
   record wins at least one sample, the block becomes raw at the record's last
   step. If it wins none, the block is unchanged.

In cases 1 and 2, each winning sample's index is set to the record's slot, and
at every step the live counts move by that step's wins: the record's slot gains
one for each winning sample that pointed elsewhere, and the slot that sample
left loses one. A slot that reaches zero is free for the next record.

In a raw block each covered sample is compared with its raw sample and
overwritten where the record wins. The block stays raw until the end of the
screen tile.

Plane-ID reuse
~~~~~~~~~~~~~~

Slots match by plane ID within a block, so a rasterizer must keep the rule on
setting up an ID again that the integration notes give (Rasterizer). If the
rule is broken, a later record with that ID still matches the slot allocated
under the old setup. Its
own samples are tested with the new coefficients that it carries, but the
samples that it wins point to the slot, whose coefficients stay the old ones,
so they read back and leave the unit with the old plane's depth.

The unit can report the case to the driver. While the reuse check is
enabled (``ZCFG`` bit 3), a record sets the reuse bit of ``ZSTAT`` (bit 1)
when all of these hold:

* its block is compressed and case 1 gives it a slot, which is not free and
  holds the record's ID;
* its ``z0``, ``dzdx`` and ``dzdy`` differ from the slot's in at least one of
  the 96 bits.

A slot keeps the coefficients as they arrived on the setup link, and the
record carries them in the same form, so the two are compared bit for bit.
A record counts whatever its mask, so an end-of-tile record with an empty
mask must not carry an ID that its block met under another setup, or it
reports a mismatch behind which no depth changed.
A setup of the ID again with the same coefficients, a record that allocates
a slot or is a fifth plane, a record to a raw block, and every record while
the check is disabled leave the bit as it is. The bit is sticky. A ring
write to ``ZSTAT`` with bit 1 set clears it, and nothing else does but a
ring reset.

The tile notes the matched slot at the record's first compare and compares
the two over the next two cycles, from the slot and the record plane that
it already holds. Both hold until the next record's first compare, at least
16 cycles later, so the compare is a two-cycle path, and the slot update
keeps its one-cycle schedule. It reports a mismatch as a
one-cycle pulse on its ``reuse_flag`` output. The top registers the flags
of all tiles along the spine, drops them while the check is disabled in
``clk``, and reports them to the ring node, which sets the bit (Clocks,
resets and settings). A mismatch is in ``ZSTAT`` no later than 16
``ring_clk`` cycles after the last beat of the record's block has left on
``wb_``. With the check disabled the unit behaves as release 1.4 did, cycle
for cycle, at every port.

Throughput and step schedule
----------------------------

``LANES`` sets the samples that a tile tests per cycle. ``LANES`` is 4,
chosen from a trial at 3, 4 and 5 lanes: the routed four-lane tile holds
25,813 placed cells against the planned 26,000, and a five-lane tile would
place about 10% over. A
record takes a fixed number of steps, and a tile issues one step per cycle.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - steps, compressed block
     - steps, raw block or fifth plane
     - ceiling
   * - 3
     - 22
     - 32 (three and one samples of each RAM word)
     - 97.0%
   * - 4
     - 16
     - 16
     - 100%
   * - 5
     - 13
     - 16 (four lanes, one RAM word a step)
     - 98.5%

A compressed block steps row-major, ``LANES`` samples at a time. A raw block and
a fifth-plane record step one RAM word (four samples) at a time, since the
RAM's write enables cover one word.

With ``LANES`` of 3, the two steps of one RAM word both read it before either
writes it back, and their write masks do not overlap, so no sample is lost.

Peak throughput is ``8*LANES`` samples per cycle over the unit. Cycles are lost
only where a tile waits: for a fifth-plane decision (three cycles, or four
when the fifth plane has won no sample before its last step), for a bank
that is still draining, for a credit, or for input. The sustained workload of
the testbench, with about one block in eight going raw, must reach 95% of peak.

Writeback rate
~~~~~~~~~~~~~~

The writeback port carries one 256-bit beat a cycle. A compressed block takes
three beats and a raw one four. A screen tile with one record per block leaves
every block compressed, so it needs 48 cycles on the port against 32 cycles of
tile work. For sparse screen tiles the writeback port, not the tiles, sets the
rate, which is one screen tile per 48 cycles with ``wb_ready`` held high. The
beats of different blocks may interleave on the port, so a tile's drain rate
of one word a cycle does not hold the port for other tiles.

The rate was measured on the RTL with ``wb_ready`` held high. The workload run
of the testbench gives 48.0 cycles per sparse screen tile
(``sparse_tile_cycles``). With behavioural tiles that drain one word a cycle
through the tile's own credit round trip (credit input register, three drain
stages and the output register), 40 sparse screen tiles in random block order
also took 48.0 cycles each in steady state, so the port carried a beat in
every cycle.

Units
-----

Top level, west to east:

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - job
   * - reset synchronizers
     - ``zru_reset_sync``
     - assert asynchronously, release after two clock edges in each domain
   * - ring node
     - ``zru_ring_node``
     - ring registers in ``ring_clk``; settings crossing into ``clk``; status
       crossing back
   * - link input
     - ``zru_link_in``
     - accepts setups and records; plane-table access; settings per screen
       tile; credits per tile; dispatch west to east
   * - plane table
     - ``zru_plane_table``
     - two ``fakeregfile_128x64`` macros behind ``zru_plane_ram`` wrappers
   * - broadcast feeders
     - ``zru_feeder``
     - one register stage per column, carrying the record to both tiles of the
       column and the next column
   * - raw RAMs
     - ``zru_raw_ram``
     - wrapper of each ``fakeregfile_64x64``, wired to its tile's ``ram_`` port
   * - writeback stages
     - ``zru_wb_stage``
     - per column: two drain buffers that pack words into beats, and a merge of
       the column's beats into the stream from the west; screen-tile order at
       the last column
   * - writeback output
     - ``zru_wb_out``
     - output buffer at the east edge
   * - tile
     - ``zru_tile``
     - two blocks, ``LANES`` lanes, slot and index stores, raw path, drain

Tile ``t`` owns blocks ``t`` and ``t + 8``. Column ``c`` (0 to 3, west to east)
holds tile ``c`` in the north row and tile ``c + 4`` in the south row, so a
column serves the blocks with ``b % 4 == c`` and a record's tile is
``b % 8``.

Link input and plane table
~~~~~~~~~~~~~~~~~~~~~~~~~~

An accepted setup passes two register stages. The first registers the port;
the second writes both plane-table macros, in the second cycle after the
setup was accepted: ``z0`` and ``dzdx`` to the first (``{dzdx, z0}``),
``dzdy`` to the low half of the second. The second stage's valid is the
macros' write enable.

A record's plane ID is registered at the link input in the cycle that the
record is accepted, and the macros are read in the next cycle, the read
cycle, from that register; the record takes the read data in the cycle after.
In the read cycle the second setup stage holds the setup accepted one cycle
before the record, which the macros do not yet hold. If it has the record's
ID, the macros are not read, and the second stage's coefficients are
forwarded into the record's buffer entry, which stores them at the end of the
read cycle, since the second stage takes the next setup at that edge. The
first stage, which then holds a setup accepted in the record's
own cycle, is never forwarded. The compare is made in the acceptance cycle,
against the first stage, whose setup reaches the second stage at the same
edge as the record's ID reaches its register, and the outcome is registered
as the read enable and a forward flag. The macros' read enable is therefore a
register output.

A record therefore sees every setup accepted in an earlier cycle, and not one
accepted in its own cycle:

.. list-table::
   :header-rows: 1

   * - setup accepted in
     - record accepted in ``k`` gets it
   * - ``k - 2`` or earlier
     - from the macros, written at the end of ``k`` at the latest
   * - ``k - 1``
     - forwarded from the second stage in the read cycle ``k + 1``
   * - ``k``
     - no: it stands in the first stage in ``k + 1`` and is written at the
       end of ``k + 2``

The macros never read and write one address in the same cycle. A core reset
clears both setup stages, the read enable and the forward flag at the edge
where it acts. A setup whose write enable is high at that edge is still
written, and one in the first stage is lost, so the table keeps that ID's
earlier word (the interface leaves the table undefined after a reset, since
setups must be sent again). A record in its read cycle is lost with the
buffer. The first record after a core reset can only be accepted
once ``rs_cv_ready`` has risen, with the settings valid (see resets).

The link input counts end-of-tile records. The first record after reset, and
the record after every sixteenth end-of-tile record, starts a screen tile and
latches the compare function and clear value in force. Every record of the
screen tile carries that pair.

Accepted records wait in a three-entry buffer. The head is dispatched when
its tile has a credit. Each tile starts with four credits, one for each entry
of its record queue, and returns one for each record that leaves the queue.
Dispatch is in order, so a record that waits for a credit holds those behind
it.

``rs_cv_ready`` is registered. It is high when the buffer can take a record in
the next cycle, the core domain is out of reset, and the settings are valid
(see resets). The dispatch is registered too. Both are decided one cycle ahead
from the buffer count, the tiles of the buffered records and the tiles'
credits. A tile's credit is taken in the cycle of its dispatch, and the
decision for the next cycle already counts a dispatch under way, so a tile
with one credit left never gets two records. A record's coefficients arrive in the second cycle after its
acceptance, so only a record that was buffered at the start of a cycle can be
dispatched in the next one: a record accepted into an empty buffer in cycle
``k`` is dispatched in ``k + 2`` if its tile has a credit. The third entry
holds the record accepted while the one before it waits for its read data,
so the link input takes a record in every cycle while the tiles have credits.

Broadcast feeders
~~~~~~~~~~~~~~~~~

A dispatched record passes one register stage per column, west to east. The
stage of column ``c`` drives the ``rec_`` ports of tiles ``c`` and ``c + 4``,
with ``rec_valid`` set for the owning tile alone. Returned credits travel back
west through one register per column. The stages load only on a valid record,
and a record travels east only as far as its own column (``b % 4``). The stage
of column ``c`` therefore loads a record only if its column is ``c`` or more,
and passes it east only if its column is more than ``c``.

Tile pipeline
~~~~~~~~~~~~~

Every ``zru_tile`` port is registered at its edge. A record enters a four-entry
queue. A sequencer issues one step a cycle through five stages:

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - Q
     - head of queue; fifth-plane flag; waits
   * - R
     - index and slot read, or raw RAM read address; lane enables
   * - E1, E2
     - two evaluator stages per lane (Booth-recoded products and 4:2
       compression, then the final add and clamp)
   * - C
     - compare, slot update, index or raw write

The raw RAM read crosses the tile edge twice: the address leaves the tile's
output register at the end of R, the RAM samples it one cycle later, and the
read data is registered at the tile's input at the end of E2, in time for C.
The write leaves from C through the output register and is written in the
RAM one cycle later. Two steps of one record never touch one RAM word, and the
next record to the block reads a word at least 13 cycles after it was
written, so there is no forwarding.

The head record is flagged as a possible fifth plane when it issues if its ID
matches no live slot and no slot is free. At its first compare the slots are
checked again, with every earlier record to the block settled, and the rule
above decides. A flagged record that then finds a match or a free slot carries
on as an ordinary record. The next record to the same block is held until a
flagged record's last compare, when the block's form is known. It issues in
that cycle if the record turned out to be no fifth plane or has already won a
sample, and in the next cycle otherwise, so it waits three cycles, or four
when the fifth plane has won no sample before its last step. Records to the
other block of the tile are not held.

The queue issues records strictly in order. A record that waits holds every
record behind it, so blocks end, and drain, in the order their end-of-tile
records arrived.

A record issues in the cycle after the previous one's last step, so the next
record to the same block reaches its first compare one cycle after the last
step of the record before it, and reads settled slots.

Lane clock gates are enabled by the step's coverage, registered one stage
ahead of use. A step with no covered sample reads nothing and evaluates
nothing, and the record and read stages are gated in such steps. A fifth-plane
record counts as covering every sample for gating, so every step reads the
indices and slots and both evaluators of every lane run, because its raw write
needs the stored depth of every sample.

Banks and drain
~~~~~~~~~~~~~~~

Slot, index and raw stores are double-banked. The RAM address is
``{bank, block, word}``. A block's record with end of tile set hands its bank
to the drain after its last compare, when its form is known, and the block's next record starts the other
bank with the fresh state above. That record waits if the other bank is still
being drained.

The drain sends each handed-over block on the ``dr_`` port, in the order the
blocks ended. A compressed block is nine 64-bit words of a 576-bit record,
low bits first:

.. list-table::
   :header-rows: 1

   * - bits
     - content
   * - ``102*i +: 38``
     - slot ``i`` corner depth, ``z0 + dzdx*cx + dzdy*cy``
   * - ``102*i + 38 +: 32``
     - slot ``i`` ``dzdx``
   * - ``102*i + 70 +: 32``
     - slot ``i`` ``dzdy``
   * - ``408 + 2*s +: 2``
     - index of sample ``s``
   * - ``536 +: 40``
     - zero

A free slot is sent as zeros. A raw block is sixteen words, word ``w`` holding
samples ``4w`` to ``4w+3``, sample ``4w+j`` in bits ``16j +: 16``. The drain
reads the RAM only in cycles when the pipeline does not, so raw steps keep
their rate and the drain takes the free read cycles.

A reader rebuilds a compressed sample's depth from its slot as
``clamp((corner + dzdx*(s%8) + dzdy*(s/8) + 0x8000) >>> 16, 0, 65535)``, which
equals the tile's own result.

Writeback
~~~~~~~~~

The writeback stage of each column holds an eight-word buffer for each of its
two tiles and returns a ``dr_credit`` pulse for each word that leaves it. Each
tile starts with eight drain credits. A buffer forms a beat from four words,
word ``4k+i`` of a block in bits ``64i +: 64`` of beat ``k``, and from fewer
words at a block's last word, with the unused bits zero. The column's stage
merges one beat a cycle from its two buffers and the stream from the west. The
output stage at the east edge presents the stream on ``wb_``.

Beats of different blocks interleave in the stream, and each source competes
for every beat. The stream from the west carries the beats of ``2*c`` tiles
into column ``c``, so the stage prefers it for ``c`` beats in a row and then
gives one beat to its own buffers, which take turns. When every tile has beats
waiting, each gets an even share of the port, and no column is left to finish
a screen tile alone at the drain rate of its own tiles.

The share is even over every eight beats. While every source holds a beat, the
last column passes three beats from the west and then one of its own, the third
column two and then one, and the second column one and then one, and each
column's own beats alternate between its two tiles. Every eight beats on the
port then hold one beat of each tile. The stages and the output stage hold up
to nine beats that were merged before, so the order settles once 16 beats have
left. Over any later window of ``8*k`` beats in which every tile keeps a beat
waiting, each tile sends ``k`` beats, give or take one. The testbench holds
every tile to this bound in every window of 8 to 40 beats within beats 17 to
56 of a screen tile in which all blocks are raw, so that each tile has eight
beats to send.

Blocks leave in screen-tile order. The stage of the last column counts the
blocks whose last beat it merges and moves to the next screen tile after
sixteen. The number of the current screen tile (its parity is enough) goes
west one register per column. A drain buffer tags each beat with the screen
tile of its block when the words are written, and offers the beat to the
stream only when the tag matches its column's number. A block of the next
screen tile therefore waits at its own buffer. No beat can pass another after
the last merge, so a block of the next screen tile may enter there in the
cycle after the count ends, and the port sees no gap at the boundary. Holding
blocks at the source, and not in the stream, keeps a finished tile from
blocking the stream that a late tile still needs. Within a screen tile the
order of blocks, and the interleaving of their beats, is free.

Clocks, resets and settings
---------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - domain
   * - ``clk``
     - 888 ps
     - everything but the ring node
   * - ``ring_clk``
     - 5 ns
     - ring node, asynchronous to ``clk``

In scan shift both clocks run at 10 ns and ``scan_en`` is 1.

``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain. Each is
asserted asynchronously and released through a two-stage synchronizer in its
own domain. Behind it every control flop has a synchronous reset. Flops without
one hold data that a valid, a tag or a capture qualifies, or belong to a
synchronizer or to the acknowledgement below, so no control output is unknown
once both resets have acted. The tile takes the synchronized core reset on its
``rst_n``.

The ring node holds the compare function, the clear value and the reuse
check's enable in ``ZCFG`` and offers a copy of them to the core. In what
follows, the offered pair stands for all three. To apply a write, the node
copies ``ZCFG`` into the offered pair and toggles a request in the same cycle,
and a two-stage
synchronizer carries the request into ``clk``. Each change of the synchronized
request captures the offered pair into the core. The core returns the level of
the synchronized request at its last capture as the acknowledgement, through a
synchronizer into ``ring_clk``. Busy in ``ZSTAT`` is set by the write and clears
once the acknowledgement equals the request.

The node toggles the request only when the acknowledgement equals it, so one
request at most is in flight. With two in flight, the acknowledgement of the
first could equal the second and clear busy before the core holds the value.
A write that arrives while a request is in flight updates ``ZCFG`` and waits,
and the next request carries the latest value. The offered pair changes only
in the cycle that toggles the request, so it is stable whenever the core
samples it.

The node also waits for the core to be ready. Ready rises 16 ``clk`` cycles
after the core reset leaves its synchronizer and is carried into ``ring_clk``
through a synchronizer, so the node raises no request while the core is in
reset or before the core has captured after it. Because of that delay ready
stays low for more than two ``ring_clk`` periods even after the shortest core
reset, and the node never misses one. Each time ready rises the node raises a
request, so a write that waited through a core reset reaches the core. The
acknowledgement has no reset, because a core reset must not change it without a
capture. The core's first capture after its reset sets the acknowledgement 15
cycles before ready rises, so the node never compares a new ready with an old
acknowledgement. After its own reset the node raises one request as soon as
these conditions allow, so the core picks up the reset values.

After a core reset the core captures the offered pair once its request
synchronizer has filled, and again whenever the synchronized request changes.
The pair from the first capture is never used, because it can be older than
``ZCFG`` while a write waits. That capture serves to set the acknowledgement to
the request. The settings count as valid after a capture caused by a request
change once ready is set, when the synchronized request has then been
unchanged for three cycles. ``rs_cv_ready`` stays low until they are valid
(interface, Resets, gives the window).

A request that the node raised before it saw ready fall can still reach the
core after a short reset, and its pair can be older than ``ZCFG``, so it must
not count. It never does at the rated clocks. The node sees ready fall within
two ``ring_clk`` periods and one synchronizer aperture of the ``clk`` edge
that clears ready (10 ns), so its last such request leaves by then. The
capture that the request causes follows within three ``clk`` cycles, no later
than 12.7 ns after that edge. After the shortest core reset of two cycles,
the synchronizer releases no earlier than two cycles after the same edge, and
ready rises 16 cycles later, so a capture counts at the earliest 19 cycles
(16.9 ns) after it, more than three cycles after the last early request. The
node also raises its first request one ``ring_clk`` cycle after it has seen
ready rise, so that a write that waited through the reset and the rise itself
leave at the same edge.

The first screen tile after a core
reset therefore uses the value in ``ZCFG`` when the core became ready, or a
later one, and a capture that overlapped a ring write is always repeated before
a record is accepted.

Both clocks must run while their resets are asserted, because the flops
behind a reset synchronizer have synchronous resets. Release ``ring_rst_n``
before, or together with, ``rst_n`` at power-on.

The core keeps the settings of screen tiles already started when the ring
node is reset alone. The defaults then reach the core through the request that
the node raises after its reset, and apply from the next screen tile.

Reuse reports
~~~~~~~~~~~~~

Unlike the compare function and clear value, the reuse check's enable acts
in ``clk`` as soon as the core has captured it, and not from the next screen
tile. A tile's mismatch is counted if the core's enable is set when the
flag reaches the core's report logic, five cycles after the record's first
compare. The core captures a new enable two to three ``clk`` cycles after
the ``ring_clk`` edge that takes the write, so a record whose first compare
ends at least four ``clk`` cycles before that edge is counted under the old
value, one compared after busy clears under the new value, and one in
between under either. Since a record's
first compare can fall anywhere between its acceptance and the last beat of
its block, software that needs an exact report changes the enable while no
block is open.

A mismatch crosses into ``ring_clk`` by a four-phase handshake. The core
raises a report request and holds it. A two-stage synchronizer carries it
into ``ring_clk``, and the node sets the reuse bit in the cycle in which it
sees the request high and its own acknowledgement low. The acknowledgement
follows the request in the next cycle and returns through a two-stage
synchronizer into ``clk``. The core lowers the request once the
acknowledgement is high, and raises it again only when the acknowledgement
is low, for the mismatches that arrived in the meantime, which make one
report together. A clear and a report in the same ``ring_clk`` cycle leave
the bit set, so no mismatch is lost to a clear.

The report request and the held mismatches of the core have synchronous
resets in ``clk``. A core reset drops a mismatch that has not reached the
node. A mismatch that waits for a previous round can still be crossing 13
``ring_clk`` cycles after its flag reached the report logic, so one whose
flag arrives within 16 ``ring_clk`` cycles before ``rst_n`` falls may or may
not be reported. The report acknowledgement, unlike the settings'
acknowledgement, has a reset, to 1, and the core raises no request while it
is high. A ring reset therefore clears the bit and can drop only a report
that is crossing at that moment, a mismatch whose flag arrives from 16
``ring_clk`` cycles before ``ring_rst_n`` falls until two cycles after it.
The mismatches that the core holds then are reported once the node has left
its reset. The core keeps
its enable through a ring reset until the defaults reach it, so mismatches
that it finds meanwhile are reported after the reset too.

Clock gating
------------

Clock gates are ``zru_clock_gate`` wrappers around ``ICGx1_ASAP7_75t_R``. The
gates of scan flops take their test enable from ``scan_en``. They stand on:

* every lane, enabled by the registered coverage of its next step;
* every slot of every bank, enabled on a write to it;
* the tile's record pipeline and read stage, closed on steps with no covered
  sample;
* the whole tile core, enabled by the registered ``rec_valid``, a queue that is
  not empty, any valid stage, a drain in progress, or reset. The tile's edge
  registers, credit return, drain credit counter and this enable run on the
  free clock, so no credit is lost while the core is gated;
* at the top, each feeder stage, drain buffer and writeback stage, on its
  payload registers, enabled by the valid that loads them;
* at the top, on registers that change only on a transfer or a credit:
  each drain buffer's beat tags (block, form, last flag, word count and
  screen-tile parity), one gate a slot, enabled by a drain word into that
  slot, its lane, word and form registers, enabled by any drain word or
  reset, and its slot flags, write and read slots, drain credit count,
  credit pulse and block parity, enabled by any of a drain word, a head
  taken, a credit given (``give_credit``), a credit pulse still high on
  ``dr_credit``, or reset; the link input's
  screen-tile start flag and end-of-tile count, enabled by an accepted record
  or reset, with the screen-tile settings behind the same gate and loaded on
  an accepted record alone, and its read-cycle ID and entry, enabled by an
  accepted record; the ring node's captured settings and acknowledgement,
  enabled by a capture.

Every other register of the top runs on the free clock, the write entry of
the link input included. A gated
register with a synchronous reset has ``~rst_n`` in its gate's enable, so
that the reset acts whether or not a transfer is under way.

Each of the ten RAMs has a gate on its read clock and one on its write
clock, at the top beside the RAM, inside the RAM's wrapper. A gate's enable
is the signal on the RAM's own enable pin, so a RAM clock has a rising edge
at the end of exactly those cycles in which that enable is high, and is low
in every other cycle:

.. list-table::
   :header-rows: 1

   * - RAM clock
     - enable, equal to the RAM's pin
     - runs at the end of
   * - raw RAM ``t``, ``rclk``
     - tile ``t``'s ``ram_ren``
     - each cycle in which the tile reads its raw RAM (raw steps and drain
       reads)
   * - raw RAM ``t``, ``wclk``
     - tile ``t``'s ``ram_wen`` (the RAM's ``wen_in``; ``ram_wmask`` is a
       mask under it)
     - each cycle in which the tile writes its raw RAM
   * - plane RAMs, ``rclk``
     - the link input's registered read enable
     - the read cycle of each accepted record whose plane is not forwarded
   * - plane RAMs, ``wclk``
     - the second setup stage's valid
     - the write cycle of each accepted setup, the second cycle after its
       acceptance

The RAM gates clock no scan flop and the RAMs are on no chain, so their test
enable is tied low. Taking it from ``scan_en`` would also cost setup in
``func``: the gates stand on the columns' clock taps, clocked some 40 ps
before the tiles' clock pins, and ``scan_en`` reaches the outer columns last.
In shift the RAM clocks follow their enables, which come from scan flops; the
RAMs' contents are not observed. In reset every one of these enables comes
from a register with a synchronous reset and is low, so no RAM clock runs
once the reset has acted; a write in flight when ``rst_n`` falls is lost.

A tile is idle when every record credit and drain credit is home and every
block that it has ended has sent its last drain word. An idle tile's core gate
is closed from the fourth cycle after its last port activity (a record in, a
credit out, a RAM read or write, a drain word, or ``rst_n`` low) until the
next one. A record's last step pops the queue in Q and its credit leaves while
the step is in R, so the last valid stage, C, ends three cycles after the
credit. A drain is busy until its last word reaches the ``dr_`` output
register. An end-of-tile record keeps the tile busy after its credit, because
its block reaches the drain at C and its first word reaches ``dr_valid`` about
eight cycles after the credit.

Samples that a step does not cover are isolated at the evaluator inputs, so
their operands hold still.

Floorplan and clocking
----------------------

The floorplan, the port budgets and the clock and power structure are
derived in :doc:`floorplan`. The outlines that the utilization targets give
are these, with the cell areas measured on the routed tile and the placed top:

.. list-table::
   :header-rows: 1

   * - level
     - derivation
     - die area
   * - ``zru_tile``
     - 3,954 um2 of cells with scan flops counted at 58%, 1.5:1, rounded to
       rows and sites, 102.492 x 68.310 um
     - 7,001 um2
   * - ``zru``
     - two rows of four tiles at a 102.672 um pitch, a 32.4 um spine and a
       24.66 um west column, 436.266 x 170.100 um
     - 74,209 um2

The top's size follows from the tiles and the upright RAMs in the spine, not
from its own 53% target, which its logic would meet in far less area. Its
top-logic utilization is 27.1% at the floorplan, and that miss stays listed
(``zru_floorplan_utilization`` and the goal ``die_area_um2`` in
``signoff/pending``).

The plan counted 16,000 placed cells at the top. Release 1.1's synthesis
gave 17,490, and its routed top placed 26,425 (``top-signoff-5``). By class
(record Top closure), about 5,500 of the growth were buffers that setup
repair puts on the broadcast and writeback wires, which cross up to 100 um
of spine a cycle, 1,426 hold buffers, 753 port buffers and 748 clock tree
cells. Release 1.2 adds the third link-buffer entry, the second setup stage
and the RAM gates, and synthesis gives 18,123. Its routed top places 31,242
(``top-signoff-8``), because its first global route started 160 ps further
from closure in the writeback stages and repair added 2,900 more setup and
1,500 more hold buffers (record Top closure with gated RAM clocks).
Release 1.3 keeps the RTL and the outline and removes causes of that
repair: the flow timed each corner against the other's port budgets, timed
the tiles' outputs 200 ps late before the tree, buffered on the global
routes and padded hold at ends that met it. Its routed top places 27,153
(``top-signoff-10``), 6,121 of them setup and 835 hold buffers (record Top
area recovery). What stays is the buffering that the chains' hops of some
100 um a cycle and the scan ports, timed at the core clock, need, beside
the crowding of the spine at each raw-RAM pair (floorplan, Routing budget
at a raw-RAM pair). The top's planned size is therefore 27,200 placed
cells, fill and taps aside, and the unit's about 237,000; the release's
own target of 24,000 stays open (``zru_top_cells`` in
``signoff/pending``).

RTL freeze
----------

The RTL is frozen from the commit that adds this section. A later change to
``rtl/`` needs a reason from a report, a review finding or a failing test,
named in its commit, and the layout of both levels is rebuilt from it.
