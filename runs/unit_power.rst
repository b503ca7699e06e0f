Unit power on the routed top
============================

The tile's power check (``make power-figures``) prices the routed tile alone,
so its ratios of 3.8% idle and 38.6% at quarter coverage leave out the top's
clock tree, feeders, writeback stages, drain buffers and hold buffers. The
new check ``make power-unit`` takes the whole unit. The testbench runs
unchanged on the routed top's netlist with the routed tile's netlist in all
eight tiles, so the top's clock tree, repair and hold buffers switch in the
simulation as they are placed. Every net of the top and of each tile is
dumped over the windows of the tile's check (``+test=workload`` full,
``+test=quarter`` quarter, ``+test=idle`` idle), and the timer reads the
top's parasitics and the tile's in each of the eight instances. Cells are
priced at the typical corner (TT libraries, 0.7 V, 25 C) with the functional
SDC and propagated clocks, as in the tile's check. The ratios are taken on
the standard cells, as the specification's limits are, and again on the
whole unit with its ten RAMs.

You run it with ``make power-unit THREADS=4``. The three bench runs and
their dumps take about eight minutes, and the timer then takes about 26
minutes for the three windows. The log is
``build/checks/power_unit/power.log``, and make fails if the check fails or
if any of its ``FIGURE`` lines is missing or not a number.

Release 1.4: where the power goes
---------------------------------

The whole unit with its RAMs draws 40.5% of its full-load power at quarter
coverage in release 1.3, against a target of 40%. Two checks find where
that power goes and which change can remove enough of it.
``make power-groups`` prices the unit by group, on the netlists, parasitics
and activity of ``make power-unit``. ``make power-counts`` counts the
plane-table accesses and the register loads of the RTL over the same bench
windows. Neither changes what ``make power-unit`` judges.

Power by group
~~~~~~~~~~~~~~

You run ``make power-groups THREADS=4`` after ``make power-unit``, whose
log it reads. It takes about 40 minutes and writes
``build/checks/power_unit/groups.log``. The top's netlist is flat. Its
registers and clock gates keep their RTL path (such as
``u_link_in.g_entry[0].coeff[5]$_DFF_P_``), but its 9,391 synthesized gates
do not (``_12345_``). The groups are formed as follows:

* The top's clock tree holds every clock gate and every cell that drives a
  net on the way back from a clock pin of a flop, clock gate, RAM or tile.
  These are 878 cells, as many as the unit check's three clock classes.
* Hold, repair, port and scan-enable buffers are told apart by the names
  that the layout gives them, as in ``scripts/cell_classes.tcl``.
* A named register or gate belongs to the unit of its path. The writeback
  stages include their drain buffers, and the credit pipes, the reset
  synchronizers and the RAM wrappers' tie cells are ``other``.
* A synthesized gate takes the unit that most of the named cells it feeds
  belong to, through further gates and buffers. A gate that feeds only
  tiles, RAMs and ports, such as the inverter after a flop's inverted
  output, takes the unit that most of its drivers belong to.
* The plane RAMs' internal power is split between reads and writes in
  proportion to the edges of ``rclk`` and ``ren_in`` against those of
  ``wclk`` and ``wen_in``, at the views' 1.345 and 0.013 pJ an edge, as the
  unit check prices them. Their leakage is a group of its own.

The run fails if an activity file or a window is missing, if a group has no
cell or a cell has no group, or if the groups' sum differs by more than
0.5% from the report's total or from the unit check's totals of the whole
unit and of the standard cells.

It ran on the baseline of release 1.3 (commit ``cdaacce``, the routed top
and tile with their parasitics and the activity of its own
``make power-unit``, whose figures equal those of release 1.3 to the fourth
decimal). The run took 38 minutes, and the groups add up in every
window::

  ok   idle groups sum to 6.0498 mW, the report's total is 6.0496 mW (0.003%)
  ok   full groups sum to 74.0296 mW, the unit check's total is 74.0298 mW (0.000%)
  ok   full groups sum to 65.5330 mW, the unit check's standard cells is 65.5333 mW (0.000%)
  ok   quarter groups sum to 29.9749 mW, the unit check's total is 29.9732 mW (0.006%)
  ok   quarter groups sum to 22.4818 mW, the unit check's standard cells is 22.4800 mW (0.008%)
  ok   idle groups sum to 6.0498 mW, the unit check's total is 6.0496 mW (0.003%)
  ok   idle groups sum to 4.7608 mW, the unit check's standard cells is 4.7606 mW (0.004%)
  power groups: every window adds up

