Potosi-ZRU floorplan and clocking
=================================

Top level
---------

The top level ``zru`` is two rows of four tiles that face each other across
a spine. The spine holds the raw RAMs, the feeders and the writeback stages of
each column, and a column at the west end holds the plane table and the link
input. Records enter at the west edge, move east along the spine, and leave
as writeback beats at the east edge. The register ring, the clock, the resets
and scan use the south edge.

Every size below is taken from the views by the flow (``flow/top``), so a
larger tile moves the whole floorplan with it. The figures are those of the
four-lane tile, whose placement-grade abstract is 102.492 x 68.310 um.

Rows of tiles
~~~~~~~~~~~~~

The north row holds ``u_tile_0`` to ``u_tile_3`` from west to east, placed
MX so that their pins face south. The south row holds ``u_tile_4`` to
``u_tile_7`` in R0, pins facing north. Tile ``t`` and tile ``t + 4`` make
column ``t``, so both tiles of a column have their pin groups at the same x.

Every tile pin faces the spine, so nothing routes between the tiles of a row.
The tile pitch is the tile width and 0.072 um, rounded up to 0.144 um, the
grid on which the M3 and M5 tracks of the top and of the tile coincide:
102.672 um. Every tile pin then lies on a track of the top, and the channel
between neighbouring tiles is 0.180 um. The tiles' abstracts count as wide
metal on M4 and M5, which needs 0.072 um to its neighbour, and a channel of
0.036 um left router markers in every channel (record Top routing). The
specification allows up to 12 um.

Spine
~~~~~

The spine is as tall as a raw RAM (``fakeregfile_64x64``, 8.36 x 28.0 um)
with a halo of 2.16 um above and below, rounded up to whole rows:
28.0 + 2 x 2.16 = 32.32 um, or 120 rows of 0.27 um, 32.40 um. The halo is
eight rows and 45 M4 tracks, so that a RAM placed on a multiple of 2.16 um
keeps its M4 pins on tracks. Rows are cut 2.16 um from every macro, which
leaves a routing strip along the tiles' pin edges. The tile's 64
``ram_wdata`` pins lie above the west RAM of its column and 51 of its
``ram_rdata`` pins above the east RAM, and these nets turn in the strip, on
its 45 M4 tracks and on M6 over the RAM.

In each column the two raw RAMs stand under the tiles' ``ram_`` pin group,
which spans 53.35 to 86.06 um of the tile. The north tile's RAM is placed MY
at the west end of the group and the south tile's RAM R0 at its east end, so
their pins face each other across a gap of about 16 um. The gap carries the
RAM nets to the tile pins above and below it, and leaves about 11.6 um of
rows for the hold buffers on the RAM inputs. The placer puts the column's
feeder under the tiles' ``rec_`` pins at the west end of the column and its
writeback stage under the ``dr_`` pins at the east end.

The macros stay upright. A RAM turned R90 would lower the spine, but FinFET
macros keep their poly direction.

Routing budget at a raw-RAM pair
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every net from one column to the next crosses the next column's raw-RAM
pair, and that is where the spine has least room across it. The RAMs
(``fakeregfile_64x64``) obstruct M1 to M4 over their 28.0 um and have their
pins on M4 on their inner edges; the tiles' abstracts obstruct M1 to M5 and
leave M6 and M7 to the top. The RAMs stand from 71.28 to 99.28 um, so the
spine keeps 2.43 um below them and 1.97 um above them, 4.40 um in all, on
every layer. The global router keeps 30% of each layer back for the
detailed router.

.. list-table::
   :header-rows: 1

   * - horizontal layer, pitch
     - where it crosses a RAM
     - tracks
     - after the 30% reserve
   * - M2, 0.039 um
     - the two strips beside the RAMs, 4.40 um
     - 112
     - 78
   * - M4, 0.048 um
     - the same strips
     - 91
     - 64
   * - M6, 0.064 um
     - the whole spine, 32.40 um, less the six pairs of M6 supply
       straps, some 12 tracks each
     - 434
     - 304
   * - spine in all
     -
     - 637
     - 446
   * - M6 over one row of tiles
     - 68.31 um, less 13 strap pairs
     - 911
     - 638

The nets that must cross each column, by the RTL:

- the writeback beat from one column's stage to the next: 256 data, 4
  block, 2 words, raw, last, valid, ready and the screen parity, 267 nets;
- the feeders' record, with the coefficients: valid, 4 block, 7 ID, 64
  mask, end of tile, 3 function, 16 clear and three 32-bit coefficients,
  192 nets;
- besides these a few dozen: the reset, the scan enable tree, the top's
  scan chains, which run west to east, and the credits.

The beat and the record alone need 459 tracks, more than the 446 that the
spine has at a RAM pair, before the RAMs' own 146 nets to their tiles,
which turn in the strips beside the RAMs, and before any of a stage's own
nets. The placement of release 1.2 (``top-route-20``, global placement) had
790 to 1,110 nets across the RAM pairs of columns 0 to 2 and 520 to 670
across column 3's: the beat, about 290; the drain buffers of the stage,
spread over its column, 230 to 360; the drain data and credits, 80 to 290;
the RAMs' nets to their tiles, about 150; and the record, up to 200
(``make repair-groups``, cut counts; record Top area recovery). So
half of what crosses a RAM pair has to leave the spine and run over the
tiles on M6, climbing on M7, and it does so at the RAMs' corners, where the
strips beside the RAMs end: that is where the global route overflows (the
picture ``doc/images/zru_congestion_top_route_20.png``).

