Testbench at three and five lanes
=================================

The tile's lane count is the parameter ``LANES`` of ``zru_tile``. The
signed-off RTL keeps 4, and the top takes the tile's default. To run the
bench at another lane count, ``make bench-lanes`` copies the RTL's tile into
``build/bench/lanes3`` and ``build/bench/lanes5`` with only its default
changed, and runs every entry of the bench's run list in ``design.json`` on
each copy in the simulator, with ``+lanes=N`` and ``+period_ns=0.888`` last.
The list is read at every run, so entries added later run too. The RTL
itself is never changed.

A run passes when the simulator exits 0 and the bench's last line is
``BENCH PASS``. The workload run's throughput figure is taken against
``8*N`` samples a cycle, and must lie between 95% of that peak and the
ceiling of the specification's step schedule (Throughput and step schedule).
A figure above the ceiling means that ``+lanes`` does not match the built
tile. The target prints each verdict as it comes and the figure of each lane
count, writes them all to ``build/bench/lanes.txt``, and fails if any run or
figure fails, or if a lane count leaves no results.

.. code-block:: sh

   make bench-lanes        # 3 and 5 lanes
   make bench-lanes-3      # one lane count, 3 to 5
   make bench-sim          # the same list on the RTL as it stands

Two runs go side by side (``BENCH_JOBS``), each on one thread. Each log is
kept beside the copy, under the run's name (``random-seed1.log`` for
``+test=random +seed=1``).

Results
-------

The first run (``lanes-1``) had the ten runs of the list at that time. The
rounding run failed at both lane counts on a bound of the bench, described
below. The bench then took that bound against the lane count's ceiling, and
the second run (``lanes-2``) had the twelve runs of the list, with
``+test=share`` and ``+test=carries``.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - ``lanes-1``
     - ``lanes-2``
     - throughput (workload)
     - ceiling
     - wall time (``lanes-2``)
   * - 4, ``make bench-sim``
     - 10 of 10
     - not repeated
     - 100.00%
     - 100%
     - 4.8 s (``lanes-1``)
   * - 3
     - 9 of 10
     - 12 of 12
     - 95.42%
     - 97.0%
     - 5.9 s
   * - 5
     - 9 of 10
     - 12 of 12
     - 97.66%
     - 98.5%
     - 5.8 s

``make bench-lanes`` took 12 to 13 s in all. A run takes 0.4 to 1.6 s with
its compile, so the four-state simulator serves for the whole list.

.. list-table::
   :header-rows: 1

   * - run (``lanes-2``)
     - 3 lanes
     - simulated (ns)
     - 5 lanes
     - simulated (ns)
   * - ``workload``
     - pass
     - 5,437
     - pass
     - 3,459
   * - ``quarter``
     - pass
     - 3,305
     - pass
     - 1,946
   * - ``idle``
     - pass
     - 2,903
     - pass
     - 2,430
   * - ``core_reset``
     - pass
     - 2,976
     - pass
     - 2,144
   * - ``ring_reset``
     - pass
     - 2,747
     - pass
     - 1,793
   * - ``backpressure``
     - pass
     - 4,634
     - pass
     - 3,823
   * - ``share``
     - pass
     - 1,732
     - pass
     - 1,588
   * - ``hazards``
     - pass
     - 1,693
     - pass
     - 1,188
   * - ``carries``
     - pass
     - 9,193
     - pass
     - 5,996
   * - ``random-seed1``
     - pass
     - 4,798
     - pass
     - 2,994
   * - ``random-seed2``
     - pass
     - 4,872
     - pass
     - 2,967
   * - ``rounding``
     - pass (failed in ``lanes-1``)
     - 7,908
     - pass (failed in ``lanes-1``)
     - 4,540

Rounding run
------------

In ``lanes-1`` the rounding run failed at both lane counts on its tie-rate
check, which then required tie records to step at 99.0% of peak or more::

  bench lanes 3: rounding FAIL: [6359.856 ns] rounding: tie records stepped at 96.97% of peak, below 99.0%, so a tile waited without a fifth plane
  bench lanes 5: rounding FAIL: [3528.024 ns] rounding: tie records stepped at 98.46% of peak, below 99.0%, so a tile waited without a fifth plane

The check ends the first tie window, under less or equal with a clear value
of ``ffff``, at clock cycle 7,162 (3 lanes) and 3,973 (5 lanes). The window
holds 384 records, 48 a tile, in 1,056 cycles at 3 lanes and 624 at 5. That
is 22 and 13 cycles a record, exactly the steps of a compressed block, so
every tile issued a step in every cycle and none waited. The figures are the
schedule's ceilings, 64/66 and 64/65 of peak. The bound of 99.0% of peak
was written for four lanes, whose ceiling is 100%, so the RTL was not at
fault and the run's message that a tile waited was wrong at these lane
counts. A diagnostic run with ``+max_errors=10`` went on past the first
fault. The second window (greater or equal, clear value ``0000``) gave the
same figures, these two faults were the only ones, and all 256 blocks of the
run matched the model.

The bench now requires 99% of the compressed schedule's ceiling,
``64/(LANES*ceil(64/LANES))``, which is 100% of peak at four lanes, so the
signed-off runs are held to the same figure as before. In ``lanes-2`` the
run passes at both lane counts.

Workload throughput
-------------------

Both lane counts clear 95% of peak. At 4 lanes the workload window takes 2,688
cycles for 1,344 records, 16 a record in each of the eight tiles. At 3 lanes
it takes 3,756 cycles, 60 a tile over 22 a record, and at 5 lanes 2,202, 18 a
tile over 13 a record. Both excesses equal what six records a tile on the
word schedule would add (10 more steps each at 3 lanes, 3 at 5), which fits
the workload's raw blocks. A count of such records in the window was not
taken.

Sequencer coverage
------------------

The sequencer's arm for the second step of a RAM word was checked with
Verilator's line coverage. The bench was built with ``--binary --timing
--coverage-line`` from the same files as each copy, every entry was run, and
``verilator_coverage --annotate`` summed the counts. Verilator gave the same
verdicts as the simulator in ``lanes-1``: nine passes and the rounding fault
at each count.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - second-step arm
     - runs that reach it
   * - 3
     - 6,992 hits
     - all nine that passed in ``lanes-1``
   * - 5
     - never reached
     - none

At 5 lanes the word schedule takes four samples a step. A raw or fifth-plane
record starts at sample 0 and advances by 4, so every step starts on a RAM
word, as at 4 lanes. Of the accepted lane counts, only 3 reaches the arm.

Failing inputs
--------------

The target was seen to fail on bad inputs, each time with a non-zero exit:

.. list-table::
   :header-rows: 1

   * - input
     - outcome
   * - copy for 3 lanes edited to 5, copy for 5 edited to 3
     - at 3, all ten runs passed but the figure of 162.76% was above the
       ceiling, and the lane count failed. At 5, the workload run failed at
       57.25% of peak, and the rounding run at 58.18%
   * - ``SIM=`` a missing program
     - every run failed as not started, with no throughput figure
   * - a copy of ``design.json`` with the entry ``+test=random seed=3``, or
       with an empty list, given to ``scripts/bench_lanes.py``
     - refused before any run

Not run
-------

The copies ran only as RTL, and no netlist was built at 3 or 5 lanes.
``make bench-sim`` was not repeated with the twelve runs.
