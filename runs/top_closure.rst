Top closure
===========

``top-signoff-3`` left the top with supply shorts and router markers at the
plane-table RAMs, 2.9% of static IR drop at the raw RAMs, no parasitics for
flat timing, 0.02 ps of setup margin and 30,776 placed cells. The runs below
took these on in that order. Each is a whole pass of ``make top-route`` on
the frozen RTL, with ``THREADS=8``, judged on the finish stage's reports
(setup at SS, hold at FF, one corner a session) and on ``make flat-timing``.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - setup, SS
     - hold, FF
     - router markers
   * - ``top-route-4``
     - committed floorplan before closure
     - +17.8 ps
     - +4.7 ps
     - 361
   * - ``top-route-5``
     - cuts kept off the plane RAM pins beside their stripes, chains
       grouped by clock gate and column
     - +6.2 ps
     - +8.6 ps
     - 0
   * - ``top-route-6``
     - M8 and M9 straps every 10.8 um, plane RAM write clocks on the tap
     - -5.9 ps
     - +8.2 ps
     - 0
   * - ``top-route-8``
     - RAM straps every 1.35 um, the tiles' scan enable on two roots
     - -6.4 ps
     - +6.2 ps
     - 0
   * - ``top-route-13``
     - the tile of ``tile-route-8``, a tap beside each column's tile pins
     - -4.9 ps
     - +4.5 ps
     - 0
   * - ``top-route-16``
     - the whole enable rebuilt from the port, outer tiles clocked later,
       own chains on slices of the south edge
     - +5.0 ps
     - +4.3 ps
     - 0

Plane RAM pins
--------------

The kit's abstract of ``fakeregfile_128x64`` starts its 0.096 um M4 supply
stripes 0.024 um past 52 of its pins. The router reached those pins with a
V4 from M5 and then patched the M4 under the via to the layer's minimum area,
and the patch ran into the stripe::

  - _10073_ ( u_plane_ram_1.u_macro rdata_out[13] ) ...
      + ROUTED M4 ( 14604 51612 ) RECT ( 11 -12 60 12 )
      NEW M4 ( 14604 51612 ) VIA45

The detailed route stage now finds by query every RAM pin that ends within
the wide-metal spacing of 0.072 um of one of the RAM's own supply shapes on
its layer, facing it, and puts a routing obstruction on the cut layer above
the pin, from 0.03 um outside the pin to 0.06 um past it toward the stripe
(``flow/top/drt.tcl``). Those pins are then reached on M4 from outside the
RAM, where the wire is long enough without a patch. 262 pins of the two
plane RAMs fall under the rule, the 52 in line with a stripe and those
beside them; none of the raw RAM's pins do. The abstract is the kit's own
and is read unchanged.

``top-route-5`` routed with no marker in one pass, extraction took the
layout, the routed repair ran, and ``build/zru/final.spef`` was written.
Every later run routed clean too, and sign-off's own check of the wires is
in ``runs/top_signoff.rst``.

In ``top-route-11`` the first detailed route stopped at 70 markers on M7 in
the strip along the tiles' pin edges of column 0. A second detailed route
from the finished wires cleared them in 30 s, so the stage now routes again
while markers remain, up to three passes, and so does the routed repair.

Static IR drop
--------------

The drop map of ``top-signoff-3`` put the worst points at the raw RAMs'
supply pins, 19 to 20 mV, 5 to 10 mV above the cells beside them, which in
turn sat 5 to 8 mV above the rest of the spine. Sign-off counts each RAM at
its view's internal power plus the specification's figure, 7.2 mW for a raw
RAM and 7.6 mW for a plane RAM at the full workload, against 7.0 mW for a
whole tile, so the RAMs carry most of the spine's current. The floorplan
document derives the grid from these figures.