The beat and the record are the nets meant to run over the tiles: they are
the long, regular hops of the chains, and over a tile they have some 640
tracks of M6 a row. The spine's M2 and M4 stay to the RAMs' nets, which
reach their pins on M4, and to the stages' own logic. A run that held the
hops to M6 and M7 cut the first global route's overflow by a quarter, but
the clock trees, which route on M4 to M7, came out 10 to 18 ps later and
the scan enable's margin went, so the router is left to choose the layers
(record Top area recovery).

West column and east end
~~~~~~~~~~~~~~~~~~~~~~~~

The west column is a link strip of 14.04 um, the plane-table RAMs
(``fakeregfile_128x64``, 8.36 x 33.6 um) and a halo of 2.16 um before the
tiles. The two plane RAMs stand R0 one above the other on the spine's axis,
with their pins facing west into the strip, so that the plane ID of an
accepted record reaches both address inputs in the cycle that it arrives. The
strip holds the link input, 342 um2 of cells after placement, and the wires
from the 183 rasterizer pins and to the 2 x 207 pins of the plane RAMs, all
of which enter it on M4. It is kept at 14 um because row pieces narrower than
that beside a macro can lose their well taps. The link input drives the first
feeder over the plane RAMs on M6.

The writeback output needs no column of its own. It is placed at the east
end of the spine, beside the ``wb_`` pins, and the east tiles end at the core
edge.

Outline
~~~~~~~

.. list-table::
   :header-rows: 1

   * - dimension
     - derivation
     - size
   * - core height
     - two tile rows of 253 rows each and the spine of 120 rows
     - 169.020 um
   * - west column
     - 14.04 + 8.36 + 2.16 um, the tiles' west edge rounded up to the
       0.144 um grid
     - 24.660 um, tiles from 25.200 um
   * - core width
     - west column, three tile pitches of 102.672 um and one tile, rounded
       up to a site
     - 435.186 um
   * - die
     - core and a margin of 0.54 um (two rows) on every side
     - 436.266 x 170.100 um, 74,209 um2

The outline is 2.56:1, where the specification asks for about 2.7:1. The
difference comes from the tiles, which came out 8% wider and taller than
first estimated, and from channels that routing does not need. The floorplan
check holds the ratio to within 10% of 2.7.

Keep-out
~~~~~~~~

The thermal and process monitor of the SoC takes a 15 x 15 um keep-out on
the spine's axis, with its centre at 60% of the core width from the core's
west edge. With the sizes above that is (261.652, 85.050) um, which falls in
column 2, 23.6 to 38.6 um from its west edge, under the tiles' ``rec_`` pins
and clear of the RAMs. A hard placement blockage keeps cells out, the rows
under it are cut before the taps go in, and routing obstructions close M1 to
M5. The feeders route over it on M6 and M7. The flow stops if a macro would
overlap the keep-out.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - pins
     - edge
     - layers
     - place
   * - ``rs_pl_*``, ``rs_cv_*`` (183)
     - west
     - M4, M6
     - along the plane table, 49.68 to 120.00 um
   * - ``wb_*`` (264)
     - east
     - M4, M6
     - along the spine, 68.85 to 101.25 um
   * - ``ring_*`` with ``ring_clk`` and ``ring_rst_n`` (86)
     - south
     - M7
     - under the west column, where the ring node has rows
   * - ``clk``
     - south
     - M7
     - centre of the edge
   * - ``rst_n``, ``scan_en``
     - south
     - M7
     - beside ``clk``
   * - tile chains of column ``t`` (80)
     - south
     - M7
     - a 20.5 um stretch centred under the tiles' scan pins
   * - the top's own chains (60)
     - south
     - M7
     - a slice of 13.7 um for each chain under the tiles, west to east
   * - the ring node's chain (2)
     - south
     - M7
     - with the ring's pins

The south row of tiles covers the south edge up to M5, so the south pins are
on M7 and route over the tiles into the spine. Pins are placed after the
power grid, so that none lands on a strap. The stitch cuts the top's chains
from flops ordered west to east and gives each chain the nearest pair of
ports, so each chain ends near its slice. With the pins anywhere on the
edge, a chain's last flop could lie 200 um from its ``scan_out``, which
missed the 444 ps output budget by 6 ps.

Power grid
~~~~~~~~~~

The tiles' supply pins are their M5 straps. The top joins them from its M6
straps, runs M6 and M7 over the whole core, and adds the M8 and M9 straps of
the SoC grid, whose M9 straps are the top's supply pins. The top's own cells
have M1 and M2 rails and M5 straps, and the RAMs' M4 supply stripes are
joined by M5 straps across each RAM.

.. list-table::
   :header-rows: 1

   * - layer
     - width
     - spacing
     - pitch
     - where
   * - M1, M2
     - 0.018 um
     -
     - 0.54 um
     - rails in the top's rows
   * - M5
     - 0.12 um
     - 0.072 um
     - 5.4 um, 1.35 um over RAMs
     - spine and west column
   * - M6
     - 0.288 um
     - 0.096 um
     - 5.4 um
     - whole core
   * - M7
     - 0.544 um
     - 0.128 um
     - 10.8 um
     - whole core
   * - M8, M9
     - 1.6 um
     - 1.0 um
     - 10.8 um
     - whole core, the SoC grid

The generated via arrays between M6 and M7 and between M8 and M9 break the
kit's cut spacing, so the cuts are spaced at 0.08 um and 0.114 um. The M8
and M9 straps are spaced 1.0 um, which their length requires. The top's
share of the static IR drop is 2%, and the tile's 1%.

