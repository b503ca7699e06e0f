Top area recovery
=================

Release 1.2 placed 31,242 cells at the top (``top-signoff-8``) from 18,123
synthesized: 8,460 setup buffers, 2,901 hold buffers, and 3,975 cells sized
up, more than a third of the top in repair (record Top closure with gated
RAM clocks). Release 1.3 keeps the RTL, the tile and the outline, and looks
for the causes of that repair. This record gives the diagnosis, every run
of the job, failed ones too, and the result. The runs ``top-area-N`` are
trials of the top's flow from a copy of the working tree and of a build:
runs 1 to 22 from release 1.2's, runs 23 to 29 from the first release run
of 1.3 (``top-signoff-9``). ``top-route-21`` is the layout of the flow
first committed, ``top-route-22`` that of the release. Unless a row says
otherwise, runs used eight threads; the trials at seven or four threads are
not repeatable at eight and serve only to judge an idea.

Diagnosis
---------

Routing budget
~~~~~~~~~~~~~~

The floorplan document derives the spine's horizontal tracks at a raw-RAM
pair: 446 after the global router's reserve, against 459 for the writeback
beat and the record alone. ``make repair-groups`` counts the nets of the
placed top that cross each RAM pair. On release 1.2's global placement:

.. list-table::
   :header-rows: 1

   * - nets across, at the gap between the RAMs
     - column 0
     - column 1
     - column 2
     - column 3
   * - all
     - 998
     - 1,077
     - 1,094
     - 656
   * - writeback beat
     - 13
     - 292
     - 311
     - 142
   * - drain buffers of the column's stage
     - 356
     - 245
     - 227
     - 1
   * - drain data and credits
     - 80
     - 135
     - 291
     - 144
   * - raw RAMs to their tiles
     - 148
     - 153
     - 146
     - 146
   * - record and its copies to the tiles
     - 192
     - 196
     - 53
     -
   * - output ports
     -
     -
     -
     - 133

The placement puts each feeder about a column west of its tiles' record
pins and spreads each writeback stage over some 80 um, across its own
RAM pair: wire length leaves a chain of stages free to slide along the
spine. So twice what the spine can carry crosses each RAM pair of columns
0 to 2, and half of it must climb over the tiles on M6 at the RAMs'
corners. The first global route overflowed there
(``doc/images/zru_congestion_top_route_20.png``): 5,552 tracks on 4,405
gcell edges, 2,684 of them on M6 and 1,727 on M7.

Repair by group
~~~~~~~~~~~~~~~

``make repair-groups`` follows each repair cell back to the register,
port or block that drives it and forward to the pins behind it, and names
the group by the units at both ends. Release 1.2, ``top-route-20``:

.. list-table::
   :header-rows: 1

   * - group
     - setup buffers
     - hold buffers
     - length of most of them
   * - drain buffers, tile drain data into the slots
     - 1,901
     -
     - 10 to 30 um
   * - writeback hops and local
     - 2,045
     - 868
     - 30 to 120 um; hold under 10 um
   * - feeders to the tiles' record pins
     - 1,353
     -
     - 60 to over 120 um
   * - drains and credits
     - 669
     - 214
     - 60 to 120 um
   * - link input and plane table
     - 165
     - 1,013
     - hold under 10 um
   * - scan enable, ports and shift
     - 1,385
     - 193
     - 30 to 120 um
   * - output ports
     - 187
     - 456
     - 10 to 60 um
   * - raw RAMs, resets, ring, feeder hops
     - 755
     - 157
     -

Of the 8,460 setup buffers, 7,641 were in the netlist before the first
detailed placement: timing-driven global placement keeps the buffers of its
own repair passes, and the placement stage's setup repair then added 3,974
and removed 1,357. With ideal clocks that repair timed the tiles' outputs
from the clock edge, while their timing arcs count the tile's own 218 ps of
insertion delay: every drain path looked 200 ps late, and it buffered 1,900
nets of the drain buffers that the clock tree, which reaches the tiles one
insertion delay before the top's registers, puts right.

Flow against sign-off
~~~~~~~~~~~~~~~~~~~~~

