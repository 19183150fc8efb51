Release 1.0.1
=============

Release 1.0.1 is layout 5, built by commit 4069e17: the RTL of e41c87d with the flow of release 1.0
and the clock slew ECO, the testbench with its own generator, and the LEF writer that opens the
abstract's obstructions at the pins. ``VERSION`` reads 1.0.1 from that commit on.

The release run is ``make signoff SIGNOFF_RELEASE=1`` from a clean clone of 4069e17 with an empty
``build/``, started at 23:14 UTC. It built layout 5 and its views in 1,050 s (``final.def`` has the
same md5, 5afe02a4ab89c1957d3f73b6b4190e52, as in run *closure 2*), ran the project's checks two at a
time, and then the sign-off command with eight jobs under ``--release``. The sign-off command took
11,102 s, most of it in the three constraint audits, and the run ended at 02:44 UTC.

=========================  ===========================================================
Item                       Result
=========================  ===========================================================
Sign-off command           ``SIGNOFF PASS`` under ``--release``, 29 passed, 5 not applicable
Project checks             12 of 13 pass; the view check fails on one Liberty arc
``make signoff``           exits 2, because of the view check
=========================  ===========================================================

Sign-off
--------

The verdict lines, in the order in which the checks finished::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    4 of 4 items passed, 105 s
   PASS  design       14 of 14 items passed, 120 s
   PASS  size         2 of 2 items passed, 125 s
   PASS  grid         7 of 7 items passed, 150 s
   PASS  structure    7 of 7 items passed, 153 s
   PASS  bench        16 of 16 items passed, 203 s
   PASS  macros       11 of 11 items passed, 301 s
   PASS  coverage     3 of 3 items passed, 352 s
   PASS  crossings    8 of 8 items passed, 614 s
   PASS  lvs          7 of 7 items passed, 1286 s
   PASS  equiv        6 of 6 items passed, 1592 s
   PASS  parasitics   3 of 3 items passed, 3029 s
   PASS  electrical   19 of 19 items passed, 3030 s
   PASS  slack        54 of 54 items passed, 3039 s
   PASS  corners      14 of 14 items passed, 3044 s
   PASS  power        4 of 4 items passed, 3198 s
   PASS  gatesim      24 of 24 items passed, 3410 s
   PASS  drc          3 of 3 items passed, 3506 s
   PASS  routing      5 of 5 items passed, 3581 s
   PASS  ir           2 of 2 items passed, 3582 s
   PASS  mutants      2 of 2 items passed, 3877 s
   PASS  rtl          7 of 7 items passed, 4240 s
   PASS  exceptions   3 of 3 items passed, 11066 s
   PASS  clocks       21 of 21 items passed, 11069 s
   PASS  constrained  26 of 26 items passed, 11069 s
   PASS  sdc          30 of 30 items passed, 11076 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS balta_sau: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``frozen`` and ``rebuilt`` have nothing listed, the kit has no antenna rules, the block holds no
hardened block, and no ``[[fault]]`` is listed. ``record`` held all 25 main figures within 2% of
``runs/signoff.csv`` (the bench figures of that file were renewed from the testbench with its own
generator before the run, ``bench_simulators.rst``). The command reads only the pending rows keyed by
its own checks, so the project's row for the Liberty view (key ``views_check``) did not enter its
verdict.

- ``slack``: setup +33.6 ps at SS in func and bist (``u_front.u_addr_gen.lane_high[1][18]``), hold
  +5.3 ps at FF, +10.2 ps at TT and +14.6 ps at SS in every mode, output setup +71.0 ps at SS
  (``bank_req_wdata[328]``), shift setup +5,598 ps at SS.
- ``clocks``: the worst register clock pin slew is 41.6 ps at TT, 0 of 18,540 pins over 60 ps, and
  the port registers' skew at SS is 24.5 ps against 45.45 ps.
- ``ir``: 2.05% on VDD (14.4 mV) and 1.95% on VSS (13.7 mV), each against 2.4%.
- ``power``: 263.7 mW on the workload run at TT, the RAMs at their full-rate figures.
- ``mutants``: 29 of 30 caught (2 proved equivalent) and 19 of 20 in control logic (1 set aside).
  The survivors are 12 and 106, which hold a clock gate open (``mutant_tests.rst``).
- ``coverage``: 791 of 792 lines and 303 of 309 branches.
- ``exceptions`` notes the false path at ``constraints/crossings.sdc`` line 40 as one that needs the
  project's proof. It is the hold false path on the scan inputs, proved by
  ``scripts/scan_enable_proof.py``, which passed in this run.
- ``drc`` ran its deck on 56 of the die's 280 windows and found 76,477 markers, all in the 14 rules
  that stock blocks break too, and none outside them.

Project checks
--------------