The SoC feeds the grid through bumps over the top, and sign-off feeds it at
the same places (``[power]`` in ``signoff/zru.toml``). Four rows of 16 um
pads lie 42.5 um apart, at 12.5%, 37.5%, 62.5% and 87.5% of the die's
height. Along a row the pads sit on one pair of M9 straps in four, 43.2 um
apart for each rail, and the rails swap from row to row, so that a pad of
the same rail lies about 48 um away in the next row. Each pad feeds its M9
strap at three points 6 um apart.

The raw RAMs set the grid. Sign-off counts each RAM at its view's internal
power over the workload plus the specification's 1.0 or 1.4 mW, 7.2 mW for
a raw RAM and 7.6 mW for a plane RAM, where a whole tile draws 7.0 mW and the
top's own cells 6.9 mW together. A raw RAM thus draws 10.3 mA from each rail
through 8.36 x 28.0 um of spine, and the eight of them 82 mA, most of the
spine's current. The current rises from the M9 straps to the M8 straps over
the spine, runs on M7 to the M6 straps across the RAM, and on the RAM
grid's M5 straps down into the RAM's M4 stripes.

- M7 and M8. The RAM's centre lies on the spine's axis, 85.2 um. With M8
  every 21.6 um, the nearest M8 straps of a rail ran 8.5 and 13.2 um from
  it, and the 10 mA of a RAM climbed that far on the 0.544 um M7 straps,
  0.74 ohm/um, beside the other cells' current: some 5 mV. M8 and M9 every
  10.8 um halve the climb and double the paths, and took the worst point
  from 20.4 to 15.6 mV (``top-route-6``). M8 and M9 carry no signals, so the
  denser straps cost no routing. M7 every 5.4 um would do the same on M7,
  but it took a quarter of the layer from the top's signals, and global
  routing overflowed (record Top closure).
- M5 over the RAM. Every 2.7 um, three straps of each rail crossed the RAM
  and met the six M6 straps of their rail in 15 places, each a pair of V5
  cuts of 11.8 ohm. At 10.3 mA that is 0.7 mA and about 4 mV a crossing.
  Every 1.35 um, six straps give 30 crossings and halve it. The worst point
  fell from 15.6 to 12.3 mV (``top-route-7``). The straps take 0.31 um of
  each 1.35 um of M5 over the RAM, which no signal needs, since the RAMs'
  pins are on their west or east edge on M4.

The drop at the full-coverage workload is then under the top's share of 2%
at every point (record Top sign-off), with the worst points at the raw RAMs'
own supply pins. A fifth row of pads over the spine had lowered the worst
point by a tenth only, so the bump pattern stays. The grid was sized for
RAMs whose clocks ran in every cycle. With the clocks gated from release 1.2
on, a raw RAM draws far less at full load, and the worst point, now at a
plane RAM, drops 0.94% (``top-signoff-8``). The grid is kept, so that it
holds for any pattern of RAM accesses. Release 1.3 adds a clock tap, a
``BUFx16f``, at the centre of each writeback stage, and the worst point
is now 1.44% (10.1 mV) at the tap of stage 2 (``top-signoff-10``).

Clock
~~~~~

``clk`` enters at the centre of the south edge and rises on M7 over
``u_tile_5`` to a buffer in the spine above the pin. That buffer drives the
root at the spine's centre, which feeds a trunk buffer in each half of the
spine and, from those, one tap per column on the spine's axis under the
tiles' clock pins, which lie 46.56 um from each tile's west edge. The root,
the trunk buffers and the taps are ``BUFx16f`` LVT cells that the flow places
itself and keeps through repair (``flow/top/cts.tcl``).

Each tap drives the tree of the column's registers and, through a buffer
of its own beside each pin, the clock pins of both tiles of its column. The
tree below the taps is built in one pass over the whole clock network, so
that the branches behind the 82 clock gates are balanced against the free
ones, and every tile's clock pin counts with the insertion delay that its
timing view states (``min_clock_tree_path`` and ``max_clock_tree_path``, 205
to 263 ps at the slow corner). The tree therefore reaches the tiles' pins
about one tile insertion delay before the top's registers. Trees built net
by net, with the taps and the clock gates as separate roots, left the gated
registers 150 ps behind the free ones and the tiles 100 to 380 ps ahead of
the top.

Each column's writeback stage, with its drain buffers, hangs on a tap of
its own, which the flow places on the spine's axis at the centre of the
stage's registers and drives from the trunk buffer of its half. The other
registers and gates of a column's unit, the feeder's, take their column's
tap wherever placement put them; the link input, the ring node and the
reset synchronizers take column 0's, and the output stage column 3's. Only
cells of no unit take the tap of their place. A stage spreads east of its
tiles' clock pins, under their drain pins and across the next RAM pair.
Hung by place, a stage's skid and output registers took their clocks from
two taps some 50 ps apart at FF, which hold repair made up with delay on
the path between them; hung on column 0's tap, 30 um west of stage 0's
centre, the far ends of its drain buffers' gated branches came 58 ps after
the mean clock arrival at SS, beyond sign-off's port-skew bound of 5% of
the period (record Top area recovery). Until the tree is built, placement
times each tile's clock pin one tile insertion delay early, 218.5 ps from
the tile's slow view, since the tree will clock the tiles that much ahead
of the top's registers; timed ideal, the tiles' outputs looked 200 ps late
and placement buffered the drain data for it.

The buffer in front of each tile's clock pin is added after the tree and
delays the tile by about 20 ps at the slow corner. The tiles of the outer
columns, 0 and 3, take a second buffer behind it, 19 ps more. The scan
enable reaches those tiles last from its port at the centre of the south
edge (see below), and a tile's clock gates take the enable when its clock
pin does, so the later clock gives the enable that much more time. The
tiles' outputs into the top keep over 40 ps of setup slack, and hold into
the tiles is repaired.

