Potosi-ZRU integration
======================

Potosi-ZRU is delivered as one hard macro, ``zru``, for each GPU core. It takes
plane setups and coverage records from the rasterizer, resolves depth for
shadow-map passes and sends every 8x8 block of a 32x32-sample screen tile
toward the L2 path. Inside are eight ``zru_tile`` partitions in two rows of
four, facing a spine that holds the ten SRAM macros, the record feeders and
the writeback stages. The rasterizer links enter on the west edge and the
writeback link leaves on the east edge. The clocks, resets, register ring and
scan ports are on the south edge. Port names, widths and behaviour are given
in :doc:`interface`.

The tile is signed off. The top is routed and streamed to GDS, but it is not
signed off, and the items that you must plan around are listed under open
items at the end of this page. Every measured figure here names the run that
gave it. The runs stand in the table of runs, and where a run has a record
of its own, the record's title is given where the run is first named.

Instantiation
-------------

Instantiate ``zru`` once in each GPU core. It has no parameters. To simulate
the SoC, compile the RTL files in the order of the design's file list
(``design.json``) together with the models in ``sim/models``, which cover the
clock-gate cell and both SRAMs. The SRAMs sit behind wrappers and use the
project's own behavioural models, because the kit's models have other ports.
In the RTL the scan ports are present but ``scan_out`` is tied to 0, since
the chains exist only in the netlist.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - functional mode
     - scan shift
     - domain
   * - ``clk``
     - centre of the south edge, M7
     - 888 ps (1.125 GHz)
     - 10 ns
     - everything but the ring node
   * - ``ring_clk``
     - south edge under the west column, M7
     - 5 ns (200 MHz)
     - 10 ns
     - the ring node

The two clocks are asynchronous, and you need not relate them. The ring
settings reach the core as qualified data behind a two-stage synchronizer,
and the acknowledgement returns the same way. The constraints bound each
crossing to one core cycle (888 ps) and leave hold to the synchronizers. In
scan shift the two clocks may also run without a fixed phase.

Port budgets
------------

Every input and output delay of the unit counts from the clock's mean arrival
at the unit's own registers, not from the edge at its clock pin. Once the
clock tree is built, the constraints take as reference the register whose
clock arrives nearest the mean of all the top's registers, and time every port
of that clock against the edge at that register. The tiles and the RAMs are
timing views at the top, so their registers do not count.

In plain terms, the unit's clock insertion delay is not part of your budget.
If the registers on your side of a port are clocked at the same moment as the
unit's registers, the delays in the table below are exactly what your logic
and wires get. If your registers are clocked earlier or later than that, your
side gains or loses the difference. In the routed top the mean arrival of
``clk`` at the top's registers, midway between early and late, lies 444 ps
after the edge at its pin at the slow corner and 258 ps at the fast one
in release 1.3 (``top-route-22``, signed off as ``top-signoff-10``), and
470 and 280 ps in release 1.4 (``top-route-32``, ``top-signoff-12``).
The figure moves with every layout, so balance your
tree against the views that you receive, whose constraints name the
reference register. The tiles' registers run about 15 ps behind the top's.
Flat timing counts the budgets from the same reference register as the
top's own timing and its views, and meets them (record Top closure).

A maximum input delay is the time after the reference edge by which your data
has reached the unit's pin. A maximum output delay is the time that your side
needs between the unit's pin and the next reference edge. Every minimum delay
is 0. The unit therefore holds its inputs only against data that changes no
earlier than the reference edge, and its outputs change no earlier than that
edge. Do not let an input change before the reference edge, and clock the
registers that capture an output early enough that their hold time has ended
by the reference edge.

