Top clock tree
==============

Run ``top-cts-1`` (``make top-cts``) built the planned clock structure on
``top-place-3``: a root buffer at the centre of the tile array on the
spine's axis, a trunk buffer in each half of the spine, and one tap per
column under the tiles' clock pins. The 554 sinks of ``clk`` moved to the
tap of their column, the 20 RAM clock pins were taken off, trees were built
below the taps, below the 82 clock gates and at the ring node, and the RAM
clock pins were then hung on the nearest register net of their column's
tree. Setup and hold were repaired at the slow and fast corners.

The tree did not close::

  Group                                 Slack
  clk                                  -202.4    (setup, slow)
  clk                                  -152.7    (hold, fast)
  [INFO RSZ-0046] Found 8154 endpoints with hold violations.
  [WARNING RSZ-0508] Max buffer count reached: hold repair stopped after
  inserting 6088 buffers

The worst setup path ends at a tile::

   32.8  227.1 ^ clk_tap_3/Y (BUFx16f_ASAP7_75t_L)
   ...                           (four buffers of fanout 1)
   28.6  586.0 ^ clkbuf_leaf_14__10128_/Y (BUFx6f_ASAP7_75t_L)
    7.0 1155.0 v u_tile_0/scan_en (zru_tile)
   70.1 1180.4 ^ clkbuf_leaf_1_clk_tap_0/Y (BUFx12f_ASAP7_75t_L)
   13.5 1193.8 ^ u_tile_0/clk (zru_tile)
 -251.7   slack (VIOLATED)

The tiles' clock pins are reached at 180 to 305 ps, and the top's registers
at 450 to 710 ps. The taps' trees carry chains of four to seven single
buffers ahead of their leaves, which bring the ungated registers near those
behind the clock gates, while the tiles hang high on the trees as sinks with
no delay of their own, because the placement-grade view of the tile has no
clock tree (``max_clock_tree_path`` is 0). Each tile's registers are therefore clocked
about 300 ps before the top's, which fails setup from the top into the tile
and hold from the tile into the top. Bounding skew to 40 ps shortened the
taps' trees from 11 levels to 6 but left 461 ps between the tiles and the
top's registers.

Run ``top-cts-2`` built the same tree on ``top-place-4``, with the routed
tile's views, whose model gives the tile's own clock tree 225 to 257 ps
(``max_clock_tree_path``). It did not close either::

  clk                                  -146.9    (setup, slow)
  clk                                  -100.3    (hold, fast)
  [INFO RSZ-0046] Found 5621 endpoints with hold violations.
      0.0     0.0 source latency
    141.4         network latency u_tile_7/clk
            746.0 network latency u_wb_stage_2.east_data[155]$_DFF_P_/CLK

The tile's registers stand at about 370 ps (its pin and its own tree), still
some 100 to 380 ps before the top's.

Cause
-----

Both runs built the trees net by net: one tree below each tap, and one
below each of the 82 clock gates and at the ring node. A tap's tree took
each clock gate as a plain sink and padded it, like the free registers, up
to the tile's insertion delay of some 230 ps, with chains of four to seven
single buffers. The gate's own tree, built apart, then added 80 to 155 ps
behind it, so the gated registers, which are most of the top's 8,244, ended
150 ps or more after the free ones and 100 to 380 ps after the tiles'
registers.

Fix
---

Run ``top-cts-3`` keeps the placed trunk and builds everything below it in
one pass over the whole clock network, without a list of nets. The builder
then balances the branches behind the clock gates against the free ones,
counts each tile's clock pin with the insertion delay of its view, and
leaves the tiles' pins on the taps. The stage also adds three things that
the first tree left open:

- Each RAM gets a clock buffer of its own beside its pins, because the two
  clock pins of 25 fF each on a leaf gave a slew of 204 ps. The raw RAMs
  hang on their column's tap, ahead of the tiles' registers, which meets
  their 50 ps of hold without hold buffers. The plane RAMs, whose enable
  comes from the rasterizer inputs in the same cycle, take the place of a
  leaf of the west column's tree.
- The tiles' scan enable gets its own branch from a buffer above the pin,
  routed on M6 and M7 and kept out of repair. Shared with the top's scan
  flops, it took 215 ps to the tiles where they leave the top 144 ps.
- Setup repair leaves out the paths from ``scan_en`` and ``scan_in[190]``
  into the ring node. The constraints bound them to 888 ps counted from the
  mean clock arrival of about 450 ps, which no layout meets (see the record
  of the routed top), and while they failed by 300 ps the repair stopped
  short on every other path.

.. list-table::
   :header-rows: 1

   * - run
     - tile clock pins, SS
     - top registers, SS
     - WNS, SS
     - hold, FF
     - hold buffers
   * - ``top-cts-2``
     - 141 to 300 ps
     - 450 to 746 ps
     - -146.9 ps
     - -100.3 ps
     - 5,903 (limit reached)
   * - ``top-cts-3``
     - 211 to 220 ps
     - 460 to 486 ps
     - -21.6 ps
     - +6.5 ps
     - 2,488

The tile clock pins of ``top-cts-2`` are the early arrivals of the timing
report, and those of ``top-cts-3`` the late ones of the placement estimate.
The worst slack of ``clk`` leaves out the two bounds above, which miss by
about 650 ps after the tree, and lies on the tiles' scan enable into
``u_tile_7``. The estimate prices that branch worse than the extracted
wires: in ``top-route-2`` the same path went from +7.1 ps at the tree to
+14.2 ps routed. Hold repair still adds some 2,500 buffers,
nearly all on input ports. Their delay counts from a reference register on
another tap, with no common clock path to take the 5% derates back, so each
input needs about 45 ps of hold at the fast corner.
