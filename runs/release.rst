Releases
========

Release 1.4
-----------

Release 1.4 is commit ``672f103``. It lowers the unit's power by gating
the clocks of the top's registers that load only on a transfer, and closes
three findings of the review of release 1.3:

* The drain buffers' beat tags (one gate a slot), write pointers and, behind
  a third gate, slot flags, slot pointers, drain credits and block parity,
  the link input's screen-tile state and read-cycle ID, and the ring node's
  captured settings run on gated clocks (specification, Clock gating; design
  review, K1 to K14). 341 flops that ran on the free clock now sit behind 35
  new gates. A held plane-table read was the other candidate and was dropped
  on its count: no read of the locked bench repeats the last one (record
  Unit power).
* The flow reads the top's output budgets as sign-off does (record Top area
  recovery, Output ports, flow against sign-off; design review, V1).
* The hand-off constraints are written for each corner, and flat timing
  reads each corner's file (Flat worst ends of release 1.3 below; design
  review, V2).
* The README keeps the design, its status and one table of targets, and the
  release narrative moved here.
* The top's routed repair routes again a clock net that the router sent far
  round the spine, and bounds the slew at the clock tree's own inputs
  (record Top clock tree, Detoured gated root). The first release run, of
  ``8870f0b``, failed sign-off on such a net (below).

``make power-groups``, ``make power-counts``, ``make drain-tests`` and
``make handoff-sdc`` are new. The link cases grew from six to eleven, and
the bound assertions check every register behind the new gates against a
shadow on the free clock and every ring node request against its cause.

A fresh clone of it, with ``build`` linked to an empty folder, ran once,
with ``THREADS=8``::

  make signoff SIGNOFF_FLAGS=--record
  make views
  make -k check-views

``make signoff`` ended with ``signoff: every step passed`` after about
135 minutes (``own checks: all passed``). The CI run of ``42fdcbd``, which
adds the trials' records to the release commit, passed beside it
(``.ci/run`` with an empty ``HOME``, 1,120 s). The sign-off runs are
``tile-signoff-10`` and ``top-signoff-12``; the top's layout is
``top-route-32``. ``make views`` and ``make -k check-views`` ran in the same
clone beside ``make signoff`` once the top's layout existed, and ended with
every view of both levels in ``build/handoff`` and ``check views: all
passed``: each Liberty view agrees with its routed layout within 0.42 ps at
the tile and 1.37 ps at the top, against 2 ps.

::

  SIGNOFF PASS zru_tile: 27 passed; not applicable: frozen, macros, antenna,
  rebuilt, levels, faults, record

  PASS  electrical   13 of 13 items passed
  PASS  slack        42 of 42 items passed
  PASS  clocks       16 of 16 items passed
  PASS  drc          3 of 3 items passed
  OPEN  goals        1 of 2 items passed
        fail die_area_um2: 74209 (at most 66600)
  SIGNOFF OPEN zru (not signed off): 28 passed; open: goals; not applicable:
  frozen, antenna, rebuilt, faults, record

The tile came out identical to releases 1.3 and 1.4's first run: its
synthesized netlist, routed DEF and routed netlist have the same SHA-256
sums as a build of release 1.3's documents commit (``cdaacce``) on the same
machine, and every sign-off figure of the tile equals 1.3's. Its hand-off
constraints changed, one file a corner (design review, V2). The top's
synthesized netlist and its placed, clock tree and globally routed DEFs
have the same sums as the first release run's (``top-route-27``); only the
routed repair differs, and its routed DEF has the same sum as the trial
``top-route-31``.

First release run
~~~~~~~~~~~~~~~~~

The first release run, of ``8870f0b`` (``tile-signoff-9``,
``top-signoff-11``, layout ``top-route-27``), ran the same three commands in
a fresh clone. ``make signoff`` ended with ``signoff: failed:
signoff-top``; every other step passed, ``make views`` and ``make -k
check-views`` passed, and ``.ci/run`` passed in 21 minutes. The tile passed
as above. The top failed two checks on one branch of the clock tree::

  FAIL  electrical   7 of 13 items passed
        fail slew/func/SS: 3 pins over; worst clkbuf_leaf_8__10490_/A 0.3274 ns
        (at most 0.32), clkbuf_leaf_6__10490_/A 0.3273 ns (at most 0.32)
  FAIL  clocks       13 of 16 items passed
        fail port_skew/func/SS/clk: 0.11265 ns (at most 0.0444),
        u_wb_stage_2.u_south_buffer.g_slot[0].g_lane[1].lane_data[41]$_DFF_P_/CLK
        at 0.5833, mean 0.4707; 26 of 8471 port registers over
  SIGNOFF FAIL zru (not signed off): 26 passed; failed: clocks, electrical;
  open: goals; not applicable: frozen, antenna, rebuilt, faults, record

The gate of lane 1 of slot 0 in writeback stage 2's south drain buffer
clocks 64 flops, spread over 80 um of the spine, through one root buffer
and ten leaves. The router had taken the root's net 402 um round over the
south tiles, for a box of 98 um. Four trials on that layout chose the
routed repair that release 1.4 adds (record Top clock tree, Detoured gated
root, ``top-route-28`` to ``top-route-31``).

Two earlier release runs were stopped. The first, of ``1d79c69``, ran a
bench that the previous commit had changed, which the lock check refused:
the bench is locked, so the two mutants that it was changed for got tests
of their own instead (``make drain-tests`` and the request check; record
Verification, Mutants). The second, of ``2341a7a``, passed the tile, and
its top failed sign-off's RTL check alone: the drain buffer's beat tags, an
array written on two gated clocks, read there as a memory. Its layout was
``top-route-26`` bit for bit. Commit ``8870f0b`` keeps the tags in
registers of their own, and the RTL check passes on it. Neither run's
reports were kept, so they have no row in the run table.

