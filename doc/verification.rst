Verification
============

The testbench ``zru_tb`` drives ``zru`` through its ports alone and checks
every writeback beat against a reference model written from :doc:`specification`
and :doc:`interface`. Each tile is tested where it stands, as ``dut.u_tile_0``
to ``dut.u_tile_7``, so the tile's sign-off uses the same bench. The bench
overrides no parameter, reads no internal signal and writes no file. It runs
in Verilator and in the four-state simulator (see ``tools/``), and it prints
the same lines in both.

Reference model
---------------

The model (``model/zru_model.sv``) is transaction level. It takes the setups
and records in the cycle in which the links accept them, and in one cycle it
takes the record before the setup, so a record never sees a setup of its own
cycle. It holds the plane table, counts end-of-tile records to find the start
of each screen tile, and keeps for every block the state of the specification:
four slots with plane, ID and live count, 64 indices, the raw flag and 64 raw
samples. Records to a block are applied in order, so the fifth-plane rule is
decided from the settled state of every earlier record, as the specification
requires. At each end-of-tile record the model gives the block record, 576 bits
compressed or 1024 bits raw, and the block starts afresh in the next screen
tile.

The ring part of the model holds ``ZCFG`` and the list of settings that the
core may have taken. Where the interface lets the core use either of two
settings, the model opens the screen tile with every setting still possible
and gives one block record for each.

The reuse part of the model (``model/zru_reuse_model.svh``) predicts bit 1
of ``ZSTAT`` for every read, as 0, 1 or either. The block model decides at
acceptance whether a record reports a mismatch: the block is compressed,
case 1 of record processing gives it a live slot of its ID, and the slot's
coefficients differ from the record's in any of the 96 bits. Where the
candidate settings disagree on that, the mismatch counts as a maybe. Each
mismatch may reach ``ZSTAT`` from its acceptance until 16 ``ring_clk``
cycles after the last beat of its block has left. The bit must read 1 once
a sure mismatch has passed that deadline, if it was found with the enable
surely set and accepted after the last clear. It may read either way while
a mismatch may still arrive, or after one whose enable or report was
uncertain. Otherwise it must read 0.

A mismatch becomes uncertain in three windows. After a ``ZCFG`` write that
changes the enable, the enable is either until a read sees busy clear. From
the assertion of ``ring_rst_n`` an enable that was set is either until the
defaults are surely in the core, 12 ring cycles after the release. A core
reset turns every pending mismatch into a maybe.

Checks
------

The drivers hold each setup and record on its link until it is accepted. A
record is presented only after the setup of its plane has been accepted in an
earlier cycle, and a setup of an ID only after every earlier record with that
ID, unless a case asks for them together. The ``wb_ready`` pattern is always
high, always low, high one cycle in N, or random. One ring packet goes out per
``ring_clk`` cycle: ``ZCFG`` writes and reads, ``ZSTAT`` reads and clears, and
packets to other addresses with random data.

Outputs are sampled on the falling edge of ``clk`` and inputs change 0.2 of a
period after the rising edge, so both simulators see the same transfers. The
ring is sampled on the falling edge of ``ring_clk`` and driven 0.5 ns after the
rising edge.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - check
     - rule
   * - block records
     - Every bit of every beat (``wb_data``, ``wb_block``, ``wb_raw``,
       ``wb_last``) equals the model's block record. A compressed block has
       three beats and a raw block four, with ``wb_last`` on the final one.
       Beats of different blocks may interleave and are collected by
       ``wb_block``.
   * - screen-tile order
     - Each block of a screen tile leaves exactly once, and no beat of the next
       screen tile appears before all sixteen blocks of the current one have
       left. The order of blocks within a screen tile is free.
   * - settings
     - All sixteen blocks of a screen tile agree on one setting, and a later
       screen tile never uses an older one.
   * - handshakes
     - ``wb_valid`` stays high and the beat stays unchanged while ``wb_ready``
       is low. The bench checks its own links the same way.
   * - resets
     - ``rs_pl_ready``, ``rs_cv_ready`` and ``wb_valid`` are low from the
       second falling edge after ``rst_n`` falls and in the first three cycles
       after it rises, because the synchronizer releases on its second edge
       and the readies are registered behind it. ``rs_pl_ready`` is high in
       the fourth cycle. ``ring_out_valid`` is low while the ring is in reset
       and for the two packets after the release, which are dropped.
   * - unknown values
     - ``rs_pl_ready``, ``rs_cv_ready``, ``wb_valid`` and ``ring_out_valid``
       are never unknown after the first edge in reset, nor are ``wb_block``,
       ``wb_raw`` and ``wb_last`` while ``wb_valid`` is high. Only the
       four-state simulator can fail this check.
   * - ring
     - Every packet leaves one cycle later, unchanged, except a read of
       ``ZCFG`` or ``ZSTAT``, which carries the register. A ``ZCFG`` read
       returns bits [31:16] and [3:0] of the last write and zeros elsewhere.
       A ``ZSTAT`` read has bits [31:2] at 0 and bits [1:0] known.
   * - reuse bit
     - Every ``ZSTAT`` read gives bit 1 as the reuse model predicts it,
       wherever the model gives 0 or 1.
   * - plane setups
     - No record is accepted before a setup of its ID since the last core
       reset.

A run stops at the first fault with ``BENCH FAIL`` and ``$error``. The message
gives the cycle, the screen tile and block, and the words or slots that differ.
Add ``+max_errors=N`` (and ``+verilator+error+limit+N`` in Verilator) to
collect more than one. A watchdog ends a run that has no verdict after
60,000 ns, and a run also fails when blocks are still outstanding 40,000
cycles after its traffic, when no block was checked at all, or when
``wb_valid`` rises with nothing outstanding.

Runs
----

The review IDs are those of :doc:`design_review`.

