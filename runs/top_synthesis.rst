Top-level synthesis
===================

The top was synthesized with the tile as a black box and the ten SRAM macros
from their Liberty views. The first run stopped at the reset synchronizers:
they assert asynchronously, and the only flop with a clear in the library
(``DFFASRHQNx1``) was barred with the other flops that have no scan twin.

The fix allows that one flop at the top level alone. The four synchronizer
flops then have no scan twin and stay off the chains, which the top's scan
plan must account for. The tile has no such flop.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells, macros and tiles aside
     - 14,981
   * - flops
     - 7,440
   * - clock gates
     - 79
   * - standard-cell area
     - 2,889.8 um2
   * - SLVT share
     - 2.0%
   * - macros and tile instances
     - 10 and 8

The plan counts 16,000 top-level cells, and the build lands 6% under it.
Synthesis estimated the core clock met with 5 ps in hand. It also warned
that a choice in the ring node reads registers without a reset
(``request_seen`` and two more), so a four-state simulation of the netlist
can show an unknown there after power-up.