The constraints count the port budgets from the register nearest the mean
clock arrival. Sign-off times one corner a session; the flow held both
corners in one session, where the procedure takes the register nearest the
mean at both corners together. On release 1.2's tree that register stood
43 ps after the slow corner's mean and 16 ps before the fast one's: the
flow read the inputs' setup 43 ps worse and their hold 16 ps worse than
sign-off (``scan_en`` into ``u_tile_3``: -61 ps on the global routes, -13.7
ps in the flow's final report, +5.2 ps at sign-off), and the global route
stage read the constraints before its scenes and wires existed. With each
corner in its own mode, the timer agreed with sign-off within 0.6 ps on
sign-off's own parasitics, and the flow's extractor was then the rest of
the gap: on ``top-route-21`` before the change of extractor, a writeback
register path read +9.0 ps in the flow against +20.3 ps at sign-off, and
+20.2 ps when the flow timed sign-off's SPEF.

Hold buffers by class
~~~~~~~~~~~~~~~~~~~~~

At FF on release 1.2's routed top (launch and capture clock arrivals with
the early and late derates):

- Link input, 1,013 buffers. The rasterizer inputs count from the budget
  register's early arrival, 236 ps, and the link input's registers take
  the clock late, at 278 to 282 ps: with 5% derates each way on some 260
  ps of tree, 8 ps of uncertainty and 6 ps of hold time, every input needs
  about 40 ps on a path of one gate. Strings of ``BUFx2``, 12 ps each,
  gave five cells an input.
- Writeback, 868 buffers. The skid register of stage 2 took its clock at
  232 ps through the skid gate on column 2's tap, and the stage's output
  register at 288 ps through the output gate on column 3's tap, since the
  stage had spread into column 3 and sinks were hung on the tap of their
  place. Between them lies one inverter and an AO32, 60 ps.
- Output ports, 456 buffers: ``wb_data`` from the output stage at 229 to
  231 ps against a budget register at 277 ps.
- Drains, 214 buffers: tile drain outputs, launched behind the tiles'
  own trees, into the drain slots at 289 to 299 ps.