.. list-table::
   :header-rows: 1
   :widths: 18 57 25

   * - run
     - what it does
     - review findings
   * - ``+test=workload``
     - Twenty full-coverage screen tiles of six records a block, sent in
       rounds over blocks 0 to 15 so that every tile gets an even share. Two
       blocks in sixteen go raw through five planes and the others keep four.
       Ten sparse screen tiles (one record a block) follow.
     - R6, R10, R13, F6
   * - ``+test=quarter``
     - Twelve screen tiles of the same traffic with each record covering one
       quadrant of its block.
     - R13
   * - ``+test=idle``
     - Three screen tiles, 600 idle cycles, single records 150 cycles apart,
       then two more screen tiles.
     - R3, F5, R13
   * - ``+test=core_reset``
     - ``rst_n`` alone, asserted between edges in mid-traffic with the ring
       set to greater and clear 0, then while blocks are half sent with a
       ``ZCFG`` write during the reset, then with a ``ZCFG`` write as
       ``rst_n`` rises. Each time a setup and a record wait on the links for
       the first cycle after the release, and the first screen tile must run
       with the ring's values. ``ZSTAT`` is polled until busy clears.
     - R9, S1, F8, F13
   * - ``+test=ring_reset``
     - ``ring_rst_n`` alone for four ring cycles during a full workload that
       never stops. A ``ZCFG`` write in the first ring cycle after the release
       must be dropped, and the reads after it return the defaults. The
       defaults must reach a later screen tile, and a new write then works.
     - R9
   * - ``+test=backpressure``
     - ``wb_ready`` high one cycle in three, low for 600 cycles with records
       arriving, random at 30%, and one cycle in seven. Then ``wb_ready`` falls
       as the last words of a screen tile reach the writeback buffers, stays
       low for 400 cycles and the unit idles before new screen tiles.
     - R4, F4, F5
   * - ``+test=share``
     - Three screen tiles in which every block goes raw, so that each tile has
       eight beats to send. ``wb_ready`` stays low until every tile's drain
       buffer is full, then high, and the tile of each beat on ``wb_`` is
       noted. Every window of ``8*k`` beats (8 to 40) within beats 17 to 56
       must hold ``k`` beats of each tile, give or take one, as the
       specification's writeback share requires.
     - none; written for a surviving mutant (Results)
   * - ``+test=hazards``
     - The directed cases of ``tests/cases/hazards.txt`` (next section).
     - R1, R2, R5, R7, R8, S2, S3, F1, F2, F3, F7, F11, F12
   * - ``+test=carries``
     - The cases of ``tests/cases/carries.txt``: 24 screen tiles under the
       function always in which every plane's sum sits on a rounding step
       along a diagonal of its block, exactly on it or one unit below. Four
       such planes fill each block and a fifth on one sample makes it raw, so
       the stored evaluator writes every other depth, and two raw records
       along diagonals then write their own. A carry lost or gained in any
       column of either evaluator moves the depth by one on those samples.
     - R1; written for a surviving mutant (Results)
   * - ``+test=random +seed=1 +seeds=2``
     - Twelve screen tiles of one to six records a block in random order, with
       random planes (steep ones that clamp at both ends, flat ones at the
       clear value), random masks, IDs matched and set up again, random gaps
       on the links, random ``wb_ready``, and ``ZCFG`` writes of all eight
       functions, half of them without waiting for busy. This runs for seed
       1 and then for seed 2. Between the two the bench drains the unit and
       applies both resets as at power-on, and every check stays in force.
     - R1, F1, F7
   * - ``+test=rounding``
     - Planes whose sums sit on a rounding step, one unit below it or exactly
       on it, at a chosen row, column or every sample. Eight screen tiles with
       the function always, in which four such planes fill each block and a
       fifth that wins one sample makes it raw and writes every stored depth.
       Half the blocks end there. The others take eight raw records, one on
       each column or row with its step along it, which leave their own
       depths. Then four screen tiles under less or equal and four under
       greater or equal in which every record ties with the plane that it
       meets, so that an evaluator that is off by one unit changes the wins.
       In these, slot 2 is freed and taken again with the other three slots
       live, by records that reach their tile back to back. Such a record
       must not wait for a fifth-plane decision, so the tiles must step at
       99% of the step schedule's ceiling or more (100% of peak at four
       lanes, 96.97% at three and 98.46% at five).
     - R1, R2, F3
   * - ``+test=reuse``
     - The reuse check, enabled at the start. The directed cases of
       ``tests/cases/reuse.txt`` come first (next section). Then every block
       of every tile takes a plane and the same plane set up again, and one
       block after another takes its plane with one bit changed and must
       report alone. The changed bits are both ends and the middle of
       ``z0``, ``dzdx`` and ``dzdy``, and the last records of three blocks
       cover only the last sample, no sample and only the first sample.
       Next, every block fills its four slots, goes raw by a fifth plane and
       takes its first ID again after that ID is set up with one bit
       changed. The ID's slot is still live with the old coefficients, so
       only the raw form keeps the bit at 0 in all eight tiles.
       Records that must not report follow, each ending its block: an equal
       re-setup, a raw block whose first plane is set up again with other
       coefficients, a fifth plane of an ID set up again, a slot freed by
       the previous record's last step, and an ID of an ended block taken
       by another block. The check is turned off, on and off within a screen
       tile, once without waiting for busy. All eight tiles then report
       while ``ZSTAT`` is cleared in the cycle where the next report is due
       (Reuse bit reads). Each reset is applied alone, ``rst_n`` with the bit
       set and with it clear and ``ring_rst_n`` with the bit set, and two
       random screen tiles with their own re-setups end the run, with
       clears and enable changes at random.
     - P2, P3, P4, P5, P9, P10, P11
   * - ``+test=close_resets``
     - With ``ZCFG`` at function 3 and clear 0xD3E9 and the unit idle,
       ``rst_n`` is low for 4 cycles and, 30 cycles after it rises, for 3.
       ``ZCFG`` is written to function 0 and clear 0x3D97 at the ``ring_clk``
       edge nearest 11 cycles after the second rise, before the core is
       ready. From two cycles after the second fall a setup of ID 3 and
       sixteen end-of-tile records of ID 3 wait on the links.
       ``rs_cv_ready`` must stay low until 35 cycles after the reset has left
       its synchronizer, and every block must leave under function 0 with
       clear 0x3D97.
     - G9 (window), Clocks, resets and settings
   * - ``+test=reset_write_sweep``
     - Core resets of 2 to 5 cycles, each with a ``ZCFG`` write taken at the
       first, second or third ``ring_clk`` edge after ``rst_n`` falls (12
       cases), each followed by a screen tile. The window of ``rs_cv_ready``
       and the pair of the first screen tile are checked each time.
     - Clocks, resets and settings
   * - ``+test=reset_gap_sweep``
     - Two core resets with no ring traffic, the second 22 to 45 cycles after
       the first rises (24 cases), with a new ``ZCFG`` value settled before
       each. The window and the first screen tile's pair are checked.
     - Clocks, resets and settings
   * - ``+test=reset_fall``
     - A setup, a record and a beat (``wb_ready`` high) wait on the links
       while ``rst_n`` falls 20, 100, 184, 300, 500 and 700 ps before a
       ``clk`` edge. No ready or valid may be high at any edge from the fall
       until two edges after ``rst_n`` rises.
     - G9

Sign-off's run list holds at most twelve entries, so the four reset runs
follow ``+test=core_reset`` in its entry (``+then=close_resets,...``), and
each can also run alone by its name. The two random runs of earlier
releases are one run. Its seed-2 half reproduces the former run of ``+test=random +seed=2`` exactly: 770
setups, 924 records and 192 blocks (31 raw) in 607 beats, as that run gave
alone.

Directed cases
--------------

``tests/cases/hazards.txt`` holds one command per line, and ``#`` starts a
comment. The bench reads it from the project root, or from ``+case=FILE``.
``tests/cases/carries.txt`` uses the same commands and is generated by
``scripts/carry_cases.py``, which places each plane from the specification's
depth formula and checks that its sums sit on their step, stay inside 40 bits
and do not clamp. Run ``python3 scripts/carry_cases.py
tests/cases/carries.txt`` to write it again.
Each case states the outcome that it needs with ``check``, ``live`` and
``leaves``, so a case that no longer reaches its condition fails instead of
passing quietly.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - command
     - meaning
   * - ``setup ID Z0 DZDX DZDY``
     - plane setup, hexadecimal 16.16 coefficients
   * - ``flat ID DEPTH``
     - flat plane at a hexadecimal depth
   * - ``tangent ID BLOCK T BASE``
     - plane nearest around column T/10 of the block
   * - ``record ID BLOCK MASK EOT [loose]``
     - record after the latest setup of its ID, or with no wait (``loose``)
   * - ``fill ID [BLOCK]``
     - end-of-tile records with empty masks for every open block but BLOCK
   * - ``wait N``, ``ready``
     - links idle and N more cycles; links idle and both readies high
   * - ``ring VALUE [VALUE]``, ``settle``
     - one ``ZCFG`` write or two back to back; read ``ZSTAT`` until busy clears
   * - ``wbready on|off|every N|random P``
     - ``wb_ready`` pattern
   * - ``same``, ``adjacent``
     - the last setup and record were accepted in one cycle, or in adjacent
       cycles
   * - ``check BLOCK OUTCOME WINS``
     - the model's outcome of the block's last record (``matched``,
       ``allocated``, ``fifth``, ``raw``; ``none``, ``some``)
   * - ``live BLOCK N``, ``leaves BLOCK FORM``
     - live slots now; form of the block's next record
   * - ``drain``, ``note TEXT``
     - wait for every expected block; print a line

The tangent planes follow ``depth = BASE + 0.4*T*T - 8*T*u``, with ``u`` the
column from the block corner. Planes of different ``T`` are each nearest in
their own band of columns, so a case controls exactly which planes win where.

``tests/cases/reuse.txt`` holds the directed cases of the reuse check, which
``+test=reuse`` runs before its generated steps. It uses the same commands
and these as well:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - command
     - meaning
   * - ``clear``
     - ``ZSTAT`` write with bit 1 set
   * - ``zstat VALUE``
     - ``ZSTAT`` read once every ended block has left and had its 16 ring
       cycles. Bit 1 must read VALUE, and the model must give that value
       for sure
   * - ``reuse BLOCK yes|no``
     - the block's last record met a live slot of its ID with other
       coefficients, or did not
   * - ``consecutive``
     - the last two records were accepted in consecutive cycles, and the
       last setup beside the first of them
   * - ``clears on|off``
     - start or stop the clear stream of Reuse bit reads
   * - ``seen``
     - a read right after a clear has seen bit 1 since ``clears on``
   * - ``corereset VALUE``
     - ``rst_n`` alone, with a setup and a record waiting for the release.
       The ``ZSTAT`` read in the first ring cycle after the release must
       give VALUE
   * - ``ringreset ID BLOCK VALUE``
     - ``ring_rst_n`` alone. A ``ZSTAT`` read in the first ring cycle after
       it, which the node drops, a full record of ID to BLOCK in the first
       ``clk`` cycle after it, and a ``ZSTAT`` read once the node handles
       packets again, which must give VALUE
   * - ``repeat N`` ... ``end``
     - the lines in between, N times (not nested)