.. list-table::
   :header-rows: 1

   * - clock arrival, mean of early and late (``top-route-20``)
     - slow corner
     - fast corner
   * - tile clock pins, inner columns
     - 222 to 225 ps
     - 129 to 132 ps
   * - tile clock pins, outer columns
     - 237 to 255 ps
     - 138 to 149 ps
   * - top registers, mean
     - 440 ps
     - 256 ps
   * - raw RAM clock gates (``CLK``)
     - 205 to 219 ps
     - 126 to 135 ps
   * - raw RAM clock pins
     - 243 to 261 ps
     - 147 to 158 ps
   * - plane RAM clock gates (``CLK``)
     - 226 to 230 ps
     - 143 to 147 ps
   * - plane RAM clock pins, read and write
     - 268 to 273 ps
     - 165 to 171 ps

Each RAM clock pin is driven by its own clock gate beside it, whose enable
is the RAM's enable pin (specification, Clock gating). The gates are held
off the clock network while the tree is built and then hung on a column's
tap: a raw RAM's two gates on the tap of its column, and all four plane-RAM
gates on the tap of column 0. The RAM is then clocked with its column's tile
clock pins, ahead of the registers that drive its pins: the tiles' edge
registers for a raw RAM, some 200 ps later at SS behind the tile's own
tree, and the link input's registers for the plane RAMs, whose read enable
and address are now registered and no longer need a late clock.

The RTL's ``ICGx1`` would drive the 25 fF pin and its wire with about
200 ps of delay and 400 ps of transition at SS, over the cells' 320 ps and
the RAM view's 227 ps limits, and the 60 ps that sign-off allows a clock pin
at TT. The layout therefore swaps each RAM gate for ``ICGx8DC_ASAP7_75t_L``
of the same function, which drives the pin with 33 to 36 ps of transition
at SS and 17 to 20 ps at FF, through 35 to 40 ps of delay at SS and 17 to
20 ps at FF (``top-route-20``).

Hold at the RAM pins is derived at FF with that delay. The RAM asks for 50 ps
of hold at every corner, which its typical-only view gives with the
constraints' 10% derate on its arcs, so 55 ps, and the clock takes 8 ps of
uncertainty. A raw RAM's pins are launched by the tile's edge registers,
which the tile's tree reaches 125 to 145 ps after its clock pin at FF, and the
tile's clock pin arrives 130 to 149 ps against the RAM pin's 146 to 158 ps.
The register's clock to output and the channel add some 40 ps, so the
worst raw RAM pin holds by about 100 ps without a buffer (99.7 ps at
``u_raw_ram_5`` ``waddr_in[5]``). A plane RAM's pins are launched by the
link input's registers, whose clock arrives near the top's mean of 256 ps,
against the RAM pin's 165 to 171 ps, so they lead by some 85 ps before the
register's clock to output, and the worst plane pin holds by 63.5 ps
(``u_plane_ram_0`` ``wdata_in[39]``). No RAM pin needs a hold buffer, where
release 1.1 had 99, all on the plane RAMs' read address and enable, which
came from the ports in the same cycle.

The early RAM clock costs setup into the RAM by the same lead, and gains it
on the read data, which leaves the RAM 218 ps after its clock. At SS the
worst raw RAM input keeps 181.5 ps of setup slack, the worst plane RAM
input 323.9 ps. The top's former
second-worst setup path, from ``rs_cv_id`` through the plane match into the
RAM's read address (+19 ps in release 1.1), now ends at the link input's
forward flag with 60 ps to spare, and the read data reaches the first feeder
stage with 548 ps against 402 ps before (``top-route-20`` against
``top-route-17``, the flow's own extraction at SS).

The routed repair (``flow/top/eco.tcl``) first routes again each clock net
that the router sent longer than 2.5 times the box of its pins and 10 um,
bounded to 1.5 times the box and 10 um on M4 to M7 and routed ahead of the
signals. In the crowded spine of release 1.4 the root of one drain buffer
lane's gated branch had gone 402 um round over the south tiles for a
98 um box, which left the lane's 64 registers 113 ps after the mean clock
arrival and its leaf buffers' inputs at 327 ps of slew; rerouted, it runs
165 um. Routing every clock net first from the global route instead left
the detailed router with shorts that it did not clear (record Top clock
tree). The repair then sizes up or splits any clock buffer that leaves a
register clock pin over 55 ps at SS, and any buffer or clock gate whose
tree inputs see over 150 ps; the tree's inputs otherwise stay under
120 ps.

``ring_clk`` has its own small tree at the ring node, with 15 ps of skew.

Scan enable
~~~~~~~~~~~

``scan_en`` enters beside ``clk`` and climbs 70 um over ``u_tile_5`` on the
port's driver alone, so the flow rebuilds its distribution after the clock
tree (``flow/top/cts.tcl``). Two roots stand at the spine's lower edge above
the port, one for each half of the spine, and drive a tap beside the tile
pins of each column on M6 and M7. Each tap drives the two tiles' pins, and
two buffers beside it, one for the test enables of the column's clock gates
and one for its scan flops, below which repair builds the trees. The port
drives the two roots alone, since each load on its driver and wire costs the
tiles some 3 ps.

A tile's clock gates at the root of its tree take the enable about when its
clock pin takes the clock, and the tile asks for the enable 63 to 68 ps
before its clock pin at a sharp slew, and over 100 ps at a slew of 144 ps.
The top has its 356 ps input budget from the mean clock arrival of its
registers, and the tile's clock pin arrives some 240 to 280 ps before that,
so within one core cycle the enable would have under 170 ps from the port to
an outer tile's pin at SS, about what the port, the root and the tap take.
``scan_en`` is held low through functional operation and changes only
between shift and capture, with the clocks slowed to 10 ns, so the
constraints bound its paths to one ``ring_clk`` period (5 ns) instead. The
taps still keep the slew at the tile pins sharp. One root driving a half's
tile pins directly left a 144 ps slew at the farthest tile, and a chain of
buffers along the spine took a buffer's delay more for each column (record
Top closure).

