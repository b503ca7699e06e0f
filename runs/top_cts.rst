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
some 100 to 380 ps before the top's. The tree builder does not place the
tiles by their latency once the trunk is its own, so the next attempt takes
the tiles' clock pins off with the RAMs' and hangs each on the point of its
column's tree that arrives one tile latency before the top's registers, and
shortens the top's trees, which gain four to seven buffers of padding ahead
of their leaves. Until then the clock tree stays out of ``make top-flow``,
and the figures of these runs are not a result of the top.