There is one case for each hazard that the design review lists for the check,
and each begins with a ``note`` that the run prints with its line number. The
cases are given with the faults that they catch under Reuse check faults.
Scan is not in the bench. ``scan_en`` stays at 0, so no case checks the
reuse logic in shift.

Reuse bit reads
---------------

The bench takes the time of every block's last beat and reads ``ZSTAT`` at
the first ring edge after the block's deadline, 16 ``ring_clk`` cycles
later. Between those reads it also reads ``ZSTAT`` in 40% of the ring cycles
that are otherwise free. Every read is checked against the model (Checks).
Where a generated step enables or disables the check, it waits for busy to
clear and reads ``ZCFG`` back. The writes made in mid-traffic, one in the
toggle step and those of the random screen tiles, are not read back.

A clear and a report in the same ``ring_clk`` cycle must leave the bit set.
To reach that cycle, the bench sends a ``ZSTAT`` read in every ring cycle
while tiles report the same mismatch over and over. A read that sees the
bit places the report in the cycle before it, and the bench clears the bit
in the next cycle that it can still drive. From two reports in a row it
learns the report period, 6 ring cycles in the case file and in the
generated step alike, and aims a clear at the cycle where the next report is
due. A read right after that clear that sees the bit shows a report that
survived a clear of its own cycle. A node in which the clear wins can never score such a read, so the
case file and the generated step each fail without one.

The figures of ``+test=reuse`` on the RTL (the RTL run of ``make
reuse-faults``):

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - figure
     - value
   * - ``ZSTAT`` reads that had to give 0
     - 355
   * - ``ZSTAT`` reads that had to give 1
     - 180
   * - ``ZSTAT`` reads that could give either
     - 374
   * - reads at a block's deadline
     - 130
   * - blocks that reported alone after one changed bit
     - 16 of 16
   * - reports in the cycle of a clear, case file
     - 4 of 6 placed
   * - reports in the cycle of a clear, generated step
     - 10 of 12 placed

Throughput and power windows
----------------------------

The workload's throughput is measured over a window in steady state, from the
acceptance of record 288 (the start of the fourth screen tile) to record 1632
(the end of the seventeenth):

.. math::

   \text{throughput\_pct} = \frac{100 \cdot 64 \cdot \text{records in the window}}
   {8 \cdot \text{LANES} \cdot \text{cycles in the window}}

with ``LANES`` = 4, or the count given with ``+lanes=N``. The run fails below
the specification's 95%. The window's
start and end are printed in ns as ``full_start_ns`` and ``full_end_ns`` and
give the full-load power window. ``+test=quarter`` prints ``quarter_start_ns``
and ``quarter_end_ns`` over records 288 to 960, and ``+test=idle`` prints
``idle_start_ns`` and ``idle_end_ns`` around its 600 idle cycles, which start
20 cycles after the last block has left.

The workload also prints ``sparse_tile_cycles``, the mean number of cycles per
sparse screen tile on ``wb_`` with ``wb_ready`` high, taken over six screen
tiles after two to settle.

Where the bench accepts more than one outcome
---------------------------------------------

The bench is tolerant only where the documents leave the outcome open.

* A screen tile that starts while busy is set may use the old or the new
  settings. After the bench reads busy clear, screen tiles use the new ones.
* ``ZSTAT`` must read busy in the ring cycle right after a ``ZCFG`` write, may
  read either way for the next 12 ring cycles, and must read clear after that.
  While ``rst_n`` is low, and for 12 ring cycles after, busy may stay set.
* After a ring reset the core may take the defaults from the assertion on. The
  bench requires them from 12 ring cycles after the release, since the
  documents give the request that the node raises but no time for it.
* A ring packet handled at the edge before ``ring_rst_n`` falls between edges
  may be dropped, and a transfer at the first edge after ``rst_n`` falls is
  lost.
* Blocks of a screen tile may leave in any order, and their beats may
  interleave.
* ``ZSTAT`` bit 1 may read either way while a mismatch may still be on its
  way, from the record's acceptance until 16 ``ring_clk`` cycles after the
  last beat of its block.
* A mismatch counts either way if the core's enable may be changing while it
  is pending: after a ``ZCFG`` write that changes the enable until a read
  sees busy clear, and after ``ring_rst_n`` falls with the check enabled
  until the defaults are surely in the core.
* After a ring reset, a mismatch that was pending at the assertion may or may
  not be reported, until 16 ``ring_clk`` cycles after the node handles
  packets again.
* A core reset may drop every mismatch pending at that time, or still report
  it within three ``ring_clk`` cycles.
* A mismatch accepted before a clear and reported after it may set the bit
  again.

Running the bench
-----------------

The sign-off command builds the bench in Verilator and runs all twelve
entries from ``design.json``. Coverage and mutants use the same runs. Give each
command its own output folder, because a run empties it first::

   signoff run signoff/zru.toml --only design,bench --out build/signoff_tb_bench
   signoff run signoff/zru.toml --only coverage --out build/signoff_tb_coverage
   signoff run signoff/zru.toml --only mutants --out build/signoff_tb_mutants

The tile's configuration runs the same bench through ``designs/zru_tile.json``,
with ``signoff/zru_tile.toml`` in place of ``signoff/zru.toml``. The tile is
tested where it stands, in all eight places, and its mutants are drawn in
the ``zru_tile`` module, so each one is present in every tile. Its
``[[macro]]`` entries must name the models of both RAMs, since the bench
instantiates the whole top. To run every entry in the four-state simulator,
use ``make bench-sim``, and ``make bench-lanes`` for three and five lanes. A
single run can be repeated with its plusargs, for example ``+test=random
+seed=2``.

The mutant check takes about 12 minutes at the top and 3 minutes for the
tile with four cores (``-j 4``), and the coverage check about 1.5 minutes.

Results
-------

All twelve runs pass in Verilator on the RTL of release 1.2, at both levels,
and in the four-state simulator (``make bench-sim``). Together they take
about 4.4 s of simulation (``rtl_simulation_s``), against the 40 s that
sign-off allows. The figures below come from the sign-off command's
``design``, ``bench``, ``coverage`` and ``mutants`` checks in the release
run of 1.2 (``tile-signoff-6`` and ``top-signoff-8``). The tile's RTL did
not change, and its figures equal those of releases 1.0 and 1.1. The
release run of 1.3 (``tile-signoff-8`` and ``top-signoff-10``), whose RTL
is 1.2's, gave the same figures.

.. list-table::
   :header-rows: 1

   * - run or figure
     - top (``zru``)
     - tile (``zru_tile``)
     - required
   * - bench runs
     - 12 of 12 pass
     - 12 of 12 pass
     - all
   * - ``throughput_pct``
     - 100.00
     - 100.00
     - at least 95
   * - ``sparse_tile_cycles``
     - 48.0
     - 48.0
     - 48 (writeback rate in the specification)
   * - tie records in ``+test=rounding``
     - 100.00% of peak
     - 100.00% of peak
     - at least 99% of the ceiling
   * - line coverage
     - 99.68% (630 of 632)
     - 99.40% (330 of 332)
     - at least 90%
   * - branch coverage
     - 98.26% (283 of 288)
     - 96.89% (156 of 161)
     - at least 90%
   * - mutants, all modules
     - 28 of 30
     - 30 of 30
     - 26 of 30
   * - mutants, control logic
     - 20 of 20
     - 18 of 20
     - 14 of 20

Each run prints how many beats arrived while another block was half sent.
It is about nine in ten in most runs and four in ten in the random run, so
the interleaved writeback is exercised throughout.

No code is excluded from coverage. The lines and branches that no run reaches
need an input that the bench never applies:

