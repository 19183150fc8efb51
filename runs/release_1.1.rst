Release 1.1
===========

Release 1.1 is release 1.0.1 with the ``ERROR.bank`` ECO, as commit 3448876 builds it
(``eco_error_bank.rst``). The release run is ``make signoff_eco SIGNOFF_RECORD=1`` from a clean clone
of 3448876 with an empty ``build/``, started at 04:30 UTC. It built layout 5 again (``final.def`` md5
5afe02a4ab89c1957d3f73b6b4190e52, as in release 1.0.1) and the ECO layout (``final.def`` md5
6c0f43c24a3a3e95d77c8f53074105bd, the same as ``make eco`` on fb4f9c9) in 1,814 s, ran the project's
checks of the ECO layout, and then the sign-off command on ``signoff/balta_sau_eco.toml`` with eight
jobs (9,751 s). The run wrote the 23 main figures of ``balta_sau_eco`` to ``runs/signoff.csv``.

The release is not signed off. Sign-off fails on the clock pin slew, and the two goals stay open:

.. code-block:: text

   FAIL  clocks       18 of 21 items passed, 9712 s
           fail slew/func/TT: 77.102 ps (at most 60), error_bank[1]$_DFFE_PP_/CLK; 12 of 18558 pins over
   OPEN  goals        6 of 8 items passed, 0 s
           fail cells_added: 215 (at most 150)
           fail nets_rerouted: 1155 (at most 400)
   SIGNOFF FAIL balta_sau_eco (not signed off): 27 passed; failed: clocks; open: goals; not applicable: antenna, rebuilt, levels, faults, record

Every other check passed: lock, placement, size, grid, structure, design, crossings, frozen (no
released cell moved; ports, pins, pin order and outline kept), LVS, equiv, coverage (bench 16 of 16),
macros, parasitics, electrical, rtl, slack, corners, DRC, power, routing, gatesim, IR, mutants and the
three constraint audits.

===============================  ============================================
Figure                           Release run of 1.1
===============================  ============================================
setup, SS                        +33.6 ps (as release 1.0.1)
hold, FF                         +5.3 ps func and bist, +1.8 ps shift
clock pin slew, TT               77.1 ps, 12 pins over 60 ps (FAIL)
vclk skew, SS                    54.0 ps (sign-off), 54.5 ps (project check)
IR drop                          2.05% (14.4 mV)
power, workload at TT            263.9 mW
mutants                          29 of 30, 19 of 20 (survivors 12, 106)
cells added, moved, rerouted     215, 0, 1,155
===============================  ============================================

The slew miss is the ECO's. Its ten new vclk flops hang on the clock leaf of the register that shares
their clock and name (``error_sticky`` and ``err_missing``), and are placed at their logic, far from
that leaf's buffer. The ECO stage repairs slew on data nets only, and the project's clock check
measures insertion delay and skew, not pin slew, so neither saw it. The fix is to give each new flop
the nearest leaf of its clock group, or to buffer the stretched leaf as the release's clock slew ECO
does (``eco_clock_slew.rst``). It has not been made or run. The miss stands in ``signoff/pending``.

The project's checks of the ECO layout (``scripts/signoff_table.py --eco``), 11 of 13 pass::

   clock_check       PASS  SS 311.8/54.5 ps, TT 231.0/39.2 ps, FF 187.0/34.4 ps (insertion/skew)
   power_ratios      PASS  idle 10.6%, quarter 38.1%
   macro_enables     PASS  workload, quarter, idle windows, 24 macros
   layout_figures    PASS  SLVT share 7.6%, utilization 74.9%
   scan_shift        PASS  16 chains, 4703 shifts
   scan_enable_proof PASS  18558 scan flops
   netlist_sim       PASS  BIST on the ECO netlist
   xcheck            PASS  patched RTL;  xcheck_netlist PASS  ECO netlist
   equiv             PASS  ECO netlist equal to the patched RTL
   views_check       FAIL  the known Liberty hold arc at rf_sd_valid (+8.52 ps at SS), in signoff/pending
   signoff           FAIL  as above

The power report of the run is ``power_release_1.1_report.rst``. The picture
``doc/images/eco_layout.png`` (``make eco_picture``) marks the 215 cells that the ECO layout holds and
release 1.0.1 does not.

Sign-off's DRC drew 56 windows of the ECO layout. They hold 47 of the 215 added cells, and 14 of the
48 windows that hold added cells (``scripts/drc_windows.py --def``). The router's own check of the
whole die passed. Further draws of layout 5 (``--only drc --seed 5`` and ``6``, beside the release
run) bring the windows of layout 5 ever drawn to 205 of 280, with no marker outside the stock classes.

The block's own ``make signoff`` was not run again. The commits after 3448876 change the ECO's
records, the picture and DRC scripts, and the testbench (checks for mutant survivors, with
``eco/tb.patch`` made again for it).

Release 1.1.1 (``release_1.1.1.rst``) supersedes this release. Its ECO stage (commit 3042bc6) gives
each new flop the nearest clock leaf of its branch, its release run passed ``clocks`` with 41.6 ps of
clock pin slew at TT, and the slew row left ``signoff/pending``.
