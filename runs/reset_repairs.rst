Reset repairs and their layout
==============================

Release 1.6 mends three faults around resets and scan, all in the top's RTL
or the bench's checkers, and lays the top out again from the RTL. The tile's
RTL is unchanged, and it stays the ECO of release 1.5. Each mend has a test
that failed on the code before it and passes after it.

Settings after close core resets
--------------------------------

The ring node toggled its request for a ``ZCFG`` write taken while its copy
of the core's ready still read 1, up to two ``ring_clk`` edges after a core
reset had cleared it, and a request raised on the previous reset's ready
could also reach the core after a second, close reset. The core counted any
request change after its first capture as the refresh that validates the
settings, so ``rs_cv_ready`` rose 8 to 13 cycles after the synchronizer and
the first screen tile could run with a pair older than ``ZCFG``.

A capture now counts only once ``awake`` is set, and the node raises its
first request one ``ring_clk`` cycle after it has seen ready rise. The
timing argument, that every early request reaches the capture at most
12.7 ns after the edge that clears ready while a counted capture comes
16.9 ns after it at the earliest, is in the specification (Clocks, resets
and settings). The bench runs ``close_resets``, ``reset_write_sweep`` and
``reset_gap_sweep`` follow ``core_reset`` in one entry of sign-off's run
list::

  before: cycle 449: rs_cv_ready rose 11 cycles after the core reset left its synchronizer, before the settings can be valid (35)
  before: the first screen tile after two close core resets ran with func 3 clear d3e9, not with func 0 clear 3d97, which ZCFG held when the core became ready
  before: reset_write_sweep 5 of 12 cases and reset_gap_sweep gaps 25, 28 and 29 rose at 8 to 34 cycles
  after:  first screen tile after two close core resets ran with func 0 clear 3d97
  after:  rs_cv_ready rose 40 to 45 cycles after the synchronizer in both sweeps, 41 at power-on

Transfers as ``rst_n`` falls
----------------------------

``rs_pl_ready``, ``rs_cv_ready`` and ``wb_valid`` were flops with a
synchronous reset behind the core reset synchronizer, so they stayed high
at the first edge after ``rst_n`` fell, and a setup, a record and a beat
were transferred and then lost. The synchronizer's output now gates all
three, and the accept terms read the gated ports. The constraints time the
synchronizers' asynchronous clear, which OpenSTA skips unless
``sta_preset_clear_arcs_enabled`` is set, and bound ``rst_n`` to the three
ports to 888 ps less their 444 ps output delay::

  before: reset_fall: cycle 263: rs_pl_ready 1, rs_cv_ready 1, wb_valid 1 at clk edge 1 after rst_n fell 184 ps before an edge
  after:  reset_fall: no ready or valid high at any edge, with rst_n falling 20 to 700 ps before it

The link testbench's case j had expected a setup to be taken in the reset
cycle. It now requires that nothing is, and all 19 fault copies of the
link tests are still caught.

Hold checks in shift
--------------------

The bound hold checker qualified its hold check by ``scan_en`` but kept
comparing the register with a shadow that held its last functional load
through the shift. The shadow is now unknown while ``scan_en`` is 1, and
nothing is compared then. The bound-assertion run ``scan_shift`` sends two
screen tiles, shifts 300 cycles at 10 ns with random ``scan_in``, applies
the power-on resets and sends two more::

  before: 11559 hold assertion failures, first: hold check zru_tb.dut.u_link_in.u_count_hold: register differs from its shadow, register 01 against 10
  after:  assertions: pass, 4501 quiet tile cycles, 33173 gated register cycles checked

Layout
------

The mends change logic of existing registers of the top, which the
release 1.5 patch (new registers and their fan-in) cannot carry, so the top
is laid out from the RTL. The tile was tried from the RTL too, with spare
clusters now placed by its placement stage:

.. list-table::
   :header-rows: 1

   * - run
     - what
     - result
   * - ``tile-route-9``
     - tile from the RTL at 58%
     - setup +27.7, hold +8.1 ps at sign-off; die 7,224.3 um2 against the
       outline goal of 7,050 (goals FAIL), so the tile stays the ECO
   * - ``top-route-33``
     - top from the RTL on ``tile-route-9``'s views
     - flow setup +9.4, hold +5.2 ps, no routing marker
   * - ``top-route-34``, ``top-signoff-16``
     - release run of ``b8dc482``, top on the tile's ECO
     - SIGNOFF FAIL: slack -37.3 ps, port skew 45.2 ps
   * - ``top-route-35``
     - chains west to east, ``scan_en`` bound by 5 ns
     - setup +73.4, hold +5.0 ps, port skew 32.7 ps; clocks, slack and
       electrical PASS
   * - ``top-route-36``, ``top-signoff-17``
     - release run of ``fbaaa1d``
     - the same layout as ``top-route-35``; SIGNOFF OPEN on the outline
       goal alone (Releases)

The first try of the tile's placement stopped at the clock stage: repair
had put clock inverters (``CKINVDCx20``) on ``scan_en``, which the enable
tree's walk did not take for inverters. It now does.

The release run of ``b8dc482`` (``top-signoff-16``) failed on two paths::

  FAIL  slack        41 of 42 items passed, 150 s
          fail setup/func/SS: -0.037266 ns (at least 0), scan_in[164] to u_wb_out.skid_data[171]$_DFF_P_/SI; 11 of 29501 endpoints miss, by 0.2666 ns in all
  FAIL  clocks       15 of 16 items passed, 531 s
          fail port_skew/func/SS/clk: 0.045234 ns (at most 0.0444), u_core_reset_sync.sync_rst_n$_DFF_PN0_/CLK at 0.5389, mean 0.4937; 1 of 8486 port registers over

The stitch gave each of the top's chains the nearest free port pair in
turn, which left the last chain, the writeback output's at the east end,
the pair at 80 um: 430 ps of repeaters from ``scan_in[164]`` against its
356 ps budget. Chains and pairs now both run west to east. The other ten
misses were ``scan_en`` into the west tiles' pins, up to 34 ps: the tile's
ECO view asks for the enable 63 to 124 ps before its clock pin, against 57
to 90 ps in the view of ``tile-route-9``, and the top's mean clock arrival,
from which the input budget counts, came out at 507 ps against 450 in
``top-route-33``. ``scan_en`` is held low in functional operation and
changes only between shift and capture with the clocks slowed, so its
paths into both clocks are now bounded by one ``ring_clk`` period, as its
``ring_clk`` paths already were. The core reset synchronizer's output flop
now drives three ports, so it is a port register for the skew check. No
change aims at its leaf. In ``top-route-35`` the worst port register lies
32.7 ps from the mean, so the synchronizer's place in the tree stays a risk
for the next layout of the top.

The first global route of each top had 133,878 to 139,418 tracks over
capacity, against 21,683 in release 1.4's ``top-route-32``; each routed
with no marker. The cause was not analysed.