Figures
~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3
     - first run of 1.4 (``8870f0b``)
     - release 1.4
   * - top setup at SS and hold at FF, with the tiles' views
     - +8.3 ps, +5.2 ps
     - +11.0 ps, +5.5 ps
     - +10.9 ps, +5.7 ps
   * - flat timing, setup at SS and hold at FF, both modes
     - +9.2 ps, +2.5 ps
     - +11.1 ps, +5.6 ps
     - +11.2 ps, +5.7 ps
   * - whole unit with its RAMs, quarter coverage and idle
     - 40.5%, 8.2%
     - 40.3%, 7.8%
     - 40.3%, 7.8% (29.69 and 5.76 of 73.73 mW)
   * - standard cells, quarter coverage and idle
     - 34.3%, 7.3%
     - 34.0%, 6.8%
     - 34.0%, 6.8%
   * - standard cells at full load
     - 65.53 mW
     - 65.23 mW
     - 65.23 mW
   * - placed top cells, sign-off (make cell-classes total)
     - 27,153 (26,969)
     - 29,811 (29,627)
     - 29,809 (29,625)
   * - setup and hold buffers at the top
     - 6,121 and 835
     - 8,980 and 555
     - 8,980 and 553
   * - first global route of the top
     - 5,204 tracks on 4,141 edges, none short
     - 21,683 tracks on 13,391 edges, none short
     - the same, same placement
   * - clock slew at TT, port-register skew
     - 51.1 ps, 26.8 ps
     - 41.4 ps; 112.7 ps at 26 registers, **fail**
     - 41.9 ps, 43.8 ps
   * - leaf buffer input slew at SS
     - within 320 ps
     - 327 ps at 3 pins, **fail**
     - within 320 ps (worst pin of any kind 303.9 ps, a scan input)
   * - static IR drop of the top
     - 1.44%
     - 1.32% (9.2 mV at writeback stage 2's tap)
     - 1.32% (9.25 mV at writeback stage 2's tap)
   * - scan chains
     - 30 x 282-283 and 1 x 88, all flushed
     - 30 x 282-283 and 1 x 88, all 191 flushed
     - 30 x 282-283 and 1 x 88, all 191 flushed
   * - flow against sign-off, worst end of each group
     - within 1.1 ps but the output ports (56 and 28 ps) and the
       writeback stages' hold (6 ps)
     - every group within 0.2 ps (met)
     - every group within 0.3 ps (met)

.. list-table::
   :header-rows: 1

   * - mode, corner, check
     - slack
     - start
     - end
   * - func, SS, setup
     - +11.2 ps
     - ``scan_en``
     - ``u_wb_stage_0.u_south_buffer.g_slot[0].g_lane[2].u_lane_gate.u_icg``
       (``SE``)
   * - func, FF, hold
     - +5.7 ps
     - ``u_wb_stage_0.u_north_buffer.g_slot[0].g_lane[2].lane_data[22]``
     - ``u_wb_stage_0.u_north_buffer.g_slot[0].g_lane[2].lane_data[63]``
       (``SI``)
   * - shift, SS, setup
     - +707.7 ps (ring crossing bound)
     - ``u_ring_node.request``
     - ``u_ring_node.u_request_sync.meta``
   * - shift, FF, hold
     - +5.7 ps
     - as func
     - as func
   * - func and shift, SS, hold
     - +5.9 ps
     - ``u_plane_ram_1.u_macro``
     - ``u_link_in.g_entry[0].coeff[74]``
   * - func, FF, setup
     - +162.2 ps
     - ``scan_en``
     - ``u_tile_3/u_slot_store.g_store[1].g_slot[3].u_slot.dzdx[15]``

These are the flat worst ends of the release (``make flat-timing`` in the
release run), each corner read with its own hand-off constraints. Flat
timing and sign-off agree on the top's worst ends within 0.3 ps (+11.2
against +10.9 ps at setup, +5.7 against +5.7 ps at hold), where release
1.3's flat hold read 2.7 ps under. The first run of 1.4 read +11.1 ps
(``scan_en`` into writeback stage 2's north lane 3) and +5.6 ps (within
stage 2's south lane 1, the lane of the detoured clock root).

The first global route is the same as in the first run, since the
placement is: the release's cells and the first run's differ only by the
routed repair. The top's cells and the first global route stay over the
release's targets (27,153 plus the cells that the change adds, and 5,204
tracks), and are listed as open items in ``signoff/pending``.

Release 1.3
-----------

Release 1.3 is commit ``7155375``. It keeps the RTL, the tile and the
outline, and changes the top's layout flow to remove causes of its repair
buffers, which were more than a third of the top's cells in release 1.2
(record Top area recovery):

* Each corner is timed in a mode of its own, with the port budgets counted
  from that corner's mean clock arrival, as sign-off counts them, and the
  routed wires are extracted as sign-off extracts them.
* Before the tree, placement times the tiles' clock pins one tile insertion
  delay early, as the tree will clock them, so that it no longer buffers
  the drain data (1,901 setup buffers there in release 1.2, 136 in 1.3).
* Setup repair on the global routes sizes cells and inserts none, and hold
  is repaired only where it misses, with the kit's delay cells.
* Each column's writeback stage has a clock tap of its own at the centre
  of its registers, and the column's feeder is clocked from that tap.
* The scan enable's tap nets are routed first, and the routed repair runs a
  second round to the sign-off margins.
* The input ports' buffers are named without brackets.

The layout tool's own commands that the flow needs stand in
``tools/hooks.tcl``. ``make repair-groups``, ``make congestion-picture`` and
``make flow-vs-signoff`` are new. The commits after ``7155375`` change only
documents, records and the report format of ``make flow-vs-signoff``.

A fresh clone of it, with ``build`` linked to an empty folder, ran once,
with ``THREADS=8``::

  make signoff SIGNOFF_FLAGS=--record
  make views
  make -k check-views

``make signoff`` ended with ``signoff: every step passed`` after about 110
minutes, with the CI run of the same commit beside it for its first 20.
The sign-off runs are ``tile-signoff-8`` and ``top-signoff-10``; the top's
layout is ``top-route-22``. The tile came out identical to release 1.2: its
synthesized netlist, routed DEF and routed netlist have the same SHA-256
sums as those of release 1.2's commit built on the same machine, and every
sign-off figure of the tile equals 1.2's. The top's synthesized netlist is
also 1.2's. ``make views`` ended with every view of both levels in
``build/handoff``, and ``make -k check-views`` ended with ``check views: all
passed``: the LEF of each level agrees with its GDS, netlist and Liberty
views, and each Liberty view with its routed layout within 0.42 ps at the
tile and 1.29 ps at the top, against a tolerance of 2 ps.

::

  SIGNOFF PASS zru_tile: 27 passed; not applicable: frozen, macros, antenna,
  rebuilt, levels, faults, record

  PASS  clocks       16 of 16 items passed
  PASS  parasitics   3 of 3 items passed
  PASS  slack        42 of 42 items passed
  OPEN  goals        1 of 2 items passed, 0 s
        fail die_area_um2: 74209 (at most 66600) [open: ...]
  SIGNOFF OPEN zru (not signed off): 28 passed; open: goals; not applicable:
  frozen, antenna, rebuilt, faults, record

A first run of commit ``216ff18`` the same way (``tile-signoff-7``,
``top-signoff-9``) signed the tile off and failed the top on its
parasitics, power, IR and clock checks: the port buffers' bracketed names
and the first column's writeback stage on a tap 30 um from its centre.
The record Top area recovery gives the causes and fixes.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.3
   * - setup and hold slack, tile
     - +27.5 ps, +8.5 ps
     - the same
   * - setup and hold slack, top
     - +5.2 ps, +3.9 ps
     - +8.3 ps (``scan_en`` into ``u_tile_7``), +5.2 ps (writeback stage 3
       into the output stage's skid)
   * - flat timing, SS setup and FF hold, both modes
     - +3.7 ps, +5.3 ps
     - +9.2 ps, +2.5 ps
   * - static IR drop, tile and top
     - 0.32%, 0.94% at a plane RAM
     - 0.32%, 1.44% (10.1 mV) at the clock tap of writeback stage 2
   * - standard cells' full-load power, unit
     - 65.58 mW
     - 65.53 mW
   * - sign-off power of the top, workload at TT
     - 82.45 mW
     - 82.51 mW
   * - mutants killed at the top, all and control
     - 93.3%, 100%
     - the same
   * - SLVT share, tile and top
     - 8.9%, 5.8%
     - 8.9%, 7.5%
   * - top cell area, wire length
     - 5,420 um2, 655,737 um
     - 5,332 um2, 664,654 um

Release 1.3 also set targets of its own. Two of them, the top's slack at
release 1.2's or above and the unit's full-load standard-cell power at or
below release 1.2's 65.58 mW, are met (table above). Three are missed and stand in ``signoff/pending``: the top's cell count
(``zru_top_cells``), the first global route's overflow
(``zru_first_route_overflow``) and the flow's agreement with sign-off
(``zru_flow_vs_signoff``). The chains' hops of some 100 um a cycle and the
crowding of the spine at each raw-RAM pair remain (floorplan, Routing
budget at a raw-RAM pair). The rows marked release 1.2 below are that
release's targets, measured again in this run.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - release 1.3
     - run
   * - placed top cells
     - 24,000
     - 27,153 (release 1.2: 31,242), **miss**
     - ``top-signoff-10``
   * - setup and hold buffers at the top
     - 4,000 together
     - 6,121 and 835, 6,956 together (release 1.2: 8,460 and 2,901),
       **miss**, by class and group in the record Top area recovery
     - ``make cell-classes``, ``top-route-22``
   * - first global route of the top
     - 500 tracks over, no gcell edge short
     - 5,204 tracks on 4,141 edges, none short, worst setup -160.4 ps with
       143 failing ends (release 1.2 rebuilt: 5,530 on 4,384, four short,
       -313.6 ps with 3,624), **miss**
     - ``top-route-22``
   * - the flow's timing against sign-off's, worst end of each group
     - within 2 ps
     - within 1.1 ps on every group but the output ports (56 ps under
       sign-off's at setup, 28 ps at hold) and the writeback stages' hold
       (6 ps under), **miss**
     - ``make flow-vs-signoff``, ``top-route-22``
   * - clock slew at every clock pin of the top
     - 60 ps at TT (sign-off), 227 ps at a RAM pin (RAM view)
     - 51.1 ps at TT, at a drain buffer of writeback stage 2
     - clocks check of ``top-signoff-10``
   * - clock skew at the top's port registers
     - 44.4 ps from the mean (sign-off)
     - 26.8 ps
     - clocks check of ``top-signoff-10``
   * - hold buffers on RAM pins (release 1.2)
     - at most release 1.1's 99
     - 0
     - ``make cell-classes``, ``top-route-22``
   * - RAMs idle (release 1.2)
     - their leakage alone, 1.29 mW
     - 1.289 mW
     - ``make power-unit``, release run
   * - RAM clocks against their enables (release 1.2)
     - an edge exactly in each cycle with the enable high
     - 47,068 read and 43,896 write edges in 12 runs, no failure, and a
       stuck gate is caught
     - ``make bound-assertions``, release run
   * - link input collisions and resets (release 1.2)
     - the outcomes that the specification states
     - 6 of 6 directed cases pass, 7 of 7 fault copies caught
     - ``make link-tests``, release run

Flat worst ends of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Flat timing fell from +5.3 ps of hold in release 1.2 to +2.5 ps, while the
top's hold at sign-off rose to +5.2 ps. To find the cause, ``make THREADS=8
flat-timing`` was run on a fresh build of commit ``cdaacce`` (``make
power-unit``), whose routed top reports the same final slack as
``top-route-22`` (+9.2 ps setup, +5.2 ps hold). Flat timing reads both
routed netlists, every tile's parasitics in its place and the top's
hand-off constraints, and times SS and FF only. Its worst ends are:

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - check
     - slack
     - start
     - end
   * - func
     - SS
     - setup
     - +9.2 ps
     - ``scan_en``
     - ``u_tile_7/u_slot_store.g_store[2].g_slot[2].u_slot.dzdy[28]$_DFF_P_``
   * - func
     - FF
     - hold
     - +2.5 ps
     - ``wb_ready``
     - ``u_wb_out.skid_valid$_SDFF_PP0_``
   * - shift
     - SS
     - setup
     - +667.8 ps
     - ``u_ring_node.offer_clear[5]$_SDFFE_PP1P_``
     - ``u_ring_node.clear[5]$_DFFE_PP_``
   * - shift
     - FF
     - hold
     - +2.5 ps
     - ``wb_ready``
     - ``u_wb_out.skid_valid$_SDFF_PP0_``

The shift mode's worst setup end is the ring crossing's bound of 888 ps,
and its worst end on ``clk`` has +5,517.5 ps. The worst hold end is the
same path in both modes. It runs from the writeback ready input to the
skid register of the writeback output and crosses no tile. The top's
worst hold end in the layout flow's final report is another path,
``lane_data[30]`` of ``u_wb_stage_0.u_south_buffer.g_slot[1].g_lane[2]`` to
``u_wb_stage_0.g_skid.skid_beat[158]``.

To separate the tile's views from the constraints, the routed top was
also timed at FF with its netlist, its SPEF and ``zru_tile_FF.lib`` in
place of the tiles, once with the hand-off constraints and once with
``constraints/zru.func.sdc`` read as sign-off reads it. A fourth session
timed the flat design with hand-off constraints resolved at FF instead of
SS. Hold slack at FF, func mode:

.. list-table::
   :header-rows: 1

   * - end
     - flat, hand-off constraints
     - tile view, hand-off constraints
     - tile view, project constraints
     - flat, constraints resolved at FF
   * - ``wb_ready`` to ``skid_valid``
     - +2.53 ps
     - +2.53 ps
     - +5.75 ps
     - +5.75 ps
   * - ``lane_data[30]`` to ``skid_beat[158]``
     - +5.19 ps
     - +5.19 ps
     - +5.19 ps
     - +5.19 ps
   * - worst through a tile input (``u_tile_7/scan_in[10]``)
     - +5.05 ps
     - +4.97 ps
     - +8.20 ps
     - +8.27 ps
   * - worst through a tile output (``u_tile_6/dr_data[25]``)
     - +29.86 ps
     - +30.02 ps
     - +30.02 ps
     - +29.86 ps
   * - worst of the top
     - +2.53 ps
     - +2.53 ps
     - +5.19 ps
     - +5.19 ps

The tile's view and flat timing agree wherever they read the same
constraints, and the 2.7 ps follow the constraints alone. In shift mode,
flat timing with the constraints resolved at FF also gives +5.2 ps of hold
at FF. The two reports
of the worst flat end differ only in the register that the input's budget
counts from (delay and time columns, two digits):

::

  flat, hand-off constraints
   21.03  228.54 ^ clkbuf_leaf_2__10474_/Y (BUFx8_ASAP7_75t_L)
    6.99  235.53 ^ u_wb_stage_2.u_north_buffer.g_slot[0].g_lane[0].lane_data[8]$_DFF_P_/CLK (SDFHx4_ASAP7_75t_SL)
    0.00  235.53 ^ input external delay
    0.09  283.82 v u_wb_out.skid_valid$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R)
    0.16  272.98 ^ u_wb_out.skid_valid$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
    8.00  280.98   clock uncertainty
    0.00  280.98   clock reconvergence pessimism
    0.31  281.29   library hold time
          2.53   slack (MET)

  top with the tile's FF view, project constraints
   15.89  236.82 ^ clkbuf_leaf_0__10496_/Y (BUFx6f_ASAP7_75t_L)
    1.93  238.75 ^ u_wb_stage_1.u_north_buffer.g_slot[1].g_lane[0].lane_data[22]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
    0.00  238.75 ^ input external delay
    0.09  287.04 v u_wb_out.skid_valid$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R)
    0.16  272.98 ^ u_wb_out.skid_valid$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
    8.00  280.98   clock uncertainty
    0.00  280.98   clock reconvergence pessimism
    0.31  281.29   library hold time
          5.75   slack (MET)

Term by term, the 3.22 ps on this end are:

.. list-table::
   :header-rows: 1

   * - term
     - flat
     - tile view, as sign-off
     - difference
   * - early arrival at the budget's reference register
     - 235.53 ps
     - 238.75 ps
     - 3.22 ps
   * - input to ``skid_valid/D``
     - 48.29 ps
     - 48.29 ps
     - 0
   * - capture clock, uncertainty and hold
     - 281.29 ps
     - 281.29 ps
     - 0
   * - tile boundary model, tile latency, boundary parasitics
     - not on this path
     - not on this path
     - 0

The hand-off constraints name one reference register for each clock,
chosen from the arrivals at SS. Sign-off reads the project's constraints in
a session for each corner and chooses the register nearest that corner's
mean. At FF the hand-off's register for ``clk`` lies 3.0 ps before the mean
of the top's 8,483 registers (254.7 against 257.7 ps, midway between early
and late), so every input port's hold at FF in flat timing counts from an
arrival 3.2 ps earlier than sign-off's. At SS the same register lies on the
mean, so setup is unchanged. For ``ring_clk`` the hand-off register lies on
the mean at both corners. Register-to-register ends are not affected, so
sign-off's worst end reads +5.19 ps in all four sessions.