.. list-table::
   :header-rows: 1

   * - run
     - grid
     - VDD
     - VSS
   * - ``top-signoff-3``
     - M5 over the RAMs every 2.7 um, M8 and M9 every 21.6 um
     - 2.92%, 20.4 mV
     - 2.86%
   * - ``top-route-6``
     - M8 and M9 every 10.8 um
     - 2.23%, 15.6 mV
     - under 2%
   * - ``top-route-7``
     - and M5 over the RAMs every 1.35 um
     - 1.75%, 12.3 mV
     - 1.59%
   * - ``top-route-8``
     - the same grid on the next layout
     - 1.86%, 13.0 mV
     - 1.65%

Each figure comes from ``signoff run signoff/zru.toml --only ir`` on that
run's layout. M7 every 5.4 um was tried as well and stopped: global routing
overflowed by 13,328 tracks with 155 edges short of tracks, and detailed
routing still had 141 markers on M6 and M7 after six minutes.

Scan enable, setup margin and flat timing
-----------------------------------------

With the shorts gone, ``make flat-timing`` ran for the first time on the
committed floorplan and missed by 16.2 ps at SS (``top-route-8``), every
failing path from ``scan_en`` into a tile's clock gates. The top's own
timing missed the same paths by 6.4 ps. Two things made them tight:

- In the tile, ``scan_en`` reached its 47 clock gates and 5,049 scan flops
  through one repair-built tree of five to eight levels, about 220 ps. The
  clock gates take the clock 120 ps before the flops behind them, and the
  tile's whole-tile gate takes it 13 ps after the clock pin, so the tile
  asked for the enable 79 ps before its clock pin at a sharp slew.
- At the top, the enable runs from the centre of the south edge, 70 um over
  ``u_tile_5`` on the weak port driver, then 150 um along the spine to the
  outer columns.

``tile-route-6`` to ``tile-route-8`` rebuilt the tile's enable: the clock
gates at the root of the tile's tree take it from the pin itself, the other
gates from one buffer beside the pin, and the flops from a tree built by
location, a root and two levels of buffers each driving at most 24 pins
(``flow/scan/enable_tree.tcl``). The tile's setup at ``scan_en`` fell from
79 to 59 ps at a sharp slew, and ``tile-signoff-3`` passed on
``tile-route-7``.

At the top, one root driving the pins of half the spine gave a 144 ps slew
at the farthest tile, which costs the tile some 35 ps more, and a chain of
buffers along the spine or wider wires lost more than they gained
(``top-route-9``, whose rule the router tapered back to the minimum width
along most of the route, and ``top-route-10``). ``top-route-16`` rebuilds the
enable from the port: two roots at the spine's lower edge, a tap beside
each column's tile pins, and, below each tap, one buffer for the column's
clock gates and one for its scan flops, under which repair builds the
trees. The port drives the two roots alone. The tiles of columns 0 and 3,
farthest from the port, take their clock through a second buffer, 19 ps
later at SS.

Flat timing then met every group at both corners when it counted the port
budgets from the same register as the top's own timing. Counted from the
mean over the tiles' registers as well, which run about 15 ps later, the
same layout missed by 10.8 ps on ``scan_en`` into the outer tiles' flops.
The floorplan document argues the reference.

.. list-table::
   :header-rows: 1

   * - ``top-route-16``, flat
     - setup
     - hold
   * - func, SS
     - +4.4 ps
     - +19.7 ps
   * - func, FF
     - +160.5 ps
     - +5.0 ps
   * - shift, SS
     - +651.7 ps
     - +19.7 ps
   * - shift, FF
     - +777.4 ps
     - +5.0 ps

The tile alone holds by 9.4 ps at FF (``tile-signoff-3``), and by 5.0 ps
inside the top, so the 4 to 6 ps that a tile loses flat stays inside its own
margin.

Hold buffers and cell count
---------------------------

