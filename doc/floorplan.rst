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
The tile pitch is the tile width rounded up to 0.144 um, the grid on which
the M3 and M5 tracks of the top and of the tile coincide. Every tile pin then
lies on a track of the top, and the channel between neighbouring tiles is
0.036 um. The specification allows up to 12 um.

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
     - 14.04 + 8.36 + 2.16 um, rounded up to the 0.144 um grid
     - 24.660 um
   * - core width
     - west column, three tile pitches of 102.528 um and one tile, rounded
       up to a site
     - 434.754 um
   * - die
     - core and a margin of 0.54 um (two rows) on every side
     - 435.834 x 170.100 um

The outline is 2.56:1, where the specification asks for about 2.7:1. The
difference comes from the tiles, which came out 8% wider and taller than
first estimated, and from channels that routing does not need. The floorplan
check holds the ratio to within 10% of 2.7.

Keep-out
~~~~~~~~

The thermal and process monitor of the SoC takes a 15 x 15 um keep-out on
the spine's axis, with its centre at 60% of the core width from the core's
west edge. With the sizes above that is (261.392, 85.050) um, which falls in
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
   * - the top's own chains (62)
     - south
     - M7
     - anywhere on the edge

The south row of tiles covers the south edge up to M5, so the south pins are
on M7 and route over the tiles into the spine. Pins are placed after the
power grid, so that none lands on a strap.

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
     - 5.4 um, 2.7 um over RAMs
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
     - 21.6 um
     - whole core, the SoC grid

The generated via arrays between M6 and M7 and between M8 and M9 break the
kit's cut spacing, so the cuts are spaced at 0.08 um and 0.114 um. The M8
and M9 straps are spaced 1.0 um, which their length requires. The top's
share of the static IR drop is 2%, and the tile's 1%.

The SoC feeds the grid through bumps over the top, and sign-off feeds it at
the same places (``[power]`` in ``signoff/zru.toml``). Four rows of 16 um
pads lie 42.5 um apart, at 12.5%, 37.5%, 62.5% and 87.5% of the die's
height. Along a row the pads sit on every other pair of M9 straps, 43.2 um
apart for each rail, and the rails swap from row to row, so that a pad of
the same rail lies about 48 um away in the next row. Each pad feeds its M9
strap at three points 6 um apart.

With each tile drawing the 6.95 mW of its own run and the RAMs their 1.0
and 1.4 mW, the drop at the full-coverage workload is up to 1.1% at the
tiles' supply pins, up to 2.5% at the top's cells beside the raw RAMs, and
2.9% at the raw RAMs' own supply pins, over the top's share of 2%. A fifth
row of pads over the spine lowered the worst point by only a tenth of its
drop, so the drop lies in the grid over the RAMs, where the M4 stripes
inside each RAM reach M6 through the short M5 straps of the RAM grid, and
not in the SoC grid.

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

The buffer in front of each tile's clock pin is added after the tree and
delays the tile by about 20 ps at the slow corner. Of the paths across the
tiles' edges, the scan enable into the tiles has the least setup slack and
the tiles' scan outputs have some 60 ps, so the offset moves slack from the
outputs to the enable.

.. list-table::
   :header-rows: 1

   * - clock arrival
     - slow corner
     - fast corner
   * - tile clock pins
     - 218 to 223 ps
     - 127 to 131 ps
   * - tile registers (pin and view's insertion)
     - 423 to 486 ps
     - 252 to 286 ps
   * - top registers
     - 432 to 457 ps, mean 443 ps
     - 249 to 269 ps, mean 256 ps
   * - raw RAM clock pins
     - about 252 ps
     - about 150 ps
   * - plane RAM clock pins
     - 470 to 473 ps
     - 274 to 278 ps

Each RAM has a clock buffer of its own beside its clock pins, because the
two pins load a leaf of the tree with 50 fF. A raw RAM's buffer hangs on the
tap of its column, so that the RAM is clocked with its tile's clock pin,
about 200 ps ahead of the tile's registers at the slow corner. The RAM asks
for 50 ps of hold on its write pins, which the early clock gives without
hold buffers (103 ps of hold slack at the fast corner), and the paths across
the channel keep 172 ps of setup slack into the RAM and 633 ps out of it.
A plane RAM's read enable and address come from the rasterizer inputs
through the plane match in the same cycle, so its buffer takes the place of
a leaf buffer of the west column's register tree.

``ring_clk`` has its own small tree at the ring node, with 15 ps of skew.

The scan enable gets a branch of its own to the tiles: a buffer in the spine
above the pin, and one beside each clock tap, routed on M6 and M7. The tiles
ask for the enable 388 ps before their registers' clock, which leaves the
top 144 ps from its port, and a tree shared with the top's 8,000 scan flops
took 215 ps. The top's scan flops and clock gates hang on the same first
buffer through a tree of their own.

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
     - 73,482
   * - eight tiles
     - 56,010
   * - ten RAMs
     - 2,434
   * - keep-out
     - 225
   * - free area
     - 14,813
   * - top cells at the floorplan (17,423 cells, 8,244 flops)
     - 3,857
   * - top cells after placement repair
     - 4,721

The starting utilization is 26.0%, and 31.9% after placement repair. The
spine alone, 32.40 um tall and 410 um long, has 11,190 um2 free beside its
RAMs and the keep-out, about three times what the top's cells need, because its
height is set by the upright RAMs and not by the cells. At 53% the top's
cells would need only 7,280 um2. This floorplan misses the specification's
target, and the floorplan check fails on it until the miss is listed among
the open items of sign-off under ``zru_floorplan_utilization``.

Timing budgets
--------------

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
