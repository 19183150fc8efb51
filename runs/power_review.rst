Power review of the quarter-load window
=======================================

On layout 2 (RTL 45c2ed9, flow of c802005) the quarter-load standard-cell power was 39.9% of full
load against the 40% limit: 21.6 mW in the quarter window against 54.2 mW in the workload window
(``make power``, TT, extracted parasitics). We set 37% as the goal, with idle kept at most 15%.
The quarter window is the testbench's ``quarter`` run: 48 operations of 64 elements at unit stride,
loads and stores alternating, one every 32 cycles.

Breakdown
---------

``make power_breakdown`` (``scripts/power_breakdown.sh``, ``.tcl`` and ``.py``) reads the files
that ``make power`` leaves in ``build/balta_sau/power`` and writes ``breakdown.txt``: standard-cell
power by unit and by group (clock, sequential, combinational, as the power report counts them),
and the largest register groups with the share of cycles in which they are clocked and in which
their data and output change. The netlist keeps hierarchical names on registers, clock gates and
macros only, so each combinational cell counts with the registers it feeds, and each clock buffer
and clock gate with the registers it clocks. The group totals equal the power report's.

Before, layout 2, mW (clock / sequential / combinational, total):

=====================  ============================  ============================  =====
Unit                   Quarter                       Workload                      Idle
=====================  ============================  ============================  =====
drain                  0.89 / 2.12 / 1.52, 4.53      1.71 / 4.48 / 4.68, 10.87     0.06
bank ports (16)        0.75 / 1.01 / 2.53, 4.29      1.28 / 2.47 / 3.44, 7.19      2.50
windows (16)           0.89 / 1.63 / 1.06, 3.58      2.95 / 5.87 / 3.93, 12.75     0.10
store stage            0.42 / 1.05 / 1.76, 3.23      1.47 / 3.71 / 4.08, 9.26      0.05
slices, other (16)     0.54 / 0.75 / 0.52, 1.81      1.20 / 1.87 / 1.51, 4.59      0.52
address generator      0.43 / 1.01 / 0.30, 1.74      0.78 / 1.97 / 0.62, 3.38      0.07
queue RAM wrappers     0.33 / 0.02 / 0.28, 0.63      0.93 / 0.07 / 0.91, 1.90      0.02
ROB RAM wrappers       0.09 / 0.01 / 0.47, 0.57      0.26 / 0.02 / 1.61, 1.89      0.01
return path            0.15 / 0.26 / 0.06, 0.47      0.30 / 0.70 / 0.12, 1.13      0.11
other units            0.18 / 0.22 / 0.15, 0.54      0.19 / 0.26 / 0.05, 0.50      0.36
all standard cells     4.67 / 8.09 / 8.84, 21.60     11.08 / 21.42 / 21.69, 54.19  3.82
=====================  ============================  ============================  =====

Register groups that burned power in the quarter window for work they did not do (share of
cycles clocked, and share with a data change at the output):

==========================================  =====  ========  =======  ========  ===========
Register group                              Flops  Quarter   Clocked  Changed   Workload
==========================================  =====  ========  =======  ========  ===========
window slots                                5,872  1.39 mW   14%      2%        5.07 mW
drain assembly slots                        1,024  0.58 mW   39%      3%        1.28 mW
drain row records                           1,152  0.58 mW   39%      0.3%      1.12 mW
drain output and skid data                  1,024  0.57 mW   39%      0 to 6%   1.30 mW
bank write data (D changing 28% of cycles)  1,024  0.34 mW   6%       3%        0.92 mW
==========================================  =====  ========  =======  ========  ===========

Causes
------

- Window collapse. A slot's gate opened for every slot at and above the picked one, empty slots
  included. With four elements a bank an operation the windows are mostly empty in the quarter
  window, so a pick at slot 0 clocked all eight slots (46 flops each) to move one entry.
- Drain registers on the unit gate only. The 48 row records load one row on ``load_alloc``, the 16
  assembly slots one lane on a return or a read, the output and skid data on a transfer, but all of
  them were clocked whenever the drain's gate was open (39% of the quarter cycles), with the load
  enable as a hold multiplexer.
- Store-data crossbar. Its select follows the schedule counter and turns every cycle, so the
  eight 64-bit outputs toggled with whatever the ROB banks last read, into the 16 write-data
  registers' inputs and their hold buffers, with no store issuing.
- Store staging crossbar. The lane order and rotation change with every beat of loads as well, and
  the crossbar read the buffer's last beat through them into the staging registers' inputs.

Fix
---

In the RTL (commits 560c4ef and e41c87d, see ``rtl_freeze.rst``):

- ``sau_window``: a slot's gate opens for an append into it, or on a collapse only if the slot
  above holds an entry or an append is under way.
- ``sau_drain``: clock gates of their own, behind the unit's gate, for the row records
  (``load_alloc``), each of the 16 assembly slots and lanes (its fill or read fill), the output data
  (load or refill, not in reset) and the skid data (``load_skid``). The enables are the old load
  enables, so the registers load the same values.
- ``sau_bank_array``: the store-data select of a bank pair is held at zero unless a store issues
  on that pair, which is also the write-data register's load enable.
