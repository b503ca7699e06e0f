Top area recovery
=================

Release 1.2 placed 31,242 cells at the top (``top-signoff-8``) from 18,123
synthesized, with 8,460 setup buffers, 2,901 hold buffers and 3,975 cells
sized up, more than a third of the top in repair (record Top closure with
gated RAM clocks). Release 1.3 keeps the RTL, the tile and the outline, and
removes causes of that repair. The trials ``top-area-N`` ran the top's flow
from a copy of the working tree and of a build, runs 1 to 22 from release
1.2's and 23 to 29 from the first release run of 1.3 (``top-signoff-9``),
with eight threads unless the table says otherwise. A trial at seven or four
threads is not repeatable at eight and serves only to judge an idea.

Diagnosis
---------

Routing budget
~~~~~~~~~~~~~~

The floorplan document derives 446 horizontal tracks in the spine at a
raw-RAM pair after the global router's reserve, against 459 for the
writeback beat and the record alone. ``make repair-groups`` counts the nets
of the placed top that cross each RAM pair, here on release 1.2's global
placement at the gap between the RAMs:

====================================  ========  ========  ========  ========
nets across a RAM pair                column 0  column 1  column 2  column 3
====================================  ========  ========  ========  ========
all                                   998       1,077     1,094     656
writeback beat                        13        292       311       142
drain buffers of the column's stage   356       245       227       1
drain data and credits                80        135       291       144
raw RAMs to their tiles               148       153       146       146
record and its copies to the tiles    192       196       53
output ports                                                        133
====================================  ========  ========  ========  ========

The placement puts each feeder about a column west of its tiles' record pins
and spreads each writeback stage over some 80 um across its own RAM pair,
because wire length leaves a chain of stages free to slide along the spine.
So twice what the spine can carry crosses each RAM pair of columns 0 to 2,
and half of it must climb over the tiles on M6 at the RAMs' corners, where
the first global route overflowed
(``doc/images/zru_congestion_top_route_20.png``) by 5,552 tracks on 4,405
gcell edges, 2,684 of them on M6 and 1,727 on M7.

Repair and hold
~~~~~~~~~~~~~~~

``make repair-groups`` names each repair cell's group by the units that
drive it and lie behind it (table under Result). Of the 8,460 setup buffers,
7,641 were in the netlist before the first detailed placement. Timing-driven
global placement keeps the buffers of its own repair passes, and the
placement stage's repair then added 3,974 and removed 1,357. With ideal
clocks it timed the tiles' outputs from the clock edge, while their arcs
count the tile's own 218 ps of insertion delay, so every drain path looked
200 ps late, and it buffered 1,900 drain buffer nets that the clock tree
puts right.

The link input's 1,013 hold buffers are strings of ``BUFx2``, five an input,
because its inputs count from the budget register's early arrival (236 ps)
and its registers take the clock late (278 to 282 ps). The writeback stages'
868 lie between stage 2's skid register, clocked at 232 ps on column 2's
tap, and its output register at 288 ps on column 3's. The output ports' 456
pad ``wb_data`` (229 to 231 ps against a budget register at 277 ps), and the
drains' 214 the tiles' drain outputs into slots clocked at 289 to 299 ps.
The global route stage padded every end that met its 5 ps margin narrowly,
which gave 1,587 of them, and 1,347 in one later run for three ends that
missed.

Flow against sign-off
~~~~~~~~~~~~~~~~~~~~~

The flow timed both corners in one session, where the budget register is the
one nearest the mean of both corners together. On release 1.2's tree it
stood 43 ps after the slow corner's mean and 16 ps before the fast one's, so
the flow read the inputs' setup and hold that much worse than sign-off,
which times one corner a session (``scan_en`` into ``u_tile_3`` at -13.7 ps
in the flow's final report and +5.2 ps at sign-off). With each corner in its
own mode the timer agreed with sign-off within 0.6 ps on sign-off's
parasitics, and the flow's extractor made the rest of the gap (before that
change, a writeback path on ``top-route-21`` read +9.0 ps in the flow
against +20.3 ps at sign-off).

