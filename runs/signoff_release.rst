Release 1.0 sign-off run
========================

We ran ``make signoff`` once from a clean clone of commit 9ed39a6, with an empty ``build/``. It
synthesized the RTL of e41c87d, built layout 4 to GDS with the ECO stage and the hand-off views
(19 minutes), ran the project's checks two at a time and then the sign-off command on its own at
four cores, and was to close on one table. A clone of commit acf532f,
whose layout inputs are the same, had built a ``final.def`` identical byte for byte twenty minutes
earlier.

Sign-off
--------

The sign-off command passed every check that had reported when the release was cut, 150 minutes
into its run::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 78 s
   PASS  size         2 of 2 items passed, 92 s
   PASS  structure    7 of 7 items passed, 117 s
   PASS  design       14 of 14 items passed, 120 s
   PASS  grid         7 of 7 items passed, 125 s
   PASS  equiv        6 of 6 items passed, 377 s
   PASS  crossings    8 of 8 items passed, 650 s
   PASS  lvs          7 of 7 items passed, 809 s
   PASS  coverage     3 of 3 items passed, 1383 s
   PASS  macros       11 of 11 items passed, 2531 s
   PASS  power        4 of 4 items passed, 3051 s
   PASS  bench        16 of 16 items passed, 3386 s
   PASS  parasitics   3 of 3 items passed, 3498 s
   PASS  electrical   19 of 19 items passed, 3498 s
   PASS  slack        54 of 54 items passed, 3511 s
   PASS  corners      14 of 14 items passed, 3515 s
   PASS  rtl          6 of 6 items passed, 3612 s
   PASS  ir           2 of 2 items passed, 4183 s
   PASS  routing      5 of 5 items passed, 4732 s
   PASS  gatesim      24 of 24 items passed, 5414 s
   PASS  drc          3 of 3 items passed, 5456 s
   PASS  mutants      2 of 2 items passed, 6263 s

The constraint audits of the functional and shift modes at SS (the ``sdc``, ``constrained`` and
``exceptions`` checks) had then run for 90 minutes. They walk every port of the block in turn, and
after the first pass over all 3,900 ports the second had reached 1,833. No verdict line had been
written, so this run does not sign the block off. The early check of CI runs the same audits on the
placed layout and passes them (``ci_checks.rst``).

Slack from sign-off's timing reports, in ps:

=======  ==================  ==================  ==================
Mode     Setup at SS         Hold at FF          Hold at SS, TT
=======  ==================  ==================  ==================
func     +33.6 (vclk)        +5.3                +14.6, +10.2
bist     +33.6 (vclk)        +5.3                +14.6, +10.2
shift    +5,598 (10 ns)      +5.3                +14.6, +10.2
=======  ==================  ==================  ==================

hclk setup at SS is +546.8 ps. The worst setup path runs inside the address generator
(``lane_high[1][0]`` to ``lane_high[1][18]``), the worst hold at FF ends on a scan-in pin of a
window slot. Static IR drop at full-load power is 2.05% (14.4 mV) on VDD and 1.95% (13.7 mV) on
VSS, against 2.4%, so about 2.6% and 2.4% at 1.25 times full load, against 3%.

Project checks
--------------

====================  ==========  ====================================================================
Row                   Verdict     Result
====================  ==========  ====================================================================
layout                PASS        GDS and 10 hand-off views, 1,142 s
signoff               not run     no verdict line when the release was cut (above)
clock_check           PASS        insertion/skew SS 304.3/47.1 ps, TT 230.4/38.5 ps, FF 190.0/37.5 ps
power_ratios          PASS        idle 10.5%, quarter load 37.7% (54.36 mW at full load, TT)
macro_enables         PASS        full load, quarter load and idle windows, 24 RAMs
layout_figures        PASS        SLVT 7.7%, utilization 74.9%
scan_shift            PASS        16 chains, 4,699 shifts
netlist_sim           PASS        BIST pass run and fault run on ``final.v``
xcheck                PASS        RTL
xcheck_netlist        PASS        final netlist
equiv                 PASS        routed netlist equal to the RTL
views_check           FAIL        ``rf_sd_valid`` hold rise at SS, view 185.78 ps against 177.26 ps
====================  ==========  ====================================================================

The view check fails on one arc. The SS Liberty view asks for a hold of 185.78 ps at ``rf_sd_valid``
(rising), where the timer on the routed layout needs 177.26 ps. The difference is on the safe side
and its cause is not found (``views.rst``). The check stopped at SS in this run; the check of
commit e8fd618, which runs every view before judging them, gave 5.10 ps at TT and 3.64 ps at FF on
a copy of the same layout, and passes for the LEF and the three SDC files.

Mutants
-------

Sign-off's mutant check passed with 26 of 30 mutants killed over the whole RTL and 16 of 20 in
control logic. The survivors:

- ``sau_drain``: ``head_next < LOAD_ROWS`` stuck at 0 in ``next_in_rob``;
- ``sau_request_sync``: ``source_pulse`` stuck at 0 in ``waiting | source_pulse`` (BIST start);
- ``sau_order_fifo``: ``rf_st_done`` stuck at 1 in the enable of the FIFO's clock gate;
- ``sau_front``: the busy terms of ``idle`` stuck at 1, leaving ``!order_busy`` alone;
- ``sau_addr_gen``: ``!credit_ok[b]`` stuck at 0 in ``credit_block`` (two draws);
- ``sau_drain``: ``clear`` stuck at 0 as the condition of the ``in_rob`` clear;
- ``sau_return_path``: the first terms of a stage's clock-gate enable stuck at 1.

The two that hold a clock gate open change power only, and no functional test can tell them apart.
The others need a test that kills them, which is not written yet.

What was not run
----------------

- ``signoff run --release``: started beside the release run with four cores, and stopped 41 minutes
  later with 13 checks passed, because it could not end before the release was cut.
- The view check stopped at its first failure, so it left the TT and FF views and the SDC files
  unchecked in this run (see above for the check of e8fd618 on the same layout).
