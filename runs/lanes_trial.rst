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

Decision
--------

The requirements count the tile's 26,000 cells as placed cells, and the
routed four-lane tile (run ``tile-route-2``) holds 25,813 placed cells, 0.7%
under that figure. Placement and routing added 14% to the synthesized count
of that build, so a five-lane tile would place at about 25,085 x 1.14, or
28,600 cells, 10% over. ``LANES`` therefore stays at 4, and the cell count
is met without padding or cutting. With four lanes both schedules take 16
steps, so the throughput ceiling is 100% (see the specification's step
schedule).
