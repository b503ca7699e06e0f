Potosi-ZRU interface
====================

This page gives what you see at the ports and ring registers of ``zru``, and
of the ``zru_tile`` partition for integration. Depth formats and the block
record are defined in :doc:`specification`.

Top-level ports
---------------

All ports but the ring's are in the ``clk`` domain. Valid/ready links transfer
on a rising edge of ``clk`` when valid and ready are both high. A sender must
hold its payload while valid is high and ready low.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - meaning
   * - ``clk``
     - in
     - 1
     - south
     - core clock, 888 ps
   * - ``rst_n``
     - in
     - 1
     - south
     - core reset, active low, asynchronous assertion
   * - ``ring_clk``
     - in
     - 1
     - south
     - register-ring clock, 5 ns
   * - ``ring_rst_n``
     - in
     - 1
     - south
     - ring reset, active low, asynchronous assertion
   * - ``ring_in_valid``, ``ring_in_write``
     - in
     - 1, 1
     - south
     - ring packet from the previous node
   * - ``ring_in_addr``, ``ring_in_data``
     - in
     - 8, 32
     - south
     -
   * - ``ring_out_valid``, ``ring_out_write``
     - out
     - 1, 1
     - south
     - ring packet to the next node
   * - ``ring_out_addr``, ``ring_out_data``
     - out
     - 8, 32
     - south
     -
   * - ``rs_pl_valid``, ``rs_pl_ready``
     - in, out
     - 1, 1
     - west
     - plane setup link
   * - ``rs_pl_id``
     - in
     - 7
     - west
     - plane ID
   * - ``rs_pl_z0``, ``rs_pl_dzdx``, ``rs_pl_dzdy``
     - in
     - 32 each
     - west
     - coefficients
   * - ``rs_cv_valid``, ``rs_cv_ready``
     - in, out
     - 1, 1
     - west
     - coverage record link
   * - ``rs_cv_id``
     - in
     - 7
     - west
     - plane ID
   * - ``rs_cv_block``
     - in
     - 4
     - west
     - block in the screen tile
   * - ``rs_cv_mask``
     - in
     - 64
     - west
     - coverage, bit ``s`` for sample ``s``
   * - ``rs_cv_eot``
     - in
     - 1
     - west
     - last record of this block in the screen tile
   * - ``wb_valid``, ``wb_ready``
     - out, in
     - 1, 1
     - east
     - writeback link
   * - ``wb_data``
     - out
     - 256
     - east
     - one beat of a block record
   * - ``wb_block``
     - out
     - 4
     - east
     - block of this beat
   * - ``wb_raw``
     - out
     - 1
     - east
     - 1 for a raw block (four beats), 0 for compressed (three beats)
   * - ``wb_last``
     - out
     - 1
     - east
     - last beat of the block
   * - ``scan_en``
     - in
     - 1
     - south
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - ``ZRU_CHAINS``
     - south
     - scan chains; ``scan_out`` is 0 in RTL

Every block of a screen tile receives exactly one record with ``rs_cv_eot``
set, with an empty mask where nothing covers it. A screen tile ends with its
sixteenth end-of-tile record.

Ring registers
--------------

The ring carries one packet per ``ring_clk`` cycle. The node passes each
packet on one cycle later. A packet to an address of the node is handled as
below and passed on. Any other packet is passed on unchanged.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - bits
     - reset
   * - 0x60
     - ``ZCFG``
     - read, write
     - [2:0] compare function, [3] reuse check enable, [31:16] clear value,
       others 0
     - function 1 (less), check 0, clear 0xFFFF
   * - 0x61
     - ``ZSTAT``
     - read, write 1 to clear bit 1
     - [0] busy: a ``ZCFG`` write not yet in force in ``clk``; [1] reuse: a
       record met a live slot of its ID that holds other coefficients
       (sticky), others 0
     - 0

A write packet (``ring_in_write`` 1) to ``ZCFG`` updates the register and sets
busy. A read packet (``ring_in_write`` 0) to either register leaves with its
data replaced by the register's value. A write packet to either register
leaves unchanged. A write to ``ZSTAT`` clears the reuse bit if its data has
bit 1 set, and changes nothing else. Busy clears once the core has captured
the new value and the acknowledgement has crossed back. With the core out of
reset and ready, a ``ZSTAT`` read taken six ``ring_clk`` cycles after a
``ZCFG`` write reads busy 0. One taken four cycles after it reads 0 too,
unless the write came within four ``ring_clk`` cycles after an earlier one,
at the third to sixth ``ring_clk`` edge after ``ring_rst_n`` rises, or at the
first ``ring_clk`` edge after ``rs_cv_ready`` rises. A screen tile that
starts after busy clears uses the new values. One that starts while busy is
set uses either the old pair or the new one, never a mix.

