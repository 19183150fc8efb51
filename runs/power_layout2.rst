Power of layout 2
=================

We ran ``make power`` on layout 2 (RTL 45c2ed9, flow c802005) with the power scripts of commit
491be64, and again with those of commit 126f5df, which wrote the same report byte for byte. Each
window of the testbench (full load, quarter load and idle) was first run on the RTL to find its
bounds, then simulated on the routed netlist, and the activity of that window was read by the timer
with the extracted parasitics of the final layout. The generated tables are in the report "Power
report of layout 2" beside this record, and ``build/balta_sau/power/power_report.rst`` holds the
same file after a run.

Results
-------

================  ==================  =======  ======  ========
Window            Standard cells mW   Ratio    Limit   Result
================  ==================  =======  ======  ========
full load         55.59               -        -       -
quarter load      22.31               40.1%    40%     missed
idle              4.21                7.6%     15%     met
================  ==================  =======  ======  ========

The RAM estimate at full load is 20.0 mW, and the macros' typical Liberty gives 3.09 mW of
leakage for all 24 beside it. The macro enables are low in every cycle without an access in all
three windows.

Lines from the run (``build/balta_sau/power``)::

   workload: netlist simulation 38 s, window 37.724 to 1898.447 ns
   MACRO ENABLES PASS: workload, 24 macros over 2046 cycles
   POWER PASS: idle standard-cell power is 7.6% of full load (limit 15%)
   POWER FAIL: quarter standard-cell power is 40.1% of full load (limit 40%)

Mixed corners in the earlier figures
------------------------------------

The earlier power step read the SS library of the RVT buffers and inverters after the TT libraries,
for the driving cell of the port constraints. The constraints name that cell (``BUFx4_ASAP7_75t_R``)
without a library, so the TT library serves as well. The timer takes a cell's data from the library
read last, so the 37 RVT buffer and inverter cells, 30,935 instances in layout 2, were costed at SS
(0.63 V, 100 C). Their internal and switching power are lower there and their leakage higher, which
moved the three windows by different amounts. The power step now reads TT alone.

================  ===================  ===================
Standard cells    SS buffers (before)  TT alone (after)
================  ===================  ===================
full load         54.18 mW             55.59 mW
quarter load      21.59 mW (39.9%)     22.31 mW (40.1%)
idle              3.82 mW (7.0%)       4.21 mW (7.6%)
================  ===================  ===================

Layout 2 therefore misses the quarter-load limit by 0.1 points, where the earlier figures had it met
with 0.1 points of margin. Nearly all of the change lies in the combinational group (21.69 to 23.08
mW at full load). Read with TT alone, the earlier full-load activity file also gives 55.59 mW, so
the new simulations play no part in the change.

Corner
------

All figures are at the typical corner (TT, 0.7 V, 25 C). The RAMs have typical views only, the IR
budget is set at the typical corner (16.8 mV at 0.7 V), and the specification gives no corner for
its power targets, so the ratios and the RAM share are taken where all three can be compared. The
ratios at SS and FF were not computed. Leakage weighs most in the idle window, so the idle ratio is
the one that a hot corner would move most.

RAM estimate
------------

Each RAM is counted at the specification's full-rate power, 3 mW for a queue RAM and 5 mW for a
reorder RAM, times its access duty in the window. Full rate is one write and one read in every vclk
cycle, so the duty is the sum of the write and read cycles over twice the window's cycles. Leakage
is not added. At full load each of the eight reorder RAMs has 1,024 writes and 1,024 reads in 2,046
cycles, a duty of 50%, which gives 8 x 5 mW x 0.50 = 20.0 mW. No RAM has an enable high in every
cycle of any window.

The 16 queue RAMs have no access in the full-load and quarter-load windows, and this is the design
working as intended. At unit stride each bank receives one entry every other cycle and issues one
every other cycle, so its window always has room and every entry bypasses the queue RAM. We
counted the enables at the macro pins in the RTL over the whole of each run to check the netlist
figures:

=============  ========  ====================  ======================
Testbench run  Cycles    Queue RAM accesses    Reorder RAM accesses
=============  ========  ====================  ======================
workload       2,096     0                     1,024 W, 1,024 R each
quarter        1,590     0                     192 W, 192 R each
single_bank    61,994    32,039 W, 32,039 R    not counted
irregular      4,834     2,954 W, 2,954 R      not counted
=============  ========  ====================  ======================

The 1,024 writes of each reorder RAM at full load match the run's 8,192 store elements over eight
RAMs, which leaves no write for the load returns. They all go straight into the row assembly
registers (the return bypass), so the reorder RAMs run at half rate at full load. The queue RAMs
fill only when a bank falls behind, as in the single-bank and irregular runs.

The IR check counts all 24 RAMs at full rate (88 mW), more than four times this estimate, so it
stays a bound on the RAMs whatever their duty.

Checks seen to fail
-------------------

Besides the quarter-load ratio above, each check of the power step was run once on a bad input:

- The report with one window marked incomplete, and with activity on 1,000 of 462,345 pins::

     POWER FAIL: idle: incomplete
     POWER FAIL: idle: only 1000 of 462345 pins have activity

- The enable check of the idle window given the quarter-load activity::

     MACRO ENABLES FAIL: 16 faults in the idle window

- The window cut given an end past the recorded activity::

     vcd_window: build/balta_sau/power/idle.vcd ends before 99999.0 ns

Not checked
-----------

- The macros' Liberty charges a fixed energy on every clock edge whatever the enables, 124.1 mW at
  full load. We report it only for comparison, since the RAM figures are estimates.
- The ratios at SS and FF.
- Power from the sign-off run on layout 2, which has not been made.
