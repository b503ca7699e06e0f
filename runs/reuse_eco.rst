Reuse check ECO
===============

Release 1.5 adds the plane-ID reuse check to release 1.4's routed tile and
top as an ECO (floorplan document, Functional ECO). The trials below ran on
release 1.4's own routed databases, from the release build of commit
``672f103``, with eight threads. Each changed the ECO stage or the routed
repair, and the next trial took every fix that its reports justified.

Tile
----

The first patch from the resynthesized tile held 1,069 cells for nine new
registers, 384 of them the four-input slices of the 16-to-1 multiplexer that
picks the matched slot's 96 coefficient bits. Placed at the mean of their
pins, they crowded the slot store, and the detailed router left 2,308
markers after nine rounds, 1,870 of them in a 20 x 30 um corner of the
store. With two free sites beside each new cell it still stopped near 360.
Moving each new cell to the nearest 5 um square that holds less than 72%
of cells routed the patch clean in the first pass::

   eco: 957 of 1326 new cells moved to a bin with room
   eco: 0 routing markers after pass 1

Timing then showed four causes, each fixed in the next trial:

* The compare missed setup by 737 ps. Its select drove 99 multiplexer cells
  unbuffered (148 fF, a 317 ps edge), and synthesis had sized the patch
  without wires. The stage now repairs slew, load and fanout on the new nets
  alone, and the compare got a second cycle (review row P13). Synthesis
  still maps it for one cycle: given two, it spent 2,595 cells on it
  instead of 1,037.
* New flops appended at the ends of chains 13 and 15 moved those chains'
  last flops away from their ``scan_out`` pins (-147.3 and -102.1 ps). A new
  flop now goes ahead of the nearest scan flop of its clock.
* The check's clock gate took its test enable from the ``scan_en`` pin, and
  hold repair put a 44 ps buffer ahead of the whole scan-enable tree
  (-16.8 ps on 5,049 enable pins). A new gate now takes the enable, and the
  size, of the nearest existing gate. As ICGx1 it had clocked the check's
  flops 80 ps late, which broke hold on their scan enables at SS.
* The drain's corner paths lost 23 ps to coupling with the new wires beside
  them (the load of one AND5 rose from 9.1 to 12.9 fF on an unchanged
  route). The routed repair may now swap a start cell for another
  threshold in its place, with a setup margin of 20 ps, since the flow
  read that tile 9.7 ps worse than sign-off.

A footprint-matched repair also resized 17 start cells, and legalization
moved five of them, which sign-off's frozen placement caught. The repair
now swaps thresholds alone. The new pin first reached 37 nm past the die,
so that the tile's abstract grew by as much and shorted 4,994 top wires
along the tile edges. The pin now sits inside the die, and the stage fails
if it does not.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - routing markers
     - setup, hold (flow, SS and FF)
     - verdict
   * - tile-eco-1
     - patch at the mean of its pins
     - 2,308
     - not timed
     - routing stops
   * - tile-eco-2
     - two free sites beside each cell
     - 363
     - not timed
     - routing stops
   * - tile-eco-3
     - bins of 5 um at 72%
     - 0
     - -737 ps on the compare
     - timing
   * - tile-eco-4
     - two-cycle compare, new nets repaired, flops appended to chains
     - 0
     - -147 ps at ``scan_out[13]``, -16.8 ps at the scan enables
     - timing
   * - tile-eco-5
     - flops ahead of the nearest scan flop, gate enable from a neighbour
     - 0
     - -0.7 ps (sign-off +9.0 ps), hold -28.5 ps at SS
     - timing
   * - tile-eco-6
     - gate sized as its neighbour, footprint repair, margin 20 ps
     - 0
     - sign-off +29.0 and +9.5 ps
     - frozen placement: 5 cells moved
   * - tile-eco-7
     - threshold swaps alone, pin inside the die
     - 0
     - +20.4 and +9.4 ps
     - taken

Top
---

The top's patch holds 89 cells, 22 of them registers, and its 15 spare
clusters 315. The trials ran on release 1.4's routed top with the tile's
abstract of the tile trials above.

* ``top-eco-1``. A DEF keeps no rules for the supply pins, so 808 of them
  stayed open. The stage now gives the grid stage's two rules again.
* ``top-eco-2``. The abstract of ``tile-eco-5``, whose pin stood 37 nm past
  the die, left 7,320 routing markers along the tile edges.
* ``top-eco-3``. With the abstract of ``tile-eco-7`` the patch routed clean,
  in one pass of 42 rounds over the crowded spine at the raw-RAM pair of
  column 0. The routed repair then stopped twice on the held start cells:
  once disconnecting a sink of a detoured clock net, once moving a sink of
  a split clock leaf. Both now pass the do-not-touch marks.
