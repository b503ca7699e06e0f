Tile power at quarter coverage
==============================

The power check (``make power-figures``) on the routed tile of commit
``3c31a92`` gave a quarter-coverage figure of 59.1% of full load, against the
specification's 40%, and idle at 10.3%. The quarter workload sends records
at the full rate, each covering one 4x4 quadrant of its block, so three of
every four steps cover nothing.

A breakdown of the quarter window by unit showed where the power that does
not follow coverage goes. The record queue (1.02 mW) and the index stores
(0.69 mW) were enable flops on the core clock, clocked every cycle whatever
the coverage. After they got one gate per entry and per store, the edge
registers stood out: about 400 flops on the free clock (``rec_`` data,
``ram_rdata``, ``ram_wdata``, ``dr_data``), each drawing about 0.09 mW per
64 bits even when idle, and then the live counts (0.15 mW).

Each edge register group now sits behind a gate opened by its own valid
(``rec_valid``, the returning read, the RAM write, the drain word), still on
the free clock, and each store's live counts behind a gate opened by its
setup or by a step with wins.

.. list-table::
   :header-rows: 1

   * - build
     - full (mW)
     - quarter
     - idle
   * - no queue or store gates (``tile-signoff-1``)
     - 9.87
     - 59.1%
     - 10.3%
   * - queue and index-store gates (``tile-power-1``)
     - 7.73
     - 45.0%
     - 13.2%
   * - edge-register gates (``tile-power-2``)
     - 6.91
     - 40.4%
     - 3.9%
   * - live-count gates (``tile-power-3``)
     - 6.98
     - 37.6%
     - 3.2%
   * - signed-off tile, with the input budgets below (``make power-figures``)
     - 7.03
     - 38.6%
     - 3.8%

The edge gates cost setup on the ports. The gate of the ``rec_`` registers
hangs near the root of the tree, so ``rec_valid`` missed its gating check by
2.4 ps, and the registers behind the gates are clocked up to 35 ps before the
mean arrival, so ``ram_rdata`` missed setup by 0.7 ps once hold repair kept
10 ps of margin. Inputs now get 600 ps outside the tile (``rec_valid``
560 ps) and outputs keep 666 ps, as derived under timing budgets in the
floorplan document. The routed tile then met setup by 8.3 ps and hold by
9.6 ps in the flow's own timing, and by 33.5 ps and 9.2 ps at sign-off.

The power figures are zero-delay activity of the routed netlist with the
typical libraries, and leave glitches out.
