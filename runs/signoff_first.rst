First whole sign-off run
========================

We ran the sign-off command whole (``signoff run signoff/balta_sau.toml -j 4``) on the first
layout that ``make final`` built from the RTL of commit ea44be9 (window depth 8), with the
constraints and configuration of commit 48c994c plus the scan-step exception of 4477285. It
took about 75 minutes. The project's own checks ran on the same layout.

Results
-------

========================  =========  ==================================================
Check                     Verdict    Figure or first failure
========================  =========  ==================================================
design, bench, coverage   pass       12 runs on the RTL, coverage at the bars
equiv, rtl                pass       final netlist against synthesis and against RTL
gatesim                   pass       22 of 22 runs on both netlists
placement, macros, grid   pass
lvs, drc                  pass       macros as black boxes from their LEF
power                     pass       264 mW in the workload window, macros included
corners, parasitics       pass
slack (func, bist)        pass       setup +25.3 ps at SS, hold +4.9 ps at FF (vclk)
slack (shift)             fail       hold -37.9 ps at SS, 5 endpoints
electrical                fail       10 pins over 0.32 ns of slew at SS; 94 ports
                                     without a buffer
structure                 fail       34 unread AHB inputs and 5 constant outputs
                                     not listed
crossings                 fail       a shift-mode reset entry that matched nothing
ir                        fail       VDD 8.46% (59.2 mV), VSS 6.23% (43.6 mV)
========================  =========  ==================================================

Report lines::

   FAIL  slack        51 of 54 items passed, 3335 s
         fail hold/shift/SS: -0.037905 ns (at least 0), scan_in[11] to u_bank_array.g_bank[10].u_slice.u_window.g_slot[4].slot[32]$_DFF_P_/SI; 5 of 38842 endpoints miss
   FAIL  ir           0 of 2 items passed, 3389 s
         fail drop/VDD: 8.4593 % (at most 2.4), 59.2 mV at u_bank_array.g_bank[10].u_slice.u_queue_ram.u_macro (82.312, 62.832)
         fail drop/VSS: 6.2304 % (at most 2.4), 43.6 mV at u_bank_array.g_bank[7].u_slice.u_queue_ram.u_macro (108.934, 111.456)
   PASS  gatesim      22 of 22 items passed, 4036 s
   PASS  drc          3 of 3 items passed, 4154 s

The worst functional setup path at SS is the address generator's lane adder, from the stride
multiple of lane 3 to the upper half of its address, after the split at bit 20::

   Startpoint: u_front.u_addr_gen.setup_times3[20]$_DFFE_PP_
   Endpoint: u_front.u_addr_gen.lane_high[3][18]$_DFFE_PP_
   0.0253   slack (MET)

Causes and fixes
----------------

- *Shift hold.* The flow repairs timing with the functional constraints only, where scan_en
  and test_mode are held at 0. The five misses are inputs (scan_in into the first flop of a
  chain, and the reset pins into their synchronisers in test mode) with a minimum delay of 0
  from the mean clock arrival, into flops whose clocks arrive 30 to 40 ps late. The flow now
  adds a hold pass with the shift constraints.
- *Electrical.* Repair had removed the buffers of 94 AHB and test ports, and ten pins on two
  long rebuffered nets reach 0.37 ns of slew at SS against the kit's 0.32 ns. The flow now
  buffers every port after repair and repairs slew with a margin.
- *Structure and crossings.* Word accesses read no hsize, htrans[0] or hwdata above bit 1,
  and four read data bits and hresp are constant: these are now listed with their reasons.
  The shift-mode reset entry was removed, since sign-off does not search the shift mode.
- *IR drop.* The macros draw about 212 mW of the 264 mW (their own Liberty power and the
  specification's 3 mW and 5 mW), through M5 straps of 0.12 um and few V5 and V6 cuts over each
  RAM, and each bump was a single 1.5 um feed point. The grid over the macros and the feed
  points under each bump pad are being reworked; the figure stays open until a run shows it.

Own checks on the same layout
-----------------------------

==============================  =========  ======================================================
Check                           Verdict    Figure
==============================  =========  ======================================================
Clock insertion and skew        pass       SS 284.9 ps max, 37.9 ps skew; TT 211.2 / 27.0;
                                           FF 171.1 / 22.0 (vclk registers, extracted)
Idle power ratio                pass       6.9% of full load (3.66 mW against 52.89 mW)
Quarter-load power ratio        pass       39.8% of full load (21.04 mW), 0.2 points of margin
Macro enables                   pass       idle, quarter and full-load windows, 24 macros
SLVT share                      pass       7.9% of instances
Utilization                     pass       74.1% at the end, 62% at the floorplan
Scan shift simulation           pass       16 chains of 1,158 to 1,159 flops, 3 patterns
BIST on the final netlist       pass       all 24 macros, started over AHB
Four-state reset check          pass       on the RTL and on the final netlist
==============================  =========  ======================================================

Power figures are for standard cells at the typical corner with extracted parasitics, from
the testbench's own windows simulated on the final netlist. The SRAM share is an estimate
and is reported apart (20.0 mW in the full-load window at the specification's 3 mW and 5 mW).

Not run or not checked
----------------------

- The four-state reset check on the final netlist first failed on scan_out, which shows the
  last flop of each chain, a data register without reset. scan_out is a test output, not a
  control output, so the check now leaves it out, and passes on the RTL and on this netlist.
- The equivalence tool did not finish a proof of either netlist within its budget. Sign-off's
  own equiv and rtl checks passed.