- The global route stage padded every end that met its 5 ps margin
  narrowly: 1,587 of the hold buffers came there, 1,347 in one later run
  for three ends that missed.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - change
     - first global route: overflow, tracks on edges; worst setup
     - top cells at global route (setup, hold)
     - outcome
   * - ``top-route-20``
     - release 1.2
     - 5,552 on 4,405; -313.6 ps
     - 30,968 (8,460, 2,819)
     - release 1.2
   * - ``top-area-1``
     - timing-driven placement keeps none of its repair buffers
     - 11,550 on 7,328; -270.5 ps
     - 28,427 (3,143, 3,666)
     - overflow doubled; dropped
   * - ``top-area-2``
     - registers of each feeder and writeback stage in regions of their
       column
     - placement diverged, 1.27 million um of wire
     - 45,278 at the clock tree
     - global route failed
   * - ``top-area-3``
     - the same units mapped into their stretches after a first
       placement, then placed again
     - 6,713 on 5,217; -161.9 ps
     - 31,478 (8,680, 3,095)
     - the units slid back; dropped
   * - ``top-area-4``
     - the mapped registers held while the rest is placed again
     - 50,729 tracks, 7,607 edges short
     - 30,119 at the clock tree
     - global route failed: the last column's stage, left free, spread
       over three columns
   * - ``top-area-7``
     - held stretches from RAM pair to RAM pair, the last column held as
       placed (seven threads)
     - 74,841 tracks, 11,149 edges short
     -
     - global route failed: the stage's mux gates filled the gap between
       the next column's RAMs
   * - ``top-area-5``
     - budgets per corner in one mode, constraints read after global
       routing
     - 5,414 on 4,213; -243.5 ps
     - 34,727 (12,248, 2,917)
     - routed without the constraints, the late nets detoured: 8,470
       failing ends, 3,628 buffers, detailed route did not converge;
       stopped
   * - ``top-area-6``
     - as 5, without setup repair at placement
     - 4,414 on 3,683; -287.3 ps
     - 33,011 (10,003, 3,125)
     - dropped
   * - ``top-area-8``
     - as 5, constraints read before global routing
     - 5,434 on 4,259; -324.1 ps
     - 35,976 (13,025, 3,389)
     - slow-corner hold on port paths counted from the fast corner's
       register; dropped
   * - ``top-area-9``
     - as 8, hold margin moved to the routed repair (seven threads)
     - 7,330 on 5,711; -227.5 ps
     - 31,610 (8,623, 3,425)
     - one end missing hold took 2,254 buffers: the repair pads ends that
       meet narrowly
   * - ``top-area-10``
     - each corner in its own mode, with its own budget register
     - 6,901 on 5,337; -140.9 ps
     - 35,400 (12,396, 3,513)
     - kept; global-route repair still buffered
   * - ``top-area-11``
     - as 10, estimates from the extraction rules
     - 6,896 on 5,339; -152.3 ps
     - 30,522 (8,848, 2,162)
     - kept; sign-off +3.1 / +5.35 ps
   * - ``top-area-12``
     - as 11, hold margin at the routed repair (seven threads)
     - 7,149 on 5,563; -123.7 ps
     - 33,203 (11,030, 2,722)
     - dropped
   * - ``top-area-13``
     - as 11, timing-driven placement keeps no buffers (seven threads)
     - 11,620 on 7,224; -305.6 ps
     - 27,607 (3,344, 2,772)
     - detailed route did not converge; stopped
   * - ``top-area-14``
     - as 11, delay cells for hold repair
     - 6,658 on 5,111; -110.4 ps
     - 33,620 (12,089, 1,990)
     - hold cells at the tree 1,054 to 648; global-route repair buffered
       3,241
   * - ``top-area-15``
     - as 14, hold repaired only where it misses, global-route setup
       repair by sizing
     - 6,696 on 5,170; -127.9 ps
     - 29,047 (9,057, 419)
     - kept; the scan enable into ``u_tile_3`` lost 13 ps to a detour
   * - ``top-area-16``
     - as 15, the beat's and the record's hops held to M6 and M7 (seven
       threads)
     - 4,963 on 3,958, one edge short; -97.7 ps
     - 29,226 (9,250, 405)
     - overflow down a quarter, the clock trees 10 to 18 ps later
   * - ``top-area-17``
     - as 16, the scan enable's nets routed first
     - 6,568 on 5,131; -78.9 ps
     - 28,942 (8,967, 411)
     - sign-off +3.9 / +2.9 ps; the hops dropped
   * - ``top-area-18``
     - as 15, the scan enable's nets routed first
     - 6,934 on 5,316; -123.1 ps
     - 29,042 (9,072, 398)
     - sign-off +14.7 / +2.5 ps: hold at a split clock leaf fell after
       the routed repair
   * - ``top-area-19``
     - as 18, a column's units on their column's tap (seven threads)
     - 6,532 on 4,996; -246.9 ps
     - 29,485 (9,267, 461)
     - sign-off +13.4 / +4.7 ps; writeback hold buffers gone
   * - ``top-area-20``
     - as 19, only the later of placement's two repair passes kept
       (seven threads)
     - 13,692 tracks, 179 edges short
     - 29,684 (9,373, 425)
     - stopped
   * - ``top-area-21``
     - as 19, the tiles' clock pins timed early before the tree, and a
       second routed repair round
     - 5,782 on 4,586; -155.5 ps
     - 26,421 (6,147, 408)
     - kept; sign-off +14.1 / +3.3 ps on the flow's own extraction
   * - ``top-area-22``
     - as 21, the tiles timed early at the placement repair only (seven
       threads)
     - 8,230 on 6,031; -195.5 ps
     - 29,804 (9,259, 436)
     - dropped
   * - ``top-route-21``
     - as 21, routed wires extracted as sign-off extracts them, routed
       repair to 6 ps of setup and 5 ps of hold
     - 5,782 on 4,586; -155.5 ps
     - 26,421 (6,147, 408)
     - committed flow; its release run, ``top-signoff-9``, failed (below)
   * - ``top-area-23``
     - as 21, each feeder's cells in a region of the spine under its tiles'
       record pins, left open to other cells
     - over 37,000 tracks while it still iterated
     - stopped at global route
     - global placement packed each feeder against the west end of its
       region and pulled writeback stages 0 and 1 into the west column;
       dropped
   * - ``top-area-24``
     - as 21, each feeder's cells moved as one after global placement, from
       their median to the middle of their tiles' record pins
     - failed: 2,119 nets across RAM pair 2 against 1,655 tracks
     - stopped at global route
     - legalizing spread feeders 2 and 3 over the next RAM pair; dropped
   * - ``top-area-25``
     - as ``top-route-21``, the input port buffers named without the
       port's brackets
     - 5,782 on 4,586; -155.5 ps
     - 26,421 (6,147, 408)
     - sign-off's parasitics, power and IR checks pass; port skew still
       fails
   * - ``top-area-26``
     - as 25, every clock net routed first, at most a quarter longer than
       its pins' box
     - 4,545 on 3,639, one edge short; -202.9 ps
     - 26,699 (6,429, 399)
     - the first column's drain buffers 46 ps after the mean instead of 60
       at global route, its reset synchronizer 64; dropped
   * - ``top-area-27``
     - as 25, a clock tap for each column's writeback stage at the centre
       of its registers
     - 5,204 on 4,141, no edge short; -160.4 ps, 143 failing ends
     - 26,886 (6,121, 767)
     - clock arrivals at global route within -31 and +30 ps of the mean;
       sign-off +8.3 / +5.2 ps with port skew met; kept
   * - ``top-area-28``
     - as 27, a tap of its own only for a stage whose registers' centre
       lies more than a quarter pitch from its column's tap (stage 0)
     - 5,096 on 4,034, five edges short; -264.8 ps
     - 26,642 (5,899, 457)
     - routed +16.5 / +4.7 ps in the flow, but a tree of 1,130 buffers
       against 735 and edges short; dropped before its sign-off run ended
   * - ``top-area-29``
     - as 25, the tree builder allowed to copy clock gates (four threads,
       clock tree only)
     - not routed
     - the same tree, no gate copied
     - dropped