* ``top-eco-4``. The top closed at +8.7 ps setup and +5.9 ps hold in the
  flow, and sign-off's logic and timing groups ran on it. Equivalence, RTL,
  structure, crossings, frozen placement and slack passed. ``electrical``
  failed on two counts. The patch read ``ring_in_addr`` and other input
  ports ahead of their input buffers, and the new ring-domain flops, which
  legalization had left up to 53 um from their targets in the crowded
  south-west, had scan inputs with a 586 ps edge. The patch now reads a
  port through its buffer, and repair also covers the nets that gained
  pins.
* ``top-eco-5``. Electrical then failed on the slew at the inputs of the
  ring clock's root buffers (402 ps): the slow-clock repair had split the
  ring clock's leaves and then its root for the far new flops. One start
  flop had moved 1.1 um, because the hold repair inside the setup repair
  resized it while the start was released for threshold swaps. A new flop
  more than 15 um from its clock leaf's buffer now gets a buffer of its own
  on the leaf's input net, and the top's start stays held throughout, so
  that repair sizes and adds new cells alone.
* ``top-eco-6``. Flow setup +10.7 ps and hold +5.9 ps, and the four far
  groups of new flops took buffers of their own (seven ring-domain flops on
  one). The buffers stood beside the flops, at the far end of the net from
  their leaf. Sign-off's whole run, with the tile not judged in the same
  build, gave::

    FAIL  electrical   11 of 13 items passed
          fail slew/func/SS: 3 pins over; worst eco_clock_1/A 0.4271 ns (at most 0.32)
    FAIL  frozen       2 of 3 items passed
          fail placement: 1 changes: u_wb_stage_1.u_south_buffer.g_slot[0].g_lane[3].lane_data[56]$_DFF_P_
    FAIL  clocks       13 of 16 items passed
          fail port_skew/func/SS/clk: 0.2091 ns (at most 0.0444), u_ring_node.check_enable$_DFF_P_/CLK at 0.6807

  Setup +10.3 ps, hold +5.6 ps, IR 1.34%, and equivalence, RTL,
  structure, crossings, routing, DRC, LVS, power, gate simulation and
  mutants passed. 474 cells were added (89 of the check, 315 spare and the
  repair's), none removed, and 4,125 nets routed again. The flop moved in
  the routed repair, between ``reuse.def`` and ``eco.def``. Hold repair
  there may move cells to make room for its buffers, which is the likely
  cause, not yet shown. The new ``check_enable`` flop,
  on the ring node's capture gate, which the ECO holds at ICGx1, was placed
  where its data pulls it, far from that gate.
* ``top-eco-7``. A far flop's new buffer stood beside its leaf and drove
  the long wire, hold repair at the top could not move cells
  (``-skip_cell_moves -skip_placing_again``), and the slow-clock repair left
  a driver with one sink as it was, since the first try split such a buffer
  and stopped. Flow setup +10.8 ps and hold +5.1 ps after the first round.
  Sign-off passed 21 checks and failed three::

    FAIL  electrical   9 of 13 items passed
          fail slew/func/SS: 6 pins over; worst clkbuf_0_ring_clk_split_split_split/A 0.4453 ns (at most 0.32)
    FAIL  frozen       2 of 3 items passed
          fail placement: 1 changes: u_wb_stage_1.u_south_buffer.g_slot[0].g_lane[3].lane_data[56]$_DFF_P_
    FAIL  clocks       11 of 16 items passed
          fail port_skew/func/SS/clk: 0.098809 ns (at most 0.0444), u_reuse_collect.flag[3]$_SDFF_PP0_/CLK at 0.5712
          fail slew/func/TT: 77.863 ps (at most 60), u_ring_node.check_enable$_DFF_P_/CLK

  The start flop moved in the first round of the routed repair again
  (``eco_start.def`` against ``eco_round.def``), so hold repair was not the
  cause, or not the only one; setup repair's placing again is the next
  candidate.

* ``top-eco-8``. A new register on a gated branch of 64 registers or fewer
  is placed toward them as well, and the routed repair locks every start
  cell for the whole stage, since its repairs had moved held cells to make
  room (a second one, ``rebuffer11149``, beside the first, in a trial
  without the lock). Flow setup +8.4 ps and hold +6.1 ps. Sign-off's
  frozen placement, electrical and slack checks passed::

    PASS  frozen       3 of 3 items passed, 120 s
    PASS  electrical   13 of 13 items passed, 179 s
    PASS  slack        42 of 42 items passed, 180 s
    figures: period_ns=0.888 setup_slack_ns=0.00851 hold_slack_ns=0.005444

  Its clock check then failed on port skew alone, at nine registers, the
  clock slews of ``top-eco-7`` gone::

    FAIL  clocks       13 of 16 items passed, 719 s
          fail port_skew/func/SS/clk: 0.091549 ns (at most 0.0444), u_reuse_collect.flag[2]$_SDFF_PP0_/CLK at 0.562, mean 0.4704; 9 of 8485 port registers over

One cause remains open for the top, with the fix that the reports point to.
The collector's eight flag registers stand beside their tiles, along 400 um
of spine, behind one clock gate, so the gate's net is long and their clock
92 ps late in ``top-eco-8`` against the port registers' skew bound of
44.4 ps. The checks of ``top-eco-8`` not run are the ones that ``top-eco-7``
passed on the same patch. Commit ``8e690a8`` moves the nine registers to
the free clock (review row P14): the patch hangs each on the leaf of the
nearest free-clock register. In the release run of ``50f3795``
(``top-signoff-14``) the skew at the collector fell from 91.5 to 53.9 ps,
three registers over the 44.4 ps bound. Five of the nine were hung on
``clknet_leaf_20_clk_tap_0_net`` beside ``u_core_reset_sync.meta``, 17 to
46 um away: the nearest free-clock register was the core reset
synchronizer, whose leaf the tree does not balance with the port
registers. The patch's choice of sibling should be limited to port
registers, or to leaves whose arrival lies within the bound; that change
has not been written or run.

* ``top-eco-9``, on a new machine with ``make base`` rebuilt (both routed
  DEFs matched ``flow/eco/base.sha256``). The patch limited each new
  register on a port path to siblings on port paths. On the free clock only
  33 such registers were left, the feeders' valid flags among them, and six
  flag registers and three ring node registers, along 300 um of the spine,
  took the leaf of ``u_feeder_2.south_valid``; ``eco_clock_reach`` then
  gave the nine one buffer of their own. Sign-off's slack and clock checks
  (``--only clocks,slack``) got worse::

    FAIL  slack        41 of 42 items passed, 279 s
          fail setup/func/SS: -0.020371 ns (at least 0), scan_en to u_tile_3/scan_en; 5 of 29501 endpoints miss, by 0.05023 ns in all
    FAIL  clocks       13 of 16 items passed, 760 s
          fail port_skew/func/SS/clk: 0.063943 ns (at most 0.0444), u_reuse_collect.flag[7]$_SDFF_PP0_/CLK at 0.5354, mean 0.4714; 6 of 8485 port registers over

  The start's arrivals, read on release 1.4's extracted top
  (``flow/top/arrivals.tcl``), put that leaf 0.6 ps from the mean of
  470.0 ps and the core reset synchronizer's 18.8 ps after it, so the leaf
  was never the cause: a long net of several new registers behind one new
  buffer was, in ``top-signoff-14`` too. Hold fell to +1.3 ps at FF, at
  ``flag[5]``'s scan input. The setup miss is the east tiles' scan
  enable, ``scan_en_tiles_east_net``, whose capacitance rose from 34.2 to
  40.3 fF when the second round of the routed repair rerouted it after the
  setup repair had tried the path into a flag register's scan enable and
  taken its change back; nothing timed that round's wires.
  The ECO now hangs each new register beside the sibling that scores
  least: its arrival's distance from the mean, plus 0.3 ps a um, plus
  15 ps for each new register already on that net, so that new registers
  spread over leaves (``eco_clocks``). The routed repair times every round
  on its own extracted wires, up to three rounds.
* ``top-eco-10`` (``8724de7``). The collector's registers spread over
  seven leaves, each within 19 ps of the mean, and the routed repair
  converged in two rounds. Port skew and slack (+8.0 and +5.7 ps) passed,
  and frozen placement, but the scoring also took the ring clock's new
  registers up to 222 um from their leaves::

    FAIL  electrical   11 of 13 items passed, 187 s
          fail slew/func/SS: 6 pins over; worst clkbuf_0_ring_clk_split_split_split_split/A 0.3685 ns (at most 0.32)
    FAIL  clocks       14 of 16 items passed, 615 s
          fail slew/func/TT: 130.94 ps (at most 60), u_ring_node.u_report_sync.q$_DFF_P_/CLK; 1 of 8585 pins over

  The ring clock's bound is 250 ps, so its registers went back to the
  nearest leaf.
* ``top-eco-11`` (``15cdf01``). The flow read +7.1 and +5.9 ps. Sign-off::

    FAIL  electrical   11 of 13 items passed, 208 s
          fail slew/func/SS: 1 pins over; worst clkbuf_0_ring_clk_split_split_split_split/A 0.3228 ns (at most 0.32)
    PASS  slack        42 of 42 items passed, 209 s
    FAIL  clocks       14 of 16 items passed, 644 s
          fail port_skew/func/SS/clk: 0.04772 ns (at most 0.0444), u_wb_stage_0.u_north_buffer.g_slot[0].g_lane[2].lane_data[41]$_DFF_P_/CLK at 0.5199, mean 0.4722; 20 of 8485 port registers over
    figures: period_ns=0.888 setup_slack_ns=0.005357 hold_slack_ns=0.005977

  The collector now met the bound, but the lane behind release 1.4's
  detoured root (section Port skew below), 44.0 ps after the mean at the
  start, came 47.7 ps after it: eleven new clock buffers, one for each
  group of new registers more than 15 um from its leaf, hung on the tap
  nets ahead of the leaves, ``clk_tap_wb_0``'s among them. The core
  clock's new registers now stay on the leaves that their arrivals chose,
  within 60 um, with no buffer of their own. Setup came to +5.4 ps, under
  the target of +8.0 ps, at ``scan_en`` into ``u_tile_3``: the tile's new
  clock gate takes the scan enable, and the tile's view asks 63 to 68 ps
  of setup at that pin where release 1.4's asked 59 to 63.
* ``top-eco-12`` (``ae71304``, the release run's code). The routed
  repair converged in two rounds, and the flow read +10.8 and +5.9 ps.
  Sign-off::

    FAIL  electrical   11 of 13 items passed, 253 s
          fail slew/func/SS: 1 pins over; worst clkbuf_0_ring_clk_split_split_split_split/A 0.3259 ns (at most 0.32)
    PASS  slack        42 of 42 items passed, 254 s
    FAIL  clocks       15 of 16 items passed, 755 s
          fail port_skew/func/SS/clk: 0.051825 ns (at most 0.0444), u_reuse_collect.flag[4]$_SDFF_PP0_/CLK at 0.5237, mean 0.4719; 2 of 8485 port registers over
    figures: period_ns=0.888 setup_slack_ns=0.010551 hold_slack_ns=0.005831

  The lane is back under the bound. ``flag[4]`` hung with no buffer 56.6 um
  from the leaf beside ``u_wb_stage_1.east_valid``, whose arrival sat
  0.5 ps from the mean at the start, and ``report_request`` took the same
  leaf at 59.9 um, so that leaf's two new long wires brought ``flag[4]``
  52 ps late: 0.5 ps a um and 15 ps a register undercount a direct
  branch. The ring root's input slew, 0.3259 ns against 0.32, comes from
  the routed repair's splits of the ring clock's root, as in ``top-eco-7``;
  the ring clock's new registers took the nearest leaf and one buffer
  there, as in ``top-signoff-14``, whose electrical check passed.
* ``top-eco-13``. Only new registers on port paths, the collector's
  flags, are scored, at 1.0 ps a um and 25 ps for each new register on the
  leaf, within 45 um; the other new registers take the nearest leaf and,
  where far, a buffer of their own. Sign-off (``--only
  clocks,slack,electrical,frozen``)::

    PASS  frozen       3 of 3 items passed, 194 s
    FAIL  electrical   11 of 13 items passed, 382 s
          fail slew/func/SS: 1 pins over; worst clkbuf_0_ring_clk_split_split_split_split/A 0.3225 ns (at most 0.32)
    PASS  slack        42 of 42 items passed, 385 s
    PASS  clocks       16 of 16 items passed, 1234 s
    figures: period_ns=0.888 setup_slack_ns=0.009145 hold_slack_ns=0.00579

  What is left is the ring clock's root input, which the routed repair's
  splits leave 2.5 ps over the bound. The next step is to find which of
  the ring clock's new buffers or splits slows that net, and repair it in
  the ECO's clock step; it has not been run.

Port skew
~~~~~~~~~

Release 1.4's port-register skew, 43.8 ps against sign-off's 44.4 ps, comes
from one gated branch. The 64 lane registers of drain buffer stage 0
north, slot 0, lane 2, behind release 1.4's lane clock gate, were spread
over 81 um of the spine, and the router took the branch's root net
``clknet_0__10536_`` 215 um, 2.4 times its pin box and 10 um. The east
leaves took the clock 44 ps after the mean of the port registers. In release
1.3 these registers ran on the free clock and the tree balanced them. The
routed repair reroutes a clock net longer than a set multiple of its box and
10 um, held to 1.5 times the box and 10 um, and release 1.4 set that
multiple at 2.5. At 2.0 it also took ``clknet_0__10445_`` (180 um for a box
of 76 um): the detailed router cleared its markers, but that net came out
with no route, and the stage stopped. At 2.3, with the lane's root alone,
the root came out with no route in the same way. The multiple stays at 2.5
in release 1.5, so the cause is named but not fixed, and the skew stays
where release 1.4 left it. Why the rerouted nets lose their wires on the
ECO's layout, which is read from its DEF, and not on release 1.4's own
database is not known yet.