The table of ``scripts/signoff_table.py``::

   check             what                                              verdict     s  result
   layout            layout to GDS with the ECO stage, hand-off views  PASS     1050  LAYOUT BUILT: build/balta_sau/final.gds and 10 views
   signoff           sign-off run, every check                         PASS    11102  SIGNOFF PASS balta_sau: 29 passed; not applicable: ...
   clock_check       vclk insertion delay and skew at SS, TT, FF       PASS       13  SS 300.7/43.4 ps, TT 223.4/31.5 ps, FF 181.9/29.4 ps
   power_ratios      idle and quarter-load power ratios                PASS      415  idle 10.6%, quarter 38.1%
   macro_enables     macro enables, idle, quarter and full load        PASS      415  workload, quarter, idle windows, 24 macros
   layout_figures    SLVT share and utilization                        PASS        6  SLVT share 7.7%, utilization 74.9%
   scan_shift        scan shift through all 16 chains                  PASS        9  SCAN PASS: 16 chains, 4699 shifts
   scan_enable_proof SE of every scan flop from scan_en, func and bist PASS        6  SCAN ENABLE PROOF PASS: 18540 scan flops, ...
   netlist_sim       BIST on the final netlist                         PASS       14  NETLIST SIM PASS: balta_sau_tb +test=bist ...
   xcheck            four-state reset check, RTL                       PASS        0  XCHECK PASS: 28 sources
   xcheck_netlist    four-state reset check, final netlist             PASS        3  XCHECK PASS: 4 sources
   equiv             equivalence of the routed netlist and the RTL     PASS       14  equiv: PASS: equivalent, final.v
   views_check       hand-off views against the routed layout          FAIL      237  check_liberty: FAIL rf_sd_valid hold rise ...
   12 passed, 1 failed

In ``views_check`` the LEF read-back, the routing trial of the abstract (3,900 nets routed onto their
pins, no violation, ``views.rst``) and the three SDC views pass. The three Liberty views still ask for
8.52, 5.10 and 3.64 ps more rising hold at ``rf_sd_valid`` (SS, TT, FF) than the routed layout needs,
on the safe side. That miss stands in ``signoff/pending`` under ``views_check``.

The power report of this run is ``power_release_1.0.1_report.rst``: 54.02 mW of standard cells at full
load, 20.57 mW at quarter load and 5.70 mW idle at TT, and about 20.0 mW of RAM power at full load.
The quarter-load ratio of this workload, 38.1%, is the figure of record from this release on.

Further draws
-------------

Sign-off's DRC runs on a draw of the die's windows, and its mutants are one draw of 30 and 20. Beside
the release run, we gave the same layout and testbench four further draws with
``signoff run signoff/balta_sau.toml --only drc,mutants --seed K -j 3`` for K = 1 to 4. They ran from
22:55 and 23:31 UTC, so they ended after the release run had started, and the tests that they asked
for (below) came after its commit.

=====  ============  ======================  =======================  ===========================
Draw   DRC windows   markers outside stock   mutants, all             mutants, control
=====  ============  ======================  =======================  ===========================
0      56            0                       29 of 30 (12)            19 of 20 (106)
1      56            0                       27 of 30 (6, 10, 19)     17 of 20 (96, 98, 102)
2      56            0                       27 of 30 (1, 9, 29)      19 of 20 (92)
3      56            0                       28 of 30 (11, 23)        17 of 20 (95, 96, 105)
4      56            0                       25 of 30, FAIL (14, 18,  17 of 20 (90, 99, 108)
                                             19, 25, 28)
=====  ============  ======================  =======================  ===========================

Draw 0 is the release run. ``scripts/drc_windows.py --columns 14 --rows 20`` on the five runs' DRC
folders counts 180 of the 280 windows covered at least once, with no marker outside the 14 stock
classes in any of them. Draw 4 fails the 85% bar on all logic with the testbench of the release.

Later, DRC alone (``--only drc -j 4``) drew layout 5 with seeds 5 and 6 beside the release run of
1.1, and with seeds 0 to 20 on the build of 95fcdc1 (the same ``final.def``). Seeds 0 to 6 gave the
same windows as before, so a seed always draws the same windows. Over the 21 draws of seeds 0 to 20
``scripts/drc_windows.py`` counts 269 of the 280 windows covered at least once. Every draw passed,
with all markers in the 14 stock classes. The other 11 windows have not been drawn.

Commit d8ad3d8 adds checks to the existing runs for ten of the 23 survivors, and argues seven more
cycle by cycle as changing no output or only power (``mutant_tests.rst``). With that testbench every
draw passes: 29, 28, 29, 28 and 26 of 30 on all logic and 19, 18, 19, 19 and 20 of 20 in control
logic for draws 0 to 4. Six survivors have no check yet (draw 3: 11, 95; draw 4: 14, 18, 19, 25).
The release keeps the testbench of 4069e17, on which draw 4 fails.

Open
----

- The Liberty views' extra hold at ``rf_sd_valid``: 8.52, 5.10 and 3.64 ps at SS, TT and FF, on the
  safe side, in ``signoff/pending`` (``views.rst``).
- Quarter-load power 38.1% of full load at TT, within the 40% limit and above the 37% that the power
  review aimed at (``layout4.rst``).
- The mutant survivors 12 and 106 of the release draw, which hold a clock gate open
  (``mutant_tests.rst``).
- Draw 4 of the mutants fails the bar with the release's testbench (25 of 30). The testbench of
  d8ad3d8 passes it with 26 of 30, and six survivors of draws 3 and 4 have no check yet.
- 100 of the 280 DRC windows have not been drawn in any run.
- About 115,500 placed cells and taps against the estimate of 80,000.
