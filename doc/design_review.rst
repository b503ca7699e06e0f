Design review
=============

The depth-resolve unit was reviewed before design work, first as the
architecture plan that preceded the specification and then as the
specification and interface themselves. Each review worked from the
requirements and the document under review, took concrete cases through it
step by step, recomputed its budgets and reported only faults that could be
shown with a failing case.

Rows R1 to R13 come from the review of the plan and rows S1 to S3 from a second
reading of it. The specification carries their fixes. Rows F1 to F13 come from
the review of the specification and the interface, and row F14 from a
testbench run. Release 1.2 gates the RAMs' clocks and moves the plane-table
read a cycle later. Rows R14 to R18 come from the review of that change in
the plan, and rows G1 to G9 from a review of the changed plan and
specification, held before the RTL was committed. Release 1.4 gates the
top's registers that load only on a transfer (specification, Clock gating).
Rows K1 to K9 come from a review of that change in the specification, held
before its RTL was written. Beside the cases on paper, that review ran the
drain buffer, link input and ring node of release 1.3 in lockstep with
copies gated as the text says, in a scratch simulation outside the project
(twelve seeds of 200,000 cycles with random traffic and resets of 1 to 6
cycles), and found no port that differed. Rows K10 to K14 come from a
second round, on a gate for the drain buffer's remaining free-clock
registers, held the same way before its RTL was written. It ran the drain
buffer in lockstep with a copy gated as the text says (twelve seeds of
200,000 cycles, with resets and random states loaded under ``scan_en``), and
a copy with each enable term removed in turn, each of which differed. With
this gate, rows F5 and K3 no longer describe the drain buffer, whose
pointers, credit counter and write slot now run behind it. Rows V1 and V2
come from the review of release 1.3's results and change the flow and the
checks, not the design. The fix column gives the change that the specification takes
for each. Work that changes the
architecture later is reviewed the same way and its findings are added here.

Rows P1 to P12 come from the review of the plane-ID reuse check (``ZCFG``
bit 3 and ``ZSTAT`` bit 1). That review read the changed specification,
interface and integration notes together with their RTL, after the RTL had
been written. Beside the cases on paper, it ran scratch simulations outside
the project: the changed top in lockstep with release 1.4's with the check
off, the ring node's report path alone with random resets and start states,
and directed cases on the changed top. It also ran the project's synthesis
of the changed tile and of release 1.4's, and the release's bench runs on the
changed RTL, all of which passed. The bench had no run of the check then,
so the tests named for these rows were proposals, which ``+test=reuse`` and
the cases of ``tests/cases/reuse.txt`` now carry out (:doc:`verification`).
Row P13 comes from the ECO layout of the tile, after the review.