Plane setups and records
------------------------

A record is tested with the coefficients of the latest setup of its ID that
was accepted in an earlier cycle. A setup accepted in the same cycle as a
record takes effect from the next record. A record accepted before a setup of
its ID keeps the old coefficients, whatever it waits for later.

A block uses the compare function and clear value that were in force when the
first record of the screen tile was accepted.

Writeback
---------

Each block of each screen tile leaves once, as three beats (compressed) or
four (raw), in order, with ``wb_block`` and ``wb_raw`` on every beat and
``wb_last`` on the final one. Beats of different blocks of one screen tile may
interleave, so a consumer collects them by ``wb_block``. Beat ``k`` carries words ``4k`` to ``4k+3``
of the block record, word ``4k+i`` in bits ``64i +: 64``. Unused bits are 0.

All blocks of one screen tile leave before any block of the next. Within a
screen tile the order of blocks is free. ``wb_ready`` may follow any pattern,
and a beat is held until it is taken.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - setup and record of one ID in the same cycle
     - the record gets the earlier setup
   * - setup of an ID, then a record of that ID in the next cycle
     - the record gets the new setup (forwarded; the plane RAM is not read)
   * - record waiting in the link buffer for a credit while its ID is set up
       again
     - the record keeps the coefficients read when it was accepted
   * - back-to-back records to one block
     - processed in order; the second sees every slot change of the first
   * - fifth-plane record, then another record to the same block
     - the second waits for the first's decision and is processed in the form
       that results
   * - raw steps and a drain on one tile's raw RAM
     - raw steps read first; the drain reads in the free cycles. They touch
       different banks
   * - ring write in mid screen tile
     - the screen tile keeps its settings; the next one that starts after
       busy clears uses the new ones
   * - plane ID set up again within a screen tile after a record named it
     - see plane-ID reuse in the specification: the slot keeps its old
       coefficients. With the reuse check enabled, a later record of the ID
       that case 1 gives the slot sets ``ZSTAT`` bit 1 if any of the 96
       coefficient bits differ, and leaves it as it is if they are equal
   * - reuse check: the reported mismatch
     - ``ZSTAT`` bit 1 reads 1 from no later than 16 ``ring_clk`` cycles after
       the last beat of the record's block has left on ``wb_``
   * - reuse check: a ``ZSTAT`` write with bit 1 set that the node takes at
       the ``ring_clk`` edge at which a report sets the bit
     - the write leaves the bit set. A read taken at that edge still returns
       0, and one taken at the next edge returns 1
   * - reuse check: a report that reaches the node after a clear, for a
       mismatch found before it
     - the bit is set again
   * - reuse check enabled or disabled by a ``ZCFG`` write while blocks are
       open
     - a record whose first compare ends at least four ``clk`` cycles
       before the ``ring_clk`` edge that takes the write is counted under
       the old value, one compared after busy clears under the new value,
       and one in between under either
   * - two records of one ID to one block, accepted in consecutive cycles,
       with a setup of the ID with other coefficients between them
     - the first is checked as it would be alone. If the first matched a
       slot, or allocated one and won at least one sample, the slot is live
       at the second's first compare, holds the first's coefficients, and
       the second sets the bit. If the first allocated a slot and won
       nothing, the slot is free again, and the second allocates it and
       sets nothing
   * - record whose ID's slot was freed by the last step of the record before
       it in the block
     - the slot is free at the record's first compare, so the record
       allocates and sets nothing
   * - two ring writes in quick succession
     - the last value written is applied; an earlier one may be skipped
   * - transfer at the first edge after ``rst_n`` falls
     - not taken: ``rs_pl_ready``, ``rs_cv_ready`` and ``wb_valid`` are low
       within 444 ps of the fall (Resets)
   * - transfer in the first cycle after ``rst_n`` rises
     - held: ``rs_pl_ready`` is low until the reset has left both synchronizer
       stages, and ``rs_cv_ready`` until the settings are valid. It is then
       accepted normally
   * - ring packet in the first cycle after ``ring_rst_n`` rises
     - dropped until the ring reset has left its synchronizer; then handled
       normally

