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

Detoured gated root, release 1.4
--------------------------------

The release run of ``8870f0b`` (``top-signoff-11``, layout ``top-route-27``)
failed two checks on one branch of the tree::

  fail port_skew/func/SS/clk: 0.11265 ns (at most 0.0444),
       u_wb_stage_2.u_south_buffer.g_slot[0].g_lane[1].lane_data[41]$_DFF_P_/CLK
       at 0.5833, mean 0.4707; 26 of 8471 port registers over
  fail slew/func/SS: 3 pins over; worst clkbuf_leaf_8__10490_/A 0.3274 ns
       (at most 0.32), clkbuf_leaf_6__10490_/A 0.3273 ns (at most 0.32)

The gate of that lane (``ICGx1``) drives one ``BUFx16f`` root beside it,
which drives ten leaf buffers spread from x = 240 to 319 um and y = 73 to
92 um, a box of 97.9 um half perimeter. The routed database showed the
cause: the root net ``clknet_0__10490_`` was routed 401.9 um, 186 um of it
on M7 and 200 um on M6, with its route reaching down to y = 27 um over the
south tiles, where the same root net of the neighbouring lane, with a box
of the same size, was routed 140.5 um. The global router had reported
``Disabled NDR (to reduce congestion)`` for that net alone, in the release's
crowded spine (21,683 tracks over at the first global route, tightest at
writeback stage 2). Of the top's 1,364 clock nets, no other was routed
longer than 2.4 times the box of its pins and 10 um. The flow's own
reports had shown the lane at 626 ps of insertion at SS against some 470 ps,
but no step acted on it: the routed repair bounded only the slew at
register clock pins (55 ps), and the leaves' outputs were sharp.

Four trials on that layout followed, each from the release's routed or
placed database, with ``signoff run --only slack,clocks,electrical`` on the
result.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - result
   * - ``top-route-28``
     - routed repair also bounds the slew at the tree's own inputs (buffers
       and clock gates) to 150 ps at SS; six threads
     - the root split in three ``BUFx16f`` on the ``ICGx1``, which then left
       their inputs slow. Electrical passes; port skew fails, 100.2 ps at SS
       and 61.1 ps at TT on all 64 of the lane's registers; setup +10.4 ps,
       hold +5.7 ps
   * - ``top-route-29``
     - every clock net routed first from the global route, at most 1.25
       times its box and 10 um; eight threads
     - first global route 22,189 tracks on 13,607 edges (21,683 on 13,391
       before); detailed routing left 88 markers and 38 after three passes,
       shorts on M7 at the raw-RAM pairs of columns 0 and 2; extraction
       refused the layout (62 faults), stopped
   * - ``top-route-30``
     - as ``top-route-28``, and a slow clock gate takes the next drive;
       six threads
     - the gate went to ``ICGx3``; the lane's registers at +23 ps from the
       mean. All three checks pass, but setup fell to +5.06 ps
       (``scan_en`` to the lane's ``SE`` pins), under the release's target
       of +5.2 ps; port skew 43.3 ps at writeback stage 0's north slot 0
       lane 2
   * - ``top-route-31``
     - as ``top-route-30``, and first the routed repair routes again each
       clock net routed over 2.5 times its box and 10 um, bounded to 1.5
       times the box and 10 um and routed first; eight threads, as the
       release
     - the root net rerouted at 165.3 um, no routing marker; routed setup
       -44.8 ps before the repair, as the lane's capture paths lost the late
       clock, and +10.9 ps after it; hold +5.7 ps; port skew 43.8 ps at most
       (the same stage 0 lane, untouched); no slew over; 29,625 cells

The repair of ``top-route-31`` went into the flow (``flow/top/eco.tcl``).
No other net met the detour bound, and no tree input the slew bound, once
the root was rerouted; the slew bound and the gate sizes stay as a second
line. Writeback stage 0's north slot 0 lane 2, 43.8 ps after the mean
against 44.4 ps, is the closest register group to the skew bound in both
the release's layout and the repaired one: its gate and tree are the tree
builder's, and nothing in the routed repair moves them.