Severity is high for wrong data, a deadlock or a missed target, medium for a
wrong figure or an outcome that was left undefined, and low for a statement
that verification could read two ways. Testbench runs are named by their
``+test`` argument and layout runs by their name in ``runs/runs.csv``.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - Record A covers the whole block and wins everywhere, but if live counts
       are settled once from its first step, the clear slot keeps 60. Record
       B then wins samples 0 to 3, A's slot drops to zero and is taken as
       free while 60 indices still point to it, and record C allocates it
       over the plane behind those samples.
     - high
     - The slot is matched or allocated once, at the first step's compare.
       Live counts move by the wins of every step, and the raw decision is
       made at the last step.
     - ``+test=hazards`` (three records to one block back to back),
       ``+test=random``
   * - R2
     - A block holds four live planes and a fifth plane covers only sample
       63, which it wins at the last step. Steps 0 to 14 were gated, so 63 of
       the drained raw samples are left over from an earlier screen tile.
     - high
     - A record that matches no slot and finds none free is flagged at
       issue. It steps with every lane on and writes all 64 depths to the
       block's raw half, and the block turns raw at the last step only if the
       record won a sample. The next record to the block waits for that
       decision.
     - ``+test=hazards`` (fifth plane covering sample 63 only)
   * - R3
     - An idle, gated tile misses a one-cycle ``rec_valid`` and its credit is
       lost for good. The gate can also close while the last end-of-tile
       record is still in the pipeline, so the block never drains, and a core
       reset during gating leaves old state.
     - high
     - The edge registers, the credit return and the gate's enable run on the
       free clock. The enable is the registered ``rec_valid``, a non-empty
       queue, any valid stage, a drain in progress or reset.
     - ``+test=idle`` (single records after long gaps), ``+test=core_reset``
   * - R4
     - With a valid/ready drain link registered at both ends, ``dr_ready``
       falls for one cycle and the tile learns it a cycle late, so a word is
       lost or taken twice.
     - medium
     - ``dr_`` is credit-based, with an eight-word buffer per tile in the
       writeback stage that covers the round trip.
     - ``+test=backpressure``
   * - R5
     - Block 0 latches LESS at cycle 116, a ring write of GREATER lands at
       cycle 250 and block 11 of the same screen tile latches GREATER at cycle
       400. Software also cannot tell when a write is in force.
     - medium
     - The link input latches the settings at each screen-tile boundary of
       the record stream and every record carries them. ``ZSTAT`` shows
       whether a write is still pending.
     - ``+test=hazards`` (ring write in mid screen tile, ``ZSTAT`` polled)
   * - R6
     - A record for block 5 reaches tile 5 with a 1-bit block select, so
       sample (8,8) is evaluated as if it stood at the origin.
     - medium
     - ``rec_`` carries the 4-bit block number.
     - ``+test=workload`` (every block checked against the reference model)
   * - R7
     - Record R (ID 9, end of tile) waits for a credit while the next screen
       tile sets ID 9 up again. R then reads the new plane.
     - medium
     - A record reads the plane table in the cycle it is accepted and carries
       its coefficients from then on.
     - ``+test=hazards`` (setup of a waiting record's ID)
   * - R8
     - A plane with ``z0`` = 65000.0 and ``dzdx`` = +40.0 has depth 65960.0 at
       the corner (24,0) of block 3. In a 16.16 field this wraps to 424, so a
       reader rebuilds the block's first row as 424 to 704 instead of the
       clamped 65535.
     - medium
     - The corner depth has 38 bits (22 integer, 16 fraction). A compressed
       block is then 536 bits, nine drain words and three beats, and the
       sparse writeback rate is stated.
     - ``+test=hazards`` (this plane in block 3)
   * - R9
     - Two ring writes leave the request toggle at 0. A ring reset then
       restores the defaults without a toggle and the core keeps the old
       values. A core reset after the same writes sees no edge either.
     - medium
     - The ring node raises a request in its first cycle after reset, and the
       core captures the ring values once its synchronizer has filled after
       its own reset, with its ports not ready meanwhile.
     - ``+test=ring_reset``, ``+test=core_reset``
   * - R10
     - Three lanes need 22 cycles for 64 samples (97.0% ceiling) and five
       need 13 (98.5%). Five lanes are held to four samples a cycle in raw
       mode, so a workload with one block in eight raw tops out near 95.7%.
     - medium
     - The specification gives the schedule and ceiling for each value of
       ``LANES``. The value is still chosen by cell count.
     - ``+test=workload`` (throughput figure)
   * - R11
     - With the tile at 94.6 x 63.1 um and a 32 um spine set by the 28 um
       macros, about 2,650 um² of top cells share about 16,900 um² of free top
       area, which is about 16% against the 53% target.
     - high
     - None meets the target. Turning the macros R90 would lower the spine,
       but FinFET macros keep their poly direction. Channels are kept to what
       routing needs and the plane table stands in a west column. The figure
       is derived, measured and listed as a miss while it stays below 53%.
     - ``top-route-16`` (26.1%), ``top-floorplan-1`` and ``top-floorplan-2``
       (27.9% and 27.4%, record Top floorplan attempts)
   * - R12
     - A tile sized at 58% before scan insertion grows by 0.073 um² for each
       of about 4,300 flops and reaches about 64%.
     - medium
     - Both levels are sized from the cell area with scan flops counted.
     - ``tile-place-1`` to ``tile-place-4`` (record Tile placement),
       ``tile-signoff-4``
   * - R13
     - About 12,800 ungated flops, index reads and leakage give about 42% of
       full-load power that does not scale with coverage, so quarter coverage
       lands near 57% and idle near 19% (estimate).
     - high
     - Clock gates are added on the top's feeders, buffers and writeback
       stages and on the tile's record and read stages for steps with no
       covered sample, and steps run row by row. The part that does not scale
       is budgeted under about 20% of full load and measured on the first
       netlist.
     - power figures of ``+test=workload``, ``+test=quarter`` and
       ``+test=idle`` on the routed tile (``make power-figures``) and on the
       routed unit of ``top-signoff-5`` (``make power-unit``, record Unit
       power on the routed top)
   * - S1
     - After a core reset alone, the first screen tile could run with the
       core's reset settings instead of the ring's. An unqualified capture
       that overlapped a ring write could also latch some bits of the old
       value and some of the new.
     - medium
     - ``rs_cv_ready`` stays low after a core reset until the settings have
       been captured and the synchronized request has been steady for three
       cycles after the last capture. A change of the request recaptures.
     - ``+test=core_reset`` (ring write during the release, record in the
       first cycle after)
   * - S2
     - A block has three live planes and a free slot. Record D of a new plane
       wins nothing and record E of another new plane wins ten samples. Back
       to back, E was flagged because D counted as a possible allocation, and
       the block went raw. Spaced apart it stayed compressed, so the output
       form depended on link timing.
     - medium
     - The flag is checked again at the flagged record's first compare, when
       the state is settled, and a match or a free slot cancels it.
     - ``+test=hazards`` (D and E back to back and spaced, same output)
   * - S3
     - A setup and a record for one plane ID in the same cycle relied on the
       plane-table macros' undefined behaviour for a read during a write.
     - medium
     - Setups are registered and written one cycle later. A record accepted
       in that write cycle with the same ID skips the macro read and takes
       the registered setup.
     - ``+test=hazards`` (setup and record of one ID in the same and in the
       next cycle)
   * - F1
     - Tile 3 holds four full records for block 3 when screen tile N ends,
       and tile 0 finishes block 0 of screen tile N+1 while block 3 of N is
       still in tile 3's queue. The only screen-tile rule sits in the output
       stage, so block 0's beats pass the column merges and wait at the east
       end in the single stream that block 3 needs. The writeback deadlocks.
     - high
     - Each drain buffer keeps a bit per block that has left in the current
       screen tile and holds a block whose bit is set. The output stage
       counts sixteen blocks and sends a pulse west, one register per column,
       that clears the bits.
     - ``+test=hazards`` (one tile loaded at the end of a screen tile),
       ``+test=random``
   * - F2
     - Tile 0 queues a flagged record for block 0, block 0's end-of-tile
       record of screen tile N and block 8's end-of-tile record of N+1. Block
       0's record waits for the fifth-plane decision, block 8's is not held
       and ends first, and the drain follows completion order. Block 8 of N+1
       then stands ahead of block 0 of N in one buffer, so the order is
       broken or, with the hold of F1, the stream deadlocks.
     - high
     - The drain sends a tile's blocks in the order in which their
       end-of-tile records reached the tile.
     - ``+test=hazards`` (this sequence)
   * - F3
     - The case of R2 again. The record and read stages close on steps with no
       covered sample and uncovered samples are isolated at the evaluator
       inputs, with no exception for a flagged record. Samples 0 to 62 are
       written to the raw RAM from stale operands.
     - high
     - On every step of a flagged record the index and slots are read and the
       stored plane is evaluated at all four samples. Gating and isolation
       then apply only to the incoming plane's evaluator.
     - ``+test=hazards`` (fifth plane covering sample 63 only, raw samples
       checked)
   * - F4
     - ``wb_ready`` is held low while a tile sends the last eight words before
       an idle period. The drain ends, the queue is empty and no stage is
       valid, so the whole-tile gate closes. When ``wb_ready`` rises, eight
       ``dr_credit`` pulses reach a counter with no clock, and the tile never
       drains again.
     - high
     - The drain's credit counter runs on the free clock.
     - ``+test=backpressure`` (``wb_ready`` low at the end of traffic, then
       idle and a new screen tile)
   * - F5
     - A single record passes feeder stage 0 and none follows. The stage's
       gate opens only on an incoming valid, so its valid bit stays set and
       tile 0 takes the record again on every cycle. A drain buffer likewise
       misses a cycle in which a beat leaves and no word arrives.
     - medium
     - Valid bits, buffer pointers and credit counters at the top run on the
       free clock. Only the payload registers are gated by the valid that
       loads them.
     - ``+test=idle`` (single records with gaps), ``+test=backpressure``
   * - F6
     - In a sparse screen tile each tile drains one 64-bit word a cycle into
       an eight-word buffer. Since a block's beats stay together, the third
       beat of a compressed block waits for a returned credit and its ninth
       word, and the stream carries a block about every six cycles. The
       screen tile takes about 96 cycles on ``wb_`` instead of the 48 stated,
       against 32 cycles of tile work.
     - medium
     - Beats of different blocks of one screen tile may interleave on
       ``wb_``. Each beat names its block, a block's beats stay in order, and
       ``wb_valid`` may drop between them.
     - ``+test=workload`` (sparse screen tiles, ``FIGURE sparse_tile_cycles``
       48.0)
   * - F7
     - A screen tile crossed by 200 small triangles needs 200 plane setups.
       With 7-bit IDs and no setup again within a screen tile once a record
       has named the ID, the rasterizer has no legal way to send the 129th
       plane.
     - medium
     - The rule is stated per block. An ID may be set up again if no record
       of the new setup goes to a block that a record of the old one named in
       the same screen tile. Slots are per block, so the hardware is
       unchanged.
     - ``+test=hazards`` (ID set up again for another block),
       ``+test=random``
   * - F8
     - After one earlier write the request level is 1. With ``rst_n`` low,
       software writes ``ZCFG``, the request returns to 0 and busy is set.
       The core leaves reset, sees no change and captures unconditionally,
       which sends no acknowledgement, so busy stays 1 with the value in
       force.
     - medium
     - The acknowledgement returns the request level of the core's last
       capture, including the capture after a core reset. Busy reads 1 from
       a write until the core has captured the current request level, and it
       may read 1 while the core is in reset.
     - ``+test=core_reset`` (``ZCFG`` written while ``rst_n`` is low,
       ``ZSTAT`` polled after)
   * - F9
     - At power-on both resets are low and ``clk`` runs, but ``ring_clk``
       starts only after ``rst_n`` rises. The ring flops reset synchronously
       and have seen no edge, so the core's first capture takes unknown
       values and the first screen tiles run with an arbitrary compare
       function.
     - medium
     - The specification states the power-on order. Both clocks run while
       the resets are low, and ``ring_clk`` runs for at least two cycles with
       ``ring_rst_n`` low before ``rst_n`` rises.
     - open: a four-state reset simulation that starts ``ring_clk`` after
       ``rst_n`` rises
   * - F10
     - The storage placed at the top counts about 6,800 flops (4,096 in drain
       buffers, 1,310 in beat registers, 768 in feeders, 584 in the link
       input) against 7,200 places in 24 chains of 300. A skid beat per
       writeback stage, which keeps ``wb_ready`` off a path through four
       columns, adds about 1,300 and overflows a port count that is already
       fixed.
     - medium
     - ``CORE_CHAINS`` is set from the flop count of the first top netlist
       with at least 10% spare (30 chains for 8,100 flops) before the port
       list is frozen.
     - ``top-signoff-5`` (30 chains of 271 or 272 flops and the ring node's
       88, ``make scan-flush`` in the release run)
   * - F11
     - An end-of-tile record is a fifth plane that wins sample 63 only. Its
       form is decided at its last compare, three cycles after its last step
       issues. A drain started when the last step issues sends three
       compressed beats for a block that has just turned raw.
     - low
     - The bank passes to the drain after the end-of-tile record's last
       compare.
     - ``+test=hazards`` (fifth plane as an end-of-tile record)
   * - F12
     - The core captures a ``ZCFG`` write about three ``clk`` cycles after it,
       but busy clears about three ``ring_clk`` cycles (17 ``clk`` cycles)
       after the write. A screen tile that
       starts in between already uses the new value, while the interface says
       that new values apply from the next screen tile after busy clears.
     - low
     - A screen tile that starts while busy is set uses either pair, never a
       mix. One that starts after busy clears uses the new pair.
     - ``+test=hazards`` (screen tile started while busy is set)
   * - F13
     - The interface's reset section releases ``rs_cv_ready`` two cycles after
       ``rst_n`` rises, while the specification holds it until the settings
       are valid. It also leaves open the first edge after ``rst_n`` falls,
       where the registered ready is still high and a record is transferred
       and then dropped by the reset.
     - low
     - The interface gives one release rule for each ready. Row G9 holds the
       mend for the first edge after ``rst_n`` falls.
     - ``+test=core_reset`` (``rst_n`` falling mid-cycle with valid held)
   * - F14
     - A ``ZCFG`` write reaches the ring node while the core is in reset. The
       node holds it until the previous request is acknowledged, the core
       takes the older offered pair after its reset, declares the settings
       valid, and opens its first screen tile with compare function 6 and
       clear value 0x2000 instead of the ring's new pair. Found by the
       testbench, not by reading.
     - high
     - The node raises a request each time the core's ready rises, the core
       declares its settings valid only after a capture that a request change
       caused, and the core's ready is held low for 16 ``clk`` cycles after a
       reset so that a short reset is seen in ``ring_clk``.
     - ``+test=core_reset`` (write as ``rst_n`` rises)
   * - R14
     - The RAM gates' test enable on ``scan_en`` misses setup in ``func``.
       ``scan_en`` reaches an outer tile's clock pin with 5.0 ps to spare, and
       a gate on the column's tap is clocked 39 ps earlier and takes
       ``scan_en`` one buffer later, so it needs 62 to 78 ps of setup at SS:
       about -40 to -60 ps at RAMs 0, 3, 4 and 7.
     - high
     - The RAM gates clock no scan flop, so their test enable is tied low. In
       ``shift`` the RAM clocks follow their enables.
     - sign-off timing of the top (``top-signoff-8``; ``top-signoff-10`` at release 1.3), x-reset (no unknown
       RAM clock after reset)
   * - R15
     - Plane-RAM gates on the west column's leaf miss hold at FF. The leaf
       arrives at 258 to 260 ps, behind the link-input registers that now
       drive the read pins, and the gate adds 35 to 85 ps, so the 16 read
       pins miss their 50 ps of hold by 65 to 125 ps.
     - medium
     - Both plane-RAM gates of each RAM hang on column 0's tap, ahead of the
       link-input registers. The registered read address needs no late
       clock.
     - sign-off hold at FF of the top (``top-signoff-8``; ``top-signoff-10`` at release 1.3), RAM-pin hold
       derivation in :doc:`floorplan`
   * - R16
     - Write gate and forward taken from the first setup stage. (a) A setup
       accepted in ``k`` opens the gate for edge ``k + 1``, when the write
       enable is still 0, and closes it at ``k + 2``, so the setup is never
       written. (b) Setup A of ID X in ``j - 1``, setup B and record R of X in
       ``j``: forwarding the first stage gives R plane B.
     - medium
     - The write gate and the write enable are the second stage's valid. The
       forward takes the second stage's data, never the first.
     - ``make link-tests`` (cases setup-then-records and same-cycle, with
       their fault copies), ``make bound-assertions`` (RAM gate checker)
   * - R17
     - A minimum-size clock gate cannot drive a RAM clock pin. ``ICGx1`` into
       25 fF and its wire at SS has about 200 ps of delay and 400 ps of
       transition, over the cells' 320 ps and the RAM view's 227 ps limits.
     - low
     - The layout swaps each RAM gate for ``ICGx8DC_ASAP7_75t_L`` beside its
       RAM's clock pin, and the hold at the RAM pins is derived with its
       delay.
     - sign-off clocks and electrical checks of the top (``top-signoff-8``; ``top-signoff-10`` at release 1.3)
   * - R18
     - The whole unit's quarter-coverage target is at risk. Plane reads follow
       the record rate (about 0.5 a cycle, 3.0 mW), not the coverage.
     - risk
     - The target stands. If it misses, the power record gives the
       arithmetic and the figure is listed.
     - ``make power-unit`` (record Unit power)
   * - G1
     - The forwarded word has no register. Setup of ID 5 in ``k - 1``, setup
       of ID 9 in ``k``, record of ID 5 in ``k``. In ``k + 2``, when the
       record takes its data, the second stage holds ID 9's word and the
       macros were not read, so a forward applied there gives plane 9.
     - medium
     - The forwarded word is stored in the record's buffer entry at the end
       of the read cycle, and the specification says so.
     - ``make link-tests`` (case a, with setups to other IDs accepted beside
       the records)
   * - G2
     - The same quarter-coverage risk as R18, recomputed. With the standard
       cells at 40% of full load, the unit meets 40% only if the raw RAM
       clocks run at about 36% duty at full load.
     - risk
     - As R18. The power record gives the raw RAM and plane-table duty of
       each window.
     - ``make power-unit`` (record Unit power)
   * - G3
     - The credit rule does not say when a credit is taken. If the decision
       for the next cycle ignored a dispatch under way, a tile with one credit
       left would get two records and its four-entry queue a fifth.
     - risk
     - The specification states that the decision counts a dispatch under
       way. The RTL takes the credit in the dispatch cycle and subtracts it
       in the decision, as in release 1.1.
     - ``+test=backpressure``, ``+test=workload`` (credits exhausted)
   * - G4
     - Hold and setup at the RAM pins cannot be derived from the plan, which
       gives neither the gate's delay nor the insertion to the registers that
       drive the pins.
     - risk
     - :doc:`floorplan` derives the hold at the RAM pins at FF with the
       gate's delay from the routed top.
     - sign-off hold at FF of the top (``top-signoff-8``; ``top-signoff-10`` at release 1.3)
   * - G5
     - The RAMs' clock and leakage total is 61.8 mW by the view's energy, not
       61.9 mW.
     - low
     - None. 61.9 mW is the timer's figure for the RAMs in the record Unit
       power, which adds the pins' own switching to the clock energy.
     - record Unit power
   * - G6
     - "A write in flight when ``rst_n`` falls is lost" is wrong for a write
       whose enable is high at the edge where the reset acts. The gate has
       latched it, so the RAM is written.
     - low
     - The specification says that such a write completes, and that a setup
       still in the first stage is lost.
     - ``make link-tests`` (reset case)
   * - G7
     - The plan's gate count and the documents' test-enable rule disagree:
       "both plane-RAM gates" reads as two gates, and the integration notes
       say every clock gate takes ``scan_en``.
     - low
     - Twenty gates, one for each clock pin of each RAM. The documents say
       that only the gates of scan flops take ``scan_en``.
     - ``make bound-assertions`` (one checker for each of the 20 gates)
   * - G8
     - The raw RAM's write pin is not named. The tile's port gives four write
       enables as well as ``ram_wen``.
     - low
     - ``ram_wen`` drives the RAM's ``wen_in`` and the gate. The four
       ``ram_wmask`` bits are a mask under it.
     - ``make bound-assertions`` (RAM gate checker)
   * - G9
     - A registered ready accepts a transfer at the first edge after
       ``rst_n`` falls, while the core is in reset, which the requirements
       do not allow. It predates release 1.2 (row F13).
     - low
     - The core reset synchronizer's output gates ``rs_pl_ready``,
       ``rs_cv_ready`` and ``wb_valid``, and the constraints bound the path
       from ``rst_n`` through its clear to the three ports to 444 ps.
     - ``+test=reset_fall`` (``rst_n`` falling 20 to 700 ps before an edge
       with a setup, a record and a beat held); link test case j
   * - K1
     - The text did not name the link input's screen-tile start flag, which
       is reset to 1 and loads only on an accepted record. Gated on the
       accepted record alone, it keeps its value through a reset in which no
       record is accepted. With the end-of-tile count at 5 and ``rst_n`` low
       for three cycles, the start flag stays 0 and the count 5, so the
       first record after the reset takes the old screen tile's settings and
       the next screen tile ends after 11 end-of-tile records.
     - high
     - The specification names the start flag with the end-of-tile count,
       behind one gate enabled by an accepted record or reset.
     - ``make link-tests`` (reset with the count part way, then sixteen
       end-of-tile records), fault copy without ``~rst_n`` in the gate
   * - K2
     - With the settings behind the gate of the start flag and count, an
       enable of "an accepted record or reset" would also load them at every
       reset edge, which release 1.3 does not. No port differs, since the
       start flag is set at the first reset edge and the first record reloads
       them, but the registers no longer match release 1.3.
     - low
     - The settings stay behind that gate and load on an accepted record
       alone, as in release 1.3.
     - ``make bound-assertions`` (shadow of every gated register)
   * - K3
     - The drain buffer's write slot and the link input's write entry change
       only on a transfer but were in neither list, so the text could be
       read two ways.
     - low
     - The specification says that both stay on the free clock.
     - review of the text
   * - K4
     - The free-clock sentence followed the whole list and so read as a rule
       for the tile too, whose valid bits run behind the core gate. It also
       left a dozen of the top's registers undescribed, and "parity bits"
       could take in a beat tag that the same paragraph gates.
     - low
     - The sentence covers the top alone and states the free clock as the
       default for every register not named.
     - review of the text
   * - K5
     - No fault in the drain buffer. The tag gate's enable is exactly the
       condition of release 1.3's load, and the word gate's is the union of
       its reset and load branches. Worked: ``rst_n`` low for one to six
       cycles with words in flight and words arriving in reset, the first
       cycle after reset with no word, a word into slot 0 as slot 1's head
       is taken, and a beat that closes as a head is taken.
     - none
     - None.
     - the bench's runs, ``make bound-assertions`` (fault copy with the
       word gate's ``~rst_n`` removed)
   * - K6
     - No fault in the read-cycle ID and entry. Both are used only in the
       cycle after an accepted record, under the read enable or the forward
       flag, and then hold that record's ID and entry. Only the RAMs'
       ``raddr`` pins change behaviour: they hold the last accepted ID, and
       are unknown from power-up to the first record, always with the read
       enable low. Worked: records back to back, after gaps, a setup and a
       record to one ID in neighbouring cycles and in one cycle, and a record
       accepted in the first reset cycle.
     - none
     - None.
     - ``make link-tests`` (records after gaps with the ID changing while
       no record is offered; setups k = 0 to 3 cycles before a record)
   * - K7
     - No fault in the ring node or at power-up. The capture gate's enable is
       release 1.3's load condition. Worked: ``ring_rst_n`` before, after
       and with ``rst_n``, a ring reset alone, and a capture in the first
       reset cycle. Every new enable is known from the first reset edge.
     - none
     - None. The ring node takes ``scan_en`` for its gate's test enable.
     - ``make x-reset-top``, ``+test=ring_reset``
   * - K8
     - No fault in scan. In shift every new gate is open through its test
       enable. The ring node's gated registers are ``clk`` flops on the
       top's chains. In capture a gated flop whose enable is low holds its
       value, as the hold multiplexer of release 1.3 did. The read-cycle ID
       and entry now capture only with a record accepted, which changes the
       test patterns and not the function.
     - none
     - None.
     - ``make scan-flush`` on the routed top
   * - K9
     - No fault in the end-of-tile count across a reset once K1 is fixed.
       A record accepted in the first reset cycle finds the gate open, and
       the reset branch wins as in release 1.3.
     - none
     - None.
     - ``make link-tests`` (the reset case of K1)
   * - K10
     - "A credit given or under way on ``dr_credit``" could be read as two
       states of the credit pulse, which leaves ``give_credit`` out of the
       enable. With eight words of a raw block in both slots and the tile's
       credits used up, slot 0's head is taken with no word arriving. In the
       next cycle ``give_credit`` is 1 with no word, no head taken and
       ``dr_credit`` low, so the gate stays shut, and the buffer returns no
       credit until the next head is taken, eight cycles later. The bench
       passes such a copy.
     - low
     - The specification names the five terms apart: a drain word, a head
       taken, ``give_credit``, ``dr_credit`` and reset.
     - ``make bound-assertions`` (shadow of the group), fault copy without
       ``give_credit`` in the enable
   * - K11
     - The list's lead-in said "registers that load only on a transfer", but
       the credit count and pulse also change in a cycle in which nothing
       crosses a port, as in K10.
     - low
     - The lead-in reads "change only on a transfer or a credit".
     - review of the text
   * - K12
     - Rows F5 and K3 say that the drain buffer's pointers, credit counter
       and write slot stay on the free clock, which this change reverses.
       F5's own case, a beat leaving with no word arriving, now rests on
       the ``head_take`` term.
     - low
     - The introduction above says that F5 and K3 no longer describe the
       drain buffer.
     - ``make bound-assertions`` (shadow of the group)
   * - K13
     - No fault in function, reset, power-up or scan. Whenever the enable is
       low, every register of the group keeps its value in every state,
       including states that only a scan load reaches. Idle from reset,
       ``give_credit`` is 0, since 12 lanes are needed against 8 free, so the
       enable is low from the first cycle after reset. At power-up it is 1 at
       the first edge through ``~rst_n``.
     - none
     - None.
     - the bench's runs, ``make x-reset-top``, ``make bound-assertions``
   * - K14
     - No deadlock. ``give_credit`` depends only on registers that change at
       an edge of this gate or of the word gate, with the enable high at
       each, and ``head_take`` only on registers outside this gate or held.
       The risk is timing: ``head_take`` now runs through the stage's grant
       and push to the enables of both buffers' gates, and ``give_credit``
       through an adder and a compare, to a clock gate's enable, which must
       arrive earlier than a flop's data.
     - risk
     - None in the RTL. The layout must meet setup at these enables at SS.
     - sign-off setup at SS of the top
   * - V1
     - The flow read the top's output ports 56 ps under sign-off's setup
       slack at SS and 28 ps under its hold at FF, and repaired ends that
       sign-off passed. Both read the same constraints, but the layout tool
       takes a budget's reference register at its early arrival for setup
       and its late one for hold, less a credit for the clock path that it
       shares with the launching register, and sign-off's timer the other
       way round with no credit.
     - medium
     - The flow sets each output budget that names a reference register
       against the clock's edge, less that register's late arrival for
       setup and its early one for hold at the corner read, as sign-off
       counts it. The constraints are unchanged.
     - ``make flow-vs-signoff`` (record Top area recovery, Output ports,
       flow against sign-off)
   * - V2
     - Flat timing read hold at FF 2.7 ps under the top's hold with the
       tiles' views. The hand-off constraints, which flat timing reads,
       named one reference register for each clock, chosen at SS, which is
       clocked 3.2 ps before the register that sign-off picks at FF. The
       tiles' views agree with flat timing within 1 ps at every pin.
     - medium
     - The hand-off constraints are written once for each mode and corner,
       each resolved with that corner's libraries, and flat timing reads
       each corner's file.
     - ``make flat-timing``, ``make -k check-views`` (record Releases, Flat
       worst ends of release 1.3)
   * - P1
     - The change adds three crossings that the top's sign-off configuration
       does not list: the report request into ``ring_clk``
       (``u_ring_node.report_request``), its acknowledgement back into
       ``clk`` (``u_ring_node.report_ack``) and the offered enable, which the
       core captures with the compare function and clear value
       (``u_ring_node.offer_enable``). The crossings check of the first top
       sign-off run finds them unlisted and fails.
     - medium
     - Add a ``synchroniser`` entry for ``u_ring_node.report_request`` and
       ``u_ring_node.report_ack`` (four-phase reuse report into ``ring_clk``
       and its acknowledgement back into ``clk``) and a ``qualified`` entry
       for ``u_ring_node.offer_enable`` with the reason of the offered pair's
       entry. Both synchronizers are plain two-stage chains, and the 888 ps
       bound between the clocks in both modes already covers all three.
     - sign-off crossings check of the top
   * - P2
     - The interface states outcomes without the live-slot condition. Record
       A (ID 10, flat at 0xFFFF) allocates slot 1 of block 1 and wins no
       sample against the clear value 0xFFFF, ID 10 is set up again at
       0x4000, and record B of ID 10 to block 1 is accepted in the next
       cycle. Slot 1 is free at B's first compare, so B allocates it and the
       bit stays 0, as a scratch run showed, while the interface's row for
       two records in consecutive cycles says that B sets it. The ``ZSTAT``
       field reads as if the setup again set the bit, but a setup again with
       no later record of the ID to that block sets nothing.
     - low
     - The row says that B sets the bit only if A's slot is still live at
       B's first compare (A matched it, or allocated it and won a sample),
       and that B otherwise allocates and sets nothing. The field says that
       a record found a live slot of its ID with other coefficients.
     - ``+test=reuse`` (A winning a sample and A winning none, each followed
       by B after a setup again)
   * - P3
     - The interface counts a record whose first compare falls before a
       ``ZCFG`` write under the old enable. The flag reaches the top's report
       logic four cycles after the first compare, and the core captures the
       new enable two to three ``clk`` cycles after the ring edge that takes
       the write, so a record compared in the two cycles before that edge
       can be counted under the new value. In a scratch run that cleared the
       enable, a record whose first-compare cycle ended 0.84 ns before that
       edge had its mismatch dropped.
     - low
     - The interface takes the specification's rule and gives its times. A
       record compared at least three ``clk`` cycles before the edge that
       takes the write is counted under the old value, one compared after
       busy clears under the new value, and one in between under either.
     - ``+test=reuse`` (enable written at offsets of -4 to +4 cycles from a
       record's first compare)
   * - P4
     - Neither text bounds in time which mismatches a reset loses, and the
       interface's two sentences on a ring reset can be read against each
       other. In scratch runs of the ring node with random resets,
       mismatches that reached the report logic from 40 ns before
       ``ring_rst_n`` fell until 2.5 ns after it were lost, although the
       interface says that mismatches the core finds before the defaults
       reach it are reported after the reset. A mismatch that waits for a
       previous round can still be crossing 13 ``ring_clk`` cycles after it
       reached the report logic (P11). A report raised just before ``rst_n``
       fell still set the bit 10 ns later, while the interface says that a
       core reset drops a mismatch not yet reported. The specification also
       calls the report's acknowledgement the ring node's acknowledgement,
       beside the settings' acknowledgement, which has no reset.
     - low
     - The specification gives the windows. A mismatch whose flag reaches
       the report logic from 16 ``ring_clk`` cycles before ``ring_rst_n``
       falls until two ``ring_clk`` cycles after it may be lost, and later
       ones found while the core's enable is set are reported once the node
       has left its reset. One that reaches it within 16 ``ring_clk`` cycles
       before ``rst_n`` falls may or may not be reported. The report's
       acknowledgement gets a name of its own.
     - ``+test=reuse`` (mismatches before, during and after each reset, a
       record and a ``ZSTAT`` read in the first cycle after each)
   * - P5
     - A record with an empty mask counts too. ID 11 named block 2 (slot 1
       at 0x8000) and was set up again at 0x3000 for block 5, and block 2's
       end-of-tile record then carried ID 11 with an empty mask. In a
       scratch run it matched slot 1 and set the bit, though no sample of
       block 2 changed. Neither text says whether such a record counts, so a
       driver that gives its empty end-of-tile records a reused ID gets
       reports with no wrong depth behind them.
     - low
     - The specification says that a record counts whatever its mask, so
       an end-of-tile record with an empty mask must carry an ID that its
       block has not met under another setup. The RTL is unchanged.
     - ``+test=reuse`` (empty end-of-tile record with a reused ID)
   * - P6
     - Nothing says that both resets must follow a scan test. With ``rst_n``
       pulsed alone after shift, the ring node keeps the shifted values of
       ``ZCFG`` and ``ZSTAT``, so bit 1 can read 1 with no mismatch, and a
       shifted 1 in ``ZCFG`` bit 3 reaches the core with the request that
       the node raises when the core becomes ready, so the check runs for
       software that never set it. The compare function and clear value had
       the same gap, but the new bits turn it into a report that software
       takes for a driver fault. In shift the new flops shift like any
       others, and in capture the two new synchronizers can take a changing
       input, which does no harm once both resets have acted.
     - low
     - The integration notes' Scan section says to apply both resets in the
       power-on order after a scan test.
     - review of the text
   * - P7
     - The check costs about 5% of the tile. The project's synthesis of the
       changed tile, run outside the project, gives 23,622 cells, 5,058
       flops and 3,736.3 um², against 22,499 cells, 5,049 flops and
       3,596.2 um² for release 1.4, most of the difference in choosing the
       matched slot's 96 coefficient bits from the tile's 16 slots. Scaled
       the same way, the placed tile holds about 27,100 cells against the
       planned 26,000, and a new floorplan at 58% would need a die of about
       7,300 um² against the goal of 7,050 um². The worst path at synthesis
       stays in the drain (-13.7 ps before repair, -11.4 ps for release
       1.4).
     - risk
     - None in the RTL for function. The specification gives the tile's
       size with the check, and either the layout is redone with the planned
       cell count and die goal raised for a stated reason, or the outline is
       kept and the higher utilization is stated.
     - the tile's next synthesis and layout runs (record Tile placement)
   * - P8
     - With the check disabled the tiles still run it, because the enable
       drops flags only at the top. Every record's first compare loads
       ``check_store`` and ``check_slot``, the slot choice and the 96-bit
       compare evaluate once a record, and ``check`` pulses for every record
       that case 1 gives a slot. The clock tree gains 21 flops on the free
       ``clk`` (one output flop in each tile, the top's nine collector
       registers, the report request, the held mismatch and two
       acknowledgement synchronizer stages), eight on ``ring_clk``, and eight
       on each tile's core clock. With legal traffic the flag path beyond
       ``mismatch`` stays still. The leakage of the 1,123 added cells of each tile adds to the
       part of full-load power that does not scale with coverage, and
       release 1.4's quarter-coverage figure (40.3% against 40%) was taken
       without them.
     - risk
     - The check's registers, the tile's flag among them, run behind a clock
       gate of their own that opens from a record's first compare until its
       flag has gone, so that at the top only the collector's nine
       registers (P14), the report handshake and its synchronizers stay on
       the free clocks. Measured after the ECO (``make power-delta``): the
       gated registers draw 3.4 uW a tile and the compare's 1,055 cells 18.7
       uW, but the compare taps 1,819 nets of the slot store and the record,
       whose capacitance grows from 1.8 to 7.6 pF, and the new wires raise
       the clock nets beside them from 2.51 to 2.89 pF. A tile draws 129.3
       uW more at full load at TT, so the unit's cells missed release 1.4's
       full-load figure by about 1 mW at TT whether the check is on or off.
       At SS a tile's cells take 42.3% at quarter coverage, a miss listed in
       ``signoff/pending``. Keeping the taps still
       while the check is off needs the enable in each tile and a gate beside
       every tapped register, which the tile's one new output pin does not
       allow; this stays open.
     - ``make power-figures``, ``make power-unit``, ``make power-delta``
       (record Unit power)
   * - P9
     - No fault in the tile's compare. Worked: two records of one ID to one
       block with a setup again in the first one's cycle (only the second
       sets the bit), a first record that wins no sample, a slot freed by the
       last step of the record before, a record flagged at issue that finds
       its ID's slot at its first compare (it is not a fifth plane, so it
       sets the bit), a fifth plane and raw blocks (no compare). The compare
       takes the ID match and live counts that the slot choice uses. A
       record takes at least 13 steps, so ``e1_record_*`` holds it for at
       least ten cycles after the compare, and no slot of its store can be
       written between its first compare and the compare, since only its own
       allocation or a fresh store's setup writes one. The flag is a
       one-cycle pulse because the core clock runs through the record's
       third step. The scratch runs of these cases on the top agreed.
     - none
     - None.
     - ``+test=reuse`` (these cases)
   * - P10
     - No fault in the report path. The node sets the bit on a request that
       it sees high with its own acknowledgement low, and a clear in the same
       cycle leaves the bit set. Each side waits only for a level that the
       other side's register drives, so no order of resets leaves the
       handshake stuck. A scratch run of the ring node alone (12 seeds of
       200,000 ``clk`` cycles with drifting clock phase, bursts of
       mismatches and clears in 10% of ring cycles, once without resets and
       once with resets of both domains) lost no mismatch away from a reset.
       Another 36 runs, started from random, all-ones and unknown states,
       with resets and no mismatch, never set the bit or left it unknown
       after both resets.
     - none
     - None.
     - ``+test=reuse``, ``make x-reset-top`` (with a ``ZSTAT`` read after
       release)
   * - P11
     - No fault in the bound of 16 ``ring_clk`` cycles. The flag reaches the
       report request six ``clk`` cycles after the first compare. A report
       that waits for a previous round takes at most nine ``ring_clk`` and
       six ``clk`` cycles (10.1 ``ring_clk`` cycles), or 12 and eight
       (13.4) if every synchronizer takes an extra cycle, so the bit is set
       at most 14.5 ``ring_clk`` cycles after the first compare. With four
       lanes the first compare comes at least the 15 remaining steps of the
       block's end-of-tile record before the block's last beat, which leaves
       more than four cycles of the bound spare. The scratch runs of the
       ring node gave at most 8.8 ``ring_clk`` cycles from the report logic
       to the bit.
     - none
     - None.
     - ``+test=reuse`` (a report that waits for a previous round,
       ``ZSTAT`` read 16 ``ring_clk`` cycles after the last beat)
   * - P12
     - No port differs with the check off. A scratch lockstep of release
       1.4's RTL with the changed RTL, driven alike (12 seeds of 200,000
       ``clk`` cycles, setups and records that break the ID rule with about
       2,500 cycles of tile flags a run, ``ZCFG`` writes with bit 3 clear,
       ``ZSTAT`` writes with random data, reads, random ``wb_ready`` and
       resets of either domain), compared every output in every cycle of
       its clock and found no difference. The same run with bit 3 set
       differed, as it must. ``ring_out_data`` bits 1 and 3 now pass an OR
       gate after their registers, which the output budget of 2,250 ps
       leaves room for.
     - none
     - None.
     - the bench's runs, ``+test=reuse`` (check never enabled)
   * - P13
     - Found in layout, after the rows above. The compare as first written,
       from the matched slot's select to ``mismatch`` in one cycle, missed
       setup by 737 ps at the slow corner in the tile's first ECO layout.
       The select drives 96 multiplexer cells a bit group over the slot
       store, and once buffered the path still takes about 900 ps of the
       888 ps cycle through the 16-to-1 multiplexer, the 96 exclusive ORs
       and their reduction.
     - high
     - A ``compare`` register delays the sample by a cycle, and the
       constraints give the path from the select, the slots and the record
       plane to ``mismatch`` two cycles. The operands hold from the slot
       choice to the next record's, at least 16 cycles. The flag now reaches
       the report logic a cycle later, so the enable's bound in P3 becomes
       four ``clk`` cycles and P11's worst case 14.7 ``ring_clk`` cycles.
       Synthesis still maps the compare for one cycle, which keeps it at
       1,037 cells against 2,595.
     - bound assertion ``zru_operand_check`` in every assertion run, and its
       fault copy ``operand_load``; the tile's sign-off slack
   * - P14
     - Found in layout, after the rows above. The top's collector first ran
       its eight flag registers and ``mismatch`` behind one clock gate. The
       flag registers stand beside their tiles along 400 um of the spine, so
       the gate's net was long, and in the trial ECO layout ``top-eco-8``
       their clock came 92 ps after the mean of the port registers, against
       sign-off's port skew bound of 44.4 ps.
     - high
     - The nine registers run on the free ``clk``. With legal traffic their
       inputs stay 0, so their power is that of their clock pins. The top is
       now laid out from the RTL, so the clock tree stage balances them with
       the other port registers. The ECO rules that hung them on existing
       leaves stay outside the build (:doc:`floorplan`, Functional ECO).
     - sign-off's clock check on the top; ``+test=reuse`` and the fault copy
       ``enable_ignored`` (``make reuse-faults``)
