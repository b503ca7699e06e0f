Integration notes
=================

Potosi-ZRU is delivered as one hard macro, ``zru``, for each GPU core. It takes
plane setups and coverage records from the rasterizer, resolves depth for
shadow-map passes and sends every 8x8 block of a 32x32-sample screen tile
toward the L2 path. Inside are eight ``zru_tile`` partitions in two rows of
four, facing a spine that holds the ten SRAM macros, the record feeders and
the writeback stages. The outline is about 2.7:1. The rasterizer links enter
on the west edge and the writeback link leaves on the east edge. The clocks,
resets, register ring and scan ports are on the south edge. Port names and
widths are listed in :doc:`interface`.

Instantiation
-------------

You instantiate ``zru`` once in each GPU core. It has no parameters. Use its
RTL to simulate the SoC and the hand-off views for layout and timing. In the
RTL the scan ports are present but ``scan_out`` is tied to 0, because the
chains exist only in the netlist.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - use
   * - ``clk``
     - 888 ps (1.125 GHz)
     - everything but the ring node
   * - ``ring_clk``
     - 5 ns (200 MHz)
     - ring node, asynchronous to ``clk``

In scan shift both clocks run at 10 ns.

``rst_n`` resets the core domain and ``ring_rst_n`` the ring node. Both are
active low and can be asserted at any time. Each is released inside the unit
through a two-stage synchronizer in its own domain, and every flop behind it
has a synchronous reset, so its clock must run while it is low.

At power-on, follow this order:

1. Start ``clk`` and ``ring_clk``.
2. Hold ``rst_n`` low for at least two ``clk`` cycles and ``ring_rst_n`` low
   for at least two ``ring_clk`` cycles.
3. Release ``rst_n`` only after ``ring_clk`` has run for those two cycles with
   ``ring_rst_n`` low. The two resets may then rise in either order.

After ``rst_n`` rises, ``rs_cv_ready`` stays low for a few more cycles, until
the core has taken the compare function and clear value from the ring node.

Later, either domain can be reset alone, also in mid-traffic.

.. list-table::
   :header-rows: 1

   * - reset
     - effect
   * - ``rst_n`` alone
     - Every queue, buffer and block of the core is emptied. Records and
       blocks in flight are lost, and a block that was leaving on ``wb_``
       stops without ``wb_last``. The ring registers keep their values.
   * - ``ring_rst_n`` alone
     - ``ZCFG`` and ``ZSTAT`` return to their reset values and ring packets
       are dropped until two ``ring_clk`` cycles after the reset rises. The
       core finishes the screen tiles it has started with the old settings
       and uses the reset values from the next one.

Port timing
-----------

The unit is signed off with the budgets below, measured from the edge of the
clock at the unit's pin. Every input is driven by a ``BUFx2_ASAP7_75t_R`` and
every output carries 4 fF. Your side of each path must fit in the rest of the
cycle. The minimum delays are 0, so hold is checked with inputs changing at
the edge itself. The unit's constraints add 27 ps of setup and 8 ps of hold
uncertainty.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - inputs valid after the edge
     - outputs needed before the edge
   * - ``rs_pl_*``, ``rs_cv_*``
     - ``clk``
     - 356 ps
     - 444 ps
   * - ``wb_*``
     - ``clk``
     - 356 ps
     - 444 ps
   * - ``ring_*``
     - ``ring_clk``
     - 2.25 ns
     - 2.25 ns
   * - ``scan_*`` in shift mode
     - both, at 10 ns
     - 4 ns
     - 4 ns

Register ring
-------------

The unit is one node of the register ring. It decodes addresses 0x60
(``ZCFG``) and 0x61 (``ZSTAT``), so no other node on the same ring may use
them, and it passes every packet on one ``ring_clk`` cycle later. To change the
compare function or the clear value:

1. Send a write packet (``ring_in_write`` 1) to 0x60 with the compare function
   in bits [2:0] and the clear value in bits [31:16].
2. Send read packets (``ring_in_write`` 0) to 0x61. Each one comes back around
   the ring with ``ZSTAT`` in its data.
3. When bit 0 (busy) reads 0, the core holds the new pair, and every screen
   tile that starts from then on uses it.

A screen tile never mixes two pairs, so you can write ``ZCFG`` during a pass.
The reset values are function 1 (less) and clear value 0xFFFF. Do not send
packets to the node in the first two ``ring_clk`` cycles after ``ring_rst_n``
rises, because they are dropped.