Runs
----

The key figures are the first global route's overflow (tracks on gcell
edges) and worst setup, and the top's cells at the global route. The runs
from ``top-route-23`` on are the layouts of release 1.4, with the failing
ends at the first global route and the flow's final setup and hold.

================  ======================================  ====================================  ====================================
run               change                                  first global route, cells (setup,     verdict
                                                          hold)
================  ======================================  ====================================  ====================================
``top-route-20``  release 1.2                             5,552 on 4,405, -313.6 ps, cells      release 1.2
                                                          30,968 (8,460, 2,819)
``top-area-1``    timing-driven placement keeps none of   11,550 on 7,328, -270.5 ps, cells     overflow doubled, dropped
                  its repair buffers                      28,427 (3,143, 3,666)
``top-area-2``    each feeder's and writeback stage's     placement diverged, 1.27 million um   global route failed
                  registers in regions of their column    of wire, cells 45,278 at the clock
                                                          tree
``top-area-3``    the same units mapped into their        6,713 on 5,217, -161.9 ps, cells      the units slid back, dropped
                  stretches, then placed again            31,478 (8,680, 3,095)
``top-area-4``    the mapped registers held while the     50,729 tracks, 7,607 edges short,     global route failed, the last
                  rest is placed again                    cells 30,119 at the clock tree        column's stage spread over three
                                                                                                columns
``top-area-7``    held stretches from RAM pair to RAM     74,841 tracks, 11,149 edges short     global route failed, the stage's mux
                  pair, the last column held as placed                                          gates filled the next column's RAM
                  (7 threads)                                                                   gap
``top-area-5``    budgets per corner in one mode,         5,414 on 4,213, -243.5 ps, cells      routed without the constraints, the
                  constraints read after global routing   34,727 (12,248, 2,917)                late nets detoured (8,470 failing
                                                                                                ends, 3,628 buffers), detailed route
                                                                                                did not converge, stopped
``top-area-6``    as 5, no setup repair at placement      4,414 on 3,683, -287.3 ps, cells      dropped
                                                          33,011 (10,003, 3,125)
``top-area-8``    as 5, constraints read before global    5,434 on 4,259, -324.1 ps, cells      slow-corner port hold counted from
                  routing                                 35,976 (13,025, 3,389)                the fast corner's register, dropped
``top-area-9``    as 8, hold margin moved to the routed   7,330 on 5,711, -227.5 ps, cells      one end missing hold took 2,254
                  repair (7 threads)                      31,610 (8,623, 3,425)                 buffers, the repair pads ends that
                                                                                                meet narrowly
``top-area-10``   each corner in its own mode, with its   6,901 on 5,337, -140.9 ps, cells      kept, global-route repair still
                  own budget register                     35,400 (12,396, 3,513)                buffered
``top-area-11``   as 10, estimates from the extraction    6,896 on 5,339, -152.3 ps, cells      kept, sign-off +3.1 / +5.35 ps
                  rules                                   30,522 (8,848, 2,162)
``top-area-12``   as 11, hold margin at the routed        7,149 on 5,563, -123.7 ps, cells      dropped
                  repair (7 threads)                      33,203 (11,030, 2,722)
``top-area-13``   as 11, timing-driven placement keeps    11,620 on 7,224, -305.6 ps, cells     detailed route did not converge,
                  no buffers (7 threads)                  27,607 (3,344, 2,772)                 stopped
``top-area-14``   as 11, delay cells for hold repair      6,658 on 5,111, -110.4 ps, cells      hold cells at the tree 1,054 to 648,
                                                          33,620 (12,089, 1,990)                global-route repair buffered 3,241
``top-area-15``   as 14, hold repaired only where it      6,696 on 5,170, -127.9 ps, cells      kept, the scan enable into
                  misses, global-route setup repair by    29,047 (9,057, 419)                   ``u_tile_3`` lost 13 ps to a detour
                  sizing