The views were checked at every boundary pin of the eight tiles (3,624
pins). The worst hold through each pin at FF differs between flat timing
and the view by -0.53 to +0.81 ps (inputs +0.02 to +0.10 ps), and the worst
setup at SS by -0.06 to +2.22 ps, where the 154 pins over 1 ps are timed
more pessimistically by the view and have at least 147.9 ps of slack. At
``u_tile_7/scan_in[10]`` the view's hold arc gives 101.47 ps, and the flat
terms that it stands for (late clock from the pin to the register
143.25 ps, the register's hold 8.28 ps, less early data from the pin
50.14 ps) give 101.39 ps. The slews that the top brings to the tiles' pins
(6.1 to 102.6 ps on data, 8.7 to 12.3 ps on ``clk``) and the loads on their
outputs (0.92 to 29.3 fF) lie inside the view's tables.

No view or view script was changed, because the views model the boundary
within 1 ps. The difference lies in the hand-off constraints, and a view
cannot carry it. ``scripts/flat_timing.tcl`` now prints, for each clock,
the register that the port budgets count from and its offset from the mean
of the top's registers at the corner it times, and adds the lines to its
report::

  flat: clk ports count from u_wb_stage_2.u_north_buffer.g_slot[0].g_lane[0].lane_data[8]$_DFF_P_/CLK: early 235.5 ps, midpoint 254.7 ps, -3.0 ps from the mean 257.7 ps of 8483 registers