.. list-table::
   :header-rows: 1

   * - interface
     - ports (pins)
     - edge
     - clock
     - input delay, max
     - output delay, max
   * - plane setup
     - ``rs_pl_*`` (105)
     - west
     - ``clk``
     - 356 ps
     - 444 ps (``rs_pl_ready``)
   * - coverage record
     - ``rs_cv_*`` (78)
     - west
     - ``clk``
     - 356 ps
     - 444 ps (``rs_cv_ready``)
   * - writeback
     - ``wb_*`` (264)
     - east
     - ``clk``
     - 356 ps (``wb_ready``)
     - 444 ps
   * - register ring
     - ``ring_in_*``, ``ring_out_*`` (84)
     - south
     - ``ring_clk``
     - 2,250 ps
     - 2,250 ps
   * - scan enable
     - ``scan_en``
     - south
     - ``clk``
     - 356 ps, and at most 5 ns to the flops and gates
     -
   * - chains of the tiles and the top
     - ``scan_in`` and ``scan_out`` bits 0 to 189
     - south
     - ``clk``
     - 356 ps
     - 444 ps
   * - chain of the ring node
     - ``scan_in[190]``, ``scan_out[190]``
     - south
     - ``ring_clk``
     - 356 ps
     - 444 ps
   * - resets
     - ``rst_n``, ``ring_rst_n``
     - south
     - none
     - at most 888 ps to the synchronizer, and from ``rst_n`` to
       ``rs_pl_ready``, ``rs_cv_ready`` and ``wb_valid`` 444 ps
     -

These are the functional budgets. In scan shift every port but the clocks and
resets has 4,000 ps in and out, counted from the mean arrival of ``clk`` for
the core's ports and chains and of ``ring_clk`` for the ring ports and the
ring node's chain. Every input is driven by a ``BUFx2_ASAP7_75t_R`` and every
output carries 4 fF. The unit's own side of each path already meets 27 ps of
setup and 8 ps of hold uncertainty on both clocks and a 5% derate for on-chip
variation.

The resets are asserted asynchronously, so they have no input delay. The
constraints bound the wire from each reset pin to its synchronizer, and on
through the synchronizer's clear to every flop behind it, to 888 ps, and
leave hold to the synchronizer, so you can drive them from any domain. The
core reset also gates three outputs, which it reaches within 444 ps, the
888 ps bound less their output delay. A timer sees these paths only when it
times through asynchronous clear pins, which OpenSTA leaves out unless
``sta_preset_clear_arcs_enabled`` is set, as the unit's constraints do.
``scan_en`` changes only between shift and capture, with the clocks slowed,
so its paths into the scan flops and clock gates of both clocks, the
tiles' pins among them, are bounded by one ``ring_clk`` period (5 ns)
instead of a core cycle. Hold it low through functional operation.

Resets
------

``rst_n`` resets the core domain and ``ring_rst_n`` the ring node. Both are
active low and can be asserted at any time. Each is released inside the unit
through a two-stage synchronizer in its own domain, and the flops behind it
have synchronous resets, so its clock must run while it is low.

At power-on, follow this order:

1. Start ``clk`` and ``ring_clk``.
2. Hold ``rst_n`` low for at least two ``clk`` cycles and ``ring_rst_n`` low
   for at least two ``ring_clk`` cycles, with both clocks running.
3. Release ``ring_rst_n`` before ``rst_n``, or together with it.

The order matters because the core takes its settings from the ring node after
its own reset. If the ring node has not seen its reset by then, the first
screen tiles can run with an arbitrary compare function. A power-on in which
``ring_clk`` starts only after ``rst_n`` rises has not been simulated.

After ``rst_n`` rises, ``rs_pl_ready``, ``rs_cv_ready`` and ``wb_valid`` stay
low for three cycles while the reset leaves the synchronizer, and
``rs_pl_ready`` rises in the fourth. ``rs_cv_ready`` stays low until the core
has taken the compare function and clear value from the ring node, for the
window that the interface gives (Resets). After
``ring_rst_n`` rises, the node drops the next two packets and
``ring_out_valid`` stays low for them.

Either domain can later be reset alone, also in mid-traffic. Both can also
be low together and be released in either order. The first screen tile
after both then uses the reset values of ``ZCFG`` or a later write. Whenever
a reset is asserted, at power-on or later, hold it low for at least two
cycles of its own clock.

