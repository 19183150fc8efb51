Testbench in two simulators
===========================

The twelve bench runs pass in the simulator and in Verilator, but four FIGURE lines are one vclk
cycle apart and six runs make different numbers of bank requests. The cause is
in the testbench. Its random stimulus is not the same in the two simulators, and the DUT's timing
depends on the addresses it is given. Clocks, resets and the DUT behave alike in both.

Trace
-----

We ran the workload run of commit fe1187c in both simulators from a copy of the testbench that
printed the monitor's view of the ports at each rising vclk edge. Both traces agree on every clock
and reset edge, on ``rf_op_valid`` and ``rf_op_ready``, and on the accept edges of the first four
operations (33 to 36). The values first differ at edge 2, in the operation fields that the drivers
fill with random data while ``rf_op_valid`` is low and in the bank read data of banks without a
response. The DUT ignores both. The first qualified difference is the base of the first operation,
accepted at edge 33:

============  ==============  ==============
Edge 33       Verilator       simulator
============  ==============  ==============
operation 0   load, base 520  load, base 909
operation 1   store, 2483     store, 3436
============  ==============  ==============

The first control output to differ is ``bank_req_valid`` at edge 41::

   Verilator  t=36.815 e=41 op_v=1 op_r=0 sd_v=1 ld_v=0 breq=ff00
   simulator  t=36.815 e=41 op_v=1 op_r=0 sd_v=1 ld_v=0 breq=0000
   Verilator  t=37.724 e=42 op_v=1 op_r=0 sd_v=1 ld_v=0 breq=00ff
   simulator  t=37.724 e=42 op_v=1 op_r=0 sd_v=1 ld_v=0 breq=00ff

The first request comes 8 edges after the accept for base 520 and 9 edges after it for base 909.
The latency run allows both. The last request of the run falls on edge 2089 in both, so Verilator's
span is one cycle longer (16,384 requests over 2,049 cycles, 7.996). In the quarter-load run the
whole window was one edge later in Verilator, for the same reason.

Cause
-----

Two things make the stimulus differ:

- Every draw used ``$urandom`` or ``$urandom_range``. The language fixes the seeding and the thread
  stability of these functions, but not the generator, so each simulator has its own sequence.
  Only the main process was seeded from ``+seed``. The vclk drivers kept the seed that the simulator
  gives each process at start.
- Some calls drew several numbers in their arguments, for example
  ``plan_op(1'b0, addr_t'($urandom_range(4095, 0)), stride_value($urandom_range(40, 0) - 20), ...)``
  in the latency run. The language does not fix the order in which the arguments of one call are
  evaluated. A small test showed that Verilator evaluates them from right to left and the simulator
  from left to right. Both place the operands of a concatenation left to right.

We found the second cause after removing the first. The latency run then still differed at edge
3390, where the first of the last eight operations had base 0x739 in Verilator and 0xcbd in the
simulator.

Neither simulator breaks the standard here. In both cases the standard leaves the behaviour to the
tool, and the testbench depended on it.

Trial fix
---------

We tried a testbench that draws all stimulus from a generator of its own (a SplitMix64 step in the
reference package), on a copy of commit fe1187c. The main sequence, which includes the AHB master,
has one stream, and the vclk drivers have another. Both are seeded from ``+seed``, so the draws do
not depend on the order in which the two processes run. Every draw that shared a call with another
is a statement of its own, in the order in which the arguments are written.

``make bench`` (``SIMULATOR_BENCH_OPTIONS="--threads 2"``) and ``make bench_verilator`` (on two
processors) on that copy both passed all twelve runs. Apart from the simulator's own compile warning,
every line that the testbench printed was the same in the two logs of every run. Before and after:

=================================  =========  =========  ==========================
Figure                             Verilator  simulator  both, trial testbench
=================================  =========  =========  ==========================
``elements_per_cycle``             7.996      8.000      8.000
``workload_from_ns``               36.815     37.724     37.724
``workload_to_ns``                 1898.447   1898.447   1898.447
``quarter_from_ns``                65.903     64.994     64.994
``quarter_to_ns``                  1440.311   1439.402   1440.311
``odd_stride_elements_per_cycle``  8.000      8.000      8.000
``first_request_cycles``           9          9          9
``return_to_data_cycles``          2          2          2
``idle_from_ns``                   57.722     57.722     57.722
``idle_to_ns``                     3693.722   3693.722   3693.722
bank requests, irregular           6,139      6,022      6,136
bank requests, backpressure        4,425      5,335      5,891
bank requests, hreset              6,504      5,501      6,378
bank requests, single_bank         39,599     39,859     40,101
=================================  =========  =========  ==========================