.. list-table::
   :header-rows: 1

   * - group (mW)
     - cells
     - full
     - quarter
     - idle
   * - plane RAM reads
     - 2
     - 3.036
     - 3.034
     - 0
   * - plane RAM writes
     - 2
     - 2.147
     - 2.147
     - 0
   * - plane RAM leakage
     - 2
     - 0.258
     - 0.258
     - 0.258
   * - raw RAMs
     - 8
     - 3.057
     - 2.054
     - 1.031
   * - top clock tree
     - 878
     - 2.155
     - 2.143
     - 1.569
   * - link input, registers and logic
     - 855 + 774
     - 0.507
     - 0.512
     - 0.128
   * - feeders
     - 775 + 1,269
     - 0.600
     - 0.611
     - 0.018
   * - writeback stages and drain buffers
     - 6,260 + 5,927
     - 1.698
     - 1.320
     - 0.530
   * - output stage
     - 527 + 1,120
     - 0.284
     - 0.185
     - 0.006
   * - ring node
     - 122 + 263
     - 0.083
     - 0.083
     - 0.083
   * - other
     - 24 + 220
     - 0.045
     - 0.045
     - 0.032
   * - hold buffers
     - 835
     - 0.027
     - 0.026
     - 0.000
   * - repair buffers
     - 6,472
     - 1.271
     - 0.968
     - 0.055
   * - port buffers
     - 818
     - 0.078
     - 0.040
     - 0.004
   * - scan-enable buffers
     - 14
     - 0.001
     - 0.001
     - 0.001
   * - tiles (8)
     - 209,880
     - 58.785
     - 16.549
     - 2.335
   * - whole unit
     - 237,043
     - 74.030
     - 29.975
     - 6.050

The quarter window's lines for the largest groups::

  power groups: quarter  group                      cells   internal  switching    leakage total (mW)
  power groups: quarter  plane RAM reads                2     3.0343     0.0000     0.0000     3.0343
  power groups: quarter  plane RAM writes               2     2.1467     0.0000     0.0000     2.1467
  power groups: quarter  top clock tree               878     0.9672     1.1726     0.0034     2.1431
  power groups: quarter  writeback registers         6260     1.0466     0.0679     0.0285     1.1430
  power groups: quarter  tiles (8)                 209880    10.6472     5.4756     0.4261    16.5489

The plane RAMs draw 5.44 mW in both windows, 3.04 mW of it in reads and
2.15 mW in writes. With the top's clock tree (2.14 mW at quarter coverage),
the link input, the feeders, the ring node and ``other``, some 8.8 mW do
not fall with coverage. In every unit of the top the registers draw most
of the power and the synthesized gates the rest. At idle the registers of
the writeback stages and drain buffers still draw 0.49 mW and those of the
link input 0.13 mW, which is the clock of their flops on the free clock.

Counts
~~~~~~

You run ``make power-counts``. It needs no layout and takes under a
minute. For each of ``+test=workload``, ``+test=quarter`` and
``+test=idle`` a first bench run on the RTL prints the window, and a second
run with ``scripts/power_counts.sv`` counts over it, with counters bound
into the link input and into every unit of the top. The summary is
``build/checks/power_counts/counts.log`` and every register group is in
``groups.log`` beside it. The run fails if a bench run does not pass, a
window is missing or moved between the two runs, or a count is missing.

A read repeats a recent one if its plane ID was among the last N distinct
IDs read and no setup wrote that entry since. N = 1 is the read that a held
plane-table read would skip.

.. list-table::
   :header-rows: 1

   * - plane table
     - full
     - quarter
   * - records
     - 1,344
     - 672
   * - reads (``plane_ren`` cycles)
     - 1,344
     - 672
   * - forwarded records (``read_forward``)
     - 0
     - 0
   * - reads whose ID equals the last read's
     - 0
     - 0
   * - reads within the last 2, 4, 8 or 16 IDs
     - 0
     - 0
   * - reads within the last 32 IDs
     - 196 (14.6%)
     - 98 (14.6%)
   * - reads within the last 64 IDs
     - 392 (29.2%)
     - 196 (29.2%)
   * - writes (``plane_wen`` cycles)
     - 952
     - 476
   * - writes of the coefficients that the entry holds
     - 0
     - 0

From the quarter window's summary::

  counts: quarter  reads                            672  100.0%
  counts: quarter  reads_same_as_last                 0    0.0%
  counts: quarter  reads_in_last_16                   0    0.0%
  counts: quarter  reads_in_last_32                  98   14.6%
  counts: quarter  unit            flops  gated     edges no change  share free edges no change
  counts: quarter  drain_buffers    4384   4096    454720    388177  85.4%     387072    358673
  counts: quarter  top              8565   8011   1593024    598896  37.6%     645126    569392

The reads and writes agree with the RAM clocks in the unit check, where
``rclk`` takes 2,687 edges and ``wclk`` 1,904 in the full window. The
workload gives each block its own planes and sends the records of a screen
tile in six rounds over its 16 blocks, so a plane ID comes back only after
the records of the other blocks. Its first reuse is some 48 records later,
which is where the last 32 and 64 IDs begin to hit.