``top-route-4`` held 4,842 hold buffers. Traced from each chain of hold
buffers to its load, 3,300 of them stood on the scan inputs of the top's
own flops, 660 on data inputs, 380 on the plane RAMs' write pins and the
rest behind the input ports. The chains were stitched in bands across the
whole core, so neighbours on a chain sat under different taps and clock
gates, with no common clock path to take the derates back. The stitch now
orders the flops clock gate by clock gate, and the free ones column by
column (``flow/scan/stitch.tcl``), and each chain takes the nearest pair of
its ports. The plane RAMs' write clocks hang on the column's tap like the
raw RAMs', about 70 ps ahead of the registers that write them at FF, which
the floorplan document derives.

.. list-table::
   :header-rows: 1

   * - cells by class, fill and taps aside
     - ``top-route-4``
     - ``top-route-16``
   * - synthesized cells
     - 17,647
     - 17,671
   * - clock tree
     - 759
     - 748
   * - hold buffers
     - 4,842
     - 1,426
   * - setup repair (``rebuffer``)
     - 6,533
     - 5,517
   * - slew and load repair
     - 296
     - 328
   * - port buffers
     - 717
     - 753
   * - total
     - 30,794
     - 26,443

Of the 1,426 hold buffers left, about 900 stand on data inputs of the
top's flops, most in the writeback stages where lanes and the skid behind
them sit under different clock gates, about 380 behind the input ports,
whose minimum input delay of 0 counts from the mean clock arrival, and 27
on the plane RAMs' read addresses. Setup repair
adds some 5,500 buffers on the long wires of the broadcast and writeback,
which cross up to 100 um of spine a cycle. The top places 26,443 cells
against the planned 16,000, and the specification now states that figure
with this reason.

Release 1.2 gates the RAMs' clocks and adds a link-buffer entry and a setup
stage. Its routed top, ``top-route-20``, is counted by the same classes
against ``top-route-17`` in the record Top closure with gated RAM clocks. No
hold buffer is left on a RAM pin, against 99 in ``top-route-17`` by that
count, which follows each chain through logic to the RAM as well, and the
top places 31,242 cells.

Sign-off
--------

``top-signoff-4`` ran the whole sign-off on ``top-route-16`` with the tiles
of ``tile-route-8``::

  PASS  routing      6 of 6 items passed, 324 s
  PASS  lvs          7 of 7 items passed, 447 s
  PASS  ir           2 of 2 items passed, 564 s
  FAIL  clocks       14 of 16 items passed, 566 s
        fail slew/func/TT: 64.856 ps (at most 60),
        u_wb_stage_0.u_north_buffer.g_slot[0].g_lane[3].lane_data[20]$_DFF_P_/CLK;
        2 of 8251 pins over
  PASS  drc          3 of 3 items passed, 1040 s
  FAIL  levels       0 of 1 items passed, 0 s
        fail zru_tile: no run of its own has judged this GDS
  OPEN  goals        1 of 2 items passed, 0 s
  FAIL  record       7 of 9 items passed, 0 s

Setup met by 7.8 ps at SS and hold by 4.5 ps at FF, the drop was 1.75%
(12.2 mV) at a raw RAM, and every other check but those above passed. Two
leaf buffers of ``BUFx6f`` drove 12 clock pins each over 31 fF, and the
farthest took 64.9 ps at TT. The routed repair now gives a clock buffer
that leaves a sink over 65 ps at SS the next size up of the tree's buffers,
until none does. In ``top-route-17`` both leaves went to ``BUFx12f`` in two
steps, the worst clock slew at TT fell to 56.0 ps in the flow's own timing,
and setup stayed at +4.9 ps and hold at +4.3 ps, flat +6.6 ps and +5.0 ps.
The levels and record items need the tile's own whole run on its new GDS
and a run with ``--record``, which the release run makes.

Not run
-------

The top's layouts before ``top-route-16`` were not run through the whole
sign-off. ``top-route-11`` stopped at the finish with 70 markers and is not
in the table.
