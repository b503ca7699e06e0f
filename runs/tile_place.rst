Tile placement
==============

Four runs took the tile from synthesis through placement repair at the slow
corner, with the 5% derate, 27 ps of setup uncertainty and ideal clocks. The
goal is a worst slack no worse than -44 ps.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - WNS after global placement
     - WNS
     - TNS
     - cells
   * - ``tile-place-1``
     - first run, core rounded up to 57.6%
     - -86.9 ps
     - +2.1 ps
     - 0
     - 24,357
   * - ``tile-place-2``
     - core rounded to the nearest row, 58.1%
     - -66.9 ps
     - +11.4 ps
     - 0
     - 24,268
   * - ``tile-place-3``
     - each chain ends at its end nearer the pins
     - -83.9 ps
     - -35.5 ps
     - -176.6 ps
     - 24,395
   * - ``tile-place-4``
     - scan flops free to resize in layout
     - -55.9 ps
     - +29.2 ps
     - 0
     - 24,205

In ``tile-place-3`` eight ``scan_out`` ports failed. The last flop of each
chain also drives its functional loads, and it stayed the smallest scan flop
because the cell list barred every scan flop from repair, so repair could
only buffer the port::

  176.6  176.6 ^ u_slot_store.g_store[2].g_slot[0].u_slot.dzdy[12]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
   53.5  230.1 ^ output2177/Y (BUFx3_ASAP7_75t_SL)
         195.0   data required time
         -35.5   slack (VIOLATED)

The fix bars scan flops in synthesis alone, where they must not appear, and
lets repair size them after the swap. The stitch then finds scan flops by
their scan input, since global placement had already resized 33 of them. In
``tile-place-4`` the worst path runs between the lane evaluators
(``e1_record_dzdx[3]`` to ``g_lane[0].u_lane.record_sum_e2[5]``) with
29.2 ps in hand.

At ``tile-place-4`` the core is 101.4 x 67.2 um inside a 102.5 x 68.3 um die,
the synthesized cells with their scan flops fill 58.1% of it, and placement
ends at 61% with 24,205 cells, 7.3% of them SLVT. The 20 chains hold 252 or
253 flops each. The netlists after global placement and after repair both
proved equal to the RTL with ``scan_en`` held low.

Routing, the clock tree, hold and the fast corner were not run, so hold,
overflow and DRC stand empty in the table of runs.