Resets
------

A core reset (``rst_n`` low) empties every queue, buffer and block store of
the core domain. Records and blocks in flight are lost, and a beat in
progress on ``wb_`` is dropped. The core reset gates ``rs_pl_ready``,
``rs_cv_ready`` and ``wb_valid``, so they fall within 444 ps of ``rst_n``
falling, pin to pin, and no link transfers from then until the reset has
left the synchronizer. At a ``clk`` edge that comes less than 444 ps after
the fall, with the far end's wire and setup added, the far end can still see
a ready or valid high and count a transfer, which the unit drops with the
rest of the traffic in flight. ``rs_pl_ready`` rises in the fourth cycle
after ``rst_n`` rises. ``rs_cv_ready`` rises in the 37th to 48th cycle after
``rst_n`` rises, counted as for ``rs_pl_ready``, once the settings are valid.
The ring registers keep their values.
After the reset the next record starts a screen tile, with the ring's values,
and plane setups must be sent again.

A ring reset (``ring_rst_n`` low) restores ``ZCFG`` and ``ZSTAT`` to their
reset values and drops packets. It holds ``ring_out_valid`` low from the
first ``ring_clk`` edge after ``ring_rst_n`` falls until the reset has left
its synchronizer, so a packet that the node took before the fall still
leaves. The core keeps running with the settings it holds and takes the
defaults from the next screen tile that starts after their capture. A screen
tile that starts five or more ``ring_clk`` cycles after ``ring_rst_n`` rises
uses the reset values, or a later write. Busy does not show the request that
carries them.
A ring reset can lose a mismatch whose flag reaches the core's report
logic from 16 ``ring_clk`` cycles before ``ring_rst_n`` falls until two
``ring_clk`` cycles after it. Later mismatches that the core finds while its
enable is still set, before the defaults reach it, are reported once the
node has left its reset.

A core reset leaves the reuse bit as it is. A mismatch whose flag reaches
the report logic within 16 ``ring_clk`` cycles before ``rst_n`` falls may or
may not be reported, and one found later in the core reset is dropped. The core captures the enable again
with the other settings before ``rs_cv_ready`` rises.

Tile partition ports
--------------------

Every port of ``zru_tile`` is registered inside the tile.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - core clock; synchronized core reset, synchronous, active low
   * - ``rec_valid``
     - in
     - 1
     - a record for this tile
   * - ``rec_block``, ``rec_id``, ``rec_eot``
     - in
     - 4, 7, 1
     - record fields
   * - ``rec_mask``
     - in
     - 64
     - coverage
   * - ``rec_func``, ``rec_clear``
     - in
     - 3, 16
     - settings of the record's screen tile
   * - ``rec_z0``, ``rec_dzdx``, ``rec_dzdy``
     - in
     - 32 each
     - plane coefficients
   * - ``rec_credit``
     - out
     - 1
     - one pulse per record that leaves the queue (four credits at reset)
   * - ``ram_ren``, ``ram_raddr``
     - out
     - 1, 6
     - raw RAM read, address ``{bank, block, word}``
   * - ``ram_rdata``
     - in
     - 64
     - raw RAM read data, registered in the tile
   * - ``ram_wen``, ``ram_waddr``, ``ram_wdata``, ``ram_wmask``
     - out
     - 1, 6, 64, 4
     - raw RAM write; ``ram_wmask[j]`` enables sample ``j`` of the word
   * - ``dr_valid``, ``dr_data``
     - out
     - 1, 64
     - drain word
   * - ``dr_block``, ``dr_raw``, ``dr_last``
     - out
     - 4, 1, 1
     - block, form and last word of the block record
   * - ``dr_credit``
     - in
     - 1
     - one pulse per word freed in the writeback buffer (eight at reset)
   * - ``reuse_flag``
     - out
     - 1
     - one-cycle pulse for each record that case 1 of record processing gives
       a slot whose coefficients differ from its own, on the spine-facing
       edge
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, test enable of the clock gates
   * - ``scan_in``, ``scan_out``
     - in, out
     - ``TILE_CHAINS``
     - scan chains; ``scan_out`` is 0 in RTL

The raw RAM read path takes two cycles: ``ram_raddr`` leaves the tile's
register, the RAM samples it at the next edge, and ``ram_rdata`` is registered
at the tile edge one edge after that.