- ``sau_store_stage``: the lane order reads the buffer only while it holds a beat
  (``data_valid``), which a store row allocation requires (run 2 only; a wash, see below).

Run 1 (560c4ef) also isolated the bank response data with its gate's enable. The bank model drives
random data on every bank without a response, and this costs 1.1 to 1.4 mW in every window, in the
hold buffers of the ``bank_rsp_rdata`` paths. The isolation did not move them: the buffers stayed
between the port and the new AND gates, and full-load power rose by about 0.9 mW (the registers'
inputs now also toggle between data and zero). We took it out in e41c87d. These buffers belong to
the input path and are for the owner of the port buffers and hold repair.

Results
-------

``make final ROUTER_THREADS=4`` then ``make power`` in our build, TT with extracted parasitics.
Standard-cell power, mW:

=========================  ================  ================  ================
Figure                     Layout 2          Run 1 (560c4ef)   Run 2 (e41c87d)
=========================  ================  ================  ================
Workload                   54.2              49.2              50.4
Quarter                    21.6              17.7              17.9
Idle                       3.82              3.29              3.72
Quarter ratio              39.9%             35.9%             35.5%
Idle ratio                 7.0%              6.7%              7.4%
Setup, hold (flow, ps)     +5.5, +5.0        +42.3, +5.6       +21.5, +4.9
=========================  ================  ================  ================

We do not keep run 1's figures: its response-data isolation raised the workload window by about
0.9 mW, which flattered the ratio.

After, run 2 (e41c87d), mW (clock / sequential / combinational, total):

=====================  ============================  ============================  =====
Unit                   Quarter                       Workload                      Idle
=====================  ============================  ============================  =====
drain                  0.39 / 0.95 / 1.41, 2.75      1.12 / 3.08 / 4.31, 8.52      0.06
bank ports (16)        0.70 / 0.88 / 1.93, 3.52      1.25 / 2.38 / 3.37, 7.01      2.25
windows (16)           0.55 / 0.84 / 1.05, 2.44      2.16 / 4.10 / 4.07, 10.33     0.13
store stage            0.42 / 1.05 / 1.38, 2.85      1.45 / 3.73 / 4.52, 9.70      0.06
slices, other (16)     0.53 / 0.76 / 0.60, 1.89      1.22 / 1.89 / 1.68, 4.79      0.51
address generator      0.48 / 1.01 / 0.33, 1.82      0.87 / 1.97 / 0.66, 3.50      0.08
queue RAM wrappers     0.34 / 0.02 / 0.27, 0.63      0.94 / 0.07 / 0.89, 1.89      0.03
ROB RAM wrappers       0.10 / 0.01 / 0.45, 0.56      0.27 / 0.02 / 1.55, 1.84      0.02
return path            0.24 / 0.26 / 0.06, 0.56      0.46 / 0.70 / 0.14, 1.30      0.15
other units            0.18 / 0.23 / 0.20, 0.61      0.20 / 0.26 / 0.08, 0.54      0.42
all standard cells     3.93 / 6.02 / 7.94, 17.89     9.96 / 18.20 / 22.25, 50.40   3.72
=====================  ============================  ============================  =====

By fix, each register group with the clock buffers that clock it and the logic that feeds it
(quarter / workload, mW): window slots 3.21 to 2.04 / 11.52 to 9.07; the drain unit 4.53 to 2.75
/ 10.87 to 8.52; bank write data with the store-data crossbar 1.73 to 0.95 / 3.34 to 3.13. The
staging crossbar's isolation is a wash: 0.39 mW less in the quarter window and 0.39 mW more at
full load, where ``data_valid`` falls and rises between stores and the crossbar swings to zero and
back. It moves the ratio by about one point without saving power; without it the ratio would be
about 36.5%.
Units we did not touch (slices, address generator, return path) moved by up to 0.2 mW between
layouts, which is the noise of a new placement and hold repair.

Checks on e41c87d: ``make bench`` passes all 12 runs (``elements_per_cycle`` 7.996,
``odd_stride_elements_per_cycle`` 8.000, ``first_request_cycles`` 9, ``return_to_data_cycles`` 2);
``make xcheck`` passes; sign-off ``design,bench,mutants,coverage`` passes (mutants 26 of 30 and
16 of 20 in control logic, lines 99.9%, branches 98.1%); ``make equiv`` proves the run's final
netlist equivalent to the RTL. Run 1 (560c4ef) passed the same checks.

Left for later
--------------

- The staging crossbar's isolation should take a qualifier that stays steady at full load (the
  operation being a store, say) or go; as it stands it saves no power (see above).

- The response-data hold buffers above (1.1 mW idle, 1.4 mW quarter).
- The staging data registers are loaded for all eight banks on each store row (``stage_entry_data``,
  clocked in 28% of the quarter cycles and changed in 3%) and the store buffer's data are clocked
  with the unit; per-entry gates would save about 0.4 mW in the quarter window but 1.3 mW at full
  load, so they lower the ratio's margin while saving power.
- The 48 port clock gates and the slices' schedule copies (``turn``, ``paired``) run on the free
  clock; together about 0.4 mW in every window.
