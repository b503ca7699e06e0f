Tile clock tree and routing
===========================

Three runs took the tile from the placed database of ``tile-place-4``
(24,205 cells, +29.2 ps with ideal clocks) through the clock tree, global and
detailed routing, the routed repair and fill, with ``make tile-route``. Setup
is timed at the slow corner and hold at the fast one, on wires extracted from
the routed layout, with the 5% derates and the port budgets counted from the
mean clock arrival of the built tree.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - tree latency, SS
     - clock buffers
     - routed WNS
     - routed TNS
     - hold, FF
   * - ``tile-route-1``
     - clock gates as in the RTL (``ICGx1``), skew bound of 25 ps
     - 271 to 281 ps
     - 451
     - -6.4 ps
     - -73.6 ps
     - -2.7 ps
   * - ``tile-route-2``
     - clock gates sized up to ``ICGx5`` (LVT)
     - 239 to 247 ps
     - 346
     - +9.8 ps
     - 0
     - +6.0 ps
   * - ``tile-route-3``
     - as ``tile-route-2`` without the skew bound
     - 229 to 246 ps
     - 328
     - -0.1 ps
     - -0.2 ps
     - +8.7 ps

Cause
-----

In ``tile-route-1`` every failing path ran from an input port into its edge
register. An input delay counts from the clock pin of a register near the
mean arrival, with no clock path in common, so the 5% derates take about a
tenth of the tree latency from each side. At the fast corner the same loss
needs hold buffers on every input, and these cost more than twice their
fast-corner delay at the slow corner::

  666.0  949.8 v input external delay
    3.5  953.3 v rec_dzdx[7] (in)
   33.4  986.6 v rebuffer10/Y (BUFx2_ASAP7_75t_R)
   31.9 1018.5 v hold3495/Y (BUFx2_ASAP7_75t_R)
   29.3 1047.8 v hold3496/Y (BUFx2_ASAP7_75t_R)
   39.7 1087.5 v hold3497/Y (BUFx4_ASAP7_75t_R)
        1081.1   data required time
          -6.4   slack (VIOLATED)

The tree was deep because the weak ``ICGx1`` gates each needed a buffer behind
them, and a register behind the whole-tile gate and a slot gate sat ten
levels from the root. The free-clock edge registers were then padded with a
chain of single buffers to match. The routed repair could not close it: its
setup repair ended worse than it began and was taken back, and hold stayed at
-2.4 ps on a ``scan_in`` path.

Fix
---

The clock stage swaps each clock gate of the RTL for ``ICGx5_ASAP7_75t_L``, of
the same function, before it builds the tree. Each gate then drives its
branch, the tree has nine levels and 105 fewer buffers, and its latency fell
by 32 ps, which the derates repay on both sides of every port path.
``tile-route-3`` shows that the tree builder's skew bound is still worth
10 ps on the port paths, so the tool layer passes it to the clock stage.

Sign-off
--------

``signoff run signoff/zru_tile.toml --record`` on ``tile-route-2`` passed
every check of the timing, layout and drawn groups, and failed only the
function group, whose items come from the testbench and the RTL:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, SS
     - +12.8 ps
   * - hold slack, FF
     - +4.6 ps
   * - clock latency, SS
     - 227 ps
   * - port skew
     - 6.6 ps
   * - clock slew, TT
     - 32.8 ps
   * - placed cells
     - 25,813
   * - utilization
     - 63.5%
   * - router and DRC markers
     - 0
   * - IR drop
     - 0.27%
   * - power, full workload
     - 9.78 mW

Global routing ended with two or three gcell edges over the capacity that the
25% margin leaves, all with free tracks, and detailed routing ended with no
marker in each run.

The worst hold paths at the fast corner are the input ports, at +4.6 ps, so
flat timing at the top, which reads the channels in place of the 0 ps minimum
outside delay, decides them. The bench's ``core_reset`` run fails on the RTL
and on both netlists, and with no mutant the workload run fails on the RTL as
Yosys reads it, so coverage and mutants were not measured.