The slacks of ``make flat-timing`` are unchanged by it. The script was seen
to stop on a copy of the hand-off constraints that counts ``wb_ready`` from
a ``ring_clk`` register. Release 1.2 was not rebuilt, so its reference
register and offset are not known here. Sign-off was not run for this
section.

Hand-off constraints at each corner
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The hand-off constraints are now written for each mode at each corner of
the views (SS, TT and FF), and each file in a layout session of its own.
The session reads the routed layout with that corner's libraries alone,
and at the top with the tile's view of the same corner, so the project's
constraints take the register nearest that corner's mean clock arrival, as
sign-off's session for the corner does. Both levels name their files
``<level>.<mode>.<corner>.sdc`` (``zru.func.FF.sdc``,
``zru_tile.shift.TT.sdc``), and the first line of each names its corner.
No file without a corner is written, so that the SS file cannot be read at
another corner by its name. ``make handoff-sdc`` writes the twelve files,
and ``make views`` collects them with the other views.

Flat timing reads each corner's own file and stops before it reads the
design if that file is missing or its first line names another corner.
``check-sdc-zru`` and ``check-sdc-zru_tile`` read each corner's file back
with that corner's libraries and fail where its first line names another
corner. ``scripts/compare_sdc.py`` now compares every corner's file with
the project's constraints, keeps the reference option in the comparison,
so that a budget that has lost its register differs, fails where the
budgets of one clock count from more than one register, and lists the
register of each clock. The registers that the files name are:

.. list-table::
   :header-rows: 1

   * - level, clock
     - SS
     - TT
     - FF
   * - ``zru``, ``clk``
     - ``u_wb_stage_2.u_north_buffer.g_slot[0].g_lane[0].lane_data[8]``
     - ``u_wb_stage_2.u_south_buffer.g_slot[0].g_lane[3].lane_data[11]``
     - ``u_wb_stage_1.u_north_buffer.g_slot[1].g_lane[0].lane_data[22]``
   * - ``zru``, ``ring_clk``
     - ``u_ring_node.zcfg_clear[12]``
     - ``u_ring_node.zcfg_clear[12]``
     - ``u_ring_node.ring_out_data[6]``
   * - ``zru_tile``, ``clk``
     - ``u_index_store.g_store[2].store_index[28]``
     - ``u_queue.g_entry[2].dzdy[11]``
     - ``u_slot_store.g_store[1].g_slot[1].u_slot.dzdy[31]``

Both modes name the same registers. The SS files hold the same commands as
the former single files, and the top's FF files the same as those of the
fourth session above. ``make THREADS=8 handoff-sdc`` and ``make THREADS=8
flat-timing`` were run on the build of this section. Flat timing now
counts the port budgets at FF from the register on the mean::

  flat: clk ports count from u_wb_stage_1.u_north_buffer.g_slot[1].g_lane[0].lane_data[22]$_DFF_P_/CLK: early 238.8 ps, midpoint 257.7 ps, +0.0 ps from the mean 257.7 ps of 8483 registers

Worst slack of ``make flat-timing`` before and after:

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup before
     - setup after
     - hold before
     - hold after
   * - func
     - SS
     - +9.2 ps
     - +9.2 ps
     - +5.9 ps
     - +5.9 ps
   * - func
     - FF
     - +164.6 ps
     - +161.8 ps
     - +2.5 ps
     - +5.2 ps
   * - shift
     - SS
     - +667.8 ps
     - +667.8 ps
     - +5.9 ps
     - +5.9 ps
   * - shift
     - FF
     - +784.2 ps
     - +784.2 ps
     - +2.5 ps
     - +5.2 ps