.. list-table::
   :header-rows: 1

   * - reset
     - effect
   * - ``rst_n`` alone
     - Every queue, buffer and block of the core is emptied. Records and
       blocks in flight are lost, and a block that was leaving on ``wb_``
       stops without ``wb_last``. From the fall of ``rst_n`` the unit
       takes no transfer, since ``rs_pl_ready``, ``rs_cv_ready`` and
       ``wb_valid`` are low within 444 ps of it. The ring registers keep
       their values. Busy is set only by a ``ZCFG`` write. A write taken
       while the core is in reset, or before it is ready again, keeps busy
       set until the core has taken it. Send the plane setups again
       afterwards. The next record starts a screen tile.
   * - ``ring_rst_n`` alone
     - ``ZCFG`` and ``ZSTAT`` return to their reset values. The core finishes
       the screen tiles that it has started with the old settings and uses
       the reset values from a later one.

Register ring
-------------

The unit is one node of the register ring. It decodes addresses 0x60
(``ZCFG``) and 0x61 (``ZSTAT``), so no other node on the same ring may use
them, and it passes every packet on one ``ring_clk`` cycle later. To change
the compare function or the clear value:

1. Send a write packet (``ring_in_write`` 1) to 0x60 with the compare function
   in bits [2:0] and the clear value in bits [31:16].
2. Send read packets (``ring_in_write`` 0) to 0x61. Each one comes back around
   the ring with ``ZSTAT`` in its data.
3. When bit 0 (busy) reads 0, the core holds the new pair, and every screen
   tile that starts from then on uses it.

A screen tile never mixes two pairs, so you can write ``ZCFG`` during a pass.
The reset values are function 1 (less) and clear value 0xFFFF.

The unit can also report a broken plane-ID rule (specification, Plane-ID
reuse), which is useful in driver bring-up and debug builds:

1. Set ``ZCFG`` bit 3 with the other fields, and wait for busy to clear as
   above.
2. Read ``ZSTAT`` once the last beat of a screen tile has left on ``wb_``
   and 16 more ``ring_clk`` cycles have passed. Bit 1 set means that a
   record met a slot of its ID that had been set up with other
   coefficients, since the bit was last cleared.
3. Clear the bit by writing ``ZSTAT`` with bit 1 set.

The bit does not say which ID or block it was. The check is off at reset,
and with it off the unit behaves exactly as release 1.4 did. Change the
enable between passes, since a record that is compared while the change is
in flight is counted under either value.

Rasterizer
----------

The rasterizer must keep these rules:

* Hold a link's payload steady while its valid is high and its ready is low.
* Send a plane's setup at least one cycle before the first record that uses
  it. A setup accepted in the same cycle as a record is not seen by that
  record.
* Within a screen tile, set up a plane ID again only if no record of the new
  setup goes to a block that a record of the old setup has named. Otherwise
  the samples that the later records win in that block keep the old plane's
  depth. Across blocks an ID can be reused freely, so a screen tile may use
  more than 128 planes.
* Send exactly one record with ``rs_cv_eot`` set for each of the 16 blocks of
  every screen tile, with an empty mask where nothing covers the block. The
  sixteenth such record ends the screen tile.
* After a core reset, send the plane setups again and start a new screen
  tile.

Records are passed to the tiles in order, and one that waits for a busy tile
holds those behind it. Spread consecutive records over the blocks of a screen
tile to keep all eight tiles working.

Writeback
---------

Every block of every screen tile leaves once, as three 256-bit beats when it
is compressed (``wb_raw`` 0) or four when it is raw (``wb_raw`` 1). Each beat
carries ``wb_block`` and ``wb_raw``, and ``wb_last`` marks the final beat of a
block. The block record and the formula that rebuilds a compressed sample are
given in the specification's section on banks and drain.