* The arm of the step schedule in ``zru_sequencer`` for the second step of a
  RAM word. With four lanes every step starts on a RAM word, so only three
  lanes reach it (see Lane counts).
* The arms without a load of the record queue entries, the live counts of
  ``zru_slot_update`` and the tile's ``ram_wdata`` and ``dr_data`` registers.
  Each of these registers sits behind a clock gate whose enable is the same
  condition, so the arm runs only while ``scan_en`` opens the gate, which is
  scan shift.

Mutants
~~~~~~~

Release 1.0 left five mutants alive across the two levels. Each was given a
test or an argument, and the mutant check ran again on the same draw at both
levels.

.. list-table::
   :header-rows: 1
   :widths: 32 14 54

   * - mutant
     - fate
     - test or argument
   * - carry of column 9 in the stored plane's first compressor row of tile
       3, lane 3, losing ``in1 & in2`` (top)
     - killed by ``+test=carries``
     - The sum is 1/64 of a depth unit low at x = 27 when bits 9, 7 and 4
       of ``dzdx`` are 1, 0 and 1. The carry cases put every plane's sum
       exactly on a rounding step, or one unit below it, along a diagonal
       of its block, so any carry lost or gained there changes the depth.
   * - bit 0 of the west turn count of writeback stage 1 inverted (top)
     - killed by ``+test=share``
     - The stage then always prefers the stream from the west. Its own
       tiles get no beat for 16 beats and catch up later, so one tile sent
       2 of beats 17 to 48 against the 4 of the even share.
   * - ``busy`` of ``zru_drain`` with ``|stage_valid`` stuck at 1 (tile)
     - killed by ``make bound-assertions``
     - The core gate then never closes, and no output changes, so the
       sign-off bench cannot see it and its check still counts the mutant
       as alive. The gate assertion of the own check fails in ``+test=idle``
       and ``+test=backpressure`` on a copy of the RTL with this change.
   * - ``east_valid`` of feeder 1 with ``in_block[0]`` stuck at 0 (top)
     - killed by ``make bound-assertions``
     - Records of column 1 then travel to columns 2 and 3, where only the
       payload registers load them. No output changes, so the sign-off
       check still counts the mutant as alive. The feeder assertion fails in
       ``+test=workload`` and ``+test=hazards`` on a copy of the RTL with
       this change.
   * - ``id_valid`` of one slot stuck at 1 (``zru_slot``, slot 3 of store 2
       at the top, slot 2 of store 0 in the tile)
     - argued, alive
     - Slots 1 to 3 are written only by an allocation, and every such write
       sets the valid bit, because only slot 0 takes the clear setup, which
       writes it low. Both readers of the bit, the fifth-plane flag of the
       sequencer and the match of the slot update, use it only together with
       a live count above zero. A store's live counts are set to 64, 0, 0
       and 0 when the store opens for a screen tile, and slots 1 to 3 gain
       samples only after an allocation into them. So whenever the bit is
       used it is 1 with or without the mutant, and no sequence of inputs
       changes an output. Before a slot's first allocation the bit has no
       value that the specification defines, since a free slot's ID is not
       part of the block state. The argument was made by reading the RTL. No
       proof was run, and the sign-off check's own proof did not finish in
       its time.

The sign-off bench can't see the last three, because they change no port
and the bench may not read inside the design. The mutant check therefore
still lists them as survivors, and the two that the own check kills are
counted there as alive.

Release 1.2 changed the top's link input and RAM wrappers, and the draw,
which follows each expression's text, changed with them at the top. Three
mutants came in: two in the new link input, ``coeff_on_ram[0]`` inverted as
the select of an entry's coefficients and bit 1 of the write entry pointer
inverted in its wrap, and, among the control mutants, an index-store write
condition of a tile stuck at 0. The bench kills all three (``+test=hazards`` and
``+test=idle``). The forward compare stuck at 1, a control mutant of release
1.1's link input, left the draw. The two RAM-pin mutants of the draw now
stand on the wrappers' new lines and are caught as before. The same two
survive as in release 1.1, ``id_valid`` of one slot and ``east_valid`` of
feeder 1, with the fates above. No new survivor came in.

A RAM gate's enable stuck at 1 changes only power, as the design review
noted, so the bench cannot see it. None was drawn. The RAM clock checker of
``make bound-assertions`` fails on a copy of the RTL with the read gate of
``u_raw_ram_2`` always enabled, while the bench passes it.

Release 1.4 gated the clocks of the top's transfer registers. The mutant
check with the default draw caught the five mutants drawn in the changed
modules (commit ``2e8e5cf``). As a probe, the draws of seeds 2, 3 and 4 were also run on
release 1.4's RTL (``signoff run signoff/zru.toml --only mutants --seed N``).
Two survivors of seed 4 lie in changed modules, and each now has a test
outside the bench, which is locked and may not change:

.. list-table::
   :header-rows: 1
   :widths: 32 14 54

   * - mutant
     - fate
     - test or argument
   * - ``write_slot`` of the south drain buffer of writeback stage 2
       without its reset (``rst_n`` stuck at 1 in the pointer block, top)
     - killed by ``make drain-tests``
     - The write slot keeps its value through a core reset while the read
       slot returns to 0. After a reset that finds it at 1, the next beat
       waits in slot 1 until a second beat fills slot 0 and leaves first.
       No reset of the bench finds that buffer's slot at 1. The drain tests
       reset a buffer after a block of three beats and fail on the swapped
       beats.
   * - ``repost | write_zcfg`` of the ring node stuck at 1 in ``toggle``
       (top)
     - killed by the request check of ``make bound-assertions``
     - The node raises a new request whenever the last one has been
       acknowledged, and the core captures the same settings again. Each
       capture clears the settings' validity for a few cycles, which the
       link buffer hides from the bench's figures. The request check fails
       on the first request without a cause (168 failures in
       ``+test=idle``).

The sign-off mutant check reads the bench alone, so with seed 4 it still
counts these two as survivors. The other survivors of the three draws lie in
modules that release 1.4 did not change: the tile's index store, slot
update, slot store, sequencer, record queue, drain, lanes, step registers,
compressors and top module, the raw RAM's write mask and the last
writeback stage's ``advance``. Seed 2 fell below the bar over all modules
(25 of 30). They are listed here as open, no test was written for them in
this release, and the release's own check uses the default draw.

Lane counts
~~~~~~~~~~~

``LANES`` is accepted from 3 to 5. ``make bench-lanes`` runs the whole bench
on copies of the RTL at 3 and 5 lanes, with ``+lanes`` set to match, outside
sign-off, which judges the four-lane build. The record ``runs/lanes.rst``
gives every run.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - runs
     - ``throughput_pct``
     - ceiling of the step schedule
   * - 3
     - 12 of 12 pass
     - 95.42
     - 97.0
   * - 4 (``make bench-sim``)
     - 12 of 12 pass
     - 100.00
     - 100
   * - 5
     - 12 of 12 pass
     - 97.66
     - 98.5

The first lane run failed ``+test=rounding`` at 3 and 5 lanes, because its
tie records were held to 99% of peak, which only four lanes can reach. The
bound is now taken against the ceiling of the lane count, and is unchanged
at four lanes. The sequencer's arm for the second step of a RAM word is
reached at 3 lanes and not at 5.

Own checks
----------

Sign-off does not flush the scan chains, look for unknown outputs after
reset, look inside the design, compare the power of the three workloads or
count SLVT cells, so the project's own checks do. Each one prints its progress and its figures
(``FIGURE`` lines), and exits non-zero when a target is missed or when it
cannot run. Run them all with ``make -k own-checks``, since make otherwise
stops at the first failing check. Their outputs go to ``build/checks``.