``top-area-16``   as 15, the beat's and the record's      4,963 on 3,958, one edge short,       overflow down a quarter, the clock
                  hops held to M6 and M7 (7 threads)      -97.7 ps, cells 29,226 (9,250, 405)   trees 10 to 18 ps later
``top-area-17``   as 16, the scan enable's nets routed    6,568 on 5,131, -78.9 ps, cells       sign-off +3.9 / +2.9 ps, the hops
                  first                                   28,942 (8,967, 411)                   dropped
``top-area-18``   as 15, the scan enable's nets routed    6,934 on 5,316, -123.1 ps, cells      sign-off +14.7 / +2.5 ps, hold at a
                  first                                   29,042 (9,072, 398)                   split clock leaf fell after the
                                                                                                routed repair
``top-area-19``   as 18, a column's units on their        6,532 on 4,996, -246.9 ps, cells      sign-off +13.4 / +4.7 ps, writeback
                  column's tap (7 threads)                29,485 (9,267, 461)                   hold buffers gone
``top-area-20``   as 19, only the later of placement's    13,692 tracks, 179 edges short,       stopped
                  two repair passes (7 threads)           cells 29,684 (9,373, 425)
``top-area-21``   as 19, the tiles' clock pins timed      5,782 on 4,586, -155.5 ps, cells      kept, sign-off +14.1 / +3.3 ps on
                  early before the tree, a second routed  26,421 (6,147, 408)                   the flow's own extraction
                  repair round
``top-area-22``   as 21, the tiles timed early at the     8,230 on 6,031, -195.5 ps, cells      dropped
                  placement repair only (7 threads)       29,804 (9,259, 436)
``top-route-21``  as 21, wires extracted as sign-off      as ``top-area-21``                    committed, its release run
                  does, routed repair to 6 ps of setup                                          ``top-signoff-9`` failed (Release
                  and 5 ps of hold                                                              runs)
``top-area-23``   as 21, each feeder's cells in a region  over 37,000 tracks while it still     feeders packed at the west end of
                  under its tiles' record pins, open to   iterated                              their regions, stages 0 and 1 pulled
                  other cells                                                                   west, dropped
``top-area-24``   as 21, each feeder's cells moved as     2,119 nets across RAM pair 2 against  global route failed, legalizing
                  one to the middle of its tiles' record  1,655 tracks                          spread feeders 2 and 3 over the next
                  pins                                                                          RAM pair, dropped
``top-area-25``   as ``top-route-21``, input port         as ``top-area-21``                    parasitics, power and IR pass, port
                  buffers named without brackets                                                skew still fails
``top-area-26``   as 25, every clock net routed first,    4,545 on 3,639, one edge short,       first column's drain buffers 46 ps
                  at most a quarter longer than its box   -202.9 ps, cells 26,699 (6,429, 399)  after the mean instead of 60, its
                                                                                                reset synchronizer 64, dropped
``top-area-27``   as 25, a clock tap for each writeback   5,204 on 4,141, none short, -160.4    arrivals within -31 and +30 ps of
                  stage at the centre of its registers    ps with 143 failing ends, cells       the mean, sign-off +8.3 / +5.2 ps
                                                          26,886 (6,121, 767)                   with port skew met, kept
``top-area-28``   as 27, a stage tap only where the       5,096 on 4,034, five edges short,     routed +16.5 / +4.7 ps, but a tree
                  registers' centre lies over a quarter   -264.8 ps, cells 26,642 (5,899, 457)  of 1,130 buffers against 735,
                  pitch from the column's tap (stage 0)                                         dropped before its sign-off ended
``top-area-29``   as 25, the tree builder may copy clock  not routed                            the same tree, no gate copied,
                  gates (4 threads, clock tree only)                                            dropped
``top-route-22``  release 1.3, the flow of                as ``top-area-27``, final +9.2 /      released
                  ``top-area-27``                         +5.2 ps
``top-route-23``  output budgets read as sign-off reads   5,953, none short, -139.3 ps with     trial
                  them, release 1.3's placement           467, final +7.9 / +5.6 ps