All blocks of one screen tile leave before any block of the next. Within a
screen tile the order of blocks is free, and beats of different blocks may
interleave, while the beats of one block stay in order. Collect each beat by
its ``wb_block``. ``wb_valid`` may drop between beats. You may drive
``wb_ready`` in any pattern, and a beat is held until you take it. Discard a
block that a core reset cut short without ``wb_last``.

Scan
----

In shift mode ``scan_en`` is 1, both clocks run at 100 MHz and every clock gate
of a scan flop is open, since ``scan_en`` is also its test enable. The RAMs'
clock gates have their test enable tied low, so in shift the RAM clocks
follow the RAM enables, which come from scan flops, and the RAM contents are
not observed. Hold both resets inactive while you shift. In functional mode
``scan_en`` must be 0. After a scan test, apply both resets in the power-on
order before functional use: a flop that shifted in a 1 can otherwise leave
``ZCFG`` bit 3 or ``ZSTAT`` bit 1 set, which turns on the reuse check or
reports a mismatch that never happened.

Every flop but the four of the two reset synchronizers, which have no scan
twin, is on a chain (record Top-level synthesis). ``scan_in`` and
``scan_out`` are buses of ``ZRU_CHAINS`` bits, 191 in all, and bit ``n`` of
each belongs to chain ``n``:

.. list-table::
   :header-rows: 1

   * - bits
     - chains
     - clock
     - flops a chain
   * - ``20*t`` to ``20*t + 19``
     - the chains of tile ``t`` (``u_tile_0`` to ``u_tile_7``)
     - ``clk``
     - 252 or 253 (``tile-place-4``, record Tile placement)
   * - 160 to 189
     - the top's chains
     - ``clk``
     - 271 or 272 (``top-route-17``)
   * - 190
     - the ring node's chain
     - ``ring_clk``
     - 88 (``top-route-17``)

No chain is longer than 300 flops. The scan flops pass the chain on through an
inverting output, so a chain of odd length gives its sequence back inverted.
The stitch writes the chains of each level, with their lengths, clocks and
first and last flops, to ``scan_chains.txt`` in that level's build folder
(``build/zru`` and ``build/zru_tile``). Each column's tile chains have their
pins on a stretch of the south edge under that column, each of the top's own
chains on a slice of 13.7 um of the south edge, west to east, and the ring
node's chain beside the ring's pins, all on M7. The top's chains are ordered
clock gate by clock gate, so the chain listing of a new layout can differ.

The scan flush of the project's own checks (``make scan-flush``) shifts
every chain of the routed tile netlist, and of the routed top netlist with
the routed tile in all eight places, and each must give its sequence back.

Supply grid and bumps
---------------------

The supply nets are ``VDD`` and ``VSS``. Each tile has M1 and M2 rails and M5
straps. The top joins the tiles from M6, runs M6 and M7 straps over the whole
core and also draws the M8 and M9 straps of the SoC grid, whose M9 straps are
the unit's supply pins. The unit routes signals on M7 at most, so M8 and M9
carry supplies alone.

.. list-table::
   :header-rows: 1

   * - layer
     - width
     - spacing
     - pitch
     - where
   * - M6
     - 0.288 um
     - 0.096 um
     - 5.4 um
     - whole core
   * - M7
     - 0.544 um
     - 0.128 um
     - 10.8 um
     - whole core
   * - M8, M9
     - 1.6 um
     - 1.0 um
     - 10.8 um
     - whole core, the SoC grid

Sign-off feeds the grid from ideal sources where the SoC's bumps are assumed
to land. The pads are 16 um wide and stand in four rows across the unit,
42.5 um apart, at 12.5%, 37.5%, 62.5% and 87.5% of its height. Each row holds
ten pads of each rail, 43.2 um apart on one pair of M9 straps in four, and
the rails swap places from one row to the next, so that the nearest pad of
the same rail in the next row lies about 48 um away. Each pad feeds its M9
strap at three points, at its centre and 6 um above and below, which makes
120 points a rail. The drop figures below hold for this pattern.