The irregular, backpressure and hreset runs also agreed between the two simulators with ``+seed=7``.
The trial gives every run new addresses and data, so it moves the figures that the project quotes
from Verilator, the power windows and possibly the mutant and coverage results.

Trial on layout 5
-----------------

We then ran the trial testbench on a copy of commit b11ffd3, beside the testbench of that commit,
through sign-off's ``bench``, ``mutants`` and ``coverage`` checks (``--only``, four jobs) and through
``make power``, ``make netlist_sim`` and ``make scan_shift`` on layout 5, built again at four router
threads:

===================================  ======================  ======================
Figure                               testbench of b11ffd3    trial testbench
===================================  ======================  ======================
sign-off ``bench``                   16 of 16                16 of 16
sign-off ``mutants``, all, control   29 of 30, 19 of 20      29 of 30, 19 of 20
coverage, lines and branches         791 of 792, 303 of 309  791 of 792, 303 of 309
full-load standard-cell power        54.36 mW                54.10 mW
quarter-load standard-cell power     20.47 mW                20.61 mW
idle standard-cell power             5.70 mW                 5.70 mW
idle and quarter-load ratios         10.5%, 37.7%            10.5%, 38.1%
macro enables, three windows         pass                    pass
===================================  ======================  ======================

The same two mutants survive with both testbenches. The power breakdown puts nearly all of the
change in the bank slices' request windows, which see other addresses. With the trial stimulus the
quarter-load ratio is 1.9 points under the 40% limit and further from the 37% aim. The BIST pass and
fault runs and the scan shift pass with it.

Testbench with its own generator
--------------------------------

Commit 3d611da brings the generator in. The package holds a SplitMix64 stream class, and the main
sequence (with the AHB master) and the vclk drivers each have a stream seeded from ``+seed``. Every
draw that shared a call with another is now a statement of its own. The two request thresholds of
the vreset run are drawn once before their loop, where they were drawn again at each test.

On that commit we ran ``make bench`` (``SIMULATOR_BENCH_OPTIONS="--threads 2"``) and
``make bench_verilator``, and compared the FIGURE, ERROR and BENCH lines of the twelve logs of each,
22 lines a simulator. The diff is empty::

   $ for d in bench bench_verilator; do grep -H '^\(FIGURE\|ERROR\|BENCH\)' $d/test_*.log \
       | sed "s|^$d/||" > lines_$d.txt; done
   $ wc -l lines_bench.txt lines_bench_verilator.txt
     22 lines_bench.txt
     22 lines_bench_verilator.txt
   $ diff lines_bench.txt lines_bench_verilator.txt && echo empty
   empty

All twelve runs pass in both. The runs also printed the same lines with ``+seed=7`` and
``+seed=123456789``. The FIGURE lines now read:

=================================  ==================  ============
Figure                             Verilator, before   both, now
=================================  ==================  ============
``elements_per_cycle``             7.996               8.000
``workload_from_ns``               36.815              37.724
``workload_to_ns``                 1898.447            1898.447
``quarter_from_ns``                65.903              64.994
``quarter_to_ns``                  1440.311            1440.311
``odd_stride_elements_per_cycle``  8.000               8.000
``first_request_cycles``           9                   9
``return_to_data_cycles``          2                   2
``idle_from_ns``                   57.722              57.722
``idle_to_ns``                     3693.722            3693.722
=================================  ==================  ============

The workload window starts one cycle later than in the sign-off record, which is more than the 2%
that the record allows, so the bench figures of ``runs/signoff.csv`` were renewed with
``signoff run ... --only bench --record`` (commit 7b419bc). Sign-off's ``bench``, ``mutants`` and
``coverage`` (``--only``, four jobs) gave 16 of 16, 29 of 30 and 19 of 20 (survivors 12 and 106 as
before), and 791 of 792 lines and 303 of 309 branches. On layout 5, rebuilt from 3d611da with the
same ``final.def``, the project's checks gave an idle ratio of 10.6% and a quarter-load ratio of
38.1% (limit 40%), and macro enables, BIST on the final netlist and the four-state checks passed.
The quarter-load ratio of this workload is the figure of record from now on.

Open
----

- The quarter-load ratio depends on the random bases drawn from one seed.
- vclk and hclk edges can fall on the same instant (for example at 1785.731 ns), where the standard
  lets the two clock processes run in either order. At that edge the monitor read the hclk edge
  count as 892 in Verilator and 893 in the simulator. No line that the testbench prints depends on it
  in the twelve runs.
- The main sequence and the vclk drivers can still act after the same falling vclk edge (for example
  ``ld_hold_low`` in the vreset run), where the standard lets either run first. Both simulators take
  the same order today, and nothing in the testbench enforces it.
- Sign-off's gate-level check with this testbench is left to the release run.