What the flow keeps
-------------------

- Each corner in its own mode (``flow/top/corners.tcl``): mode ``late``
  times the slow corner and mode ``early`` the fast one, and each reads the
  constraints with the budget register nearest its own corner's mean, as
  sign-off does. The flow's own exceptions are set in both modes.
- Estimates from the platform's extraction rules, and the routed wires
  extracted by OpenROAD's extractor from the routed DEF, with the
  platform's cut resistances (``flow/extract.tcl``), in the routed repair
  and the final report.
- Before the tree, the tiles' clock pins timed one tile insertion delay
  early, 218.5 ps from the tile's slow view, in global placement and the
  placement repair.
- Setup repair on the global routes by sizing alone; the routed repair
  buffers where it must.
- Hold repaired only where it misses its margin, 2 ps before routing and
  5 ps on the routed wires, with the kit's delay cells ``HB1xp67`` to
  ``HB4xp67`` allowed to hold repair alone.
- The registers and clock gates of a column's feeder on their column's
  tap, those of a column's writeback stage and its drain buffers on a tap
  of their own at the centre of the stage's registers, the link input and
  the ring node on the first column's tap, the output stage on the last.
- The input ports' own buffers named without the ports' brackets.
- The scan enable tree's nets routed first and at most a quarter longer
  than their pins' box.
- A second round of the routed repair on newly extracted wires, with a
  setup margin of 6 ps and a hold margin of 5 ps.

What was dropped: guiding the units into stretches of the spine
(``top-area-2`` to ``-4``, ``-7``), placement without its timing-driven
buffers (``-1``, ``-13``, ``-20``), the hops held to M6 and M7 (``-16``,
``-17``), buffering on the global routes, the feeders held or moved under
their tiles' record pins (``-23``, ``-24``), every clock net routed first
(``-26``), a stage tap for the first column alone (``-28``) and copies of
the clock gates (``-29``).

Release runs
------------