.. list-table::
   :header-rows: 1

   * - row
     - centre y
     - ``VDD`` pads, centre x
     - ``VSS`` pads, centre x
   * - 1
     - 21.26 um
     - 7.14 + 43.2k um
     - 26.14 + 43.2k um
   * - 2
     - 63.79 um
     - 28.74 + 43.2k um
     - 4.54 + 43.2k um
   * - 3
     - 106.31 um
     - 7.14 + 43.2k um
     - 26.14 + 43.2k um
   * - 4
     - 148.84 um
     - 28.74 + 43.2k um
     - 4.54 + 43.2k um

Here ``k`` runs from 0 to 9, and every position counts from the unit's
lower-left corner.

The specification allows 3% of static drop per rail. Because the drop inside
a tile adds to the drop of the top at the tile's supply pins, the top takes
2% of it and each tile 1%. Both shares are counted from the sources above, so
the drop in your package and bumps comes on top.

.. list-table::
   :header-rows: 1

   * - where
     - share
     - measured
     - run
   * - inside a tile
     - 1%
     - 0.32%
     - ``tile-signoff-10``
   * - top, worst point, at the clock tap of writeback stage 2
     - 2%
     - 1.32% (9.25 mV; release 1.3: 1.44%)
     - ``top-signoff-12``

Sign-off counts each RAM at its typical view's internal power over the
workload, which follows its gated clocks, plus the specification's 1.0 mW
(64x64) or 1.4 mW (128x64), and each tile at the 7.0 mW of its own run, so the figures
are estimates. The grid was sized for those currents (the floorplan
document, Power grid). The unit's own power figures are under Power.

Power
-----

The unit's power was measured with the standard cells at SS (0.63 V, 100 C),
where the specification sets its ratios, over the windows of the testbench,
on the routed top with the routed tile in every tile, each with its own
parasitics (``make power-unit``, release run of ``fbaaa1d``, record Unit
power). The specification holds the standard cells at idle to 15% of full
load and at quarter coverage to 40%. Each RAM clock runs only in the cycles
in which its RAM reads or writes (specification, Clock gating), and the RAM
figures follow the simulated edges of each RAM's own clock pins. The RAMs
have typical-only views, so their figures are estimates at TT whatever the
corner of the cells.

.. list-table::
   :header-rows: 1

   * - window
     - standard cells at SS
     - RAMs, typical estimate
     - whole unit
     - unit's share of full load
   * - full coverage (``+test=workload``)
     - 56.15 mW
     - 8.50 mW
     - 64.65 mW
     -
   * - quarter coverage (``+test=quarter``)
     - 21.08 mW
     - 7.50 mW
     - 28.58 mW
     - 44.2%
   * - idle (``+test=idle``)
     - 7.04 mW
     - 1.29 mW
     - 8.33 mW
     - 12.9%

The standard cells take 37.5% of their full-load power at quarter coverage
and 12.5% idle. Leakage is the same in every window and several times larger
at SS than at TT, so both shares are higher than at TT. Idle, the RAMs draw
their leakage alone. At quarter coverage the RAMs still draw 7.50 of their
8.50 mW, since each record reads the plane table and each setup writes it
whatever the coverage, so the whole unit's share is 44.2% against a target
of 40%, which stays open in ``signoff/pending``. The RAM figures come from
the kit's typical-only views, which charge 1.345 pJ on each clock edge. Take
them as placeholders for your own RAMs' figures.

Monitor keep-out
----------------

The SoC's thermal and process monitor sits at the core's hot spot, inside the
unit. The unit leaves it a 15 x 15 um keep-out on the axis of the spine,
centred at 60% of the core width from the core's west edge. The committed
outline is 436.266 x 170.100 um with a core of 435.186 x 169.020 um inside a
0.54 um margin (74,209 um2 of die in ``top-signoff-4``), which puts the
centre at (261.652, 85.050) um from the unit's lower-left corner.

Inside the keep-out there are no cells, no rows and no wiring on M1 to M5.
The unit's M6 and M7 straps, the feeders' wires on M6 and M7, and the M8 and
M9 straps pass over it. The unit reserves no tracks or via positions for the
monitor's own connections, so how they leave the keep-out is open.

