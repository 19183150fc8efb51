Second closure sign-off run
===========================

Run *closure 2* is ``make signoff SIGNOFF_RECORD=1`` from a clean clone of commit b11ffd3, with an
empty ``build/``, started at 14:08 UTC. It synthesized the RTL of e41c87d and built layout 5 to GDS
and the hand-off views in 1,205 s. Layout 5 is layout 4 with the clock slew ECO of commit dd6e240
(``eco_clock_slew.rst``). ``make picture`` of this run draws the same picture, byte for byte, as that
of the ECO trial, and ``route.def`` and ``synth.v`` are those of run *closure*. The project's own
checks followed, two at a time, and then the sign-off command with eight jobs and ``--record``. The
sign-off command took 10,108 s, most of it in the three constraint audits, which ran side by side
from about an hour into the run. The whole run ended at 17:36 UTC.

Two earlier attempts on the same commit did not finish. The first ran from a clone whose parent
folder held no locked limits, so sign-off marked ``lock`` as not applicable, and we stopped it
37 minutes into the sign-off command, after 23 checks had passed. The second was cut off by a
shutdown of the machine, after every check up to ``mutants`` had passed with the figures of this
run. All three built the same layout.

Sign-off
--------

Sign-off 1.6d gave ``SIGNOFF PASS`` with 28 checks passed and 6 not applicable, and exited 0.
Its verdict lines, in the order in which the checks finished::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 94 s
   PASS  size         2 of 2 items passed, 104 s
   PASS  design       14 of 14 items passed, 105 s
   PASS  structure    7 of 7 items passed, 130 s
   PASS  grid         7 of 7 items passed, 131 s
   PASS  bench        16 of 16 items passed, 166 s
   PASS  coverage     3 of 3 items passed, 288 s
   PASS  crossings    8 of 8 items passed, 454 s
   PASS  lvs          7 of 7 items passed, 1100 s
   PASS  macros       11 of 11 items passed, 1139 s
   PASS  equiv        6 of 6 items passed, 1149 s
   PASS  rtl          6 of 6 items passed, 2155 s
   PASS  parasitics   3 of 3 items passed, 2280 s
   PASS  electrical   19 of 19 items passed, 2281 s
   PASS  slack        54 of 54 items passed, 2291 s
   PASS  corners      14 of 14 items passed, 2294 s
   PASS  routing      5 of 5 items passed, 2728 s
   PASS  gatesim      24 of 24 items passed, 2808 s
   PASS  power        4 of 4 items passed, 2904 s
   PASS  drc          3 of 3 items passed, 2937 s
   PASS  ir           2 of 2 items passed, 3132 s
   PASS  mutants      2 of 2 items passed, 3171 s
   PASS  exceptions   3 of 3 items passed, 10072 s
   PASS  clocks       21 of 21 items passed, 10074 s
   PASS  constrained  26 of 26 items passed, 10074 s
   PASS  sdc          30 of 30 items passed, 10080 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       23 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS balta_sau: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

- ``exceptions`` still notes the false path at ``constraints/crossings.sdc`` line 40 as one that
  needs the project's proof. That is the hold false path on the scan inputs, and its proof is
  ``scripts/scan_enable_proof.py``, which passed in this run (``scan_enable_proof.rst``).
- ``clocks``: the worst register clock pin slew at TT is 41.6 ps
  (``u_bank_array.g_bank[11].u_port.bank_req_write``), with 0 of 18,540 pins over the 60 ps limit,
  in every mode. Port skew at SS is 24.5 ps against 45.45 ps on ``vclk``.
- ``slack``: setup +33.6 ps at SS in func and bist (``u_front.u_addr_gen.lane_high[1][18]``), hold
  +5.3 ps at FF, +10.2 ps at TT and +14.6 ps at SS in every mode. Output setup is +71.0 ps at SS
  (``bank_req_wdata[328]``). In the shift mode, setup is +5,598 ps at SS.
- ``ir``: 2.05% on VDD (14.4 mV) and 1.95% on VSS (13.7 mV), each against 2.4%, both at a queue RAM.
- ``mutants``: 29 of 30 caught (2 proved equivalent), and 19 of 20 in control logic (1 set aside by
  rule). The survivors are 12 and 106, which hold a clock gate open (``mutant_tests.rst``).