The worst hold end at FF is now ``lane_data[30]`` to ``skid_beat[158]``
with +5.19 ps in both modes, the top's worst hold end in the layout
flow's final report. A
separate session with the same inputs as flat timing gives +5.75 ps from
``wb_ready`` to ``skid_valid`` at FF, as sign-off, and +8.27 ps at the
worst tile input (``u_tile_7/scan_in[10]``). The func mode's worst setup
end at FF, ``scan_en`` into ``u_tile_3``, loses 2.8 ps, because its budget
now also counts from the later register. The SS figures are unchanged.

``make THREADS=8 views`` and ``make -k THREADS=8 check-views`` were then run
once on the same build. The tile's TT view, the top's three Liberty views
and both GDS files, which that build had not yet made, were built first by
naming them to make, and ``make views`` then found every view in place.
The README's picture of the routed top was kept out of the run (``-o
doc/images/zru.png``), because make would have drawn it again.
``check-views`` ended with ``check views: all passed`` after 11 minutes. Every corner's file of both modes read back
alone at its corner, and compared with the project's constraints::

  sdc: build/checks/views/zru.func.FF.sdc: 2768 commands agree, the reference registers aside
  sdc: build/checks/views/zru.func.FF.sdc: clk budgets count from u_wb_stage_1.u_north_buffer.g_slot[1].g_lane[0].lane_data[22]$_DFF_P_/CLK
  sdc: build/checks/views/zru.func.FF.sdc: ring_clk budgets count from u_ring_node.ring_out_data[6]$_DFF_P_/CLK

The top's files hold 2,768 commands in func mode and 2,766 in shift mode,
and the tile's 1,367 and 1,366. The LEF and SPEF checks gave the figures
of release 1.0 (456 and 920 pins, 4 and 33 drivers without a load left
unannotated). The Liberty checks' largest differences were 0.42, 0.29 and
0.24 ps on the tile and 1.29, 0.96 and 0.72 ps on the top, at SS, TT and
FF.

Each new check was seen to fail on a bad input. Flat timing at FF stopped
on the SS file (``flat: build/handoff/zru/zru.func.SS.sdc was written at
SS, not at FF``), on a missing file and on a file whose first line had been
removed. ``scripts/check_sdc.tcl`` failed on the tile's FF file read at SS
(``FAIL written at FF, read at SS``). ``scripts/compare_sdc.py`` failed on a
copy of the tile's FF read-back in which one budget had lost its reference
register (``command 6 differs``) and on one in which one budget counted
from another register (``the budgets of clk count from 2 registers``).

After a last change to the Makefile's hand-off rules, which left their
commands as they were, the hand-off SDC targets, flat timing and the two
SDC checks were run again with the same results.

Flat timing still times SS and FF alone, so no TT file was timed flat.
Sign-off was not run, and the table of check results in the integration
guide still gives the release 1.0 run.

Release 1.2
-----------

Release 1.2 is commit ``c10594a``. It gates the clock of every RAM pin on
the RAM's own enable, reads the plane table one cycle behind a registered
plane ID through a second setup stage and a three-entry link buffer
(specification, Link input and plane table, and Clock gating), and lays the
top out again. The plane-table path of release 1.1, from ``rs_cv_id`` into
the RAMs' read address at +19 ps, is gone, and ``rs_cv_id`` now ends at the
link input's registers with +60 ps in the flow's own timing of
``top-route-20``. The tile's RTL, constraints and layout scripts did not
change. It adds:

* the RTL of the RAM gates and the link input, reviewed beforehand (rows
  R14 to R18 and G1 to G9 of the review table);
* the own check ``make link-tests``, a checker on every RAM gate in ``make
  bound-assertions`` and the RAM clocks in the four-state reset check;
* RAM gates on the columns' taps, sized for the RAM pins, and clock leaves
  split where their sinks spread (record Top closure with gated RAM
  clocks);
* the RAMs' power from the activity of their own clock pins in ``make
  power-unit``, with the whole unit's ratios.

A fresh clone of it, with ``build`` linked to an empty folder, ran once, with
``THREADS=8``::

  make signoff SIGNOFF_FLAGS=--record
  make views
  make -k check-views

The sign-off runs are ``tile-signoff-6`` and ``top-signoff-8``. The tile came
out identical to release 1.1: its synthesized netlist, routed DEF and routed
netlist have the same SHA-256 sums, and every sign-off figure of the tile
equals 1.1's but the simulation time, the idle window, which starts one
cycle later because a record now takes one more cycle through the link
input, and the power over it (7.06563 against 7.06572 mW). The top came out
identical to the development build's ``top-route-20``, down to its DEF.

::

  SIGNOFF PASS zru_tile: 27 passed; not applicable: frozen, macros, antenna,
  rebuilt, levels, faults, record

  PASS  mutants      2 of 2 items passed
  PASS  ir           2 of 2 items passed
  OPEN  goals        1 of 2 items passed, 0 s
        fail die_area_um2: 74209 (at most 66600) [open: ...]
  SIGNOFF OPEN zru (not signed off): 28 passed; open: goals; not applicable:
  frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - mutants killed at the top, all and control
     - 93.3%, 100%
     - 93.3%, 100% (three new mutants, all killed; the same two survivors)
   * - mutants killed in the tile, all and control
     - 100%, 90%
     - the same
   * - line and branch coverage, top
     - 99.67%, 98.23%
     - 99.68%, 98.26%
   * - setup and hold slack, tile
     - +27.5 ps, +8.5 ps
     - the same
   * - setup and hold slack, top
     - +7.7 ps, +4.5 ps
     - +5.2 ps, +3.9 ps
   * - flat timing, SS setup and FF hold, both modes
     - +6.6 ps, +5.0 ps
     - +3.7 ps, +5.3 ps
   * - static IR drop, tile and top
     - 0.32%, 1.86% at a raw RAM
     - 0.32%, 0.94% at a plane RAM
   * - synthesized and placed cells, top
     - 17,490 and 26,425
     - 18,123 and 31,242
   * - power in the sign-off command's workload, top with its tiles
     - 135.8 mW
     - 82.4 mW