Views
-----

Both levels come as the same set of views. ``make views`` builds them from a
clean checkout and collects them in ``build/handoff``, with a folder for each
level. The tile's views are those of ``make tile-views``. The top's LEF and
Liberty are written by ``flow/top/views.tcl``, and the SDC of each mode and
corner of both levels by ``flow/handoff_sdc.tcl``. No view is kept in the
repository.

.. list-table::
   :header-rows: 1

   * - view
     - in ``build/handoff/zru_tile``
     - in ``build/handoff/zru``
     - content
   * - GDS
     - ``zru_tile.gds``
     - ``zru.gds``
     - layout, with the eight tiles merged into the top and the SRAM macros
       as empty cells, because the kit has no layout for them
   * - LEF
     - ``zru_tile.lef``
     - ``zru.lef``
     - outline, pins and supply pins, with every layer in use blocked over
       the outline
   * - Liberty
     - ``zru_tile_SS.lib``, ``zru_tile_TT.lib``, ``zru_tile_FF.lib``
     - ``zru_SS.lib``, ``zru_TT.lib``, ``zru_FF.lib``
     - timing model at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V,
       0 C)
   * - netlist
     - ``zru_tile.v``
     - ``zru.v``
     - Verilog after scan insertion and routing, without fill and tap cells
   * - SPEF
     - ``zru_tile_all_corners.spef``
     - ``zru_all_corners.spef``
     - parasitics of the routed layout
   * - SDC
     - ``zru_tile.func.SS.sdc``, ``zru_tile.func.TT.sdc``,
       ``zru_tile.func.FF.sdc``, and ``zru_tile.shift.*.sdc`` for the same
       corners
     - ``zru.func.SS.sdc``, ``zru.func.TT.sdc``, ``zru.func.FF.sdc``, and
       ``zru.shift.*.sdc`` for the same corners
     - constraints of the functional and scan-shift modes at SS, TT and FF

ASAP7 has a single RC corner, so one SPEF serves SS, TT and FF.

Each Liberty view is written in a session that reads the cells of its corner
alone, so that the FF view keeps the fast clock-to-output. At the top the
session also reads the tile's view of the same corner and the RAMs' typical
view. The timing comes from the extracted wires of the routed layout and from
the functional constraints without the port driver. Setup and hold include
the 5% on-chip variation of those constraints. Clock uncertainty is in no
view and the delays carry no derate, so your own constraints add both. The
top's views rest on the tile's Liberty views and on the RAMs' typical-only
views, so their figures are estimates. The timing model cannot carry the
``set_max_delay`` bounds of ``rst_n``, ``ring_rst_n`` and ``scan_en``, and
times these ports against the clock edge instead. Take
their budgets from the SDC.

The SDC files read without any file of the project. The project's own
constraints measure the port budgets from the register nearest the mean
clock arrival of the level's registers, and the hand-off files name that
register as the reference pin, with every number resolved. Each file is
resolved on the extracted wires with the libraries of one corner, and at the
top with the tile's view of that corner, and its first line names the
corner. Read the file of the corner that you time, such as
``zru.func.FF.sdc`` in a fast-corner run. The clock tree does not speed up
by the same share on every branch, so the register nearest the mean is not
the same at each corner, and a file of another corner counts the input and
output budgets from a register clocked earlier or later than that corner's
mean. On release 1.3 the SS file's ``clk`` register is clocked 3.2 ps
before the FF file's at FF, which takes 3.2 ps off the hold of the top's
input ports in a fast-corner run (record Releases, section Flat worst ends
of release 1.3). No file without a corner in its name is handed off.

``make -k check-views`` checks every view and reads each one back in a fresh
session. The table gives the results of the release run (record Release
1.0), on the tile of ``tile-signoff-4`` and the top of ``top-signoff-5``.

