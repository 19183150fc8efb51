Release 1.2
===========

Release 1.2 is release 1.0.1 with one ECO of two changes, as commit 83fb25e builds it: the
``ERROR.bank`` field of release 1.1.1 (``eco_error_bank.rst``) and a request crossing from hclk to
vclk without a return phase (``eco_request_crossing.rst``). With the crossing, a BIST start or an
``ERROR`` clear written while an earlier one is still crossing takes effect within the same time as one
written alone, and an error found after both clears of a pair have acted stays set. The ECO testbench
checks that with 25 trials of clears written back to back, each of which fails on the four-phase
crossing of release 1.1.1. ``ID`` reads revision 03.

The release run is ``make signoff_eco SIGNOFF_RECORD=1`` from a clean clone of 83fb25e with an empty
``build/``, started at 05:26 UTC and ended at 07:08 UTC. It built layout 5 again (``final.def`` md5
5afe02a4ab89c1957d3f73b6b4190e52, as in release 1.0.1) and the ECO layout (``final.def`` md5
6d538e4d0140b12c3808bd1e35680ad0), ran the project's checks of the ECO layout, and then the sign-off
command on ``signoff/balta_sau_eco.toml`` with eight jobs. The run wrote the main figures of
``balta_sau_eco`` to ``runs/signoff.csv``. The clone lay outside the project's checkout, so sign-off's
``lock`` check had nothing to compare there. ``signoff run signoff/balta_sau_eco.toml --only lock`` on
83fb25e in the checkout passed (2 of 2 items), and so did the same for ``signoff/balta_sau.toml``.

The release is not signed off. Every check that applies passed, and the two goals of the ECO's own
plan stay open, as ``signoff/pending`` lists them:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 362 s
   PASS  equiv        6 of 6 items passed, 405 s
   PASS  slack        54 of 54 items passed, 980 s
   PASS  mutants      2 of 2 items passed, 1616 s
   PASS  clocks       21 of 21 items passed, 5087 s
   OPEN  goals        6 of 8 items passed, 0 s
           fail cells_added: 224 (at most 150)
           fail nets_rerouted: 1205 (at most 400)
   SIGNOFF OPEN balta_sau_eco (not signed off): 27 passed; open: goals; not applicable: lock, antenna, rebuilt, levels, faults, record

The 27 checks that passed are placement, size, grid, structure, design, frozen (no released cell
moved; ports, pins, pin order and outline kept; 56 released cells removed or renamed, as the
exceptions list them), equiv, bench, coverage, LVS, rtl, crossings, macros, parasitics, electrical,
slack, corners, power, IR, gatesim, DRC (56 windows), routing, mutants, the constraint audits
(exceptions, constrained, sdc) and clocks.

===============================  =========================  =========================
Figure                           release run of 1.1.1       release run of 1.2
===============================  =========================  =========================
setup, SS                        +33.6 ps                   +30.6 ps, ``u_drain.count[4]``
                                                            to ``u_bist.state[1]``
hold, FF                         +1.6 ps                    +2.3 ps (shift), +2.5 ps (func)
clock pin slew, TT               41.6 ps                    51.9 ps at ``waiting_seen_last``
vclk insertion / skew, SS        303.0 / 45.5 ps            311.2 / 53.7 ps (project check)
vclk port skew, SS               27.2 ps                    24.4 ps
IR drop                          2.05% (14.4 mV)            2.05% (14.4 mV)
power, workload at TT            263.8 mW                   263.9 mW
idle, quarter-load ratio         10.6%, 38.1%               10.6%, 38.1%
mutants                          29 of 30, 19 of 20         29 of 30, 19 of 20
cells added, nets rerouted       205, 987                   224, 1,205
synthesized cells                88,061                     88,501
scan chains                      1,159 to 1,160 flops       1,160 to 1,161 flops, 4,707 shifts
===============================  =========================  =========================

- The worst setup path now ends at the BIST state, whose three next-state cones the patch copies
  because they read the new start pulse. Setup elsewhere is as in release 1.1.1.
- The worst hold in shift mode, +2.3 ps at FF, runs from ``vrst_n`` to the first stage of the vclk
  reset synchroniser, and in func +2.5 ps into the scan input of ``g_bank[10].u_slice.paired[1]``.
  These are the thinnest margins of the layout.
- The new flops ``waiting_seen_last`` and the ``error_bank`` flops hang on leaf 71, a BUFx4 leaf. Its
  pins now give the worst clock pin slew (51.9 ps at TT, limit 60) and the latest register clock at SS,
  so the vclk skew at SS rose from 45.5 to 53.7 ps against the limit of 60.
- Mutant survivors are 10 (the clock gate of the operation-order FIFO, numbered 12 in earlier runs) and
  106, as in every run of the ECO.

Project checks
--------------

The project's table of the run: 11 of 13 rows pass. ``views_check`` fails, and the sign-off row is
``SIGNOFF OPEN``, so ``make signoff_eco`` exits 2.

.. code-block:: text

   clock_check       PASS  SS 311.2/53.7 ps, TT 227.5/35.5 ps, FF 181.9/29.3 ps (insertion/skew)
   power_ratios      PASS  idle 10.6%, quarter 38.1%
   macro_enables     PASS  workload, quarter, idle windows, 24 macros
   layout_figures    PASS  SLVT share 7.6%, utilization 74.9%
   scan_shift        PASS  SCAN PASS: 16 chains, 4707 shifts
   scan_enable_proof PASS  18561 scan flops, SE of each from scan_en through buffers only
   netlist_sim       PASS  BIST pass and fault runs on the ECO netlist
   xcheck            PASS  28 sources;  xcheck_netlist PASS  4 sources
   equiv             PASS  ECO netlist equal to the patched RTL
   views_check       FAIL  9 faults at SS, 4 at TT, 3 at FF

``views_check`` fails on the known Liberty hold arc at ``rf_sd_valid`` (+8.53 ps at SS) and on two new
kinds of difference. At every corner the view gives ``ahb_hrdata[8]`` a clock-to-output later than the
timer does (648.5 against 479.7 ps falling at SS), which is on the safe side. At SS and TT it gives
``ahb_hrdata[25]``, ``[28]`` and ``[30]`` an early arc up to 2.75 ps later than the timer, which is on
the unsafe side for hold at the top by that much. The view writer carries those three outputs as one
signal (``flow/views_known.txt``). The cause of either difference has not been searched, and both stand
in ``signoff/pending`` under ``views_check``.

RAM paths on the ECO layout are estimates, as in release 1.0.1 (README, section RAM paths).
``make eco_ram_timing`` in the release run's clone, after the run, gave with the 10% derate setup at SS
of +76.7 ps out of the RAMs and +52.6 ps into them, and hold at FF of +181.8 and +22.0 ps. With the
arcs scaled by the kit's ratios, setup out of the RAMs at SS misses by up to 75.5 ps on 306 endpoints
of each mode (ROB RAM reads into ``bank_req_wdata`` first), setup into them has +12.6 ps, and hold has
+16.4 ps at FF and +83.7 ps at SS.

The picture ``doc/images/eco_layout.png`` is drawn by ``scripts/layout_picture.py`` from this run's
layout, with the 224 cells that layout 5 lacks in red, and ``power_release_1.2_report.rst`` is the
run's power report.

CI
--

``bash .ci/run`` on a clean clone of 83fb25e, with ``HOME`` an empty folder, ran beside the end of the
release run and passed all ten steps (``10 passed, 0 failed``).