The own checks and the views gave these results:

.. list-table::
   :header-rows: 1

   * - check
     - release 1.2
   * - scan flush
     - 20 of 20 tile chains, 191 of 191 chains of the routed top (30 of 282
       or 283 flops and the ring node's 88)
   * - four-state reset
     - no unknown control output, RTL top and routed tile; no unknown on
       any of the 20 RAM clocks; the copy without a read-enable reset fails
       on the plane RAMs' read clocks
   * - bound assertions
     - all 12 bench runs pass with the checkers bound in; 70,951 quiet tile
       cycles, 35,413 feeder records and 47,068 read and 43,896 write edges
       of the RAM clocks checked; all three mutated copies caught
   * - link tests (new)
     - 6 of 6 cases pass on the RTL, 7 of 7 fault copies caught
   * - tile power
     - 7.15 mW full, quarter 38.6%, idle 4.1%
   * - unit power
     - standard cells 65.58 mW full, quarter 34.3%, idle 7.4%; RAMs 8.50,
       7.49 and 1.29 mW (estimate); whole unit 74.07 mW full, quarter 40.5%
       (target 40%, listed), idle 8.3%
   * - SLVT share
     - tile 8.9%, top 5.8%
   * - sizes
     - tile 58.1% at the floorplan, top logic 27.1% (listed miss)
   * - views (``make views``, ``make -k check-views``)
     - every check passed; LEF of 456 and 920 pins against the GDS,
       Liberty within 0.42 ps (tile) and 1.26 ps (top) of the routed
       layouts, SPEF and SDC read back; the floorplan picture redrawn the
       same as the committed one

``make signoff`` took 75 minutes, ``make views`` 52 seconds after it and
``make -k check-views`` 6 minutes. CI (``.ci/run`` with an empty ``HOME``,
in a fresh clone of the same commit) passed in 15 minutes 46 seconds while
the release's sign-off ran beside it.

Release 1.1
-----------

Release 1.1 is commit ``2547949``. It changes the tests of the frozen design
and nothing that the layouts read: the RTL, the constraints and the layout
scripts are those of release 1.0. It adds:

* the bench runs ``+test=carries`` and ``+test=share``, and a bound on the
  rounding run's tie rate that follows the lane count;
* the own check ``make bound-assertions``, whose checkers are bound into
  every tile and feeder stage of the RTL;
* ``make bench-sim`` and ``make bench-lanes``, the whole bench in the
  four-state simulator on the RTL and on copies at three and five lanes;
* the floorplan picture of the routed top, which ``make views`` draws.

A fresh clone of it, with ``build`` linked to an empty folder, ran once, with
``THREADS=8``::

  make signoff SIGNOFF_FLAGS=--record
  make views
  make -k check-views

The sign-off runs are ``tile-signoff-5`` and ``top-signoff-6``. Both levels
came out identical to release 1.0: the synthesized netlists and the routed
DEF files of the tile and the top have the same SHA-256 sums, and KLayout's
layout comparison finds the GDS of the tile and the top's merged GDS equal
to 1.0's. The GDS files differ in 1,284 and 1,650 bytes, which the
comparison does not count, since each structure records its time of
writing. Every sign-off figure of both levels
equals 1.0's but those of the bench, which has two more runs, and the
top's mutant figures. The flat timing reports are the same files, byte for
byte. ``runs/signoff.csv`` was written again with the same 21 figures a
level.

::

  SIGNOFF PASS zru_tile: 27 passed; not applicable: frozen, macros, antenna,
  rebuilt, levels, faults, record

  PASS  bench        16 of 16 items passed, 138 s
  PASS  gatesim      24 of 24 items passed, 227 s
  PASS  mutants      2 of 2 items passed, 1024 s
  OPEN  goals        1 of 2 items passed, 0 s
        fail die_area_um2: 74209 (at most 66600) [open: ...]
  SIGNOFF OPEN zru (not signed off): 28 passed; open: goals; not applicable:
  frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - bench runs, both levels
     - 10
     - 12
   * - ``rtl_simulation_s``, tile and top
     - 3.1 s, 3.0 s
     - 4.0 s, 4.1 s
   * - mutants killed at the top, all and control
     - 90%, 95%
     - 93.3%, 100%
   * - mutants killed in the tile, all and control
     - 100%, 90%
     - 100%, 90%
   * - line and branch coverage, top
     - 99.7%, 98.2%
     - 99.7%, 98.2%
   * - line and branch coverage, tile
     - 99.4%, 96.9%
     - 99.4%, 96.9%
   * - setup and hold slack, tile
     - +27.5 ps, +8.5 ps
     - the same
   * - setup and hold slack, top
     - +7.7 ps, +4.5 ps
     - the same
   * - static IR drop, tile and top
     - 0.32%, 1.86%
     - the same

The mutant survivors and their fates are in the verification document
(Results). The own checks and the views of release 1.1 gave these results:

.. list-table::
   :header-rows: 1

   * - check
     - release 1.1
   * - flat timing, func and shift
     - the same reports as 1.0: setup +6.6 ps at SS and hold +5.0 ps at FF
       in func, setup +651.7 ps and hold +5.0 ps in shift
   * - scan flush
     - 20 of 20 tile chains, 191 of 191 chains of the routed top
   * - four-state reset
     - no unknown control output, RTL top and routed tile
   * - bound assertions (new)
     - all 12 bench runs pass with the checkers bound in; 71,606 quiet tile
       cycles and 35,415 feeder records checked; the core gate closed at
       most 4 cycles after the last port activity; both mutated copies
       caught (22,389 gate and 2,328 feeder assertion failures)
   * - tile power
     - 7.15 mW full, quarter 38.6%, idle 4.1%
   * - unit power
     - standard cells 65.51 mW full, quarter 34.3%, idle 7.5%; RAMs about
       61.9 mW in each window (estimate)
   * - SLVT share
     - tile 8.9%, top 6.3%
   * - sizes
     - tile 58.1% at the floorplan, top logic 26.1% (listed miss)
   * - views (``make views``, ``make -k check-views``)
     - every check passed; LEF of 456 and 920 pins against the GDS,
       Liberty within 0.42 ps (tile) and 1.31 ps (top) of the routed
       layouts, SPEF and SDC read back; the floorplan picture redrawn the
       same as the committed one

``make signoff`` took 76 minutes, ``make views`` 40 seconds after it and
``make -k check-views`` 6 minutes. CI (``.ci/run`` with an empty ``HOME``,
in a fresh clone of the same commit) passed in 14 minutes while the
release's unit power check ran beside it.

Release 1.0
-----------

Release 1.0 is commit ``c4adb70``. A fresh clone of it ran the same three
commands. ``make signoff`` rebuilt both levels from the RTL: synthesis, the
tile's layout, views and GDS, its whole sign-off (``tile-signoff-4``), the
top's layout and GDS with the eight tiles merged in, its whole sign-off
(``top-signoff-5``), flat timing in both modes at SS and FF, and the own
checks. The tile came out the same as the tile of the development build
(``tile-route-8``), down to its DEF, and the top the same as
``top-route-17``.

Sign-off of release 1.0
~~~~~~~~~~~~~~~~~~~~~~~

::

  SIGNOFF PASS zru_tile: 27 passed; not applicable: frozen, macros, antenna,
  rebuilt, levels, faults, record

  PASS  slack        42 of 42 items passed, 193 s
  PASS  routing      6 of 6 items passed, 386 s
  PASS  ir           2 of 2 items passed, 505 s
  PASS  lvs          7 of 7 items passed, 558 s
  PASS  clocks       16 of 16 items passed, 668 s
  PASS  drc          3 of 3 items passed, 1055 s
  OPEN  goals        1 of 2 items passed, 0 s
        fail die_area_um2: 74209 (at most 66600) [open: ...]
  SIGNOFF OPEN zru (not signed off): 28 passed; open: goals; not applicable:
  frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - ``zru_tile``
     - ``zru``
   * - setup slack, SS
     - +27.5 ps
     - +7.7 ps
   * - hold slack, FF
     - +8.5 ps
     - +4.5 ps
   * - static IR drop
     - 0.32%
     - 1.86% (13.0 mV)
   * - clock slew, TT
     - 24.9 ps
     - 55.1 ps
   * - placed cells
     - 26,235
     - 26,425
   * - line and branch coverage
     - 99.4%, 96.9%
     - 99.7%, 98.2%
   * - mutants killed, all and control
     - 100%, 90%
     - 90%, 95%
   * - router markers, DRC markers beyond stock rules
     - 0, 0
     - 0, 0

The top's power in sign-off, 135.8 mW, counts each tile at its own run's
7.07 mW and each RAM at its view's internal power plus the specification's
figure, and is an estimate.

Flat timing and own checks of release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing, func
     - setup +6.6 ps at SS, hold +5.0 ps at FF
   * - flat timing, shift
     - setup +651.7 ps at SS, hold +5.0 ps at FF
   * - scan flush
     - 20 of 20 tile chains, 191 of 191 chains of the routed top
   * - four-state reset
     - no unknown control output, RTL top and routed tile
   * - tile power
     - 7.15 mW full, quarter 38.6%, idle 4.1%
   * - unit power
     - standard cells 65.51 mW full, quarter 34.3%, idle 7.5%; RAMs about
       61.9 mW in each window (estimate)
   * - SLVT share
     - tile 8.9%, top 6.3%
   * - sizes
     - tile 58.1% at the floorplan, top logic 26.1% (listed miss)

Views of release 1.0
~~~~~~~~~~~~~~~~~~~~

``make views`` built every view of both levels into ``build/handoff``: GDS,
LEF, SS, TT and FF Liberty, netlist, one SPEF for all corners and the SDC of
each mode. ``make -k check-views`` then passed on every view: the LEF of
the tile (456 pins) and of the top (920 pins) against their GDS, netlists
and Liberty views, every Liberty view within 2 ps of its routed layout at
its corner (largest differences 0.42 ps at the tile and 1.31 ps at the top,
at SS), both SPEF files with every loaded net annotated, and the four SDC
files read alone and against the project's constraints.

Open
----

The top is not signed off: the outline goal ``die_area_um2`` and the
starting utilization of the top's logic stay in ``signoff/pending``, with
the attempts of ``runs/top_floorplan.rst``. So do the whole unit's power at
quarter coverage, 40.5% of full load against 40% because the plane RAMs
draw 5.18 mW at every coverage (record Unit power on the routed top), and
the three missed targets of release 1.3.
