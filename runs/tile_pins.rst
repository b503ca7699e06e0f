Tile pins and the M5 straps
===========================

The tile's supply pins are its M5 straps, 0.12 um wide at a 5.4 um pitch, and
its signal pins stand on M3 and M5 tracks along the north edge. With the pins
placed in the floorplan, ahead of the grid, the pin placer could not see the
straps.

.. list-table::
   :header-rows: 1

   * - order
     - pins on a strap
   * - pins, then grid
     - 13 (such as ``dr_data[4]``, ``ram_rdata[8]``)
   * - grid, then pins
     - 0

The flow therefore places the pins in their own stage after the power grid,
where the pin placer leaves out the slots under the straps. The floorplan
check now fails on a pin that overlaps a supply shape on its layer, and did
so on the first order.