The first release run, of commit ``216ff18`` with the flow of
``top-route-21``, signed the tile off (``tile-signoff-7``, every figure
equal to release 1.2's) and failed the top (``top-signoff-9``) on four
checks, with setup +13.7 ps and hold +5.3 ps:

- Parasitics: 26 of 29,088 nets had no or partial parasitics, the input
  ports whose buffers the clock tree stage names after the port, such as
  ``rs_cv_id[2]_port20495``. An instance name with the port's brackets read
  back from the SPEF as another name than the netlist's. The power and IR
  runs stopped on the same names (``net rs_cv_mask\[35\]_port20504 not
  found``). The buffers are now named without brackets (``top-area-25``),
  and those three checks pass.
- Clocks: the port registers' skew at SS was 57.6 ps against a bound of
  44.4 ps, on 53 drain-buffer registers of writeback stage 0, 49 to 58 ps
  after the mean clock arrival; at TT 47.3 ps, 26 over. Stage 0's registers
  centre at 104 um and hung on column 0's tap at 72 um. With the tree's
  estimated wires the drain buffers stood at most 19 ps after the mean; the
  global route took their gated branches round the crowded RAM pair of
  column 0, and at global route they stood 60 ps after it. A tap of its
  own for each stage (``top-area-27``) leaves the top's registers within
  -31 and +30 ps of the mean at global route and 26.8 ps at sign-off.

The second release run, of commit ``7155375``, signed the tile off again
(``tile-signoff-8``, identical) and left the top SIGNOFF OPEN on the
outline goal alone (``top-signoff-10``, layout ``top-route-22``); the flow
of that layout is the one ``top-area-27`` judged.

Result
------

Release 1.2's top, rebuilt from its commit on the same machine with
eight threads, came out with the same cells by class as its release, and
was counted by the same scripts as release 1.3's top.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (``top-route-20``)
     - release 1.3 (``top-route-22``)
   * - first global route: overflow
     - 5,530 tracks on 4,384 edges, four short (recorded at release:
       5,552 on 4,405)
     - 5,204 tracks on 4,141 edges, none short
   * - first global route: worst setup, failing ends
     - -313.6 ps, 3,624
     - -160.4 ps, 143
   * - synthesized cells kept
     - 18,009
     - 18,057
   * - clock tree cells
     - 793
     - 773
   * - scan enable buffers
     - 14
     - 14
   * - port buffers
     - 571
     - 818
   * - slew and load repair
     - 310
     - 351
   * - setup buffers
     - 8,460
     - 6,121
   * - hold buffers
     - 2,901
     - 835
   * - top cells, ``make cell-classes``
     - 31,058
     - 26,969
   * - placed top cells, sign-off
     - 31,242 (``top-signoff-8``)
     - 27,153 (``top-signoff-10``)
   * - setup and hold at sign-off, with the tiles' views
     - +5.2 ps, +3.9 ps
     - +8.3 ps, +5.2 ps
   * - flat timing, SS setup and FF hold, both modes
     - +3.7 ps, +5.3 ps
     - +9.2 ps, +2.5 ps
   * - standard cells' full-load power, whole unit (``make power-unit``)
     - 65.58 mW
     - 65.53 mW
   * - idle and quarter-coverage share, standard cells
     - 7.4%, 34.3%
     - 7.3%, 34.3%
   * - idle and quarter-coverage share, unit with its RAMs
     - 8.3%, 40.5%
     - 8.2%, 40.5%
   * - static IR drop, top
     - 0.94%, at a plane RAM
     - 1.44%, at the clock tap of writeback stage 2
   * - largest clock slew, TT; port registers' skew, SS
     - within 60 ps; within 44.4 ps
     - 51.1 ps; 26.8 ps

The port buffers rose by 247: the clock tree stage buffers every input
port that meets logic directly, and the count now includes those buffers
by their numbered names, which it missed before. The IR drop rose where
a new tap, a ``BUFx16f``, draws from the grid in the spine; it stays
under the top's limit of 2%.

Repair buffers by net group (``make repair-groups``):

.. list-table::
   :header-rows: 1

   * - group
     - setup, 1.2
     - setup, 1.3
     - hold, 1.2
     - hold, 1.3
   * - drain buffers, tile drain data into the slots
     - 1,901
     - 136
     - 0
     - 112
   * - writeback hops and local
     - 2,045
     - 1,673
     - 868
     - 32
   * - feeders to the tiles' record pins
     - 1,353
     - 1,338
     - 0
     - 0
   * - feeder hops
     - 307
     - 167
     - 140
     - 62
   * - drains and credits
     - 669
     - 977
     - 214
     - 0
   * - link input and plane table
     - 165
     - 138
     - 1,013
     - 573
   * - scan enable, ports and shift
     - 1,385
     - 983
     - 193
     - 37
   * - output ports
     - 186
     - 230
     - 456
     - 0
   * - raw RAMs, resets, ring
     - 447
     - 476
     - 17
     - 19

What stays is the setup buffering of the long hops, the writeback beat
from stage to stage and each feeder's record to its tiles, some 100 um a
cycle, and of the scan ports and enable, which the specification's port
budgets time at the core clock in the functional mode, and the hold of the
link input's inputs. By the loads that they serve (``make
cell-classes``), the hold buffers stand before the link input's registers
(521), feeder 0 (123), writeback stage 0 (112), the scan inputs (35) and
the output stage (32); the clocks at both ends of the new classes at
feeder 0 and stage 0 were not traced for this release.