Utilization
~~~~~~~~~~~

The specification asks for a starting top-logic utilization of 53%, counted as
the top's standard cells, with every flop a scan flop and taps aside, over the
core less the macros and the keep-out.

.. list-table::
   :header-rows: 1

   * - area
     - um2
   * - core
     - 73,555
   * - eight tiles
     - 56,010
   * - ten RAMs
     - 2,434
   * - keep-out
     - 225
   * - free area
     - 14,886
   * - top cells at the floorplan, every flop a scan flop
     - 4,036

The starting utilization is 27.1% (release 1.2). The spine must hold a raw RAM upright,
28.0 um tall, over the whole 410.5 um width of the tile rows. At 53% the
top's cells, the raw RAMs and the keep-out would fill a spine of about
23 um, and even with no halo the spine alone would cap the utilization at
41%, so no floorplan with upright RAMs of this kit reaches the target. Two
attempts that narrowed the halo above and below the raw RAMs and the link
strip in the west column reached 27.9% and 27.4% and routed worse, and a
third that would move the plane table into the spine gives a 2.33:1
outline (record Top floorplan attempts). The miss stands in
``signoff/pending`` under ``zru_floorplan_utilization`` and the outline goal
``die_area_um2``.

Routing at the plane table
~~~~~~~~~~~~~~~~~~~~~~~~~~

The kit's abstract of the plane RAM starts its 0.096 um M4 supply stripes
0.024 um past 52 of its pins, where wide M4 needs 0.072 um. A via on such a
pin takes an M4 patch for its minimum area, and the patch reaches into the
stripe. Before detailed routing the flow finds, by query of the RAM's
abstract, every pin that ends within 0.072 um of one of the RAM's own supply
shapes on its layer and faces it, and obstructs the cut layer above it
(``flow/top/drt.tcl``). 262 pins of the two plane RAMs fall under the rule
and are reached on M4 from outside the RAM, which needs no patch. No pin of
the raw RAM does, since its stripes start 0.096 um in.

Timing budgets
--------------

Reference of the port budgets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The constraints count every port budget from the mean clock arrival of the
level's registers. At the top that is the mean over the top's own
registers, as sign-off reads the top with the tiles as macros, and the
register nearest it is the reference pin of the top's hand-off constraints
and Liberty views. The tiles' registers run some 15 ps behind the top's,
because each tile's clock pin has a buffer of its own and the tiles' trees
are deeper. Flat timing reads the top's hand-off constraints, so that it
checks the tiles inside the top against the same budget that the unit is
handed off with. The project's constraints read on the flat netlist would
take the mean over all 48,000 registers, 83% of them in the tiles, and time
the ports against a reference 15 ps later. On ``top-route-16`` that missed
by 10.8 ps on the scan enable into the outer tiles' flops, where the top's
own timing and flat timing on the hand-off constraints meet by 5.0 and
4.4 ps.


Every data port of ``zru_tile`` is registered inside the tile, so a path
across the tile boundary runs from one register to another through one
channel of the top. The tile keeps only what its edge needs, and the channel
gets the rest of the 888 ps cycle. Budgets count from the mean clock arrival
at the tile's registers, with the 27 ps setup uncertainty charged inside the
tile.

At the slow corner with the 5% derate, the tile's input side is a port buffer
(about 32 ps), the setup of a scan flop (about 40 ps) and the uncertainty, or
about 100 ps, which leaves some 120 ps for a wire and a repair buffer from the
north edge into the tile. The output side is clock to QN (about 71 ps) and a
port buffer into 4 fF (about 53 ps), plus the uncertainty and the same wire.
Both fit in 222 ps, a quarter of the cycle. An input, however, must also
hold by itself against a minimum outside delay of 0, and at the fast corner
that takes about 80 ps of hold buffers at the slow one, while the registers
behind the edge clock gates are clocked up to 35 ps before the mean arrival.
The first routed tile with those gates missed setup on ``ram_rdata`` by
0.7 ps for that reason. The SDC therefore sets the outside delay to 600 ps on
every data input, leaving the tile 288 ps, and to 666 ps on every output. The
top's side of an input needs far less (see below).

``rec_valid`` also opens the clock gate of the record's edge registers, so
that they load only when a record arrives. That gate hangs near the root of
the tile's clock tree, about 120 ps before the flops, and its enable must
settle before the gate's clock rises. ``rec_valid`` therefore gets an outside
delay of 560 ps, and the tile keeps 328 ps for it. The feeder register that
drives it has the same 71 ps of clock to output as the other ``rec_`` bits,
so the top's side still fits.

``scan_en`` has no edge register. It reaches every scan flop and clock gate of
the tile, some 5,100 pins, through a buffer tree of three or four levels, and
its setup at a scan flop is about 65 ps. The tile therefore keeps 388 ps for
it, and its outside delay is 500 ps. That leaves the top 144 ps after its own
356 ps port budget to carry the enable to the tiles.

