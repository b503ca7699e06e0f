Lane count trial
================

The tile was synthesized at ``LANES`` 3, 4 and 5 from the same RTL and
constraints, at the slow corner, with every register kept. The plan sets
``LANES`` to the value that brings the tile nearest 26,000 cells.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - cells
     - flops
     - clock gates
     - area (um2)
     - SLVT share
   * - 3
     - 20,074
     - 4,740
     - 28
     - 3,212.3
     - 5.1%
   * - 4
     - 22,591
     - 5,048
     - 31
     - 3,591.8
     - 4.9%
   * - 5
     - 25,085
     - 5,359
     - 34
     - 3,980.2
     - 4.9%

Five lanes come nearest, 915 cells under the plan's 26,000. Each lane adds
about 2,500 cells and 310 flops. Synthesis estimated that every build meets
the 888 ps clock with 1 to 4 ps in hand, so timing does not decide between
them.

The RTL still defaults to four lanes, and the layout runs so far use that
default. The counts are those of synthesis alone; the scan swap, port buffers
and repair add about 1,600 cells at placement (run ``tile-place-4``).
