Top floorplan and placement
===========================

The top was taken from synthesis through placement repair with ``make
top-flow``, on placement-grade views of the tile written from the tile's
placed database (``make top-views-placed``, tile run ``tile-place-4``,
102.492 x 68.310 um). Timing is at the slow corner with the 5% derate, the
10% derate on the RAMs, 27 ps of setup uncertainty and ideal clocks. The
goal is a worst slack no worse than -44 ps. Every figure that passes through
a tile rests on that abstract and on the RAMs' typical-only views, so it is
an estimate.

Taps under the keep-out
-----------------------

In the first run (``top-macros-1``) the keep-out had its hard placement
blockage and its M1 to M5 obstructions, but the tap inserter cuts rows around
macros only, and it put 28 taps and end caps under the blockage. The macro
stage now splits the rows under the keep-out before the taps go in::

  macros: 56 rows split at the keep-out
  [INFO TAP-0005] Inserted 398 tapcells.

The floorplan check finds no cell and no row inside the keep-out since.

Resets without an input delay
-----------------------------

In ``top-gplace-1`` the stage stopped after the stitch::

  Warning: There are 2 input ports missing set_input_delay.
    ring_rst_n
    rst_n
  Error: gplace.tcl, 19 gplace: the constraints leave paths untimed

Both resets are asserted asynchronously, and the constraints bound them by a
maximum delay to their synchronizers, which is what the early sign-off
expects. The stage now fails on an unconstrained endpoint, a missing clock,
a loop, a missing output delay, or an input without an input delay other
than these two resets.

Placement
---------

The first three placed runs differ only in the netlist, which grew as the
top's RTL changed. ``top-place-4`` placed the netlist of ``top-place-3`` again
on the routed tile's own views (``TOP_TILE_VIEWS=build/zru_tile/views``),
whose abstract is the same as the placement-grade one. All met the goal.

.. list-table::
   :header-rows: 1

   * - run
     - netlist cells
     - WNS after stitch
     - WNS
     - TNS
     - cell area
     - over adjusted capacity
   * - ``top-place-1``
     - 17,112
     - -329.7 ps
     - +13.5 ps
     - 0
     - 4,816 um2
     - 1,090
   * - ``top-place-2``
     - 17,400
     - not kept
     - +19.3 ps
     - 0
     - 4,886 um2
     - 1,381
   * - ``top-place-3``
     - 17,423
     - -314.1 ps
     - +27.5 ps
     - 0
     - 4,827 um2
     - 1,023
   * - ``top-place-4``
     - 17,423
     - -338.9 ps
     - +18.5 ps
     - 0
     - 4,860 um2
     - not run

The slack after the stitch is poor because the top's own scan ports were
placed before their chains existed. ``scan_in[190]`` drove the ring chain
over 460 ps of bare wire until port buffering and repair mended it. After
repair the worst path is the broadcast of ``scan_en`` into a tile, where the
tile's placement-grade view asks 259.5 ps of setup (``top-place-1``)::

  356.0  356.0 v input external delay
   31.6  387.6 v scan_en (in)
  ...
   25.4  585.6 v rebuffer5566/Y (BUFx12f_ASAP7_75t_SL)
    2.3  587.9 v u_tile_0/scan_en (zru_tile)
 -259.5  601.5   library setup time
          13.5   slack (MET)

On the routed tile's views the same path ends at ``u_tile_6`` with 18.5 ps
in hand, against a view that counts the tile's own clock tree. The cell area
counts the top's cells with taps and port buffers. The
top-logic utilization is 26.0% at the floorplan and 31.9% after repair in
``top-place-3``, against the specification's 53%, as derived in the
floorplan document.

Congestion
----------

Global routing of each placement, with 30% of every layer's tracks held
back, left edges over that reduced capacity (last column) but none short of
real tracks. The tightest spot is the lower corner of a raw RAM's pin edge::

  [INFO GRT-9011] Tightest area (307.8, 74.1) (310.1, 76.4) um: 107% of what
  detailed routing can fill; 0.0% of the die is above 100%.

The cause is the tile's pin order. Its 64 ``ram_wdata`` pins lie above the
west RAM of the column and 51 of its ``ram_rdata`` pins above the east RAM,
so these nets turn in the 2.16 um strip between the RAM and the tile, on its
45 M4 tracks and on M6. Moving the RAMs along the spine only moves the same
crossing, since each tile's write and read pins stand 20 um apart. It is
left as it is, to be watched at detailed routing. A wider halo, or a tile pin
order that puts each RAM's data pins over the gap, would relieve it.

Checks
------

The floorplan check passed every target of the placed run except the
utilization. On a copy of the floorplan with a raw RAM turned R90, one tile
moved 20 um east and a cell put inside the keep-out, it failed as it should::

  FAIL tiles: channel of 20.036 um west of u_tile_7
  FAIL macros: u_raw_ram_5.u_macro stands R90
  FAIL macros: u_tile_7 reaches outside the core
  FAIL macros: u_raw_ram_1.u_macro overlaps u_raw_ram_5.u_macro
  FAIL keep-out: 1 cells or rows inside, such as PHY_EDGE_ROW_145_1_Left_2754
  FAIL utilization: 26.0% (3849 um2 of cells in 14813 um2), target 53.0%
  check: 7 failures

The 31 chains of the top hold 87 (``ring_clk``) and 271 or 272 flops
(``clk``), and the check traced each from its ``scan_in`` to its
``scan_out`` port.

Early sign-off
--------------

The early sign-off of ``top-place-3`` read the placed DEF with the
placement-grade tile views (``-D tile_views=build/zru/tile_views``). The
project's configuration names ``designs/zru.json``, which does not exist
yet, so it stops at once with an error. The run was made with a copy of the
configuration that names ``design.json`` instead::

  PASS  placement    2 of 2 items passed, 4 s
  PASS  exceptions   3 of 3 items passed, 108 s
  PASS  constrained  19 of 19 items passed, 108 s
          note: timed by set_max_delay alone, with no port budget: ring_rst_n,
          rst_n, scan_in[190], scan_out[190]
  PASS  sdc          21 of 21 items passed, 108 s
  SIGNOFF PARTIAL zru (not signed off): 5 passed

The run on ``top-place-4`` with the routed tile's views
(``-D tile_views=build/zru_tile/views``) gave the same verdict, with the sdc
check at 21 of 21 items.

``scan_in[190]`` and ``scan_out[190]`` carry the ring node's chain, which is
clocked by ``ring_clk``, while the constraints give every scan port a delay
against ``clk``. Only the bound between the two clocks covers them.

Not run
-------

Hold, the fast corner, the clock tree, routing and IR drop were not part of
these runs, so hold and DRC stand empty in the table of runs. Equivalence of
the top's netlists was not checked.
