Potosi-ZRU floorplan and clocking
=================================

Timing budgets
--------------

Every data port of ``zru_tile`` is registered inside the tile, so a path
across the tile boundary runs from one register to another through one
channel of the top. The tile keeps only what its edge needs, and the channel
gets the rest of the 888 ps cycle. Budgets count from the mean clock arrival
at the tile's registers, with the 27 ps setup uncertainty charged inside the
tile.

At the slow corner with the 5% derate, the tile's input side is a port buffer
(about 32 ps), the setup of a scan flop (about 40 ps) and the uncertainty, or
about 100 ps, which leaves some 120 ps for a wire and a repair buffer from the
north edge into the tile. The output side is clock to QN (about 71 ps) and a
port buffer into 4 fF (about 53 ps), plus the uncertainty and the same wire.
Both fit in 222 ps, a quarter of the cycle, and the SDC sets the outside
delay to 666 ps on every data port, in and out.

``scan_en`` has no edge register. It reaches every scan flop and clock gate of
the tile, some 5,100 pins, through a buffer tree of three or four levels, and
its setup at a scan flop is about 65 ps. The tile therefore keeps 388 ps for
it, and its outside delay is 500 ps. That leaves the top 144 ps after its own
356 ps port budget to carry the enable to the tiles.

.. list-table::
   :header-rows: 1

   * - ports
     - mode
     - outside delay, max
     - outside delay, min
     - inside the tile
   * - ``rst_n``, ``rec_*``, ``ram_rdata``, ``dr_credit``, ``scan_in``
     - func
     - 666 ps
     - 0
     - 222 ps
   * - ``rec_credit``, ``ram_*`` outputs, ``dr_*`` outputs, ``scan_out``
     - func
     - 666 ps
     - 0
     - 222 ps
   * - ``scan_en``
     - func
     - 500 ps
     - 0
     - 388 ps
   * - every port but ``clk`` and ``scan_en``
     - shift
     - 4000 ps
     - 0
     - 6000 ps

The channel budget covers the top's side of each path with room to spare. A
feeder register reaches a tile pin with about 71 ps of clock to output and
some 40 um of wire. The raw RAM gives its read data 218 ps after the clock,
240 ps with its 10% derate, and sits beside the tile's ``ram_`` pins. The
minimum outside delay of 0 makes the tile's own input and output paths carry
the hold margin, so the top needs no hold buffers on its channels beyond what
its own registers ask.