.. list-table::
   :header-rows: 1
   :widths: 16 54 30

   * - target
     - what it does
     - passes when
   * - ``scan-flush``
     - Shifts 600 bits of a pseudo-random sequence, a different one on each
       chain, through every chain of the routed tile netlist and of the
       placed top with the routed netlist in all eight tiles. The simulator
       runs in four states with ``scan_en`` at 1, both resets inactive and
       both clocks at 10 ns. Chain lengths come from the listings that the
       scan stitch writes (``scan_chains.txt`` of each level).
     - every chain gives its sequence back after exactly its listed length,
       inverted when that length is odd, and the chains of a level hold all
       of its scan flops
   * - ``x-reset``
     - Starts the RTL top and the routed tile from unknown state, asserts
       both resets before the first clock edge and holds them for 24 ``clk``
       cycles, releases ``ring_rst_n`` and then ``rst_n``, and samples the
       control outputs for 600 cycles on the falling edge of their clock. At
       the top it also samples the 20 gated RAM clocks while ``clk`` is high.
       A copy of the top with a RAM enable left without reset must fail
       (Unknown RAM clocks).
     - no control output and no RAM clock is unknown after the release, and
       the copy fails on its two RAM clocks alone
   * - ``bound-assertions``
     - Runs the bench tests on the RTL top at a 0.888 ns clock, fourteen
       runs with the random test run once for each seed, the last one ``scan_shift``, with checkers bound
       into every ``zru_tile`` and every feeder stage. A tile
       checker counts records (``rec_valid`` against ``rec_credit``), drain
       words (``dr_valid`` against ``dr_credit``) and ended blocks
       (``rec_eot`` against ``dr_last``). Once all three are home, the tile
       is idle as the specification defines it, and ``core_enable`` must be
       low from the fourth cycle after the last port activity (a record in,
       a credit out, a RAM read or write, a drain word or ``rst_n`` low). The
       quiet cycles between an end-of-tile record's credit and its block's
       first word are counted apart. A feeder checker requires every
       valid record to belong to the stage's column or a later one, and
       ``east_valid``, ``north_valid`` and ``south_valid`` to follow exactly
       the later columns and the owning tile. A RAM checker in every
       ``zru_raw_ram`` and ``zru_plane_ram`` holds each gated clock to its
       enable (RAM clock assertions). A hold checker on every register behind
       a transfer gate in ``zru_drain_buffer``, ``zru_link_in`` and
       ``zru_ring_node`` compares it with a shadow on the free clock (Gated
       register assertions). An operand checker in every
       ``zru_reuse_check`` holds the compare's operands steady (Reuse check
       operands). Seven mutated copies of the RTL are also run: a drain
       that is always busy (``+test=idle`` and ``+test=backpressure``), a
       feeder 1 that passes its own column east (``+test=workload`` and
       ``+test=hazards``), a read gate of ``u_raw_ram_2`` that is always
       enabled (``+test=idle`` and ``+test=hazards``), drain buffer tag
       gates that also open when a beat leaves and state gates without
       ``give_credit`` (both ``+test=idle`` and ``+test=backpressure``), a
       ring node that raises a request whenever it is idle
       (``+test=idle``), and a tile whose record plane loads at every read
       step (``+test=random +seed=1``).
     - every run on the RTL ends with ``BENCH PASS`` and no failed
       assertion, and every mutant run fails the assertion of its rule and
       ends with ``BENCH PASS``, except the operand copy, which may also
       fail the bench
   * - ``drain-tests``
     - Runs the reset cases of one drain buffer in a testbench of its own,
       on the RTL and on two copies whose write or read slot loses its reset
       (Drain buffer reset cases).
     - the RTL passes and each copy fails
   * - ``reuse-faults``
     - Runs ``+test=reuse`` on the RTL and on eight copies with one line of
       the reuse check changed each (Reuse check faults).
     - the RTL ends with ``BENCH PASS`` and each copy with ``BENCH FAIL``
   * - ``link-tests``
     - Runs eleven directed cases on ``zru_link_in`` and the plane RAMs in a
       testbench of their own, on the RTL and on nineteen copies with one
       fault each (Link input cases).
     - every case passes on the RTL, and each copy fails the cases listed
       for it
   * - ``power-figures``
     - Takes the standard-cell power of the routed tile over the windows of
       ``+test=workload`` (full load), ``+test=quarter`` and ``+test=idle``,
       with the SS libraries, the functional SDC and the tile's extracted
       parasitics. The same figures at TT are reported, not judged.
     - idle at most 15% and quarter coverage at most 40% of full load, with
       activity on at least 95% of the pins
   * - ``power-unit``
     - Takes the power of the whole unit over the same windows: the bench
       runs on the routed top's netlist with the routed tile's netlist in
       every tile, every net of the top and of each tile is dumped, and each
       netlist takes its own extracted parasitics. Standard cells, at SS,
       and RAMs, estimates from their typical-only views, are reported
       apart.
     - the same ratios on the standard cells of the unit, with activity on
       at least 95% of the leaf pins
   * - ``slvt-share``
     - Counts the cells of the routed tile netlist and of the placed top
       netlist with the cell report of synthesis, taps and fill aside.
     - SLVT cells at most 32% at each level
   * - ``size-report``
     - Runs the floorplan checks of both levels at the floorplan and after
       placement, and the cell report on each level's last DEF.
     - the floorplan checks pass

The control outputs of ``x-reset`` are ``rs_pl_ready``, ``rs_cv_ready``,
``wb_valid``, ``wb_raw``, ``wb_last``, ``ring_out_valid`` and
``ring_out_write`` at the top, and ``rec_credit``, ``ram_ren``, ``ram_wen``,
``dr_valid``, ``dr_raw`` and ``dr_last`` at the tile.

The gate-level runs use cell models that the open synthesis tool builds from
the Liberty functions of the kit's typical libraries. Liberty gives the clock
gates no function, so each size of ``ICG`` gets a latch model of its own.

Power activity
~~~~~~~~~~~~~~

The bench runs unchanged inside a wrapper module
(``scripts/power_activity.sv``), with every tile of the top replaced by the
routed netlist. A first run prints the window, and a second run dumps the nets
of ``dut.u_tile_0`` over that window. The two runs must print the same window
and end with ``BENCH PASS``. No RTL name is mapped to a netlist name, because
each dumped net is a net of the routed netlist. Every pin on a net takes the
net's toggle rate and duty, clock pins included, so gated and stopped clocks
count. The activity is that of a zero-delay simulation, so glitches are left
out, and a net that the simulator holds unknown toggles at no time.

Link input cases
~~~~~~~~~~~~~~~~

``make link-tests`` runs a testbench of its own (``tests/link/zru_link_tb.sv``)
around ``zru_link_in`` and the two ``zru_plane_ram`` wrappers, wired as in
``zru`` and simulated with the RAM and clock gate models of ``sim/models``.
The testbench drives the link input's ``rst_n`` directly, so it acts as the
synchronized core reset. Inputs change 0.2 ns after the rising edge and
outputs are sampled on the falling edge. Each credit comes back three cycles
after its dispatch unless a case holds it.

Every dispatch on ``rec_`` is compared with the oldest accepted record: ID,
block, mask, the plane that the case states (``{rec_dzdy, rec_dzdx,
rec_z0}``), the end-of-tile flag, and the compare function and clear value of
its screen tile. The testbench keeps the screen tile as the specification
defines it. The first record after a reset and the record after every
sixteenth end-of-tile record start one and take ``settings_func`` and
``settings_clear`` of their acceptance cycle, and a reset restarts the count.
In every cycle the testbench also requires that ``rs_cv_ready``
is high only after a cycle with the reset released and the settings valid,
that ``rs_pl_ready`` is high only after a cycle with the reset released,
that no ready, table enable or ``rec_valid`` is unknown, and that the macros
never read and write one ID in the same cycle. Each case checks that its
setups and records are accepted in the cycles that it names, so a case that
no longer reaches its condition fails.