Rasterizer
----------

The rasterizer must keep these rules:

* Hold a link's payload steady while its valid is high and its ready is low.
* Send a plane's setup at least one cycle before the first record that uses
  it. A setup accepted in the same cycle as a record is not seen by that
  record.
* Do not set up a plane ID again within a screen tile once a record of that
  screen tile has named it. If you do, the samples that later records of the
  ID win keep the old plane's depth.
* Send exactly one record with ``rs_cv_eot`` set for each of the 16 blocks of
  every screen tile, with an empty mask where nothing covers the block. The
  sixteenth such record ends the screen tile.
* After a core reset, send the plane setups again and start a new screen
  tile.

Records are passed to the tiles in order, and one that waits for a busy tile
holds those behind it. Spread consecutive records over the blocks of a screen
tile to keep all eight tiles working.

Writeback
---------

Every block of every screen tile leaves once, as three 256-bit beats when it
is compressed (``wb_raw`` 0) or four when it is raw (``wb_raw`` 1). Each beat
carries ``wb_block`` and ``wb_raw``, and ``wb_last`` marks the final beat of a
block. The block record and the formula that rebuilds a compressed sample are
given in the specification's section on banks and drain.

All blocks of one screen tile leave before any block of the next, and within a
screen tile the order of blocks is free. ``wb_valid`` may drop between the
beats of one block, so place each beat by its ``wb_block``. The interface's
writeback section states whether beats of different blocks may interleave. You
may drive ``wb_ready`` in any pattern, and a beat is held until you take it.
Discard a block that a core reset cut short without ``wb_last``.

Scan
----

In shift mode ``scan_en`` is held at 1, both clocks run at 100 MHz and every
clock gate is open. In functional mode ``scan_en`` must be 0. ``scan_in`` and
``scan_out`` are buses of ``ZRU_CHAINS`` bits (185: twenty chains in each tile,
24 at the top and one in the ring node). No chain is longer than 300 flops,
and each stays in one clock domain. The ring node's chain is clocked by
``ring_clk`` and all others by ``clk``.

Power
-----

The unit's grid ends on M7. Each tile has M1 and M2 rails with M5 straps, and
the top joins them with M6 and M7 straps across the whole outline. M8 and M9
over the unit belong to the SoC grid, which must cover the unit and connect
down to its M7 straps. The unit routes no signals on M8 or M9. The supply pins
are ``VDD`` and ``VSS``.

Static IR drop is held within 1% inside each tile and 2% at the top, 3% per
rail in all, measured from ideal supplies on the M8 and M9 grid. The drop of
the SoC grid itself comes on top of these figures.

Monitor keep-out
----------------

The SoC's thermal and process monitor sits at the core's hot spot. The unit
leaves a 15 x 15 um keep-out for it on the axis of the spine, with its centre
at 60% of the core width from the west edge. Inside it the unit places no
cells and no wiring on M1 to M5. The unit's feeders and grid cross it on M6
and M7, so plan the monitor's connections on M1 to M5 inside the keep-out, or
agree via positions on M6 and M7 with the unit's layout.

Hand-off views
--------------

``make tile-views`` builds the tile's views from a clean checkout, and
``make top-gds`` the top's layout with the tiles merged in. The top's LEF and
Liberty are not built yet, and its SPEF is missing while the routed top has
shorts at the plane-table RAMs (see the open items of sign-off). The views
are these:

.. list-table::
   :header-rows: 1

   * - view
     - levels
     - content
   * - GDS
     - ``zru``, ``zru_tile``
     - layout, with the tiles and SRAM macros merged into the top
   * - LEF
     - ``zru``, ``zru_tile``
     - outline, pins, obstructions and supply pins
   * - Liberty
     - ``zru``, ``zru_tile``
     - timing at SS (0.63 V, 100 C) and FF (0.77 V, 0 C)
   * - netlist
     - ``zru``, ``zru_tile``
     - Verilog after scan insertion and routing
   * - SPEF
     - ``zru``, ``zru_tile``
     - parasitics extracted from the routed layout
   * - SDC
     - ``zru``, ``zru_tile``
     - constraints of the functional and shift modes

Timing figures that involve the SRAM macros are estimates, because the kit's
macro models are typical only and carry a 10% derate at both corners. The
measured results and power figures stand with the targets in the table that
opens the repository.