.. list-table::
   :header-rows: 1

   * - ports
     - mode
     - outside delay, max
     - outside delay, min
     - inside the tile
   * - ``rst_n``, ``rec_*`` but ``rec_valid``, ``ram_rdata``, ``dr_credit``,
       ``scan_in``
     - func
     - 600 ps
     - 0
     - 288 ps
   * - ``rec_valid``
     - func
     - 560 ps
     - 0
     - 328 ps
   * - ``rec_credit``, ``ram_*`` outputs, ``dr_*`` outputs, ``scan_out``
     - func
     - 666 ps
     - 0
     - 222 ps
   * - ``scan_en``
     - func
     - 500 ps
     - 0
     - 388 ps
   * - every port but ``clk`` and ``scan_en``
     - shift
     - 4000 ps
     - 0
     - 6000 ps

The channel budget covers the top's side of each path with room to spare. A
feeder register reaches a tile pin with about 71 ps of clock to output and
some 40 um of wire. The raw RAM gives its read data 218 ps after the clock,
240 ps with its 10% derate, and sits beside the tile's ``ram_`` pins. The
minimum outside delay of 0 makes the tile's own input and output paths carry
the hold margin, so the top needs no hold buffers on its channels beyond what
its own registers ask.

Tile level
----------

The tile ``zru_tile`` is hardened once and placed eight times. Its outline
follows from its own cell area at the specification's 58% and 1.5:1. All of
its pins stand on the north edge, which faces the spine in both rows, and it
routes on M1 to M5 alone, so that the top crosses it on M6 and M7. The flow
(``flow/tile``) computes the outline and the pin stretches from the
synthesized netlist, so a change of the RTL moves them with it.

Tile outline
~~~~~~~~~~~~

The floorplan counts every flop as the scan flop that replaces it, because
the swap comes after the floorplan and a tile sized without it would reach
about 64% (Design review, finding R12). The core must hold that cell area
at 58%, and the die, with a margin of 0.54 um (two rows) on every side,
must be 1.5 times as wide as it is tall. For a core of height h the core is
then 1.5h + 0.54 um wide, and its area must equal the cell area over 0.58.

.. list-table::
   :header-rows: 1

   * - dimension
     - derivation
     - size
   * - cell area
     - synthesized cells of the frozen netlist, every flop counted as a scan
       flop (the specification, Floorplan and clocking)
     - 3,954 um2
   * - core area
     - 3,954 um2 over 0.58
     - 6,817 um2
   * - core height
     - root of ``1.5*h*h + 0.54*h = 6817``, or 67.236 um, rounded to the
       nearest 0.27 um row, 249 rows
     - 67.230 um
   * - core width
     - 1.5 x 67.230 + 0.54 = 101.385 um, rounded up to the 0.054 um site,
       1,878 sites
     - 101.412 um
   * - die
     - core and 0.54 um on every side, 1.50:1
     - 102.492 x 68.310 um, 7,001 um2
   * - utilization at the floorplan
     - 3,954 um2 over 101.412 x 67.230 um
     - 58.0%

The height is rounded to the nearest row and not up, since rounding up left
the first placed run at 57.6% (``tile-place-1``, record Tile placement). Any
cell area from about 3,938 to 3,969 um2 rounds to the same 249 rows and so to
the same outline. The die is 253 rows tall, which is the height of each tile
row in the top's floorplan. In ``tile-place-4`` the cells with their scan
flops filled 58.1% of this core, and placement ended at 61% with 24,205
cells. The signed-off tile holds 26,235 placed cells at about 64%
(``tile-signoff-4``).

Well taps and end caps (``TAPCELL_ASAP7_75t_R``) stand every 25 um in each
row, and global placement aims at a density of 0.65. Signals and the clock
route on M2 to M5, and M1 carries only the rails. Global routing keeps a
quarter of each layer's tracks for the detailed router, and ``tile-route-2``
ended with two or three gcell edges over that margin and no routing marker
(record Tile clock tree and routing).

Tile pins
~~~~~~~~~

The tile has 454 signal pins, all on its north edge on vertical M3 and M5
tracks. MX mirrors the north row top to bottom only, so both tiles of a
column have every pin at the same x. The edge is split among the four
interfaces from west to east in the order of the top's column, which has its
feeder at the west end, its two raw RAMs under the RAM group and its
writeback stage at the east end. Each group's share of the edge is its share
of the pins, rounded to two places, which gives every group 0.22 to 0.24 um
of edge a pin.

.. list-table::
   :header-rows: 1

   * - group
     - ports
     - pins
     - share
     - stretch of the north edge
   * - record
     - ``rec_*``: valid, block (4), ID (7), end of tile, mask (64),
       settings (19), coefficients (96), credit
     - 193
     - 0.42
     - 0 to 43.05 um
   * - control
     - ``clk``, ``rst_n``, ``scan_en``, 20 ``scan_in`` and 20 ``scan_out``
     - 43
     - 0.10
     - 43.05 to 53.30 um
   * - RAM
     - ``ram_*``: read enable and address (6), read data (64), write enable
       and address (6), write data (64), write enables (4)
     - 146
     - 0.32
     - 53.30 to 86.09 um
   * - drain
     - ``dr_*``: valid, data (64), block (4), raw, last, credit
     - 72
     - 0.16
     - 86.09 to 102.49 um