``top-route-24``  first clock gates (drain buffer tags    5,742, none short, -205.6 ps with     trial
                  and write pointers, link input, ring    120, final +8.6 / +5.5 ps
                  node)
``top-route-25``  both                                    5,751, none short, -190.9 ps with     trial
                                                          1,694, final +11.5 / +5.3 ps
``top-route-26``  both, and the drain buffers' state      5,965, none short, -197.3 ps with     trial, the release's logic
                  gates                                   346, final +20.1 / +5.1 ps
``top-route-27``  the release's RTL, beat tags in         21,683 on 13,391, none short, -258.7  first release run, failed sign-off
                  registers of their own                  ps with 144, final +11.0 / +5.6 ps    on one clock root
================  ======================================  ====================================  ====================================

The flow keeps each corner in its own mode (``flow/top/corners.tcl``) and
extracts the routed wires as sign-off does (``flow/extract.tcl``). Before
the tree it times the tiles' clock pins 218.5 ps early, one tile insertion
delay from the tile's slow view. It repairs setup on the global routes by
sizing alone, and hold only where it misses (2 ps before routing, 5 ps
routed) with the kit's delay cells ``HB1xp67`` to ``HB4xp67``. Each
writeback stage has a tap at the centre of its registers, the input ports'
buffers are named without brackets, the scan enable's nets are routed first,
and the routed repair runs a second round with margins of 6 ps for setup and
5 ps for hold.

Release runs
------------