Worst paths at sign-off:

.. list-table::
   :header-rows: 1

   * - check
     - release 1.2 (``top-signoff-8``)
     - release 1.3 (``top-signoff-10``)
   * - setup, SS
     - +5.2 ps, ``scan_en`` into ``u_tile_3``
     - +8.3 ps, ``scan_en`` into ``u_tile_7``
   * - hold, FF
     - +3.9 ps
     - +5.2 ps, ``u_wb_stage_3.east_data[1]`` into
       ``u_wb_out.skid_data[1]``
   * - output setup, SS
     -
     - +97.0 ps, ``u_tile_0/scan_out[1]`` to ``scan_out[1]``
   * - output hold, FF
     -
     - +48.7 ps, ``u_ring_node.ring_out_data[12]`` to ``scan_out[190]``

Flow against sign-off on the routed top
---------------------------------------

``make flow-vs-signoff`` times the routed top as the flow's final report
does and sets the slack of every end beside the slack that sign-off's
timing run wrote for it, at SS for setup and FF for hold, grouped by the
unit that captures the end. On ``top-route-22`` (``top-signoff-10``)::

  setup, SS: 29867 ends
    group                    ends   flow ps  sign-off ps  difference
    tiles' pins              2232       9.2          8.3        +0.9
    drain buffers           13280      21.4         20.5        +0.9
    writeback stages         5642      23.8         23.0        +0.8
    link input               2581      29.0         28.0        +1.0
    feeders                  2333      30.9         30.0        +0.9
    output stage             1585      32.7         31.8        +0.9
    output ports              498      40.8         97.0       -56.2  MISS
  hold, FF: 29772 ends
    output stage             1585       5.3          5.2        +0.1
    feeders                  2333       5.8          5.8        +0.0
    drain buffers           13280       6.5          6.5        +0.0
    tiles' pins              2232       8.2          8.0        +0.2
    writeback stages         5642       5.2         11.2        -6.0  MISS
    output ports              498      20.3         48.7       -28.4  MISS