The pin placer orders the pins within each group. It places them after the
power grid, so that none lands on an M5 strap. With the pins placed first, 13
of them lay on a strap (record Tile pins and the M5 straps). The clock pin
lies 46.56 um from the west corner, in the control group, and the top puts
its column's clock tap under it. Within the RAM group the placer put the 64
``ram_wdata`` pins over the west RAM of the column and 51 of the
``ram_rdata`` pins over the east one, so these nets turn in the strip along
the tiles' edge (record Top floorplan and placement). A pin order that puts
each RAM's data pins over the gap between the two RAMs would relieve that
strip.

Tile power grid
~~~~~~~~~~~~~~~

The tile's grid has M1 and M2 rails along the rows and M5 straps over its
whole height, which are its supply pins. The top joins the straps from its M6
straps, so the tile draws no supply metal above M5.

.. list-table::
   :header-rows: 1

   * - layer
     - width
     - spacing
     - pitch
     - offset
     - use
   * - M1, M2
     - 0.018 um
     -
     - 0.54 um
     - 0
     - rails on the row edges
   * - M5
     - 0.12 um
     - 0.072 um
     - 5.4 um
     - 0.3 um
     - straps and supply pins

Vias join M1 to M2 and M2 to M5 wherever they cross. Over the 101.4 um core
the straps make 19 pairs of a ``VDD`` and a ``VSS`` strap, and each pair takes
0.312 um of every 5.4 um, about 6% of the M5 tracks and of the M5 pin slots on
the north edge. The straps have the pitch of the top's own M5 and M6 straps,
and the top's M6 straps cross them every 5.4 um along the tile's 68.3 um.

The tile's share of the static drop is 1% of the specification's 3%, and the
top has the other 2%. The tile's sign-off measured 0.27% on ``tile-route-2``
and 0.32% on the signed-off tile, which draws 7.07 mW over the full-coverage
workload (``tile-signoff-4``).

Tile clock tree
~~~~~~~~~~~~~~~

The clock stage builds one tree over the whole tile below the ``clk`` pin. It
uses LVT buffers (``BUFx4f``, ``BUFx6f``, ``BUFx8`` and ``BUFx12f``, with a
``BUFx12f`` root), bounds the skew to 25 ps and prices the clock wires as M5,
where the trunks run, instead of the platform's value, which is close to M2.
Before it builds the tree, it swaps every clock gate of the RTL
(``ICGx1_ASAP7_75t_R``) for ``ICGx5_ASAP7_75t_L`` of the same function, so
that each gate drives its branch without a buffer behind it.

The tree has to be short. Every port path counts from the mean clock arrival
and has no clock path in common with it, so the 5% derates take about a tenth
of the tree's latency from each port path. The runs of the record Tile clock
tree and routing show the effect:

.. list-table::
   :header-rows: 1

   * - run
     - tree
     - latency, SS
     - clock buffers
     - routed WNS
   * - ``tile-route-1``
     - gates of the RTL, skew bound
     - 271 to 281 ps
     - 451
     - -6.4 ps
   * - ``tile-route-2``
     - stronger gates, skew bound, nine levels
     - 239 to 247 ps
     - 346
     - +9.8 ps
   * - ``tile-route-3``
     - stronger gates, no skew bound
     - 229 to 246 ps
     - 328
     - -0.1 ps

The stronger gates and the skew bound stay. Sign-off of ``tile-route-2`` read
a latency of 227 ps at the slow corner, 6.6 ps of port skew and 32.8 ps of
clock slew at the typical corner.

A four-lane tile holds 47 clock gates, each a ``zru_clock_gate`` wrapper with
its test enable on ``scan_en``. The whole-tile gate and the four gates of the
edge registers hang on the free clock, together with the credit return and
the drain's credit counter. Every other gate hangs behind the whole-tile
gate, so its registers sit behind two gates in series.

.. list-table::
   :header-rows: 1

   * - gates
     - count
     - clock
     - enabled by
   * - whole tile
     - 1
     - free
     - reset, the registered ``rec_valid``, a record in the queue, a valid
       stage or a drain in progress
   * - record edge registers
     - 1
     - free
     - ``rec_valid``
   * - read data edge registers
     - 1
     - free
     - a read returning from the RAM
   * - RAM write edge registers
     - 1
     - free
     - a RAM write
   * - drain edge registers
     - 1
     - free
     - a drain word
   * - record stage
     - 1
     - tile
     - the first step of a record
   * - read stage
     - 1
     - tile
     - a step that covers a sample in any lane
   * - queue entries
     - 4
     - tile
     - a write of the entry
   * - lanes, three stages each
     - 12
     - tile
     - the lane's coverage of its step, registered one stage ahead
   * - slots, four in each store of a block and bank
     - 16
     - tile
     - a write of the slot
   * - index stores
     - 4
     - tile
     - a fresh store or a step with wins
   * - live counts
     - 4
     - tile
     - a fresh store or a step with wins

The registers behind the edge gates are clocked up to 35 ps before the mean
arrival. The gate of the record's edge registers hangs near the root of the
tree and needs ``rec_valid`` about 120 ps before the flops. The port budgets
under Timing budgets allow for both (record Tile power at quarter coverage).

Repair keeps 10 ps of hold margin at the clock stage, because flat timing at
the top reads hold inside a tile a few picoseconds worse than the tile alone.
It keeps 5 ps at global routing and none in the routed repair, where every
picosecond of hold at the fast corner costs two of setup at the slow one on
the port paths.

