Releases
========

Each release is checked by one run of a fresh clone of its commit::

  make signoff SIGNOFF_FLAGS=--record
  make views
  make -k check-views

From release 1.1 on, ``build`` was linked to an empty folder and the runs
used ``THREADS=8``.

Release 1.6, not released
-------------------------

Release 1.6 mends the settings after close core resets, the link handshakes
as ``rst_n`` falls and the bound hold checks in shift (record Reset repairs
and their layout). The tile stays release 1.5's ECO on release 1.4's tile,
and the top is laid out from the RTL.

The first release run, of ``b8dc482``, signed off the tile
(``tile-signoff-15``) and failed the top (``top-signoff-16``) on slack
(-37.3 ps, a far scan port pair and ``scan_en`` into the west tiles) and on
port skew (45.2 ps at the core reset synchronizer). Its top sign-off was
first started with sixteen runs in the bench's list, which the design check
refuses (twelve at most), so the run was stopped, ``628d36b`` was pulled
into the clone, and the third step ran on the same layouts. The second run,
of ``fbaaa1d``, ran to the end in a fresh clone with an empty build folder
(``tile-signoff-16``, ``top-route-36``, ``top-signoff-17``), in 41
minutes::

  SIGNOFF PASS zru_tile: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
  PASS  slack        42 of 42 items passed, 117 s
  PASS  clocks       16 of 16 items passed, 405 s
  OPEN  goals        1 of 2 items passed, 0 s
          fail die_area_um2: 74209 (at most 66600) [open: 74,209 um2 against at most 66,600; ...]
  SIGNOFF OPEN zru (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record
  figures: setup_slack_ns=0.073378 hold_slack_ns=0.005024 port_skew_ns=0.0327 ir_drop_pct=1.601 placed_cells=26722 (top)
  flat: func SS worst setup slack 18.7 ps, worst hold slack 13.3 ps
  flat: func FF worst setup slack 177.5 ps, worst hold slack 4.8 ps
  FAIL quarter power is 42.3% of full load (6.2056 mW), standard cells at SS, limit 40%
  signoff: failed: signoff-top flat-timing own-checks

Every own check but the tile's power figures passed: 20 of 20 tile chains
and 191 of 191 top chains flushed, no control output unknown after reset,
every bound assertion run clean and every fault copy caught. The unit's
standard cells take 37.5% at quarter coverage and 12.5% idle at SS, and
the unit with its RAMs 44.2% and 12.9%. The top's layout, routed DEF and
chains equal the trial ``top-route-35``'s. On the same build, ``make
cell-classes`` counted 5,802 setup and 654 hold buffers at the top,
``make views`` and ``make -k check-views`` passed (Liberty within 0.42 ps
at the tile and 1.35 ps at the top, at SS), and ``make power-unit-check``
gave 56.12 mW in the standard cells at SS and 64.62 mW with the RAMs at
full load with the check enabled. ``.ci/run`` passed with an empty HOME on
``628d36b`` (960 s) and ``3ec22d6`` (651 s), the top's floorplan check on
its scan database among its steps.

Release 1.5, not released
-------------------------

Release 1.5 adds the plane-ID reuse check and spare cells as an ECO on
release 1.4's routed layouts (record Reuse check ECO). Five release runs
started from fresh clones with empty build folders, and the last ran twice. Three were stopped by
hand once a trial of the same flow showed a fault in the top's ECO that the
run would meet later: ``ac94e41`` (a held clock gate resized and split
leaves moved in the top's slow-clock repair), ``3c7654c`` (a split leaf's
sink was a held flop, which stopped the repair) and ``208654f`` (the patch
read input ports ahead of their buffers, and new scan inputs were slow).
The fourth, ``fad744e``, built release 1.4's tile and top from their commit,
whose routed DEFs matched ``flow/eco/base.sha256``, laid out and signed off
the tile, and stopped at the top's routed repair, whose stage did not wait
for the tile's fast view::

  SIGNOFF PASS zru_tile: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
  PASS  frozen       2 of 2 items passed, 289 s
  PASS  equiv        5 of 5 items passed, 291 s
  PASS  rtl          5 of 5 items passed, 336 s
  [ERROR STA-1000] build/zru_tile/views/zru_tile_FF.lib can't be read: No such file or directory

The tile's figures from that run (``tile-signoff-11``) went to
``runs/signoff.csv``.

Two more runs followed in a fresh clone with an empty build folder. The
fifth, of ``8e690a8`` (the collector on the free clock), signed off the
tile again (``tile-signoff-12``), built and checked release 1.4's top,
laid out the top's ECO and passed flat timing and the own checks, but its
top sign-off (``top-signoff-13``) started before the tile's TT view existed,
since ``signoff-top`` did not list it::

  ERROR slack        0 of 1 items passed, 6 s
          error run: corner TT: there is no file build/zru_tile/views/zru_tile_TT.lib

``50f3795`` adds the prerequisite, and ``make signoff SIGNOFF_FLAGS=--record``
ran again in the same clone, which rebuilt the TT view and ran both
sign-offs and the own checks on the same layouts (``tile-signoff-13``,
``top-signoff-14``)::

  SIGNOFF PASS zru_tile: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
  PASS  frozen       3 of 3 items passed, 165 s
  PASS  slack        42 of 42 items passed, 149 s
  FAIL  clocks       15 of 16 items passed, 438 s
          fail port_skew/func/SS/clk: 0.053909 ns (at most 0.0444), u_reuse_collect.flag[4]$_SDFF_PP0_/CLK at 0.5248, mean 0.4709; 3 of 8485 port registers over
  OPEN  goals        1 of 2 items passed, 0 s
  SIGNOFF FAIL zru (not signed off): 28 passed; failed: clocks; open: goals; not applicable: antenna, rebuilt, faults, record
  figures: setup_slack_ns=0.011065 hold_slack_ns=0.00555 (top), cells_added=461 cells_moved=0 cells_removed=0 nets_rerouted=3666
  own checks: all passed

``make views`` and ``make -k check-views`` then passed on that build (Liberty
within 0.42 ps at the tile and 1.49 ps at the top, at SS), and
``make power-unit-check`` gave the full-load power with the check enabled.
``.ci/run`` passed in fresh clones with an empty HOME on ``8e690a8``
(1,020 s) and ``50f3795`` (1,298 s).
The tile's figures equal ``tile-signoff-11``'s, so the tile's flow gives the
same layout. The top's three failing registers are the collector's; the
cause is in the record Reuse check ECO.

On a new machine, a sixth run, of ``8724de7``, and a seventh, of
``15cdf01``, were stopped by hand once a trial of the top's ECO on the
same code (``top-eco-10``, ``top-eco-11``) failed sign-off's clock or
electrical check. The eighth, of ``ae71304``, ran to the end in a fresh
clone with an empty build folder (``tile-signoff-14``,
``top-signoff-15``)::

  SIGNOFF PASS zru_tile: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
  FAIL  electrical   11 of 13 items passed, 303 s
          fail slew/func/SS: 1 pins over; worst clkbuf_0_ring_clk_split_split_split_split/A 0.3259 ns (at most 0.32)
  PASS  slack        42 of 42 items passed, 313 s
  PASS  frozen       3 of 3 items passed, 370 s
  FAIL  clocks       15 of 16 items passed, 1116 s
          fail port_skew/func/SS/clk: 0.051825 ns (at most 0.0444), u_reuse_collect.flag[4]$_SDFF_PP0_/CLK at 0.5237, mean 0.4719; 2 of 8485 port registers over
  OPEN  goals        1 of 2 items passed, 0 s
  SIGNOFF FAIL zru (not signed off): 27 passed; failed: clocks, electrical; open: goals; not applicable: antenna, rebuilt, faults, record
  figures: setup_slack_ns=0.010551 hold_slack_ns=0.005831 (top)
  own checks: all passed
  signoff: failed: signoff-top flat-timing own-checks

The last line names the whole third step, which ``make -k`` ran as one;
flat timing and the own checks passed in it, and only the top's sign-off
failed. Standard cells at full load read 66.39 mW with the check disabled
(**miss** against 65.33), and the whole unit 40.1% at quarter coverage and
7.8% idle. ``make views``, ``make -k check-views`` and ``make
power-unit-check`` were not run on this build: the session ended first.
A later trial, ``top-eco-13``, which scores only the collector's port
registers, at 1.0 ps a um, 25 ps a register and within 45 um, passed the
clock check (16 of 16) with slack +9.1 and +5.8 ps and frozen placement,
and failed electrical on the ring root's input alone, 0.3225 ns against
0.32 (record Reuse check ECO).

Flat timing met all four runs (SS setup +10.8 ps, FF hold +5.7 ps), and
the top's routed DEF and flow reports equal the trial ``top-eco-12``'s.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4 (``tile-signoff-10``)
     - release 1.5 (``tile-signoff-11``)
   * - setup at SS, hold at FF
     - +27.5 ps, +8.5 ps
     - +27.1 ps, +9.5 ps
   * - placed cells
     - 26,235
     - 27,718
   * - cell area
     - 4,364.8 um2
     - 4,554.2 um2
   * - wire length
     - 169,325 um
     - 217,010 um
   * - power (sign-off's workload)
     - 7.07 mW
     - 7.19 mW
   * - static IR drop
     - 0.32%
     - 0.35% (2.43 mV)

Release 1.4
-----------

Release 1.4 is commit ``672f103``. It gates the clocks of the top's
registers that load only on a transfer, to lower the unit's power. 341 flops
that ran on the free clock now sit behind 35 new gates in the drain buffers
(beat tags, write pointers, slot flags, slot pointers, drain credits and
block parity), the link input and the ring node (specification, Clock
gating; design review, K1 to K14). A held plane-table read was dropped on
its count, because no read of the locked bench repeats the last one (record
Unit power). The flow reads the top's output budgets as sign-off does
(record Top area recovery, Output ports, flow against sign-off; design
review, V1), and the hand-off constraints are written for each corner (Flat
worst ends of release 1.3 below; design review, V2). The routed repair
routes again a clock net that the router sent far round the spine (record
Top clock tree, Detoured gated root). ``make power-groups``, ``make
power-counts``, ``make drain-tests`` and ``make handoff-sdc`` are new, and
the link cases grew from six to eleven.

``make signoff`` ended with ``signoff: every step passed`` after about 135
minutes (``tile-signoff-10``, ``top-signoff-12``, layout ``top-route-32``)
and ``own checks: all passed``. The views passed beside it, each Liberty
view within 0.42 ps of its routed layout at the tile and 1.37 ps at the top,
and so did CI of ``42fdcbd``, which adds the trials' records (1,120 s).

::

  SIGNOFF PASS zru_tile: 27 passed; not applicable: frozen, macros, antenna,
  rebuilt, levels, faults, record

  OPEN  goals        1 of 2 items passed
        fail die_area_um2: 74209 (at most 66600)
  SIGNOFF OPEN zru (not signed off): 28 passed; open: goals; not applicable:
  frozen, antenna, rebuilt, faults, record

The tile's netlists and routed DEF have the SHA-256 sums of release 1.3's
(``cdaacce``, same machine), and every sign-off figure of the tile equals
1.3's. Only its hand-off constraints changed, one file a corner. The top's
netlist and DEFs up to the global route have the sums of the first release
run's (``top-route-27``), and its routed DEF the sum of the trial
``top-route-31``.

============================================  ===============  ===========================
figure                                        release 1.3      release 1.4
============================================  ===============  ===========================
top setup at SS and hold at FF, tiles' views  +8.3, +5.2 ps    +10.9, +5.7 ps
flat timing, SS setup and FF hold             +9.2, +2.5 ps    +11.2, +5.7 ps
whole unit with RAMs, quarter and idle        40.5%, 8.2%      40.3%, 7.8% (29.69 and 5.76
                                                               of 73.73 mW)
standard cells, quarter and idle              34.3%, 7.3%      34.0%, 6.8% (22.19 and 4.47
                                                               of 65.23 mW)
standard cells at full load                   65.53 mW         65.23 mW
placed top cells (``make cell-classes``)      27,153 (26,969)  29,809 (29,625)
setup and hold buffers at the top             6,121 and 835    8,980 and 553
first global route, tracks over on edges      5,204 on 4,141   21,683 on 13,391, none short
clock slew at TT, port-register skew          51.1, 26.8 ps    41.9, 43.8 ps, and no leaf
                                                               input over 320 ps at SS
static IR drop of the top                     1.44%            1.32% (9.25 mV at writeback
                                                               stage 2's tap)
scan chains of the top, all 191 flushed       30 x 282-283,    the same
                                              1 x 88
flow against sign-off, each group's worst     within 1.1 ps    within 0.3 ps (met)
                                              but two groups
                                              (56, 28, 6 ps)
============================================  ===============  ===========================

Flat timing, each corner read with its own hand-off constraints, agrees with
sign-off within 0.3 ps, where release 1.3's flat hold read 2.7 ps under. The
first global route is the first run's, because the placement is. It and the
top's cells stay over the release's targets (27,153 plus the cells that the
change adds, and 5,204 tracks) and are open in ``signoff/pending``.

First release run
~~~~~~~~~~~~~~~~~

The first release run, of ``8870f0b`` (``tile-signoff-9``,
``top-signoff-11``, layout ``top-route-27``), ended with ``signoff: failed:
signoff-top``. Every other step, the views and CI passed. Its top read +11.0
and +5.5 ps at sign-off and +11.1 and +5.6 ps flat, with 29,811 placed
cells, and failed two checks on one branch of the clock tree::

  FAIL  electrical   7 of 13 items passed
        fail slew/func/SS: 3 pins over; worst clkbuf_leaf_8__10490_/A 0.3274 ns
        (at most 0.32), clkbuf_leaf_6__10490_/A 0.3273 ns (at most 0.32)
  FAIL  clocks       13 of 16 items passed
        fail port_skew/func/SS/clk: 0.11265 ns (at most 0.0444),
        u_wb_stage_2.u_south_buffer.g_slot[0].g_lane[1].lane_data[41]$_DFF_P_/CLK
        at 0.5833, mean 0.4707; 26 of 8471 port registers over

The gate of lane 1 of slot 0 in writeback stage 2's south drain buffer
clocks 64 flops, spread over 80 um of the spine, through one root buffer and
ten leaves. The router had taken the root's net 402 um round over the south
tiles, for a box of 98 um. Four trials on that layout chose the routed
repair that release 1.4 adds (record Top clock tree, Detoured gated root,
``top-route-28`` to ``top-route-31``).

Release 1.3
-----------

Release 1.3 is commit ``7155375``. It keeps the RTL, the tile and the
outline, and changes the top's layout flow to remove causes of its repair
buffers, more than a third of the top's cells in release 1.2 (record Top
area recovery). Each corner is timed in a mode of its own, and the routed
wires are extracted as sign-off extracts them. Before the tree, placement
times the tiles' clock pins one insertion delay early, so it no longer
buffers the drain data (1,901 setup buffers there in release 1.2, 136 in
1.3). Setup repair on the global routes only sizes cells, and hold is
repaired only where it misses. Each column's writeback stage has a clock tap
at the centre of its registers, the scan enable's tap nets are routed first,
and the input ports' buffers are named without brackets. ``make
repair-groups``, ``make congestion-picture`` and ``make flow-vs-signoff``
are new.

``make signoff`` ended with ``signoff: every step passed`` after about 110
minutes (``tile-signoff-8``, ``top-signoff-10``, layout ``top-route-22``).
The tile and the top's synthesized netlist have release 1.2's sums, every
sign-off figure of the tile equals 1.2's, and the views passed, within 0.42
ps at the tile and 1.29 ps at the top.

::

  SIGNOFF PASS zru_tile: 27 passed; not applicable: frozen, macros, antenna,
  rebuilt, levels, faults, record

  PASS  parasitics   3 of 3 items passed
  SIGNOFF OPEN zru (not signed off): 28 passed; open: goals; not applicable:
  frozen, antenna, rebuilt, faults, record

The release's own targets are given with its figures.

=========================================  ===============  ========================================
figure                                     release 1.2      release 1.3
=========================================  ===============  ========================================
setup and hold slack, tile                 +27.5, +8.5 ps   the same
setup and hold slack, top                  +5.2, +3.9 ps    +8.3 ps (``scan_en`` into ``u_tile_7``),
                                                            +5.2 ps, target 1.2's or above, met
flat timing, SS setup and FF hold          +3.7, +5.3 ps    +9.2, +2.5 ps
static IR drop, tile and top               0.32%, 0.94%     0.32%, 1.44% (10.1 mV) at the clock tap
                                                            of writeback stage 2
unit standard cells, full load             65.58 mW         65.53 mW, target 1.2's or below, met
SLVT share, tile and top                   8.9%, 5.8%       8.9%, 7.5%
placed top cells                           31,242           27,153, target 24,000, **miss**
setup and hold buffers at the top          8,460 and 2,901  6,121 and 835, target 4,000 together,
                                                            **miss**
first global route, worst setup            5,530 tracks     5,204 tracks on 4,141 edges, none short,
                                           (rebuilt),       -160.4 ps with 143 failing ends, target
                                           -313.6 ps        500 tracks and no edge short, **miss**
flow against sign-off, each group                           within 1.1 ps but the output ports (56
                                                            ps setup, 28 ps hold) and the writeback
                                                            stages' hold (6 ps), target 2 ps,
                                                            **miss**
clock slew at TT, port-register skew                        51.1 ps and 26.8 ps, against 60 ps (227
                                                            ps at a RAM pin) and 44.4 ps, met
=========================================  ===============  ========================================

Release 1.2's first global route, rebuilt, had 5,530 tracks on 4,384 edges,
four short, and 3,624 failing ends. Release 1.2's own targets held again: no
hold buffer on a RAM pin (release 1.1 had 99), the RAMs idle at their
leakage (1.289 mW), an edge on each RAM clock exactly in each cycle with its
enable high (47,068 read and 43,896 write edges in 12 runs, and a stuck gate
was caught) and all 6 link cases with 7 of 7 fault copies caught. The three
missed targets were listed in ``signoff/pending`` (``zru_top_cells``,
``zru_first_route_overflow``, ``zru_flow_vs_signoff``). The chains' hops of
some 100 um a cycle and the crowding at each raw-RAM pair remain (floorplan,
Routing budget at a raw-RAM pair).

Flat worst ends of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Flat timing fell from +5.3 ps of hold in release 1.2 to +2.5 ps, while the
top's hold at sign-off rose to +5.2 ps. On a fresh build of ``cdaacce``,
whose routed top reports the final slack of ``top-route-22``, the worst flat
hold end in both modes runs from ``wb_ready`` to ``u_wb_out.skid_valid`` and
crosses no tile. The routed top was then timed at FF with
``zru_tile_FF.lib`` in place of the tiles, with the hand-off and with the
project's constraints, and flat with the hand-off constraints resolved at
FF. That end read +2.53 ps with the hand-off constraints, flat or with the
view, and +5.75 ps in the other two sessions. The worst end through a tile
input (``u_tile_7/scan_in[10]``) read +5.05 and +4.97 ps against +8.20 and
+8.27 ps, and sign-off's worst end (``lane_data[30]`` of
``u_wb_stage_0.u_south_buffer.g_slot[1].g_lane[2]`` to
``u_wb_stage_0.g_skid.skid_beat[158]``) +5.19 ps in all four. The 2.7 ps
therefore follow the constraints alone::

  flat, hand-off constraints
    6.99  235.53 ^ u_wb_stage_2.u_north_buffer.g_slot[0].g_lane[0].lane_data[8]$_DFF_P_/CLK (SDFHx4_ASAP7_75t_SL)
          2.53   slack (MET)
  top with the tile's FF view, project constraints
    1.93  238.75 ^ u_wb_stage_1.u_north_buffer.g_slot[1].g_lane[0].lane_data[22]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
          5.75   slack (MET)

The 3.22 ps lie in the early arrival at the budget's reference register
alone. The hand-off constraints named one such register for each clock,
chosen at SS, while sign-off picks the register nearest each corner's mean.
At FF the hand-off's ``clk`` register lies 3.0 ps before the mean of the
top's 8,483 registers (254.7 against 257.7 ps), so every input port's hold
at FF counts from an arrival 3.2 ps earlier than sign-off's. At SS it lies
on the mean, as does the ``ring_clk`` register at both corners. At all 3,624
boundary pins of the eight tiles, the worst hold at FF differs between flat
timing and the view by -0.53 to +0.81 ps and the worst setup at SS by -0.06
to +2.22 ps, where the 154 pins over 1 ps are timed more pessimistically by
the view and keep at least 147.9 ps. No view was changed. Release 1.2 was
not rebuilt, so its reference register is not known.

Hand-off constraints at each corner
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The hand-off constraints are now written for each mode at each corner (SS,
TT and FF) in a layout session with that corner's libraries alone, and at
the top the tile's view of that corner, so they name the register that
sign-off picks. ``make handoff-sdc`` writes the twelve files
(``zru.func.FF.sdc``), each naming its corner on its first line, and no file
without a corner. Flat timing stops on a missing file or one of another
corner, ``check-sdc-zru`` and ``check-sdc-zru_tile`` read each file back at
its corner, and ``scripts/compare_sdc.py`` compares them with the reference
option kept. Flat timing now prints each clock's register::

  flat: clk ports count from u_wb_stage_1.u_north_buffer.g_slot[1].g_lane[0].lane_data[22]$_DFF_P_/CLK: early 238.8 ps, midpoint 257.7 ps, +0.0 ps from the mean 257.7 ps of 8483 registers

============  ======  ============  ===========  ===========  ==========
mode          corner  setup before  setup after  hold before  hold after
============  ======  ============  ===========  ===========  ==========
func          SS      +9.2 ps       +9.2 ps      +5.9 ps      +5.9 ps
func          FF      +164.6 ps     +161.8 ps    +2.5 ps      +5.2 ps
shift         SS      +667.8 ps     +667.8 ps    +5.9 ps      +5.9 ps
shift         FF      +784.2 ps     +784.2 ps    +2.5 ps      +5.2 ps
============  ======  ============  ===========  ===========  ==========

The worst hold end at FF is now ``skid_beat[158]`` at +5.19 ps, the layout
flow's own, and ``scan_en`` into ``u_tile_3`` loses 2.8 ps of setup at FF to
the later register. ``make -k check-views`` passed on the same build in 11
minutes, with Liberty differences of at most 0.42 ps on the tile and 1.29 ps
on the top. Each new check was seen to fail on a bad input (a file read at
another corner, a missing file, a file without its first line, a budget
without its reference register or counted from another one). No TT file was
timed flat, because flat timing times SS and FF alone. Sign-off was not run
for this work, and the integration guide's table of check results still
gives the release 1.0 run.

Release 1.2
-----------

Release 1.2 is commit ``c10594a``. It gates the clock of every RAM pin on
the RAM's own enable, reads the plane table one cycle behind a registered
plane ID through a second setup stage and a three-entry link buffer
(specification, Link input and plane table, and Clock gating), and lays the
top out again (record Top closure with gated RAM clocks). The plane-table
path of release 1.1, from ``rs_cv_id`` into the RAMs' read address at +19
ps, is gone, and ``rs_cv_id`` now ends at the link input's registers with
+60 ps in the flow's timing of ``top-route-20``. ``make link-tests`` is new,
and the own checks now cover the RAM clocks.

The sign-off runs are ``tile-signoff-6`` and ``top-signoff-8`` (``make
signoff`` 75 minutes, CI beside it 15 minutes 46 seconds). The tile's
netlists and routed DEF have release 1.1's sums, and its sign-off figures
are 1.1's but for the simulation time, the idle window, one cycle later
through the link input, and the power over it (7.06563 against 7.06572 mW).
The top equals the development build's ``top-route-20``, down to its DEF.

::

  SIGNOFF PASS zru_tile: 27 passed; not applicable: frozen, macros, antenna,
  rebuilt, levels, faults, record

  PASS  ir           2 of 2 items passed
  SIGNOFF OPEN zru (not signed off): 28 passed; open: goals; not applicable:
  frozen, antenna, rebuilt, faults, record

==========================================  ===============  ================================
figure or own check                         release 1.1      release 1.2
==========================================  ===============  ================================
line and branch coverage, top               99.67%, 98.23%   99.68%, 98.26%
setup and hold slack, top                   +7.7, +4.5 ps    +5.2, +3.9 ps
flat timing, SS setup and FF hold           +6.6, +5.0 ps    +3.7, +5.3 ps
static IR drop, top                         1.86%            0.94%, at a plane RAM
synthesized and placed cells, top           17,490, 26,425   18,123, 31,242
sign-off workload power, top with tiles     135.8 mW         82.4 mW
tile power, full, quarter, idle             7.15 mW, 38.6%,  the same
                                            4.1%
unit standard cells, full, quarter, idle    65.51 mW,        65.58 mW, 34.3%, 7.4%
                                            34.3%, 7.5%
unit RAMs, estimate                         about 61.9 mW    8.50, 7.49 and 1.29 mW
whole unit, full, quarter, idle                              74.07 mW, 40.5% (target 40%,
                                                             listed), 8.3%
SLVT share, tile and top                    8.9%, 6.3%       8.9%, 5.8%
sizes, tile and top logic at floorplan      58.1%, 26.1%     58.1%, 27.1% (listed miss)
largest Liberty difference, tile and top    0.42, 1.31 ps    0.42, 1.26 ps
==========================================  ===============  ================================

At the top, three new mutants were all killed and the same two survive. The
scan flush passed 20 of 20 tile chains and 191 of 191 top chains (30 of 282
or 283 flops and the ring node's 88). The four-state reset check found no
unknown control output and none on the 20 RAM clocks, and its copy without a
read-enable reset fails on the plane RAMs' read clocks. The bound assertions
passed all 12 bench runs (70,951 quiet tile cycles, 35,413 feeder records)
and caught all three mutated copies, and the link tests passed 6 of 6 cases
and caught 7 of 7 fault copies. Every view check passed.

Release 1.1
-----------

Release 1.1 is commit ``2547949``. It changes the tests of the frozen design
and nothing that the layouts read. It adds the bench runs ``+test=carries``
and ``+test=share``, a tie-rate bound that follows the lane count, ``make
bound-assertions``, ``make bench-sim`` and ``make bench-lanes`` (the bench
in the four-state simulator, also at three and five lanes) and the floorplan
picture that ``make views`` draws.

The sign-off runs are ``tile-signoff-5`` and ``top-signoff-6`` (``make
signoff`` 76 minutes, CI beside it 14 minutes). Both levels came out
identical to release 1.0, with the same sums of netlists and routed DEFs,
and KLayout finds both GDS equal to 1.0's apart from time stamps (1,284 and
1,650 bytes). The flat timing reports are the same files, and
``runs/signoff.csv`` holds the same 21 figures a level. Only the bench and
the top's mutants changed::

  PASS  bench        16 of 16 items passed, 138 s
  PASS  mutants      2 of 2 items passed, 1024 s
  SIGNOFF OPEN zru (not signed off): 28 passed; open: goals; not applicable:
  frozen, antenna, rebuilt, faults, record

========================================  ===========  ===========
figure                                    release 1.0  release 1.1
========================================  ===========  ===========
bench runs, both levels                   10           12
``rtl_simulation_s``, tile and top        3.1, 3.0 s   4.0, 4.1 s
mutants killed at the top, all, control   90%, 95%     93.3%, 100%
========================================  ===========  ===========

The own checks gave 1.0's figures. The new bound assertions passed in all 12
runs, the core gate closed at most 4 cycles after the last port activity,
and both mutated copies were caught (22,389 gate and 2,328 feeder assertion
failures). The mutant survivors are in the verification document (Results).

Release 1.0
-----------

Release 1.0 is commit ``c4adb70``. ``make signoff`` rebuilt both levels from
the RTL, ran their whole sign-off (``tile-signoff-4``, ``top-signoff-5``),
timed both modes flat at SS and FF and ran the own checks. The tile equals
``tile-route-8`` and the top ``top-route-17``, down to their DEF. The tile
signed off (SIGNOFF PASS), and the top stayed OPEN on the outline::

  OPEN  goals        1 of 2 items passed, 0 s
        fail die_area_um2: 74209 (at most 66600) [open: ...]

=============================================  ==============  ===============
figure                                         ``zru_tile``    ``zru``
=============================================  ==============  ===============
setup slack at SS, hold slack at FF            +27.5, +8.5 ps  +7.7, +4.5 ps
static IR drop                                 0.32%           1.86% (13.0 mV)
clock slew, TT                                 24.9 ps         55.1 ps
placed cells                                   26,235          26,425
line and branch coverage                       99.4%, 96.9%    99.7%, 98.2%
mutants killed, all and control                100%, 90%       90%, 95%
router markers, DRC markers past stock rules   0, 0            0, 0
flat timing, func, SS setup and FF hold                        +6.6, +5.0 ps
flat timing, shift, SS setup and FF hold                       +651.7, +5.0 ps
=============================================  ==============  ===============

The top's sign-off power, 135.8 mW, counts each tile at its own run's 7.07
mW and each RAM at its view's internal power plus the specification's
figure, and is an estimate. The own checks flushed 20 of 20 tile chains and
191 of 191 top chains, found no unknown control output, and gave the figures
of release 1.1 in the table of release 1.2. ``make -k check-views`` passed
on the LEF of the tile (456 pins) and of the top (920 pins), every Liberty
view within 2 ps of its routed layout (at most 0.42 ps at the tile and 1.31
ps at the top, at SS), both SPEF files (4 and 33 drivers without a load left
unannotated) and the four SDC files.

Runs that did not release
-------------------------

=================================  ================================================
run                                result and outcome
=================================  ================================================
``216ff18``, first run of 1.3      The top (``top-signoff-9``) failed parasitics,
                                   power, IR and clocks on bracketed port buffer
                                   names and a writeback stage's tap 30 um from its
                                   centre. Fixed in 1.3 (record Top area recovery).
``1d79c69``, stopped (1.4)         The lock check refused its changed bench. The
                                   two mutants got tests of their own (record
                                   Verification, Mutants).
``2341a7a``, stopped (1.4)         The top, laid out as ``top-route-26`` bit for
                                   bit, failed the RTL check alone on the beat
                                   tags, an array on two gated clocks.
                                   ``8870f0b`` keeps them in registers of their own.
``8870f0b``, first run of 1.4      The top failed clocks and electrical (First
                                   release run). Fixed in 1.4.
=================================  ================================================

The stopped runs' reports were not kept, so they have no row in the run
table.

Open
----

The top is not signed off. The outline goal ``die_area_um2`` and the top
logic's starting utilization stay in ``signoff/pending`` with the record Top
floorplan attempts. So do the whole unit's power at quarter coverage, 40.3%
in release 1.4 against 40%, because the plane RAMs draw 5.18 mW at every
coverage (record Unit power on the routed top), and the top's cell count and
first global route against the targets of releases 1.3 and 1.4.
