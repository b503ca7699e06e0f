Unit power on the routed top
============================

The tile's power check (``make power-figures``) prices the routed tile
alone, so its ratios of 3.8% idle and 38.6% at quarter coverage leave out
the top's clock tree, feeders, writeback stages, drain buffers and hold
buffers. ``make power-unit`` takes the whole unit. The testbench runs
unchanged on the routed top's netlist with the routed tile's netlist in all
eight tiles, every net is dumped over the windows of the tile's check
(``+test=workload`` full, ``+test=quarter`` quarter, ``+test=idle`` idle),
and the timer reads the top's parasitics and the tile's in each instance.
Cells are priced at TT (0.7 V, 25 C) with the functional SDC and propagated
clocks. The ratios are taken on the standard cells, as the specification's
limits are, and again on the whole unit with its ten RAMs.

You run it with ``make power-unit THREADS=4``. The bench runs take about
eight minutes and the timer about 26 more. The log is
``build/checks/power_unit/power.log``, and make fails if the check fails or
if any of its ``FIGURE`` lines is missing or not a number.

Release 1.4: where the power goes
---------------------------------

The whole unit with its RAMs draws 40.5% of its full-load power at quarter
coverage in release 1.3, against a target of 40%. ``make power-groups``
prices the unit by group on the netlists, parasitics and activity of ``make
power-unit``, and ``make power-counts`` counts the plane-table accesses and
the register loads of the RTL over the same bench windows. Neither changes
what ``make power-unit`` judges.

Power by group
~~~~~~~~~~~~~~

You run ``make power-groups THREADS=4`` after ``make power-unit``, whose log
it reads (about 40 minutes). The top's registers and clock gates keep their
RTL path in the netlist, and its 9,391 synthesized gates do not. The clock
tree takes every cell on the way back from a clock pin, and the buffers of
hold, repair, ports and scan enable are told apart by their layout names. A
named cell belongs to the unit of its path, and a synthesized gate to the
unit of most of the named cells it feeds, or else of most of its drivers.
The plane RAMs' internal power is split between reads and writes by the
edges of their clock and enable pins. The run fails on a missing activity
file or window, on a group without a cell or a cell without a group, and on
a sum 0.5% off the report's or the unit check's totals. On the baseline of
release 1.3 (``cdaacce``, whose ``make power-unit`` equals release 1.3's to
the fourth decimal) it took 38 minutes::

  ok   quarter groups sum to 29.9749 mW, the unit check's total is 29.9732 mW (0.006%)
  power groups: every window adds up
  power groups: quarter  plane RAM reads                2     3.0343     0.0000     0.0000     3.0343
  power groups: quarter  top clock tree               878     0.9672     1.1726     0.0034     2.1431

The plane RAMs draw 5.44 mW in both windows, 3.04 mW of it in reads and 2.15
mW in writes. With the top's clock tree (2.14 mW at quarter coverage), the
link input, the feeders, the ring node and ``other``, some 8.8 mW do not
fall with coverage. At idle the registers of the writeback stages and drain
buffers still draw 0.49 mW and those of the link input 0.13 mW, the clock of
their flops on the free clock.

Counts
~~~~~~

You run ``make power-counts``, which needs no layout and takes under a
minute. For each window a first bench run on the RTL finds the window and a
second counts over it with ``scripts/power_counts.sv`` bound into the link
input and every unit of the top. The run fails if a bench run fails or a
window or count is missing. A read repeats a recent one if its plane ID was
among the last N distinct IDs read and no setup wrote that entry since::

  counts: quarter  reads_same_as_last                 0    0.0%
  counts: quarter  reads_in_last_16                   0    0.0%
  counts: quarter  reads_in_last_32                  98   14.6%
  counts: quarter  unit            flops  gated     edges no change  share free edges no change
  counts: quarter  drain_buffers    4384   4096    454720    388177  85.4%     387072    358673