.. list-table::
   :header-rows: 1
   :widths: 6 50 44

   * - case
     - traffic
     - required outcome
   * - a
     - A setup to ID 1 in cycle ``k`` and records to ID 1 in ``k + 1``,
       ``k + 2`` and ``k + 3``. The same for ID 3, with setups to other IDs
       accepted beside the records, so that the first stage holds another
       setup in each read cycle.
     - Every record gets the new plane.
   * - b
     - Setup A to ID 5 in ``j - 1``, setup B and a record to ID 5 in ``j``,
       and a record to ID 5 in ``j + 1``. Then a setup and a record to ID 6
       in one cycle with no setup before, and records to ID 6 one and four
       cycles later.
     - The record of ``j`` gets A and that of ``j + 1`` gets B. The record
       beside the setup to ID 6 gets the older word, the later ones the new
       plane.
   * - c
     - A core reset, then a setup and a record to ID 8 offered from the first
       cycle after the release until they are taken, and a record to ID 8
       after them. A second reset with the settings invalid until four cycles
       after the release, with a setup and a record to ID 7 offered from the
       first cycle.
     - Nothing is taken in the first cycle. Both readies rise in the second,
       so the setup and the record are taken together and the record gets
       ID 8's older word, the next one the new plane. With late settings,
       the setup is taken in the second cycle and the record exactly in the
       cycle after the settings become valid, with the new plane.
   * - d
     - A setup to ID 10, then a setup and a record to ID 9, and ``rst_n`` low
       for three cycles from the next cycle. At the reset the setup to ID 10
       is in its write cycle, the setup to ID 9 in the first stage and the
       record in its read cycle. After the release, records to IDs 9 and 10,
       and a new setup to ID 9 with one record forwarded from it and one read
       from the table.
     - The record in its read cycle is never dispatched. ID 9 keeps its
       earlier word. ID 10 holds the new setup, because its write ends at the
       edge that clears the stages. After the reset, forwarding and table
       reads work as before.
   * - e
     - 24 records in 24 cycles to all eight tiles, with credits available.
     - Every record is taken in its cycle, and dispatches follow from the
       second cycle after the first acceptance, one in every cycle.
   * - f
     - Four records use up tile 5's credits, which are held for 12 cycles. A
       fifth record to tile 5 (ID 12) waits, ID 12 is set up again, and a
       record to ID 12 for tile 6 is sent behind it.
     - Exactly four records reach tile 5 before its credits return, and
       nothing passes the waiting record. It keeps the plane read at its
       acceptance, and the record behind it gets the new plane.
   * - g
     - For ``k`` from 0 to 3, a record reads ID X from the table, and a
       setup to X is accepted ``k`` cycles before the next record to X
       (beside it for ``k = 0``), with one more record to X after that. Once
       with three idle cycles between the first record and the setup, once
       with none. No other ID is read in between, so the table's last read
       data still hold X's old word.
     - For ``k = 0`` the record beside the setup gets the old word. For
       ``k`` of 1 to 3 it gets the new plane (forwarded for ``k = 1``), and
       the record after it gets the new plane in every pass.
   * - h
     - Records to ID X in cycles ``r`` and ``r + 3``, and a setup to another
       ID Y in ``r``, ``r + 1``, ``r + 2`` or ``r + 3``, one placing a pass.
       The idle port shows Y's ID between the records. A record to Y
       follows.
     - Both records to X get X's word unchanged, also when Y's setup stands
       in the second stage in the read cycle. The record to Y gets its new
       plane.
   * - i
     - Four records to ID 60 in consecutive cycles, then records to ID 60
       after gaps of 1, 2 and 3 idle cycles in which ``rs_cv_id`` shows IDs
       61 to 63 with ``rs_cv_valid`` low, then records to IDs 61 and 62 in
       turn, back to back and after gaps with ID 63 on the idle port.
     - Every record gets the plane of its own ID, never that of the ID on
       the idle port.
   * - j
     - Four passes. A record reads ID X and is dispatched, a setup to ID Y
       is in its write cycle at the reset edge, a setup to X in the first
       stage and a record to X in its read cycle. In the reset cycle a
       third setup is taken, with a record beside it in two of the passes.
       ``rst_n`` is low for 1 cycle in two passes and for 4 in the others.
       New settings are applied before the reset and changed again after
       the first record after it. The first record after the reset goes to
       X in two passes and to Y in the others.
     - The records in their read cycle or taken in the reset cycle are never
       dispatched. X and the third ID keep their earlier words and Y holds
       its new plane. The first record after the reset starts a screen tile
       with the settings applied before the reset, and the records after it
       carry them too.
   * - k
     - Sixteen blocks, each with a record and then an end-of-tile record,
       settings changed after the third block and again after the last,
       then two more records. Then five end-of-tile records, a reset of 2
       cycles with new settings, sixteen end-of-tile records with the
       settings changed after the eleventh, and one more record.
     - The records of each screen tile carry the settings in force at its
       first record. The record after the sixteenth end starts the next
       screen tile, and after the reset the count starts again from zero.

``scripts/link_tests.py`` runs the testbench on the RTL and on nineteen copies,
each with one fault. It writes each copy under ``build/link_tests`` and
refuses a fault whose text does not occur exactly once in its file. A run
must print a line for each case with at least one check, and end with a
verdict that agrees with them. The RTL must exit 0 with every case passed,
and each copy must exit 1 with at least its listed cases failed. A missing
file, a time-out or a line that the script cannot read fails the target.

.. list-table::
   :header-rows: 1
   :widths: 24 46 12 18

   * - copy
     - fault
     - must fail
     - failed in the last run
   * - ``forward_first_stage``
     - A forwarded record stores the first stage's coefficients.
     - a, b
     - a, b
   * - ``write_gate_first_stage``
     - The write gate of each plane RAM is enabled by the first stage's
       valid, one cycle before the macro's ``wen``.
     - a
     - a, b, c, d, g, h, j, k
   * - ``forward_compare_dropped``
     - No record is forwarded.
     - a, b
     - a, b, c, d, f, g
   * - ``second_stage_reset``
     - A reset loads the second stage's valid from the first stage instead
       of clearing it.
     - d
     - d, j
   * - ``ready_without_settings``
     - ``rs_cv_ready`` ignores ``settings_valid``.
     - c
     - c to k
   * - ``read_data_not_kept``
     - An entry stores forwarded coefficients but never the read data.
     - f
     - f
   * - ``credit_under_way``
     - The dispatch decision takes a tile's credits without the dispatch
       under way.
     - f
     - f
   * - ``read_gate_on_setup``
     - The gate of the read-cycle ID and entry is enabled by an accepted
       setup instead of an accepted record.
     - g, h, i
     - a to k
   * - ``read_gate_not_forwarded``
     - The same gate is enabled only by a record that is not forwarded, so
       a forwarded record stores its plane in a stale entry.
     - g
     - a, b, c, d, f, g
   * - ``read_address_from_port``
     - The table is read at ``rs_cv_id`` of the read cycle, not at the
       registered ID.
     - i
     - d, e, f, h, i, j, k
   * - ``last_read_reused``
     - The table is not read again when a record has the ID of the last
       read, and the record takes the last read data.
     - g
     - b, g
   * - ``forward_second_stage``
     - The forward compare is made against the second stage.
     - g
     - a, b, c, d, f, g
   * - ``forward_same_cycle``
     - The forward compare is made against the setup on the port in the
       record's own cycle.
     - g
     - a, b, c, d, f, g
   * - ``forward_any_id``
     - A record is forwarded from any setup in the first stage, whatever its
       ID.
     - h
     - a, h
   * - ``write_dropped_in_reset``
     - The macros' write enable is low while ``rst_n`` is low, so the setup
       in its write cycle at the reset edge is lost.
     - j
     - d, j
   * - ``tile_gate_without_reset``
     - The gate of the screen-tile settings and end-of-tile count has no
       ``~rst_n`` in its enable.
     - j, k
     - a to k
   * - ``tile_gate_reset_at_power_up``
     - The same gate has ``~rst_n`` in its enable only until the first
       reset ends.
     - j, k
     - j, k
   * - ``end_count_kept_in_reset``
     - The end-of-tile count is cleared by the first reset only.
     - k
     - k
   * - ``tile_end_early``
     - A screen tile ends at the fifteenth end-of-tile record.
     - k
     - k

The copy without ``~rst_n`` in the tile gate never resets the settings or the
count, so they stay unknown from power-up and every case fails. The two
copies that clear at the first reset alone show that cases j and k find the
rule itself. A record taken in the reset cycle opens the tile gate at the
reset edge, so case j leaves the record port idle in that cycle in two of
its passes. Without those passes, the power-up copy passed case j.

The write gate copy reaches the first stage through the upward name
``u_link_in.setup_write``, which resolves in this testbench as in ``zru``.

RAM clock assertions
~~~~~~~~~~~~~~~~~~~~

