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
clusters 315. A DEF keeps no rules for the supply pins, so the first trial
left 808 of them open, and the stage now gives the grid stage's two rules
again. The second ran on the tile's abstract of ``tile-eco-5``, whose pin
37 nm past the die left 7,320 routing markers. With the abstract of
``tile-eco-7`` the patch routed clean, in one pass of 42 rounds over the
crowded spine at the raw-RAM pair of column 0.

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
with no route, and the stage stopped. The trial at 2.3 takes the lane's
root alone.