.. list-table::
   :header-rows: 1

   * - target
     - compares
     - ``zru_tile``
     - ``zru``
   * - ``check-lef-*``
     - the LEF's outline with the GDS's die area, each LEF pin shape with a
       pin shape and a label of its name on the same layer in the GDS, and
       the ports of the netlist and of the three Liberty views with the LEF's
       pins
     - passed, 456 pins
     - passed, 920 pins
   * - ``check-liberty-*``
     - at each corner, the setup and hold of every input and the early and
       late clock-to-output of every output, at zero transition and with the
       pin's own load, against the routed layout timed with the same
       constraints, within 2 ps
     - passed, 1,812 values a corner, largest difference 0.42 ps
     - passed, 3,652 values a corner, largest difference 1.31 ps
   * - ``check-spef-*``
     - the SPEF read on the netlist, with every driver of a loaded net
       annotated
     - passed, 4 drivers without loads left unannotated
     - passed, 33 drivers without loads left unannotated
   * - ``check-sdc-*``
     - each mode's file read alone on the netlist without a warning, and its
       commands against the project's constraints read in another session,
       apart from the reference register
     - passed, both modes
     - passed, both modes

The Liberty check leaves out the three top ports named above. It compares the
first point of each table, with ideal transitions and no outside load, and
the other points stand as the timing model computed them. The GDS's DRC and
LVS and the netlist's equivalence with the RTL are judged by sign-off, and
no check compares the SPEF with a second extractor.

Timing figures that involve the SRAM macros are estimates, because the kit's
macro models are typical only and carry a 10% derate at both corners. The
measured results and power figures stand with the targets in the table that
opens the repository.

Open items
----------

The items below stay open in ``signoff/pending`` or are what the RAMs'
views and the checks leave for you to know.

.. list-table::
   :header-rows: 1
   :widths: 20 45 35

   * - item
     - figure
     - what it means for you
   * - outline (``zru_floorplan_utilization``, goal ``die_area_um2``)
     - The top's logic fills 26.9% of the free core at the floorplan against
       the specification's 53%, and the die is 74,209 um2 against the goal
       of at most 66,600 um2. Upright raw RAMs set the spine's height, and
       two other floorplans routed worse (record Top floorplan attempts).
     - The outline stays 436.266 x 170.100 um.
   * - tile power at quarter coverage (``zru_tile_power_quarter``)
     - A tile's standard cells draw 42.3% of their full-load power at
       quarter coverage at SS, against 40%, and 38.6% at TT. The whole
       unit's standard cells take 37.5% at SS.
     - Budget a tile's quarter-coverage power at 42% of its full load.
   * - unit power at quarter coverage (``zru_unit_power_quarter``)
     - With its RAMs, the unit draws 44.2% of its full-load power at quarter
       coverage, against a target of 40%. The RAMs draw 7.50 of their 8.50
       mW at quarter coverage, because each record reads the plane table and
       each setup writes it (Power).
     - Budget the plane table by your record and setup rates, not by the
       coverage.
   * - abstract of the plane-table RAM
     - The kit's LEF of ``fakeregfile_128x64`` starts its M4 supply stripes
       0.024 um past 52 of its pins, where wide M4 needs 0.072 um. The top
       keeps cuts off those pins and reaches them on M4 from outside the
       RAM, and routes, extracts and passes LVS and DRC with no marker
       there (record Top closure). The wire still ends on the pin 0.024 um
       from the stripe, which the abstract itself draws.
     - If you read the top with a corrected abstract, nothing changes. A
       real RAM with the same pin and stripe placement would need the same
       look at its pins.
   * - SRAM views
     - Both RAMs have typical Liberty views only, which the constraints derate
       by 10% at the slow and fast corners. A raw RAM's read data comes
       218 ps after its clock, 240 ps with the derate.
     - Every timing and power figure that passes through a RAM is an
       estimate. The RAMs' cells stay empty in the top's GDS, because the
       kit draws no layout for them.
   * - power-on with a late ``ring_clk``
     - Not simulated (see Resets).
     - Keep to the power-on order.