Both sides time the same ends. Every group agrees within 1.1 ps but two.
The output ports read 56 ps less setup slack and 28 ps less hold in the
flow, and the same with sign-off's own parasitics read into the flow
(checked on ``top-signoff-9``'s layout), so the gap lies in how the two
timers count the output budgets' reference register: 56 ps is about the
spread between that register's early and late clock arrival, 5% each way
of some 440 ps, and the credit for the common clock path. That cause is
inferred, not traced: sign-off's report holds only its five worst paths.
The writeback stages' worst hold end in the flow,
``u_wb_stage_0.g_skid.skid_beat[158]``, reads 5.2 ps there and 12.7 ps at
sign-off. Both gaps are on the pessimistic side: the flow repairs these
ends more than sign-off asks, and never less. The target of 2 ps is
missed and listed (``zru_flow_vs_signoff``).

The comparison fails on a bad input: with one line of the flow's report
garbled it stops at that line with exit 2, and with eight ends taken out
of sign-off's table it stops with exit 2 on the ends that one side alone
times.

Output ports, flow against sign-off
-----------------------------------

Every output budget of the top counts from a reference register, the
register nearest the mean clock arrival at the corner being timed
(``set_output_delay -clock clk -reference_pin``). The flow and sign-off
read the same constraints and time the same data path to within 0.1 ps,
but their timers take the clock arrival at the reference pin from opposite
sides:

.. list-table::
   :header-rows: 1

   * - term of the required time at an output
     - layout tool
     - sign-off's timer
   * - reference pin's arrival, setup
     - early
     - late
   * - reference pin's arrival, hold
     - late
     - early
   * - credit for the clock path shared with the launching register
     - counted
     - none

On an output, the flow therefore read less slack than sign-off by the
reference register's spread from early to late arrival, 5% each way of
its insertion delay, less that credit. The paths below are from release
1.3's routed top, built again from the release commit, which gives
``top-route-22``'s figures. The flow's side is the layout tool on
``final.odb`` and ``final.spef`` as ``make flow-vs-signoff`` reads them, and
sign-off's side is OpenROAD on the database, parasitics and constraints of
``signoff run signoff/zru.toml --only timing``, both with
``report_checks -format full_clock_expanded``. Setup at SS into
``scan_out[1]``, launched by ``u_tile_0``, whose data arrives at 799.35 ps
in the flow and 799.26 ps at sign-off. The flow::

  1296.91 ^ u_wb_stage_2.u_north_buffer.g_slot[0].g_lane[0].lane_data[8]$_DFF_P_/CLK
   -27.00 1269.91   clock uncertainty
    14.21 1284.12   clock reconvergence pessimism
  -444.00  840.12   output external delay
            40.78   slack (MET)

Sign-off::

  1367.23 ^ u_wb_out.skid_data[172]$_DFF_P_/CLK
   -27.00 1340.23   clock uncertainty
     0.00 1340.23   clock reconvergence pessimism
  -444.00  896.23   output external delay
            96.98   slack (MET)

The flow's reference register arrives 408.9 ps after the edge early and
478.4 ps late, and sign-off's 479.2 ps late. The flow counts the early
arrival and 14.2 ps of credit for the clock root and trunk, so its
required time is 56.1 ps earlier. Hold at FF into ``scan_out[183]``, the
flow's worst output, launched from writeback stage 3::

  flow:      276.59 ^ u_wb_stage_1.u_north_buffer.g_slot[1].g_lane[0].lane_data[22]$_DFF_P_/CLK
               8.00  284.59   clock uncertainty
              -7.27  277.32   clock reconvergence pessimism
                      20.34   slack (MET)
  sign-off:  238.47 ^ u_wb_stage_1.g_skid.skid_beat[159]$_DFF_P_/CLK
               8.00  246.47   clock uncertainty
               0.00  246.47   clock reconvergence pessimism
                      51.12   slack (MET)

Here the flow counted the late arrival (276.6 ps against 238.8 ps early)
less 7.3 ps of credit, 30.8 ps more pessimistic. Sign-off's worst output
hold is ``scan_out[190]`` on ``ring_clk`` at 48.7 ps, where the reference
arrives at about 35 ps and both sides agree, so the group differed by
28.4 ps.

The flow now reads each output budget that names a reference pin against
the clock's edge, less that pin's late arrival for ``-max`` and its early
arrival for ``-min`` at the corner of the mode being read
(``read_corner_constraints`` in ``flow/top/corners.tcl``). The
constraints are unchanged, so sign-off judges what it judged before. Read
so on the same layout, the output ports come to 96.0 ps of setup and
48.7 ps of hold in the flow, against 97.0 ps and 48.7 ps at sign-off. The
0.9 ps that remains at setup is the choice of reference register: the
flow ranks the registers by its own arrivals, and sign-off's nearest one
is 0.8 ps later.

The top was then laid out again from the clock tree stage on the same
placement (``make THREADS=8 -o build/zru/place.odb top-route``, run
``top-route-23``). The same
command with the release's scripts gives the release's netlist again, bit
for bit, so every difference below comes from the new reading:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3
     - outputs read as sign-off does
   * - setup buffers on output-port paths (``make repair-groups``)
     - 230
     - 155
   * - setup buffers on scan-port paths
     - 394
     - 395
   * - repair cells, all groups
     - 7,307
     - 7,057
   * - port buffers (``make cell-classes``)
     - 818
     - 815
   * - setup buffers
     - 6,121
     - 6,039
   * - hold buffers
     - 835
     - 672
   * - top cells
     - 26,969
     - 26,552
   * - output ports, setup at SS, flow and sign-off
     - +40.8 ps, +97.0 ps
     - +70.2 ps, +69.8 ps
   * - output ports, hold at FF, flow and sign-off
     - +20.3 ps, +48.7 ps
     - +47.9 ps, +47.9 ps
   * - worst setup and hold at sign-off
     - +8.3 ps, +5.2 ps
     - +8.3 ps, +5.6 ps

The 75 buffers that the output paths no longer take were spent on an
output slack that sign-off never asked for, and sign-off's worst output
setup falls from 97.0 ps to 69.8 ps. The other groups move both ways
(drains 969 to 726 setup buffers, scan enable 422 to 539, local writeback
paths 197 to 321), because repair takes another course once the output
ports stop reading worst. Hold at the drain buffers (112) and on the
writeback hops (32) needs no buffer in the new run. The flow's slack of
every other group still agrees with sign-off's within 1.3 ps, except the
writeback stages' hold, 3.3 ps under sign-off's (``zru_flow_vs_signoff``).

Only the timing checks of sign-off were run on the new layout (``--only
timing``, all eight passed). Its DRC, LVS, power and IR, the hand-off
views, flat timing and the own checks were not run. Flat timing
(``make flat-timing``) and the tile's flow still read reference pins as
the layout tool does, so their output ports stay pessimistic in the same
way.

Release 1.4 layouts
-------------------

Release 1.4 gates the clocks of the top's registers that load only on a
transfer (specification, Clock gating) and reads the output budgets as
sign-off does. Four layouts were run on the way, each from the floorplan
but ``top-route-23``, with the tile of release 1.3:

.. list-table::
   :header-rows: 1

   * - run
     - change
     - first global route, tracks over
     - its worst setup, failing ends
     - final setup and hold (flow)
   * - ``top-route-22``
     - release 1.3
     - 5,204, none short
     - -160.4 ps, 143
     - +9.2 ps, +5.2 ps
   * - ``top-route-23``
     - output budgets as sign-off reads them, from release 1.3's placement
     - 5,953, none short
     - -139.3 ps, 467
     - +7.9 ps, +5.6 ps
   * - ``top-route-24``
     - first clock gates (drain buffer tags and write pointers, link input,
       ring node)
     - 5,742, none short
     - -205.6 ps, 120
     - +8.6 ps, +5.5 ps
   * - ``top-route-25``
     - both
     - 5,751, none short
     - -190.9 ps, 1,694
     - +11.5 ps, +5.3 ps
   * - ``top-route-26``
     - both, and the drain buffers' state gates
     - 5,965, none short
     - -197.3 ps, 346
     - +20.1 ps, +5.1 ps

Every change moved the first global route's overflow up by 540 to 760
tracks, the output budgets alone as much as the gates. The overflow stays
at the raw-RAM pairs of columns 0 to 2, where the spine is short of tracks
(floorplan, Routing budget at a raw-RAM pair). Summed over 20 um slices of
the die, release 1.3 had 687 tracks over around column 0's pair, 647
around column 1's and 3,862 around column 2's, and ``top-route-26`` 1,045,
1,291 and 3,616. No new kind of net crowds the pairs: the clock nets' share
of the overflowing edges' nets around column 1's pair is 5% in both runs,
and the cells of each slice of the spine differ by some 100 either way
between ``top-route-25`` and ``top-route-26``. Release 1.3's 5,204 tracks was one outcome of a
spread that any change to the netlist or to repair shifts by about a tenth,
and the target of not exceeding it is missed (record Releases).

The release's RTL (commit ``8870f0b``) keeps each drain buffer slot's beat
tags in registers of their own instead of array elements, which sign-off's
RTL check needs (record Releases). Synthesis gives the same cells as for
``top-route-26`` (17,819, 8,563 flops, 140 clock gates) under other names,
and the release's layout, ``top-route-27``, placed them differently. Its
first global route overflowed by 21,683 tracks on 13,391 edges, none short,
four times ``top-route-26``'s, on the same raw-RAM pairs and now also
along the spine between columns 0 and 1, and the worst setup there was
-258.7 ps with 144 failing ends (``doc/images/zru_congestion.png``, drawn
from ``top-route-27`` by ``make congestion-picture``). Repair then took 8,980 setup buffers
against 6,309, and the top came to 29,627 cells against 26,855. Detailed
routing ended clean and the flow's final slack was +11.0 ps at setup and
+5.6 ps at hold. That a renaming alone moves the overflow by a factor of
four shows how narrow the spine at the raw-RAM pairs is. Both release
targets on the top's cells and on the first global route are missed
(``zru_top_cells``, ``zru_first_route_overflow``).

The release's final layout, ``top-route-32`` (commit ``672f103``), has the
same placement, clock tree and first global route as ``top-route-27``; only
its routed repair differs, which rerouted one detoured clock root (record
Top clock tree) and came to 29,625 cells by ``make cell-classes`` (8,980
setup and 553 hold buffers) and 29,809 placed cells in sign-off.