``scan_en`` has no edge register and reaches 5,049 scan flops and the 47
clock gates. The clock stage takes out the buffers that placement left on
it and builds three branches (``flow/tile/cts.tcl``). The five gates on the
free clock, which take the clock about when the pin does, take the enable
from the pin itself. The other 42 gates take it from one buffer beside the
pin. The flops take it from a tree built by location, a root beside the pin
and two levels of buffers, each driving at most 24 pins, grouped by halving
their bounding box (``flow/scan/enable_tree.tcl``). The tile then asks for
the enable 59 ps before its clock pin at a sharp slew, where the tree that
repair had built, five to eight levels and 220 ps deep, asked for 79 ps
(``tile-route-8``, record Top closure). The stage fails unless the enable
reaches its pins through a buffer tree of at least three levels, with no
net driving more than 128 loads.

Functional ECO
--------------

The tile of release 1.5 adds the plane-ID reuse check (specification,
Plane-ID reuse) to the routed tile of release 1.4, which it does not lay out
again, so every closed path of that tile stays where it is. The build makes
release 1.4's routed tile from that release's own commit (``make base``),
checks its DEF against the SHA-256 of its release run
(``flow/eco/base.sha256``), and then runs the tile's ECO stage
(``flow/tile/reuse.tcl``) ahead of the usual routed repair and finish. Laid
out from the RTL at the starting utilization of 58%, the tile would take a
die of 7,224 um2, over its outline goal of 7,050 um2.

The top is laid out from the RTL, because the mends of its core reset
change the logic of existing registers, which the patch below cannot carry.
The top's ECO scripts (``flow/top/reuse.tcl``, ``flow/top/arrivals.tcl``)
stay in the tree, outside the build, and run at commit ``128996d``.

The patch
~~~~~~~~~

No tool computes a functional patch here. Synthesis runs on the new RTL,
and ``scripts/eco_patch.py`` compares the tile's netlist with the routed
netlist of release 1.4. Registers keep their names through synthesis and
layout, so the script takes every register that only the new netlist has,
and each new output port, and copies the combinational fan-in of their
inputs down to registers and ports. A leaf register is found in the routed
database by its name, and the patch connects to the net on its output pin.
Cells of the patch get new names (``eco_*``).

The stage holds every cell of release 1.4 with do-not-touch, so that nothing
resizes, removes or moves it. Each new cell is placed at the mean of the
pins that it connects to, by rounds of averaging over the nets, and then
moved to the nearest 5 um square of the core that still has room under 72%
of its area. Legalization moves only the new cells, with two free sites
beside each. Repair of slew, load and fanout then buffers the new nets,
since synthesis sized them without wires. A new register takes the clock
net of the nearest register that shares its clock in the new netlist, a
leaf of the tree that release 1.4 built, and one more than 15 um from its
leaf's buffer gets a buffer of its own beside the leaf. A new clock gate
takes the size and the test enable of the nearest existing gate.

New registers are scan flops. Each is rebuilt on its scan twin, takes the
scan enable of the nearest scan flop, and goes into a chain of its clock
ahead of the nearest scan flop on it, so that no chain's last flop moves
away from its ``scan_out`` pin and no chain passes 300 flops. The stage
writes the chain listing again. The nets whose pins changed lose their
wires, and incremental global routing and the detailed router route them
and the new nets. In the routed repair that follows, a cell of release 1.4
may only be swapped for another of its footprint in its place, and only new
cells move.

The tile's new ``reuse_flag`` pin stands on a free M3 track of the control
group's stretch of the north edge, nearest its east end, 0.144 um clear of
every other pin.

Spare cells
~~~~~~~~~~~

.. figure:: images/zru_tile.png
   :width: 500
   :alt: routed tile after the ECO, spare clusters and patch cells marked

   The routed tile after the ECO (release run of ``fad744e``,
   ``tile-signoff-11``), north edge up. The ten spare clusters are yellow,
   the reuse check's cells magenta, over the power straps.

Each level carries clusters of spare cells, so that a later fix of a few
gates can be made in the metal layers alone. There is one cluster for each
unit, at the centre of the unit's registers, so that every unit has one
within reach. The tile's ECO stage adds them, and the top's placement stage
adds its own ahead of legalization, with their tie nets held from repair:

.. list-table::
   :header-rows: 1

   * - level
     - clusters, at the registers of
     - cells a cluster
   * - ``zru_tile``
     - each lane, the slot store, slot update, index store, drain, queue and
       sequencer (10)
     - 26
   * - ``zru``
     - each drain buffer (8), each feeder (4), the link input, the output
       stage and the ring node (15)
     - 21

The mix covers the repairs that a late fix usually needs: inverting gates
of two inputs to build any small function, complex AOI and OAI gates that
do in one cell what takes two or three simple ones, AND-OR gates and
inverters in place of a multiplexer (the kit has none), a buffer, and a
scan flop. Each cluster of the tile holds three NAND2x1, one NAND2x2, three
NOR2x1, one NOR2x2, two INVx2, one INVx4, two AOI21x1, two OAI21x1, two
AOI22x1, two OAI22x1, two AO22x1, one XOR2x1, one BUFx2 and two SDFHx1; a
cluster of the top holds one fewer NAND2x1, NOR2x1, AOI22x1, OAI22x1 and
SDFHx1. All are of the regular threshold, for their leakage. Every input of
a cluster, the flops' clocks included, is tied low through the cluster's
own TIELOx1, and every output is open. The cells carry do-not-touch, so no
repair uses them, and their names begin with ``spare_``. Neither sign-off
check that lists exceptions needs them listed: ``structure`` passes their
tied inputs and open outputs, and the tile's ``frozen`` counts them as added
cells.

The spare flops stand on no chain. A spare that a fix takes into use gets
its clock and data by metal, and joins a chain then if it needs to. On a
chain now, it would shift through a constant input and test nothing, and
taking it off later would need the chain's wires changed. The project's scan
flush leaves the spare flops out of its count.