``make bound-assertions`` binds ``tests/assertions/zru_ram_clock_check.sv``
into every ``zru_raw_ram`` and ``zru_plane_ram``. At each falling edge of
``clk`` the checker takes ``ren`` and ``wen``. They are register outputs, so
this is the value that the gate latches for the next rising edge. At the
following falling edge it requires exactly one rising edge of ``read_clk``
(``write_clk``) in between if the enable was high, and none if it was low.
Each channel is checked from its first known enable, and an unknown enable
after that fails. Each wrapper prints one line, which the script reads:

.. code-block:: text

   ASSERT ram SCOPE read_cycles N read_edges N write_cycles N write_edges N failed N

Every run must report all ten wrappers, and over the fourteen runs each of the
20 clocks must have run at least once. The mutated copy enables the read
gate of ``u_raw_ram_2`` alone in every cycle. It is made from a copy of the
wrapper with a parameter ``READ_GATE_STUCK`` and a copy of ``zru.sv`` that
sets it on that instance, so that the module keeps the name that the checker
is bound to. The macro still reads only when ``ren_in`` is high, so the bench
passes the copy, and the checker of ``u_raw_ram_2`` must fail.

Gated register assertions
~~~~~~~~~~~~~~~~~~~~~~~~~

``make bound-assertions`` binds ``tests/assertions/zru_hold_check.sv`` once
for each group of registers that a transfer gate clocks. Each checker keeps
a shadow of its group on the free clock, loaded with the enable that Clock
gating gives, and with the value that the transfer writes:

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - instance
     - registers
     - shadow loads on
   * - ``u_tag_hold_0``, ``u_tag_hold_1`` in each ``zru_drain_buffer``
     - block, form, last flag, word count and parity of slot 0 or 1
     - a drain word into that slot
   * - ``u_pointer_hold`` in each ``zru_drain_buffer``
     - write lane, word of the block, form of the block
     - any drain word, and is cleared while ``rst_n`` is low
   * - ``u_state_hold`` in each ``zru_drain_buffer``
     - slot flags, write and read slots, drain credit count, credit pulse,
       block parity
     - a drain word, a head taken, a credit given or a credit pulse, and is
       reset while ``rst_n`` is low
   * - ``u_count_hold`` in ``zru_link_in``
     - screen-tile start and end-of-tile count
     - an accepted record, and is set to a tile start with a count of zero
       while ``rst_n`` is low
   * - ``u_settings_hold`` in ``zru_link_in``
     - compare function and clear value of the screen tile
     - an accepted record or ``rst_n`` low, taking ``settings_func`` and
       ``settings_clear`` at a screen-tile start
   * - ``u_read_hold`` in ``zru_link_in``
     - read-cycle ID and buffer entry
     - an accepted record
   * - ``u_capture_hold`` in ``zru_ring_node``
     - captured function, clear value and acknowledgement
     - a capture (the node's ``capture``)

Outside shift, from the first cycle in which the shadow is known, the
register must equal it at every rising edge of ``clk``. After each cycle
with the enable low and ``scan_en`` low, the register must also be
unchanged. Shift is a legal mode in which ``scan_en`` opens every gate, so
the shadow is unknown while ``scan_en`` is 1 and nothing is compared then. A
register without reset is compared again from its next load after shift.
The run ``scan_shift`` sends two screen tiles, shifts for 300 cycles with both
clocks at 10 ns and random ``scan_in``, applies the power-on resets and sends
two more. Each checker prints one
line, which the script reads:

.. code-block:: text

   ASSERT hold SCOPE width N compared N loads N holds N failed N

Every run must report all 36 checkers, and over the fourteen runs each one must
have been compared, loaded and held at least once. The first mutated copy
opens the tag gate of each drain buffer's write slot also when a beat
leaves. The beat's last word writes the tags again, so the bench passes the
copy, and the hold checkers of the tags must fail. The second leaves
``give_credit`` out of each drain buffer's state gate (design review, K10),
so a credit given with no word or head waits for the next one. The bench
passes it, and the state checkers must fail.

Ring node requests
~~~~~~~~~~~~~~~~~~

``make bound-assertions`` also binds ``tests/assertions/zru_request_check.sv``
into the ring node. The node may raise a request only for a cause: its own
reset, a ``ZCFG`` write, or the core becoming ready. Writes that arrive
while a request is in flight share the next one. The checker counts the
causes since the last request and fails on a request with none. It prints
``ASSERT request SCOPE causes N requests N failed N``, and the fourteen runs
must raise at least one request. The mutated copy raises a request whenever
the node is idle. The core then takes the same settings again, so the bench
passes it, and the request check must fail.

Reuse check operands
~~~~~~~~~~~~~~~~~~~~

The tile's constraints give the reuse check's compare two cycles, since its
operands hold from the slot choice of a record's first compare until the
next record's. ``make bound-assertions`` binds
``tests/assertions/zru_operand_check.sv`` into every ``zru_reuse_check`` to
stand behind that exception. Whenever the compare samples, the matched
slot's select (``check_store``, ``check_slot``), the slot's coefficients and
the record plane must equal their values of the cycle before. Each checker
prints ``ASSERT operand SCOPE compares N failed N``, every run must report
all eight, and the runs together must make at least one compare.
``+test=reuse`` is among the runs.

The mutated copy (``operand_load``) loads the tile's record plane at every
read step from the tile's edge register instead of once a record, so the
plane can change between the slot choice and the compare. It is caught in
the run of ``+test=random +seed=1``. The moving plane also changes the
result, so this copy fails the bench as well, which its verdict allows.

Drain buffer reset cases
~~~~~~~~~~~~~~~~~~~~~~~~

``make drain-tests`` runs a testbench of its own
(``tests/drain/zru_drain_tb.sv``) around one ``zru_drain_buffer``. It
sends blocks' words under the eight drain credits, takes every beat that the
buffer offers and compares it with the beats that the words make: the used
lanes, block, form, last flag and word count, in order. It counts the
returned credits, which must never exceed eight and must all be home once a
block has left. The cases reset the buffer for one and for three cycles
after a compressed block, whose three beats leave both slots on the second,
and then send a compressed and a raw block, and reset it once with a beat
half written and a complete beat held back. The target runs the RTL, which
must print ``DRAIN PASS``, and two copies whose write slot or read slot
loses its reset, which must print ``DRAIN FAIL``. The copies still reset
while the slot is unknown, at power-on, so that the four-state simulator
shows the fault only where a later reset finds the slot at 1. A copy that
passes, or a mutation that does not change exactly one line, fails the
target. On the RTL it gave 257 checks and 24 beats, and both copies failed
on the fourth beat, the second of a block leaving before the first.

Reuse check faults
~~~~~~~~~~~~~~~~~~

``make reuse-faults`` runs ``+test=reuse`` on the RTL and on eight copies
of it, each with one line of the reuse check changed. The copies are written
under ``build/reuse_faults``, and a copy that does not differ from its file in
exactly one line fails the target. The RTL must end with ``BENCH PASS`` and
every copy with ``BENCH FAIL``. For each copy the target prints the last case
line or generated step before the failure, and the failing check.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - copy
     - fault
   * - ``bits64``
     - The compare takes ``z0`` and ``dzdx`` alone, 64 of the 96 bits.
   * - ``not_sticky``
     - The bit holds only in the cycle of a report.
   * - ``clear_wins``
     - A clear wins over a report in its own cycle.
   * - ``raw``
     - Records to raw blocks are checked too.
   * - ``enable_ignored``
     - The collector ignores the enable.
   * - ``free_slot``
     - A free slot of the record's ID counts as a match. Slots never written
       have unknown IDs, which the copy takes as no match, so that it fails
       on the bit and not on an unknown read.
   * - ``core_reset_clears``
     - A core reset clears the bit.
   * - ``ring_reset_keeps``
     - A ring reset leaves the bit as it is. The copy still resets the bit
       while it is unknown, at power-on.

Each case of ``tests/cases/reuse.txt`` catches these copies:

.. list-table::
   :header-rows: 1
   :widths: 12 58 30

   * - line
     - case
     - copies that fail it
   * - 29
     - Two records of one ID to one block in consecutive cycles, the second
       after the ID is set up again with bit 31 of ``dzdy`` changed.
     - ``bits64``, ``not_sticky``
   * - 43
     - The slot of the ID is freed in the previous record's last step.
     - ``free_slot``
   * - 61
     - The check is off at the start of the screen tile.
     - ``enable_ignored``
   * - 74
     - The check is turned on within the same screen tile.
     - ``not_sticky``, ``enable_ignored``
   * - 88
     - The check is turned off again.
     - ``enable_ignored``
   * - 102 to 142
     - A clear in the same ring cycle as a new report.
     - ``clear_wins``
   * - 144
     - A report after the last clear.
     - ``not_sticky``
   * - 155
     - ``rst_n`` alone, with a record and a ``ZSTAT`` read in the first cycle
       after it.
     - ``core_reset_clears``, ``not_sticky``
   * - 184
     - The core takes the enable again after its reset.
     - ``not_sticky``
   * - 192
     - ``ring_rst_n`` alone, with a record and a ``ZSTAT`` read in the first
       cycle after it.
     - ``ring_reset_keeps``, ``not_sticky``
   * - 211
     - The defaults turn the check off.
     - ``enable_ignored``, ``ring_reset_keeps``

No case catches ``raw``. The generated step of raw blocks in every tile
fails it first, and copies with the fault in one tile alone, one for each
tile and not part of the target, fail in the same step.

The check of the reuse bit has these limits:

* The clear in the cycle of a report is aimed from the report period, so it
  relies on the period staying steady while the clears run.
* Some rules the model can only call either, so no run fails if they are
  broken: reports after a ring reset of mismatches found while the core
  still had the enable set, a core reset that drops a mismatch not yet
  reported, and records compared while busy is set. Of the reports that
  reach the node after a clear, for a mismatch found before it, only the
  form in the clear's own cycle is checked.
* No one-line fault makes the enable act only from the next screen tile, so
  no copy shows that the cases would catch it.
* With the check off, the unit's behaviour as in release 1.4 is shown only
  by the eleven earlier runs, which pass unchanged. The design review's row
  P12 records a lockstep comparison with release 1.4 that was made outside
  the project.
* Sign-off's mutant check at first left one survivor in the changed
  modules, ``c_raw`` stuck at 0 in the check of ``u_tile_4`` alone, because
  the run set up a raw block's plane again in only some tiles. The run's
  step for raw blocks now does so in every tile and both of its blocks, and
  the mutant check caught all 53 mutants of the changed modules after it.
  The two survivors left (``zru_slot`` ``id_valid`` and ``u_feeder_1``'s
  ``east_valid``) are the ones listed before the change. Coverage passed on
  the changed RTL, and gate simulation on the tile's ECO netlist.

Unknown RAM clocks
~~~~~~~~~~~~~~~~~~

At the top, ``x-reset`` samples the 20 gated RAM clocks a quarter period
after each rising edge of ``clk``, because a gated clock is low while ``clk``
is low, whatever its enable. The testbench takes both resets from unknown to
low at 0.1 ns, before the first clock edge, so that the synchronizers clear
at once. With the reset still unknown at the first edge, the simulator takes
the else branch of ``if (!rst_n)``, and a register that has no reset but
idle inputs was cleared there and escaped the check.

``make x-reset-fault`` runs a copy of the top whose link input leaves
``read_ren``, the enable of both plane RAMs' read gates, without reset. It
must end with ``XRESET FAIL``, with ``u_plane_ram_0.read_clk`` and
``u_plane_ram_1.read_clk`` as the only unknown signals. Before the resets
were asserted ahead of the first edge, this copy passed.

Figures
~~~~~~~

The checks ran in the release run of 1.2 (record Releases) on the routed tile
(``build/zru_tile/final.*``) and the routed top with the tile's netlist in
every tile (``build/zru/final.*``), with the RTL top of the same checkout.

.. list-table::
   :header-rows: 1
   :widths: 30 40 15 15

   * - check
     - figure
     - target
     - result
   * - scan flush, tile
     - 20 of 20 chains of 252 or 253 flops
     - all chains
     - pass
   * - scan flush, top
     - 191 of 191 chains (160 tile chains, 30 of the top's own of 282 or 283
       flops and the ring node's of 88) on the routed netlists
     - all chains
     - pass
   * - unknown outputs, RTL top and routed tile
     - none after reset
     - none
     - pass
   * - tile power, full load
     - 7.15 mW
     -
     -
   * - tile power, quarter coverage
     - 38.6% of full load
     - at most 40%
     - pass
   * - tile power, idle
     - 4.1% of full load
     - at most 15%
     - pass
   * - unit power, standard cells
     - 65.58 mW full, 22.50 mW (34.3%) at quarter coverage, 4.84 mW (7.4%)
       idle
     - at most 40% and 15%
     - pass
   * - unit power, RAMs idle
     - 1.289 mW, their leakage
     - leakage plus 2%
     - pass
   * - unit power with the RAMs, idle
     - 6.13 of 74.07 mW (8.3%)
     - at most 15%
     - pass
   * - unit power with the RAMs, quarter coverage
     - 29.97 mW (40.5%, release 1.3)
     - 40% (target)
     - miss, listed under ``zru_unit_power_quarter``
   * - SLVT share
     - tile 8.9% (2,342 of 26,235), top 7.5% (2,040 of 27,153, release
       1.3)
     - at most 32%
     - pass
   * - tile outline
     - 102.49 x 68.31 um, 1.500:1, 58.1% at the floorplan
     - 1.5:1, 58%
     - pass
   * - top outline
     - 436.27 x 170.10 um, 2.56:1, channels of 0.180 um
     - about 2.7:1, 12 um
     - pass
   * - top-logic utilization
     - 27.1% at the floorplan, 34.5% placed
     - 53%
     - miss, listed under ``zru_floorplan_utilization``

The link cases, the RAM clock assertions and the RAM clocks of ``x-reset``
were first run on the release 1.2 RTL (commit ``bc08a64``), and the release
run gave the same figures. The link cases g to k, the gated register
assertions, the request check and the drain buffer cases were added in
release 1.4 and run on its RTL (commit ``f019013``). ``make link-tests`` took 2 s, ``make bound-assertions`` 43 s
with one make job, and
``make x-reset-top`` and ``make x-reset-fault`` under a second each.

.. list-table::
   :header-rows: 1
   :widths: 30 40 15 15

   * - check
     - figure
     - target
     - result
   * - link cases, RTL
     - 11 of 11 cases, 1,017 checks
     - all cases
     - pass
   * - link cases, fault copies
     - 19 of 19 copies fail their listed cases
     - all copies
     - pass
   * - gated register assertions, RTL
     - 36 checkers in 12 runs, 1,518,457 cycles compared, 158,773 loads and
       1,413,887 closed cycles, no failure
     - none
     - pass
   * - gated register assertions, tag gate open on a leaving beat
     - ``BENCH PASS``, 19,568 failures in ``+test=idle`` and 21,033 in
       ``+test=backpressure``, all in the tag checkers
     - caught
     - pass
   * - gated register assertions, state gate without ``give_credit``
     - ``BENCH PASS``, 3,769 failures in ``+test=idle`` and 12,344 in
       ``+test=backpressure``, all in the state checkers
     - caught
     - pass
   * - ring node requests, RTL
     - 33 requests for 40 causes in 12 runs, no failure
     - none
     - pass
   * - ring node requests, request whenever idle
     - ``BENCH PASS``, 168 failures in ``+test=idle``
     - caught
     - pass
   * - drain buffer reset cases
     - RTL 257 checks, 24 beats, no fault; both copies fail on the fourth
       beat
     - RTL passes, copies fail
     - pass
   * - RAM clock assertions, RTL
     - 10 wrappers in 12 runs, 436,738 read and 436,906 write cycles with
       47,068 and 43,896 edges, no failure
     - none
     - pass
   * - RAM clock assertions, ``u_raw_ram_2`` read gate stuck
     - ``BENCH PASS``, 2,860 failures in ``+test=idle`` and 1,429 in
       ``+test=hazards``, all in ``u_raw_ram_2``
     - caught
     - pass
   * - unknown RAM clocks, RTL top
     - none of 20 in 600 cycles after reset
     - none
     - pass
   * - unknown RAM clocks, copy without reset
     - 8 unknown samples, on the two plane RAM read clocks alone
     - caught
     - pass

Not checked: the shift is simulated without delays, so the scan flush proves
the connections and not the shift timing; shift timing is judged by
sign-off in the shift mode. The floorplan check cannot read a routed DEF
yet, so the utilization after placement is taken from each level's placed
DEF.