The table is read 1,344 times at full load and 672 times at quarter
coverage, once a record, and no record is forwarded. No read repeats the
last one or falls within the last 16 IDs, 14.6% fall within the last 32 and
29.2% within the last 64, since the workload sends a screen tile's records
in six rounds over its 16 blocks, each with planes of its own. The setups
write 952 and 476 times, never with the coefficients that the entry holds.
The reads and writes agree with the unit check's 2,687 ``rclk`` and 1,904
``wclk`` edges at full load.

The RTL holds 8,565 flops, and the routed top 8,563, because synthesis drops
the constant turn counter of writeback stage 0. The flops behind the
existing gates change at every edge they take at full load, and at 97% of
them at quarter coverage. The flops on the free clock hold their value in
88% of their edges in both windows, and the drain buffers' slot, position,
credit and parity registers in 92% to 93%. The drain buffers keep 288 of
their 4,384 flops on the free clock, the link input 76 of 855.

With Q = 29.973 mW at quarter coverage and F = 74.030 mW at full load, the
target (Q - x_q) / (F - x_f) <= 40% needs x_q >= Q - 0.4 F = 0.361 mW at
quarter coverage alone, or x >= (Q - 0.4 F) / 0.6 = 0.602 mW from both
windows. A held plane-table read skips nothing, nor would a cache of up to
16 IDs or a skipped write of unchanged coefficients. Gates on the free
registers can remove at most the clock of those flops in the edges where
they hold, which the idle window prices. Each unit's idle register power
times its share of free edges with no change gives 0.456 mW for the
writeback stages and drain buffers (0.494 mW x 92.3%), 0.091 mW for the link
input (0.128 x 71.4%), 0.009 mW for the feeders and 0.004 mW for the output
stage, 0.560 mW at quarter coverage and 0.559 mW at full load. The share
would then be (29.973 - 0.560) / (74.030 - 0.559) = 40.03%, so the gates
alone reach 40.0% at best, before their own clock power. The drain buffers
carry 0.42 mW of it, in 36 free flops of each of the eight buffers.

The change and its figures
~~~~~~~~~~~~~~~~~~~~~~~~~~

Three attempts were made. The held plane-table read was dropped on its count
before any RTL was written, since it would skip none of the 2,016 reads of
the two windows. The first gates put 253 flops behind 27 gates: the drain
buffers' beat tags (one gate a slot) and write pointers, the link input's
screen-tile state and read-cycle ID and the ring node's captured settings. A
further gate in each drain buffer took its last 11 free flops (slot flags,
slot pointers, drain credits and block parity), 88 flops behind 8 gates.
Each layout ran ``make power-unit`` with the routed tile of release 1.3 (mW,
share of full load in parentheses):

================  ========================  ======================  ======================  ==================
run               change                    standard cells, full,   whole unit, full,       verdict
                                            quarter, idle           quarter, idle
================  ========================  ======================  ======================  ==================
``top-route-22``  release 1.3               65.53, 22.48 (34.3%),   74.03, 29.97 (40.5%),   baseline, target
                                            4.76 (7.3%)             6.05 (8.2%)             missed
``top-route-24``  first gates, 253 flops    65.16, 22.13 (34.0%),   73.65, 29.62 (40.2%),   missed
                                            4.54 (7.0%)             5.83 (7.9%)
``top-route-26``  all gates, 341 flops      65.00, 21.99 (33.8%),   73.50, 29.48 (40.1%),   best, missed by
                                            4.31 (6.6%)             5.60 (7.6%)             0.08 mW
``top-route-27``  first release run, same   65.23, 22.19 (34.0%),   73.73, 29.68 (40.3%),   missed
                  logic placed anew         4.47 (6.8%)             5.76 (7.8%)
``top-route-32``  release 1.4, one clock    65.23, 22.19, 4.47      73.73, 29.69, 5.76      released, missed
                  root rerouted
================  ========================  ======================  ======================  ==================