- ``record`` wrote 23 figures to ``runs/signoff.csv``, which is committed from this run.

Project checks
--------------

The table of ``scripts/signoff_table.py`` from the logs of the run::

   check             what                                              verdict     s  result
   layout            layout to GDS with the ECO stage, hand-off views  PASS     1205  LAYOUT BUILT: build/balta_sau/final.gds and ...
   signoff           sign-off run, every check                         PASS    10108  SIGNOFF PASS balta_sau: 28 passed; not appl ...
   clock_check       vclk insertion delay and skew at SS, TT, FF       PASS       14  SS 300.7/43.4 ps, TT 223.4/31.5 ps, FF 181. ...
   power_ratios      idle and quarter-load power ratios                PASS      333  idle 10.5%, quarter 37.7%
   macro_enables     macro enables, idle, quarter and full load        PASS      333  workload, quarter, idle windows, 24 macros
   layout_figures    SLVT share and utilization                        PASS        6  SLVT share 7.7%, utilization 74.9%
   scan_shift        scan shift through all 16 chains                  PASS       10  SCAN PASS: 16 chains, 4699 shifts
   scan_enable_proof SE of every scan flop from scan_en, func and bist PASS        6  SCAN ENABLE PROOF PASS: 18540 scan flops, S ...
   netlist_sim       BIST on the final netlist                         PASS       10  NETLIST SIM PASS: balta_sau_tb +test=bist + ...
   xcheck            four-state reset check, RTL                       PASS        1  XCHECK PASS: 28 sources, log build/balta_sa ...
   xcheck_netlist    four-state reset check, final netlist             PASS        2  XCHECK PASS: 4 sources, log build/balta_sau ...
   equiv             equivalence of the routed netlist and the RTL     PASS       12  equiv: PASS: equivalent, final.v
   views_check       hand-off views against the routed layout          FAIL      168  check_liberty: FAIL rf_sd_valid hold rise a ...
   12 passed, 1 failed

The one failing row is the known difference of the Liberty views at ``rf_sd_valid`` (8.52, 5.10
and 3.64 ps at SS, TT and FF), which stands in ``signoff/pending`` (``views.rst``). ``make``
exited 2 because of it.

The clock figures equal those of the ECO trial. Power, the macro enables, the SLVT share, scan shift,
BIST and the four-state checks read as in run *closure*, since the ECO added one clock buffer and
moved two clock pins. The layout has 115,546 cells and taps, one more than layout 4.

Before and after
----------------

===================================================  =====================  =====================
Figure                                               run *closure*          run *closure 2*
===================================================  =====================  =====================
sign-off verdict                                     FAIL (clocks, record)  PASS
worst register clock pin slew, TT (sign-off)         87.5 ps, 2 pins over   41.6 ps, 0 over
vclk insertion and skew, SS                          304.3 / 47.1 ps        300.7 / 43.4 ps
vclk insertion and skew, TT                          230.4 / 38.5 ps        223.4 / 31.5 ps
vclk insertion and skew, FF                          190.0 / 37.5 ps        181.9 / 29.4 ps
setup at SS, func and bist (sign-off)                +33.6 ps               +33.6 ps
hold at FF, every mode (sign-off)                    +5.3 ps                +5.3 ps
IR drop VDD / VSS at full load (sign-off)            2.05% / 1.95%          2.05% / 1.95%
idle and quarter-load power ratios, TT               10.5% / 37.7%          10.5% / 37.7%
SLVT share, utilization                              7.7%, 74.9%            7.7%, 74.9%
mutants caught (sign-off), all and control           26 of 30, 16 of 20     29 of 30, 19 of 20
``runs/signoff.csv`` row                             none                   23 figures
===================================================  =====================  =====================

Not run or still open
---------------------

- ``views_check`` fails on the ``rf_sd_valid`` hold arc of the Liberty views, as in run *closure*.
  The miss stands in ``signoff/pending`` (``views.rst``).
- ``signoff run --release`` was not run.
- The testbench still draws its stimulus from the simulators' own generators
  (``bench_simulators.rst``), so the bench figures are those of the simulator that sign-off runs.
- The quarter-load ratio, 37.7% at TT, is within the 40% limit but above the 37% that the power
  review aimed at. The testbench with its own generator, not yet in, reads 38.1% on this layout.
- The survivors 12 and 106 stay as listed misses of the mutant check.