A register group is the flops that share a clock and a load condition. A
group behind a clock gate takes an edge in each cycle with the gate's enable
or test enable, and a group on the free clock in every cycle of its clock
(the ring node's ring-side flops on ``ring_clk``). An edge brings no change
when the whole group holds the value that it had. Edges are counted once a
flop.

.. list-table::
   :header-rows: 1

   * - unit
     - flops
     - on the free clock
     - full, edges
     - full, no change on the free clock
     - quarter, edges
     - quarter, no change on the free clock
   * - link input
     - 855
     - 76
     - 592,592
     - 145,780 of 204,288
     - 296,296
     - 72,890 of 102,144
   * - feeders 0 to 3
     - 775
     - 11
     - 671,328
     - 16,128 of 29,568
     - 335,664
     - 8,064 of 14,784
   * - writeback stages 0 to 3
     - 1,878
     - 30
     - 636,624
     - 71,478 of 80,640
     - 315,672
     - 35,763 of 40,320
   * - drain buffers (8)
     - 4,384
     - 288
     - 915,712
     - 715,187 of 774,144
     - 454,720
     - 358,673 of 387,072
   * - output stage
     - 527
     - 3
     - 191,464
     - 7,896 of 8,064
     - 93,898
     - 3,948 of 4,032
   * - ring node
     - 122
     - 122
     - 133,456
     - 133,456 of 133,456
     - 66,728
     - 66,728 of 66,728
   * - other
     - 24
     - 24
     - 60,092
     - 46,652 of 60,092
     - 30,046
     - 23,326 of 30,046

The RTL holds 8,565 flops. The routed top has 8,563, because synthesis
drops the constant turn counter of writeback stage 0 (2 flops). The flops
behind the existing gates change at every edge they take at full load, and
at 97% of them at quarter coverage, since those gates open only on a load. The flops on the free clock hold their
value in 88% of their edges at full load and in the same share at quarter
coverage, and the drain buffers' slot, position, credit and parity
registers in 92% to 93%.

Which change the counts support
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With Q = 29.973 mW at quarter coverage and F = 74.030 mW at full load
(whole unit, unit check of the baseline), the target (Q - x_q) / (F - x_f)
<= 40% needs x_q >= Q - 0.4 F = 0.361 mW at quarter coverage alone, or
x >= (Q - 0.4 F) / 0.6 = 0.602 mW if the same x leaves both windows.

* A held plane-table read, which skips a read whose ID equals the last
  read's, would skip none of the 1,344 reads at full load and none of the
  672 at quarter coverage, so it removes nothing on this workload. A cache
  of up to 16 IDs removes nothing either. Skipping a setup's write of
  unchanged coefficients would also remove nothing, since there is none.
* Clock gates on the top's registers that load only on a transfer can
  remove at most the clock of the free flops in the edges where they hold
  their value. The idle window prices that clock, since there every
  register holds and the gated flops take no edge. The bound is the idle
  register power of each unit times its share of free edges with no
  change. At quarter coverage it is 0.456 mW for the writeback stages and
  drain buffers (0.494 mW x 92.3%), 0.091 mW for the link input (0.128 x
  71.4%), 0.009 mW for the feeders and 0.004 mW for the output stage,
  0.560 mW in all. At full load it is 0.559 mW. The ring node and
  ``other`` (synchronizers, credit pipes and the ring side) are left out.
  The share would then be (29.973 - 0.560) / (74.030 - 0.559) = 40.03%.

The counts therefore support the clock gates on the top's free registers
and not the held plane-table read. The gates alone reach 40.0% at best and
do not meet the target. The bound leaves out the new gates' own clock power
and the load that the free clock tree no longer drives once those flops
hang behind gates, which the layout has to show. The drain buffers carry
0.42 mW of the 0.56 mW, in 36 free flops of each of the eight buffers.

The change and its figures
~~~~~~~~~~~~~~~~~~~~~~~~~~

Three attempts were made, in this order:

#. The held plane-table read was dropped on its count before any RTL was
   written: it would skip none of the 2,016 reads of the two windows.
#. Clock gates on the registers that the counts showed idle: the drain
   buffers' beat tags (one gate a slot) and write pointers, the link
   input's screen-tile state and read-cycle ID, and the ring node's
   captured settings, 253 flops behind 27 new gates (``top-route-24``).
#. A further gate in each drain buffer on its last 11 free flops, the slot
   flags, slot pointers, drain credits and block parity, 88 flops behind 8
   gates (``top-route-26``). With it no drain buffer register is left on the
   free clock.

Each ran ``make power-unit`` on its routed top, with the routed tile of
release 1.3 in every tile (whole unit with its RAMs, TT, mW):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (``top-route-22``)
     - first gates (``top-route-24``)
     - all gates (``top-route-26``)
   * - standard cells, full load
     - 65.53
     - 65.16
     - 65.00
   * - standard cells, quarter coverage
     - 22.48 (34.3%)
     - 22.13 (34.0%)
     - 21.99 (33.8%)
   * - standard cells, idle
     - 4.76 (7.3%)
     - 4.54 (7.0%)
     - 4.31 (6.6%)
   * - whole unit, full load
     - 74.03
     - 73.65
     - 73.50
   * - whole unit, quarter coverage
     - 29.97 (40.5%)
     - 29.62 (40.2%)
     - 29.48 (40.1%)
   * - whole unit, idle
     - 6.05 (8.2%)
     - 5.83 (7.9%)
     - 5.60 (7.6%)

The gates remove 0.53 mW at full load, 0.49 mW at quarter coverage and
0.45 mW idle, close to the counts' bound of 0.56 mW and in every window
alike, as a clock saving must be. The whole unit's quarter share falls from
40.5% to 40.1%, 0.08 mW at quarter coverage short of the target of 40%,
which stays open (``zru_unit_power_quarter``). The standard cells give back
no full-load power: 65.00 mW against 65.53 mW.

The release run of 1.4 (``top-route-27``, the same logic as
``top-route-26`` under other register names, placed differently, with
2,700 more setup buffers; record Top area recovery) gave 65.23 mW of
standard cells at full load, 22.19 mW (34.0%) at quarter coverage and
4.47 mW (6.8%) idle, and the whole unit 73.73 mW, 29.68 mW (40.3%) and
5.76 mW (7.8%). The extra repair buffers cost 0.23 mW at full load and
0.20 mW at quarter coverage against ``top-route-26``, so the release's
share is 40.3%, and 40.1% remains the best that the gates gave.
The release's final layout, ``top-route-32``, differs from ``top-route-27``
only by the rerouted clock root of one drain buffer lane and the routed
repair that followed it, and ``make power-unit`` in the release run gave
the same figures to the hundredth of a milliwatt: 65.23, 22.19 and 4.47 mW
of standard cells, 73.73, 29.69 and 5.76 mW for the whole unit.

``make power-groups`` splits the change by group, before (release 1.3's
baseline) and after (``top-route-26``, all gates). Cells count registers
and logic together:

.. list-table::
   :header-rows: 1

   * - group (mW)
     - cells, before / after
     - full, before
     - full, after
     - quarter, before
     - quarter, after
     - idle, before
     - idle, after
   * - plane RAM reads
     - 2 / 2
     - 3.035
     - 3.035
     - 3.034
     - 3.034
     - 0.000
     - 0.000
   * - plane RAM writes
     - 2 / 2
     - 2.147
     - 2.147
     - 2.147
     - 2.147
     - 0.000
     - 0.000
   * - plane RAM leakage
     - 2 / 2
     - 0.258
     - 0.258
     - 0.258
     - 0.258
     - 0.258
     - 0.258
   * - raw RAMs
     - 8 / 8
     - 3.057
     - 3.057
     - 2.054
     - 2.054
     - 1.031
     - 1.031
   * - top clock tree
     - 878 / 1,284
     - 2.155
     - 2.369
     - 2.143
     - 2.355
     - 1.569
     - 1.689
   * - link input
     - 1,629 / 1,607
     - 0.507
     - 0.423
     - 0.512
     - 0.427
     - 0.128
     - 0.061
   * - feeders
     - 2,044 / 2,044
     - 0.600
     - 0.542
     - 0.611
     - 0.551
     - 0.018
     - 0.018
   * - writeback stages and drain buffers
     - 12,187 / 11,902
     - 1.698
     - 1.235
     - 1.320
     - 0.871
     - 0.530
     - 0.071
   * - output stage
     - 1,647 / 1,619
     - 0.284
     - 0.244
     - 0.185
     - 0.156
     - 0.006
     - 0.005
   * - ring node
     - 385 / 365
     - 0.083
     - 0.043
     - 0.083
     - 0.043
     - 0.083
     - 0.043
   * - other
     - 244 / 241
     - 0.045
     - 0.042
     - 0.045
     - 0.042
     - 0.032
     - 0.031
   * - hold buffers
     - 835 / 446
     - 0.026
     - 0.012
     - 0.026
     - 0.014
     - 0.000
     - 0.000
   * - repair buffers
     - 6,472 / 6,725
     - 1.271
     - 1.216
     - 0.968
     - 0.940
     - 0.055
     - 0.055
   * - port buffers
     - 818 / 792
     - 0.078
     - 0.082
     - 0.040
     - 0.039
     - 0.004
     - 0.002
   * - scan-enable buffers
     - 14 / 14
     - 0.001
     - 0.001
     - 0.001
     - 0.001
     - 0.001
     - 0.001
   * - tiles (8)
     - 209,880 / 209,880
     - 58.785
     - 58.791
     - 16.549
     - 16.550
     - 2.335
     - 2.335
   * - whole unit
     - 
     - 74.030
     - 73.497
     - 29.975
     - 29.483
     - 6.050
     - 5.599

The gated registers save 0.43 mW in the writeback stages and drain
buffers at full load, 0.09 mW in the link input and 0.04 mW in the ring
node, and a little in the output stage and the repair buffers. The top's
clock tree takes 0.21 mW of that back: the tree builder gave each new gated
net a tree of its own, so the tree grew from 878 to 1,284 cells, and the 35
new gates add their clock pins to the free tree, which rose from 1.57 to
1.69 mW idle. Driving the small gated nets straight from their gates would
return most of that, within the clock slew limit, and is the first
candidate for a later release.

What limits the share is power that does not follow coverage: the plane
RAMs' 5.18 mW, which every record's read and every setup's write draw, the
free clock tree's 1.57 mW to the tiles, the RAM gates and the clock gates,
and the tiles' own clocks. Candidates left for a later release are smaller
RAM clock gates (the 20 ``ICGx8DC`` cells, about 0.07 mW by their views'
pin capacitance and clock energy) and a gate on the ring node's free
registers (about 0.02 mW). Neither was built or run.

Check on a bad input
~~~~~~~~~~~~~~~~~~~~

A copy of ``scripts/power_groups.tcl`` with the link input's pattern
changed to ``^u_link_input\.`` stopped before it read the parasitics, and
the run exited with an error::

  power groups: link_input_registers         0 cells
  power groups: 855 cells fit no group, such as u_link_in.coeff_on_ram[0]$_SDFF_PP0_
  Error: power_groups_bad.tcl, 247 power groups: no cells in link_input_registers, link_input_logic and 855 cells without a group

A missing activity file and a list of windows without ``quarter`` failed
as well (``power groups: ... quarter.activity is missing``, ``no quarter
window in POWER_ACTIVITY``). The counts failed on a bench run without a
window (``+test=backpressure``: ``power counts: no  window``), on a missing
log (``counts: no log for the quarter window``) and on a log with a count
taken out (``has no plane-table count writes``).

What was not run
~~~~~~~~~~~~~~~~

* The synthesized gates' unit is inferred from their connections and is
  not in the netlist. Only the registers and clock gates are named.
* The bound for the clock gates comes from the counts and the idle window
  of release 1.3. The layouts with the gates give the figures above.
* The counts come from the RTL, the power from the routed netlists. Their
  reads, writes and windows agree, but the RTL has the two flops that
  synthesis drops.
* ``make power-groups`` copies the unit check's reading of the libraries,
  netlists, constraints, parasitics and activity instead of sourcing a
  common file, because that check was left unchanged.

Release 1.2
-----------

Release 1.2 places a clock gate on the read clock and on the write clock of
every RAM (``u_read_gate`` and ``u_write_gate`` in ``zru_raw_ram`` and
``zru_plane_ram``), each enabled by the RAM's own ``ren_in`` or ``wen_in``.
A RAM clock pin then toggles only in the cycles in which its RAM reads or
writes.

How the RAM figure is taken
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The kit's RAM views charge 1.345 pJ on every rising and every falling edge
of ``rclk`` and ``wclk``, with no condition on the enables, and 0.013 pJ an
edge on every other input pin. A RAM's power is therefore set by the edges of
its own clock pins, and these must reach the timer from the simulation.

The timer does not always take the annotation of a clock net. A pin inside
a clock network gets the clock's rate, two edges a cycle, unless the
activity that the timer propagates from the annotated nets reaches it, and
that happens only behind a clock gate. There a change of the gate's enable
wakes its output, and the annotation of the gated net then stands. On a free
clock the annotation is ignored. The check therefore holds every RAM to its own
pins in each window:

* each ``rclk`` and ``wclk`` pin must carry in the timer the edges per
  cycle that the simulation gave its net, within 0.01 plus 1%, and the
  origin of that activity is printed (``user`` for an annotation, ``clock``
  for the clock's rate);
* the RAM's internal power must equal the edges of its clock pins times
  1.345 pJ, plus those of ``ren_in`` and ``wen_in`` times 0.013 pJ, within
  0.5%.

The timer finds no energy on the bits of the address, data and mask buses,
because the views give it on the bus and not on the bit. The check estimates
that part at 0.013 pJ an edge from the same activity and prints it apart
(``power_unit_WINDOW_rams_bus_pins_mw``). It is left out of the RAM figure.

The limits and targets that the check judges are these:

.. list-table::
   :header-rows: 1

   * - figure
     - bound
     - when missed
   * - standard cells, quarter coverage
     - 40% of full load
     - fails
   * - standard cells, idle
     - 15% of full load
     - fails
   * - RAMs, idle
     - leakage plus 2% (1.289 mW for ten)
     - fails
   * - whole unit, idle
     - 15% of full load
     - fails
   * - whole unit, quarter coverage
     - 40% of full load
     - printed as ``open``

The 2% above the RAMs' leakage is about five read or write cycles of one RAM
in the 600 cycles of the idle window. The whole unit's quarter share is a
target and not a limit. The specification's limit is on the standard cells,
and a record reads the plane table whatever its coverage, unless its plane
is forwarded from a setup, so the plane RAMs draw as much at quarter
coverage as at full load.

Run on the routed top
~~~~~~~~~~~~~~~~~~~~~

``make power-unit`` ran on the routed top of ``top-route-20`` (its cell
classes equal that run's, with 31,058 cells and 2,901 hold buffers) with its
extracted parasitics, and the tile of release 1.1, which did not change.
The run took a copy of the top's netlist and parasitics, so that a new
layout could not change them halfway. The bench passed in every window and
activity reached all 1,026,326 leaf pins. The release run of 1.2 (record
Releases), whose top is the same layout, gave the same figures to the
fourth decimal. The idle window starts one cycle later than in release 1.1 (635.808
to 1,168.608 ns against 634.920 to 1,167.720 ns). Each of the 20 RAM clock
pins took its simulated activity::

  power: full     RAM                          rclk     wclk    clocks   enables     timer buses (mW)
  power: full     u_plane_ram_0.u_macro      0.9996   0.7083    2.5869    0.0042    2.5911    0.1164
  power: full     u_raw_ram_0.u_macro        0.0714   0.0770    0.2248    0.0002    0.2250    0.0272
  power: full activity of the RAM clock pins by origin: user 20
  power: idle     u_plane_ram_0.u_macro      0.0000   0.0000    0.0000    0.0000    0.0000    0.0000
  power: idle activity of the RAM clock pins by origin: user 20
  FIGURE power_unit_quarter_pct 34.3
  ok   standard-cell quarter power is 34.3% of full load, limit 40%
  FIGURE power_unit_idle_pct 7.4
  ok   standard-cell idle power is 7.4% of full load, limit 15%
  FIGURE power_unit_idle_rams_above_leakage_mw 0.0000
  ok   idle RAM power is 1.2890 mW, its leakage 1.2890 mW
  FIGURE power_unit_quarter_unit_pct 40.5
  FIGURE power_unit_idle_unit_pct 8.3
  ok   unit idle power with the RAMs is 8.3% of full load, limit 15%
  open unit quarter power with the RAMs is 40.5% of full load, target 40%
  power: every limit met
  power: 47 figures read from build/checks/power_unit/power.log

For ``u_plane_ram_0`` at full load, the window of 2,386.944 ns (2,688
cycles) holds 2,687 edges on ``rclk`` and 1,904 on ``wclk``. These give
4,591 x 1.345 pJ / 2,386.944 ns = 2.587 mW, and the timer reports 2.591 mW,
of which 0.004 mW comes from ``ren_in`` and ``wen_in``.

.. list-table::
   :header-rows: 1

   * - window
     - standard cells 1.1 (mW)
     - standard cells 1.2
     - RAMs 1.1
     - RAMs 1.2
     - whole unit 1.1
     - whole unit 1.2
   * - full
     - 65.51
     - 65.58
     - 61.89
     - 8.50
     - 127.39
     - 74.07
   * - quarter
     - 22.50
     - 22.50
     - 61.88
     - 7.49
     - 84.38
     - 29.99
   * - idle
     - 4.91
     - 4.84
     - 61.87
     - 1.29
     - 66.78
     - 6.13

.. list-table::
   :header-rows: 1

   * - share of full load
     - release 1.1
     - release 1.2
     - bound
   * - standard cells, quarter
     - 34.3%
     - 34.3%
     - 40%
   * - standard cells, idle
     - 7.5%
     - 7.4%
     - 15%
   * - whole unit, quarter
     - 66.2%
     - 40.5%
     - 40% (target)
   * - whole unit, idle
     - 52.4%
     - 8.3%
     - 15%

The RAMs of release 1.2 split as follows (internal, switching and leakage in
mW). The views declare no supply pin, so the nets that the RAMs drive get no
switching power.

.. list-table::
   :header-rows: 1

   * - window
     - internal
     - switching
     - leakage
     - total
     - bus pins, left out
   * - full
     - 7.21
     - 0
     - 1.29
     - 8.50
     - 0.39
   * - quarter
     - 6.20
     - 0
     - 1.29
     - 7.49
     - 0.26
   * - idle
     - 0
     - 0
     - 1.29
     - 1.29
     - 0

Every limit is met. At idle the RAMs draw their leakage alone, and the whole
unit draws 8.3% of its full-load power. The standard cells moved by less
than 0.1 mW in every window. The free clock tree lost 0.11 mW, since it now
drives the gates' clock pins instead of the RAMs', and the clock gates gained
0.08 mW at full load.

Quarter coverage of the whole unit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The whole unit's quarter share misses its target of 40% by 0.5 points and
stays open. The quarter workload sends records at the full rate, 672 in
1,344 cycles, or 0.5 a cycle, as the full window does, and only their
coverage shrinks. A record whose plane is not forwarded reads both plane
RAMs, and here that is nearly every record, since each plane RAM's ``rclk``
takes 0.9993 edges a cycle at quarter coverage and 0.9996 at full load. A record's read costs 2 RAMs x 2 edges x 1.345 pJ = 5.38 pJ, and
at 0.5 records a cycle of 0.888 ns that is 3.03 mW. The setups write both
plane RAMs at 0.354 a cycle in both windows (``wclk`` at 0.7083 edges a
cycle), another 2 x 0.7083 x 1.345 pJ / 0.888 ns = 2.15 mW. The plane RAMs
thus draw 5.18 mW at quarter coverage as at full load, against 1.02 mW
(quarter) and 2.03 mW (full) for the eight raw RAMs.

The quarter share is (22.50 + 7.49) / 74.07 = 40.5%. Without the plane
RAMs' clocks it would be (29.99 - 5.18) / (74.07 - 5.18) = 36.0%. The
target would be met with the plane RAMs at 4.82 mW or less at quarter
coverage, 0.36 mW below their figure.

Check on a bad input
~~~~~~~~~~~~~~~~~~~~

The check was first run on release 1.1's routed top and tile, with the
activity of that release's own run, where the RAM clocks hang on the free
tree. It failed as it must (make exits with an error)::

  power: idle activity of the RAM clock pins by origin: clock 20
  FIGURE power_unit_idle_rams_above_leakage_mw 60.5856
  FAIL idle RAM power is 61.8746 mW, above its leakage of 1.2890 mW by more than 2%
  FAIL unit idle power with the RAMs is 52.4% of full load, limit 15%
  open unit quarter power with the RAMs is 66.2% of full load, target 40%
  power: 2 checks failed

Its figures for the standard cells equal those of the release run below to
the last digit. Every RAM clock pin took the clock's rate of 2.0 edges a
cycle, against 1.998 to 2.000 in the simulation. A log with one ``FIGURE``
line taken out also made make fail::

  power: power_unit_idle_rams_leakage_mw is missing or unreadable in build/checks/power_unit_figtest/power.log

The first version of the RAM check counted 0.013 pJ on every input pin and
failed on six of the ten RAMs of release 1.1 by up to 0.116 mW, which is how
the bus pins that the timer leaves out were found.

What was not run
~~~~~~~~~~~~~~~~

* The RAM figures are estimates from the kit's typical-only views, whose
  energy is flat in slew and load and does not depend on the operation.
* The bus pins' energy (0.39 mW at full load) is estimated beside the
  timer's figure and is not in it.
* Release 1.1's figures in this section come from its own activity files,
  which were not simulated again.
* The activity comes from a zero-delay simulation, so glitches are left
  out, as before.

Release 1.1
-----------

Release run
~~~~~~~~~~~

The release run (record Release 1.0) ran ``make power-unit`` on the routed
top of ``top-signoff-5`` with its extracted parasitics and the tile of
``tile-signoff-4``::

  FIGURE power_unit_full_cells_total_mw 65.5084
  FIGURE power_unit_quarter_cells_total_mw 22.4955
  FIGURE power_unit_idle_cells_total_mw 4.9055
  FIGURE power_unit_quarter_pct 34.3
  FIGURE power_unit_idle_pct 7.5
  power: both ratios met

.. list-table::
   :header-rows: 1

   * - window
     - internal (mW)
     - switching
     - leakage
     - standard cells
     - share of full load
     - RAMs, estimate
   * - full
     - 39.95
     - 25.07
     - 0.48
     - 65.51
     -
     - 61.89
   * - quarter
     - 14.14
     - 7.85
     - 0.51
     - 22.50
     - 34.3%
     - 61.88
   * - idle
     - 2.99
     - 1.36
     - 0.56
     - 4.91
     - 7.5%
     - 61.87

Activity reached every leaf pin in each window. The figures of the
development run below, on the layout before closure, came within 5% of
these.

Development run
~~~~~~~~~~~~~~~

While the top had no extracted parasitics, because extraction refused the
supply shorts at the plane-table RAMs, the check was developed with its
twin ``make power-unit-estimated-top-wires``, which differs only in taking
the top's wires from an estimate on the top's global routes. Its figures
rest on the routed top of ``top-route-4`` (signed off as ``top-signoff-3``)
and the tile of ``tile-signoff-2``, on commit ``44e83f1``.

Figures of the development run
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - window
     - internal (mW)
     - switching
     - leakage
     - standard cells
     - share of full load
     - RAMs, estimate
   * - full
     - 39.31
     - 24.62
     - 0.32
     - 64.25
     -
     - 61.89
   * - quarter
     - 13.87
     - 7.80
     - 0.34
     - 22.01
     - 34.3% (limit 40%)
     - 61.88
   * - idle
     - 2.91
     - 1.41
     - 0.38
     - 4.69
     - 7.3% (limit 15%)
     - 61.87

::

   power: full activity on 256366 nets (0 names match no net), 1021771 of 1021771 leaf pins (100.0%)
   FIGURE power_unit_quarter_pct 34.3
   ok   quarter power is 34.3% of full load, limit 40%
   FIGURE power_unit_idle_pct 7.3
   ok   idle power is 7.3% of full load, limit 15%

Both ratios are met. Activity covers every one of the 1,021,771 leaf pins in
each window. Sign-off's power check gave 134.4 mW for the same workload with
the tiles and RAMs (``top-signoff-1``), against 126.1 mW here.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

The top is what separates the unit's ratios from the tiles'. The eight tiles
alone would give 3.7% idle and 28.2% at quarter coverage.

.. list-table::
   :header-rows: 1

   * - part (mW)
     - full
     - quarter
     - idle
   * - free clock tree (217 buffers)
     - 1.78
     - 1.78
     - 1.78
   * - clock gates (82)
     - 0.05
     - 0.05
     - 0.03
   * - gated clock branches (542 buffers)
     - 0.51
     - 0.50
     - 0.00
   * - hold buffers (4,842)
     - 0.14
     - 0.12
     - 0.00
   * - feeders
     - 0.48
     - 0.49
     - 0.02
   * - writeback stages and output
     - 0.72
     - 0.58
     - 0.04
   * - drain buffers
     - 0.61
     - 0.53
     - 0.40
   * - link input and credits
     - 0.33
     - 0.33
     - 0.12
   * - ring node and reset synchronizers
     - 0.07
     - 0.07
     - 0.07
   * - repair and port buffers (7,575)
     - 1.27
     - 0.96
     - 0.06
   * - logic without a unit name (9,105)
     - 0.52
     - 0.34
     - 0.01
   * - top, all cells
     - 6.48
     - 5.75
     - 2.53
   * - eight tiles
     - 57.80
     - 16.27
     - 2.16

At idle the top's free clock tree, from the root to the clock pins of the
tiles and the RAMs, draws the same 1.78 mW as at full load. The drain
buffers' block, form and pointer registers are enable flops on the free
clock and draw 0.40 mW, and the link input 0.12 mW. The hold buffers, the
feeders and the gated branches are close to nothing, since their inputs and
clocks hold still.

Tile 0 gives 7.028 mW at full load and 0.270 mW idle here, against 7.026 and
0.270 mW in the tile's own check. At quarter coverage the tiles range from
1.60 mW (tile 7) to 3.26 mW (tile 1), because only tiles 0 and 1 take raw
blocks in that workload. The tile's check measures tile 0, so its 38.6% is
above the tiles' mean.

Unknown values
~~~~~~~~~~~~~~

A net that the simulator holds unknown toggles at no time. In the quarter
window 62,376 of the 256,366 nets are unknown for part of it (20.4% of net
time), mostly lanes and slot stores of tiles 4 to 7 that hold their power-on
state, against 0.23% of net time at full load and 0.81% idle. A second run
started the top and every tile from random values instead (the simulator's
two-state mode, seed 7, outside the make target) and left no unknown net.
Full load stayed at 64.25 mW and idle at 4.69 mW, and quarter coverage rose
from 22.01 to 22.45 mW, or 34.9% of full load, so the unknowns hide 0.6
points of the quarter share.

Estimates and what was not run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The top's wires are estimated, not extracted. ``make power-unit`` was run
  only as far as its missing input, and has to be run again when the top's
  parasitics exist.
* The RAM figures are estimates from the kit's typical-only views. These
  charge 1.345 pJ for every edge of each RAM clock pin, whatever the enables,
  and the RAM clocks hang on the free register tree, so each RAM draws about
  6.05 mW in every window, idle included. The views also declare no supply
  pin, so the nets that the RAMs drive get no switching power.
* The activity comes from a zero-delay simulation, so glitches are left out.
* The run table gets no row, since its columns hold layout figures only.