The gates remove 0.53 mW at full load, 0.49 mW at quarter coverage and 0.45
mW idle, close to the counts' bound and alike in every window, as a clock
saving must be. The whole unit's quarter share falls from 40.5% to 40.1% on
``top-route-26``, 0.08 mW at quarter coverage short of the target, which
stays open (``zru_unit_power_quarter``). The release's placement of the same
logic under other register names (``top-route-27``) took 2,700 more setup
buffers (record Top area recovery), which cost 0.23 mW at full load and 0.20
mW at quarter coverage, so the release's share is 40.3% and 40.1% remains
the best that the gates gave. The release's final layout, ``top-route-32``,
differs only by the rerouted clock root of one drain buffer lane and the
routed repair that followed. Its figures, from the release run, are in the
last row.

``make power-groups`` before (release 1.3's baseline) and after
(``top-route-26``), with cells counting registers and logic together (mW):

==================================  =================  ======  ======  ========  ========  ======  ======
group                               cells              full,   full,   quarter,  quarter,  idle,   idle,
                                    before / after     before  after   before    after     before  after
==================================  =================  ======  ======  ========  ========  ======  ======
plane RAM reads                     2 / 2              3.035   3.035   3.034     3.034     0.000   0.000
plane RAM writes                    2 / 2              2.147   2.147   2.147     2.147     0.000   0.000
plane RAM leakage                   2 / 2              0.258   0.258   0.258     0.258     0.258   0.258
raw RAMs                            8 / 8              3.057   3.057   2.054     2.054     1.031   1.031
top clock tree                      878 / 1,284        2.155   2.369   2.143     2.355     1.569   1.689
link input                          1,629 / 1,607      0.507   0.423   0.512     0.427     0.128   0.061
feeders                             2,044 / 2,044      0.600   0.542   0.611     0.551     0.018   0.018
writeback stages and drain buffers  12,187 / 11,902    1.698   1.235   1.320     0.871     0.530   0.071
output stage                        1,647 / 1,619      0.284   0.244   0.185     0.156     0.006   0.005
ring node                           385 / 365          0.083   0.043   0.083     0.043     0.083   0.043
other                               244 / 241          0.045   0.042   0.045     0.042     0.032   0.031
hold buffers                        835 / 446          0.026   0.012   0.026     0.014     0.000   0.000
repair buffers                      6,472 / 6,725      1.271   1.216   0.968     0.940     0.055   0.055
port buffers                        818 / 792          0.078   0.082   0.040     0.039     0.004   0.002
scan-enable buffers                 14 / 14            0.001   0.001   0.001     0.001     0.001   0.001
tiles (8)                           209,880 / 209,880  58.785  58.791  16.549    16.550    2.335   2.335
whole unit                                             74.030  73.497  29.975    29.483    6.050   5.599
==================================  =================  ======  ======  ========  ========  ======  ======

The gated registers save 0.43 mW in the writeback stages and drain buffers
at full load, 0.09 mW in the link input and 0.04 mW in the ring node. The
top's clock tree takes 0.21 mW of that back. The tree builder gave each new
gated net a tree of its own, so the tree grew from 878 to 1,284 cells, and
the 35 new gates add their clock pins to the free tree, which rose from 1.57
to 1.69 mW idle. Driving the small gated nets straight from their gates
would return most of that within the clock slew limit, and is the first
candidate for a later release.

The share is held up by power that does not follow coverage: the plane RAMs'
5.18 mW, drawn by every record's read and every setup's write, the free
clock tree to the tiles, the RAM gates and the clock gates, and the tiles'
own clocks. Smaller RAM clock gates (the 20 ``ICGx8DC`` cells, about 0.07 mW
by their views) and a gate on the ring node's free registers (about 0.02 mW)
are left for a later release. Neither was built or run.

Check on a bad input
~~~~~~~~~~~~~~~~~~~~

A copy of ``scripts/power_groups.tcl`` with a wrong pattern for the link
input stopped before it read the parasitics::

  Error: power_groups_bad.tcl, 247 power groups: no cells in link_input_registers, link_input_logic and 855 cells without a group

A missing activity file and a list of windows without ``quarter`` failed as
well, and the counts failed on a bench run without a window
(``+test=backpressure``), a missing log and a log with a count taken out.

What was not run
~~~~~~~~~~~~~~~~

The synthesized gates' unit is inferred from their connections and cannot be
checked, since only registers and clock gates are named. The counts come
from the RTL, which has the two flops that synthesis drops. ``make
power-groups`` copies the unit check's reading of its inputs instead of
sourcing a common file, because that check was left unchanged.

Release 1.2
-----------

Release 1.2 places a clock gate on the read clock and on the write clock of
every RAM (``u_read_gate`` and ``u_write_gate`` in ``zru_raw_ram`` and
``zru_plane_ram``), each enabled by the RAM's own ``ren_in`` or ``wen_in``,
so a RAM clock pin toggles only in the cycles in which its RAM reads or
writes.

How the RAM figure is taken
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The kit's RAM views charge 1.345 pJ on every rising and every falling edge
of ``rclk`` and ``wclk``, whatever the enables, and 0.013 pJ an edge on
every other input pin. The timer takes a clock net's annotation only behind
a clock gate, and gives a pin on a free clock the clock's rate, two edges a
cycle. The check therefore holds every ``rclk`` and ``wclk`` pin to the
edges that the simulation gave its net, within 0.01 a cycle plus 1%, and
prints the origin of that activity (``user`` or ``clock``). A RAM's internal
power must equal its clock edges times 1.345 pJ, plus its enable edges times
0.013 pJ, within 0.5%. The views give the buses' energy on the bus and not
on the bit, so the check estimates it apart
(``power_unit_WINDOW_rams_bus_pins_mw``), outside the RAM figure.

================================  =====================================  ==================
figure                            bound                                  when missed
================================  =====================================  ==================
standard cells, quarter coverage  40% of full load                       fails
standard cells, idle              15% of full load                       fails
RAMs, idle                        leakage plus 2% (1.289 mW for ten)     fails
whole unit, idle                  15% of full load                       fails
whole unit, quarter coverage      40% of full load                       printed as ``open``
================================  =====================================  ==================

The 2% above the RAMs' leakage is about five read or write cycles of one RAM
in the 600 cycles of the idle window. The whole unit's quarter share is a
target and not a limit, since the specification's limit is on the standard
cells.

Run on the routed top
~~~~~~~~~~~~~~~~~~~~~

``make power-unit`` ran on a copy of the routed top of ``top-route-20``
(31,058 cells, 2,901 hold buffers) with its extracted parasitics, and the
tile of release 1.1. The bench passed in every window and activity reached
all 1,026,326 leaf pins. The release run of 1.2 (record Releases), whose top
is the same layout, gave the same figures to the fourth decimal. The idle
window starts one cycle later than in release 1.1 (635.808 against 634.920
ns). Each of the 20 RAM clock pins took its simulated activity::

  power: full     RAM                          rclk     wclk    clocks   enables     timer buses (mW)
  power: full     u_plane_ram_0.u_macro      0.9996   0.7083    2.5869    0.0042    2.5911    0.1164
  power: full     u_raw_ram_0.u_macro        0.0714   0.0770    0.2248    0.0002    0.2250    0.0272
  power: idle     u_plane_ram_0.u_macro      0.0000   0.0000    0.0000    0.0000    0.0000    0.0000
  power: idle activity of the RAM clock pins by origin: user 20
  FIGURE power_unit_idle_rams_above_leakage_mw 0.0000
  open unit quarter power with the RAMs is 40.5% of full load, target 40%
  power: every limit met

For ``u_plane_ram_0`` at full load, the window of 2,386.944 ns (2,688
cycles) holds 2,687 edges on ``rclk`` and 1,904 on ``wclk``, which give
4,591 x 1.345 pJ / 2,386.944 ns = 2.587 mW. The timer reports 2.591 mW, of
which 0.004 mW comes from ``ren_in`` and ``wen_in``.

=======  =====================  =====================  =====================  ======================
window   standard cells, 1.1    RAMs, 1.1 and 1.2      whole unit, 1.1 and    whole unit's share,
         and 1.2 (mW)           (mW)                   1.2 (mW)               1.1 and 1.2
=======  =====================  =====================  =====================  ======================
full     65.51, 65.58           61.89, 8.50            127.39, 74.07
quarter  22.50, 22.50           61.88, 7.49            84.38, 29.99           66.2%, 40.5% (target
                                                                              40%)
idle     4.91, 4.84             61.87, 1.29            66.78, 6.13            52.4%, 8.3% (limit
                                                                              15%)
=======  =====================  =====================  =====================  ======================

Every limit is met. The standard cells take 34.3% of their full-load power
at quarter coverage in both releases and 7.5% and 7.4% idle. At idle the
RAMs draw their leakage alone (1.29 mW). At full load they draw 7.21 mW
internal and 1.29 mW leakage, and at quarter coverage 6.20 and 1.29 mW, with
the bus pins' 0.39 and 0.26 mW left out. The views declare no supply pin, so
the nets that the RAMs drive get no switching power. The standard cells
moved by less than 0.1 mW in every window. The free clock tree lost 0.11 mW,
since it now drives the gates' clock pins instead of the RAMs', and the
clock gates gained 0.08 mW at full load.

Quarter coverage of the whole unit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The whole unit's quarter share misses its target of 40% by 0.5 points and
stays open. The quarter workload sends records at the full rate, 672 in
1,344 cycles, or 0.5 a cycle, and only their coverage shrinks. A record
whose plane is not forwarded reads both plane RAMs, and here that is nearly
every record, since each plane RAM's ``rclk`` takes 0.9993 edges a cycle at
quarter coverage and 0.9996 at full load. A record's read costs 2 RAMs x 2
edges x 1.345 pJ = 5.38 pJ, and at 0.5 records a cycle of 0.888 ns that is
3.03 mW. The setups write both plane RAMs at 0.354 a cycle in both windows
(``wclk`` at 0.7083 edges a cycle), another 2 x 0.7083 x 1.345 pJ / 0.888 ns
= 2.15 mW. The plane RAMs thus draw 5.18 mW at quarter coverage as at full
load, against 1.02 mW (quarter) and 2.03 mW (full) for the eight raw RAMs.

The quarter share is (22.50 + 7.49) / 74.07 = 40.5%. Without the plane RAMs'
clocks it would be (29.99 - 5.18) / (74.07 - 5.18) = 36.0%. The target would
be met with the plane RAMs at 4.82 mW or less at quarter coverage, 0.36 mW
below their figure.

Check on a bad input
~~~~~~~~~~~~~~~~~~~~

The check was first run on release 1.1's routed top and tile, with that
release's own activity, where the RAM clocks hang on the free tree. It
failed as it must, and every RAM clock pin took the clock's rate of 2.0
edges a cycle, against 1.998 to 2.000 in the simulation::

  power: idle activity of the RAM clock pins by origin: clock 20
  FAIL idle RAM power is 61.8746 mW, above its leakage of 1.2890 mW by more than 2%
  FAIL unit idle power with the RAMs is 52.4% of full load, limit 15%
  power: 2 checks failed

A log with one ``FIGURE`` line taken out also made make fail. The first
version of the RAM check counted 0.013 pJ on every input pin and failed on
six of the ten RAMs of release 1.1 by up to 0.116 mW, which is how the bus
pins that the timer leaves out were found.

What was not run
~~~~~~~~~~~~~~~~

The RAM figures are estimates from the kit's typical-only views, whose
energy is flat in slew and load and does not depend on the operation. The
bus pins' energy is estimated beside the timer's figure and is not in it.
Release 1.1's figures here come from its own activity files, which were not
simulated again. The activity comes from a zero-delay simulation, so
glitches are left out.

Release 1.1
-----------

The release run (record Release 1.0) ran ``make power-unit`` on the routed
top of ``top-signoff-5`` with its extracted parasitics and the tile of
``tile-signoff-4``. Before it, while extraction still refused the supply
shorts at the plane-table RAMs, the check was developed with its twin ``make
power-unit-estimated-top-wires``, which takes the top's wires from an
estimate on its global routes. That development run used the routed top of
``top-route-4`` (signed off as ``top-signoff-3``) and the tile of
``tile-signoff-2``, on commit ``44e83f1``, and came within 5% of the release
run::

  FIGURE power_unit_full_cells_total_mw 65.5084
  FIGURE power_unit_quarter_pct 34.3
  FIGURE power_unit_idle_pct 7.5
  power: both ratios met

==============  =====================  =====================  ======================
window          development run,       release run, standard  share of full load,
                standard cells (mW)    cells (mW)             development, release
==============  =====================  =====================  ======================
full            64.25                  65.51
quarter         22.01                  22.50                  34.3%, 34.3% (limit
                                                              40%)
idle            4.69                   4.91                   7.3%, 7.5% (limit 15%)
==============  =====================  =====================  ======================

The RAMs drew an estimated 61.89, 61.88 and 61.87 mW. Activity reached every
leaf pin in each window, 1,021,771 in the development run. Sign-off's power
check gave 134.4 mW for the same workload with the tiles and RAMs
(``top-signoff-1``), against 126.1 mW in the development run.

On the development run, the top is what separates the unit's ratios from the
tiles'. The eight tiles alone would give 3.7% idle and 28.2% at quarter
coverage. The top's cells drew 6.48, 5.75 and 2.53 mW and the tiles 57.80,
16.27 and 2.16 mW. The top's free clock tree (217 buffers), from the root to
the clock pins of the tiles and the RAMs, drew 1.78 mW in every window. The
drain buffers' block, form and pointer registers are enable flops on the
free clock and drew 0.40 mW idle, and the link input 0.12 mW. The repair and
port buffers (7,575) drew 1.27 mW at full load, and the hold buffers
(4,842), the feeders and the gated branches next to nothing idle. Tile 0
gave 7.028 mW at full load and 0.270 mW idle, against 7.026 and 0.270 mW in
the tile's own check. At quarter coverage the tiles range from 1.60 mW (tile
7) to 3.26 mW (tile 1), because only tiles 0 and 1 take raw blocks, so the
tile check's 38.6% lies above the tiles' mean.

A net that the simulator holds unknown toggles at no time. In the quarter
window 62,376 of the 256,366 nets are unknown for part of it (20.4% of net
time), mostly lanes and slot stores of tiles 4 to 7 that hold their power-on
state, against 0.23% at full load and 0.81% idle. A second run in the
simulator's two-state mode (seed 7, outside the make target) started the top
and every tile from random values and left no unknown net. Full load and
idle stayed at 64.25 and 4.69 mW, and quarter coverage rose from 22.01 to
22.45 mW, or 34.9% of full load, so the unknowns hide 0.6 points of the
quarter share.

The development run's top wires are estimated, and ``make power-unit`` then
ran only as far as its missing input. The RAM figures are estimates from the
kit's typical-only views, which charge 1.345 pJ for every edge of each RAM
clock pin whatever the enables. With the RAM clocks on the free register
tree, each RAM draws about 6.05 mW in every window, idle included. The views
declare no supply pin, so the nets that the RAMs drive get no switching
power. The activity comes from a zero-delay simulation, so glitches are left
out. The run table gets no row, since its columns hold layout figures only.