The first release run, of commit ``216ff18`` with the flow of
``top-route-21``, signed the tile off (``tile-signoff-7``, every figure
equal to release 1.2's) and failed the top (``top-signoff-9``) on four
checks, with setup +13.7 ps and hold +5.3 ps. In the parasitics check, 26 of
29,088 nets had no or partial parasitics. They were the input ports whose
buffers the clock tree stage names after the port
(``rs_cv_id[2]_port20495``), and the port's brackets made the instance name
read back from the SPEF as another name than the netlist's. The power and IR
runs stopped on the same names (``net rs_cv_mask\[35\]_port20504 not
found``). The buffers are now named without brackets (``top-area-25``), and
those three checks pass.

The port registers' skew at SS was 57.6 ps against a bound of 44.4 ps, on 53
drain-buffer registers of writeback stage 0, 49 to 58 ps after the mean
clock arrival, and 47.3 ps at TT with 26 over. Stage 0's registers centre at
104 um and hung on column 0's tap at 72 um. The tree's estimated wires put
the drain buffers at most 19 ps after the mean, but the global route took
their gated branches round the crowded RAM pair of column 0, to 60 ps after
it. A tap of its own for each stage (``top-area-27``) leaves the top's
registers within -31 and +30 ps of the mean at global route and 26.8 ps at
sign-off. The second release run, of commit ``7155375``, signed the tile off
again (``tile-signoff-8``, identical) and left the top SIGNOFF OPEN on the
outline goal alone (``top-signoff-10``, layout ``top-route-22``).

Result
------

Release 1.2's top, rebuilt on the same machine, came out with its release's
cells by class. Each repair group gives its setup and hold buffers.

==============================================  ================================  ========================================
figure                                          release 1.2 (``top-route-20``)    release 1.3 (``top-route-22``)
==============================================  ================================  ========================================
first global route, overflow                    5,530 tracks on 4,384 edges,      5,204 tracks on 4,141 edges, none short
                                                four short (5,552 on 4,405 at
                                                release)
first global route, worst setup, failing        -313.6 ps, 3,624                  -160.4 ps, 143
synthesized cells kept, clock tree cells        18,009, 793                       18,057, 773
port buffers, slew and load repair              571, 310                          818, 351
setup and hold buffers                          8,460 and 2,901                   6,121 and 835
top cells, ``make cell-classes``                31,058                            26,969
placed top cells, sign-off                      31,242 (``top-signoff-8``)        27,153 (``top-signoff-10``)
setup and hold at sign-off, tiles' views        +5.2, +3.9 ps                     +8.3, +5.2 ps
flat timing, SS setup and FF hold               +3.7, +5.3 ps                     +9.2, +2.5 ps
static IR drop, top                             0.94%, at a plane RAM             1.44%, at writeback stage 2's clock tap
clock slew at TT, port-register skew at SS      within 60 and 44.4 ps             51.1 ps, 26.8 ps
group, drain buffers (drain data to slots)      1,901 and 0                       136 and 112
group, writeback hops and local                 2,045 and 868                     1,673 and 32
group, feeders to the tiles' record pins        1,353 and 0                       1,338 and 0
group, feeder hops                              307 and 140                       167 and 62
group, drains and credits                       669 and 214                       977 and 0
group, link input and plane table               165 and 1,013                     138 and 573
group, scan enable, ports and shift             1,385 and 193                     983 and 37
group, output ports                             186 and 456                       230 and 0
group, raw RAMs, resets, ring                   447 and 17                        476 and 19
==============================================  ================================  ========================================

The port buffers rose by 247, because the count now includes the buffers
that the clock tree stage puts on input ports by their numbered names. The
IR drop rose where a new tap, a ``BUFx16f``, draws from the grid in the
spine, and stays under the top's limit of 2%. What stays is the setup
buffering of the long hops (the writeback beat and each feeder's record,
some 100 um a cycle) and of the scan ports and enable, and the hold of the
link input's inputs. The hold buffers stand before the link input's
registers (521), feeder 0 (123), writeback stage 0 (112), the scan inputs
(35) and the output stage (32). The clocks at both ends of the new classes
at feeder 0 and stage 0 were not traced.

Flow against sign-off on the routed top
---------------------------------------

``make flow-vs-signoff`` times the routed top as the flow's final report
does and sets the slack of every end beside the slack that sign-off wrote
for it, at SS for setup and FF for hold, grouped by the unit that captures
the end. On ``top-route-22`` (``top-signoff-10``)::

  setup, SS: 29867 ends
    group                    ends   flow ps  sign-off ps  difference
    output ports              498      40.8         97.0       -56.2  MISS
  hold, FF: 29772 ends
    writeback stages         5642       5.2         11.2        -6.0  MISS
    output ports              498      20.3         48.7       -28.4  MISS

Every group agrees within 1.1 ps but two. The output ports read 56 ps less
setup slack and 28 ps less hold in the flow, also with sign-off's own
parasitics read into the flow (on ``top-signoff-9``'s layout), so the gap
lies in how the two timers count the output budgets' reference register. The
writeback stages' worst hold end in the flow,
``u_wb_stage_0.g_skid.skid_beat[158]``, reads 5.2 ps there and 12.7 ps at
sign-off. Both gaps are pessimistic, so the flow repairs these ends more
than sign-off asks, never less. The target of 2 ps is missed and listed
(``zru_flow_vs_signoff``). The comparison stops with exit 2 on a garbled
line of the flow's report and on ends that one side alone times.

Output ports, flow against sign-off
-----------------------------------

Every output budget of the top counts from the register nearest the mean
clock arrival at the corner being timed (``set_output_delay -clock clk
-reference_pin``). The flow and sign-off read the same constraints and time
the same data path within 0.1 ps, but take the clock arrival at the
reference pin from opposite sides. For setup the layout tool takes its early
arrival and sign-off's timer its late one, for hold the other way round, and
only the layout tool credits the clock path that the reference shares with
the launching register. On release 1.3's routed top, setup at SS into
``scan_out[1]`` read 40.78 ps in the flow and 96.98 ps at sign-off. The
flow's reference register arrives 408.9 ps after the edge early and 478.4 ps
late, and sign-off's 479.2 ps late, so with the early arrival and 14.2 ps of
credit the flow's required time is 56.1 ps earlier. At hold into
``scan_out[183]`` the flow counted the late arrival less 7.3 ps of credit
and read 20.34 ps against 51.12 ps. Sign-off's worst output hold,
``scan_out[190]`` on ``ring_clk`` at 48.7 ps, agrees on both sides, so the
group differed by 28.4 ps.

The flow now reads each output budget that names a reference pin against the
clock's edge, less that pin's late arrival for ``-max`` and its early
arrival for ``-min`` at the corner of the mode being read
(``read_corner_constraints`` in ``flow/top/corners.tcl``). The constraints
are unchanged, so sign-off judges what it judged before. On the same layout
the output ports then read 96.0 and 48.7 ps in the flow against 97.0 and
48.7 ps at sign-off, where the 0.9 ps comes from the flow choosing the
reference register by its own arrivals. The top was laid out again from the
clock tree stage on the same placement (``top-route-23``), and since the
same command with the release's scripts gives the release's netlist bit for
bit, every difference below comes from the new reading:

============================================  ==================  ==============================
figure                                        release 1.3         outputs read as sign-off does
============================================  ==================  ==============================
setup buffers on output-port paths            230                 155
repair cells, all groups                      7,307               7,057
port, setup and hold buffers                  818, 6,121, 835     815, 6,039, 672
top cells                                     26,969              26,552
output ports, setup at SS, flow and sign-off  +40.8, +97.0 ps     +70.2, +69.8 ps
output ports, hold at FF, flow and sign-off   +20.3, +48.7 ps     +47.9, +47.9 ps
worst setup and hold at sign-off              +8.3, +5.2 ps       +8.3, +5.6 ps
============================================  ==================  ==============================

The 75 buffers that the output paths no longer take were spent on a slack
that sign-off never asked for, and the other groups move both ways. Every
other group agrees with sign-off within 1.3 ps, except the writeback stages'
hold, 3.3 ps under (``zru_flow_vs_signoff``). Only sign-off's timing checks
ran on the new layout (all eight passed), and not its DRC, LVS, power and
IR, the views, flat timing or the own checks. Flat timing and the tile's
flow still read reference pins as the layout tool does.

Release 1.4 layouts
-------------------

Release 1.4 gates the clocks of the top's registers that load only on a
transfer (specification, Clock gating) and reads the output budgets as
sign-off does. Four layouts were run on the way (``top-route-23`` to
``top-route-26`` under Runs), each from the floorplan but ``top-route-23``,
with the tile of release 1.3. Every change moved the first global route's
overflow up by 540 to 760 tracks, the output budgets alone as much as the
gates, at the raw-RAM pairs of columns 0 to 2 (floorplan, Routing budget at
a raw-RAM pair), with no new kind of net there. Release 1.3's 5,204 tracks
was one outcome of a spread that any change to the netlist or to repair
shifts by about a tenth, and the target of not exceeding it is missed
(record Releases).

The release's RTL (commit ``8870f0b``) keeps each drain buffer slot's beat
tags in registers of their own, which sign-off's RTL check needs (record
Releases). Synthesis gives the same cells as for ``top-route-26`` (17,819,
8,563 flops, 140 clock gates) under other names, and the release's layout,
``top-route-27``, placed them differently. Its first global route overflowed
by 21,683 tracks on 13,391 edges, none short, four times ``top-route-26``'s,
now also along the spine between columns 0 and 1
(``doc/images/zru_congestion.png``, drawn by ``make congestion-picture``).
Repair then took 8,980 setup buffers against 6,309, and the top came to
29,627 cells against 26,855. Detailed routing ended clean. A renaming alone
moved the overflow by a factor of four, which shows how narrow the spine at
the raw-RAM pairs is. Both release targets on the top's cells and on the
first global route are missed (``zru_top_cells``,
``zru_first_route_overflow``).

The release's final layout, ``top-route-32`` (commit ``672f103``), has the
same placement, clock tree and first global route as ``top-route-27``. Only
its routed repair differs, which rerouted one detoured clock root (record
Top clock tree), and it came to 29,625 cells by ``make cell-classes`` (8,980
setup and 553 hold buffers) and 29,809 placed cells in sign-off.
