Top closure with gated RAM clocks
=================================

Release 1.2 puts a clock gate on each RAM clock pin and reads the plane table
a cycle behind a registered plane ID (specification, Clock gating and Link
input and plane table). The tile did not change. The top was synthesized
again from the new RTL and laid out with the tiles' views of release 1.1.
Synthesis gives 18,123 cells against 17,490, with 8,563 flops against 8,251
and 105 clock gates against 82: the third link-buffer entry, the second
setup stage and the 20 RAM gates.

The flow holds the RAM gates off the clock network while it builds the
tree, as it held the RAM clock pins before, and then hangs each on its
column's tap beside its RAM's clock pin, swapped for ``ICGx8DC_ASAP7_75t_L``
(``flow/top/cts.tcl``). The floorplan document derives the clock arrivals
and the hold at the RAM pins.

Runs
----

``top-route-18`` stopped in the routed repair: a leaf of the writeback
stage 2 output gate drove 18 flops spread over 40 um, and one still took
81 ps at SS at ``BUFx16f``, the largest tree buffer. The repair now splits
such a leaf between two buffers on the same input net, the half with the
slowest sink on a buffer of its own, and the run then routed clean. Its
timing groups of the sign-off command (``--only timing``) passed setup and
hold but failed the clock slew at TT::

  FAIL  clocks       14 of 16 items passed, 475 s
        fail slew/func/TT: 60.413 ps (at most 60), u_wb_stage_0.u_north_buffer.g_slot[1].g_lane[2].lane_data[26]$_DFF_P_/CLK; 5 of 8563 pins over

The five pins hang on one leaf of a writeback lane gate, 20 to 26 um from
its buffer. They took 66.1 ps at SS in the flow's own timing, so a leaf
whose slew the wire sets runs only 1.09 times slower at SS than at TT, and
the repair's bound of 65 ps at SS, which counted on 1.28, let them pass.
``top-route-19`` lowered the bound to 55 ps. The repair then sized that
leaf up to ``BUFx16f``, which looked fast enough on the wires that resizing
had taken out, and after routing the five pins still took 63.7 ps at SS.
``top-route-20`` splits a leaf whose sinks spread over 15 um, and sizes up
only a compact one. Five leaves were split and none of the top's 8,563
clock pins is over 55 ps at SS. The timing groups then passed::

  PASS  slack        42 of 42 items passed, 179 s
  PASS  clocks       16 of 16 items passed, 630 s
  figures: period_ns=0.888 setup_slack_ns=0.005176 hold_slack_ns=0.003877 ...

The flow's own final report of ``top-route-20`` reads -13.7 ps on
``scan_en`` into ``u_tile_3``. With both corners in one session, its port
budgets count from the one register nearest the mean arrival at both
corners, here a writeback lane flop at 493.7 ps at SS against the SS mean
of 440 ps. The sign-off command times one corner a session from that
corner's mean and reads +5.2 ps on the same path.

Flat timing of ``top-route-20`` with the routed tile in all eight tiles
(``make flat-timing``) gives +3.7 ps of setup at SS and +5.3 ps of hold at
FF in both modes, against +6.6 ps and +5.0 ps in release 1.1.

Worst paths
-----------

Setup at SS and hold at FF in ``func``, group ``clk``, from the sign-off
command's reports: release 1.1 (``top-signoff-6``, layout ``top-route-17``)
and release 1.2 (timing groups on ``top-route-20``).

.. list-table::
   :header-rows: 1

   * - check
     - release 1.1
     - release 1.2
   * - setup, worst five
     - ``scan_en`` to ``u_tile_7`` +7.7 ps, to ``u_tile_3`` +8.3 ps,
       ``rs_cv_id[1]`` to ``u_plane_ram_1`` +19.3 ps, ``rs_cv_id[3]`` to
       ``u_plane_ram_1`` +19.7 ps, ``scan_en`` to ``u_tile_4`` +21.2 ps
     - ``scan_en`` to ``u_tile_3`` +5.2 ps, to ``u_tile_7`` +6.1 ps, to
       ``u_tile_2`` +12.2 ps, to ``u_tile_6`` +13.1 ps, to ``u_tile_5``
       +19.9 ps
   * - ``rs_cv_id`` paths
     - into the plane RAMs' read address and enable, +19.3 ps
     - into the link input's forward flag, +60 ps (flow's own timing)
   * - hold, worst three
     - ``u_wb_out.wb_data`` +7.4 ps and +10.0 ps, a writeback lane +11.6 ps
     - ``scan_in[163]`` to ``u_feeder_0`` +3.9 ps, writeback slot
       registers +6.3 ps and +7.8 ps

The plane-table path has left the list. The scan enable into the outer
tiles stays the worst setup path, as in every release, and now holds by
5.2 ps.

Cells by class
--------------

``make cell-classes`` counts the routed top's cells by the names that each
step gives them, and follows every chain of hold buffers to the pins it
feeds. Taps, fill, decaps and tie cells are left out, so the totals are 164
and 184 cells below the sign-off command's placed cells (26,425 in
``top-signoff-6`` and 31,242 in ``top-signoff-8``).

.. list-table::
   :header-rows: 1

   * - class
     - release 1.1 (``top-route-17``)
     - release 1.2 (``top-route-20``)
   * - synthesized
     - 17,400
     - 18,009
   * - clock tree
     - 748
     - 793
   * - scan enable tree
     - 14
     - 14
   * - port buffers
     - 753
     - 571
   * - slew and load repair
     - 317
     - 310
   * - setup repair
     - 5,603
     - 8,460
   * - hold buffers
     - 1,426
     - 2,901
   * - total
     - 26,261
     - 31,058
   * - hold buffers on RAM pins
     - 99
     - 0

Release 1.1's 99 hold buffers on RAM pins stood on the plane RAMs' read
address and enable, which came from the ports through the plane match in
the same cycle. Release 1.2 has none.

The top grew by 4,800 cells, of which 600 come from synthesis. The rest
follows from the first global route. Its setup started at -313.6 ps in the
writeback stages, with 3,624 endpoints failing, where release 1.1's started
at -150.5 ps with 1,316. Its overflow was 5,551 tracks on 4,410 gcell edges,
against 3,525 on 3,009, mostly at the top corners of raw RAMs 0, 2, 4 and 6,
where the writeback buses pass the RAMs. Setup repair on the global routes
sized up 3,975 cells and added the buffers above, and the hold repair that
follows it added 1,587 hold buffers, on the outputs ``wb_data`` (384), on
writeback stage 2 (825) and on the first feeder (208), against 441 in
release 1.1. The placement of the spine moved with 600 more cells in the
west column, and no cause in the RAM gates was found: they stand beside the
RAMs' clock pins, away from the corners. The growth was not worked down in
this release.

Not checked
-----------

A whole run of the top's sign-off on ``top-route-20`` (``top-signoff-7``)
passed every check but three: the outline goal, which stays open, the levels
check, which needs the tile's own run on this GDS, and the record check,
whose figures only a release run records. Its power figure fell from
135.8 mW to 25.9 mW, since the RAMs' clocks now stop. The cell count above
comes from ``make cell-classes`` on the routed databases, not from the
sign-off command.
