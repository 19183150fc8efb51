CI checks and the sign-off table on bad inputs
==============================================

We added three checks to CI and widened two, and gave ``make signoff`` a table that judges every
row from its log. Each project check was run once on the layout 2 build, where it passes, and once
on an input made bad on purpose, where it must fail. The bad inputs were copies in
``build/ci_demo``, made from the layout 2 files, and no committed file was changed for them.

CI steps and what they cost
---------------------------

The last CI run on a clean clone before this change took 27.5 minutes for its six steps. We did not
run ``.ci/run`` on a clean clone again. The new and changed steps were run one by one on the layout 2
build, with the sign-off steps at four cores on a machine shared with other jobs:

==================== ================================================ ============
Step                 Command                                          Wall time
==================== ================================================ ============
``function``         ``make ci-function``, now with ``coverage``      11:38 [1]_
``early``            ``make ci-early``                                24:32 [2]_
``floorplan_check``  ``make ci-floorplan_check``                      0:08
``route_check``      ``make ci-route_check``                          0:05
``supply_check``     ``make ci-supply_check``                         0:03
``timing_check``     ``make ci-timing_check``                         0:01
==================== ================================================ ============

.. [1] ``coverage`` passed at 140 s, beside ``mutants``, which set the step's length (694 s). The
   same step without ``coverage`` had taken 8:19 in run ``func_ci``, with ``mutants`` at 496 s. Our
   run shared the machine with the own checks and a Verilator build, so the difference is not all
   from coverage.
.. [2] The ``exceptions`` check alone took 1,457 s. Run ``ci_early`` took 8:52 for the same step on
   every core.

Sign-off uses every core unless told otherwise, and the earlier CI steps ran that way. At four cores,
as measured here, the early step alone would add about 15 minutes, so ``.ci/run`` now passes the core count
(``CI_SIGNOFF_JOBS``), and ``make ci`` alone keeps four. The three new steps add about 10 s. With the
function and early steps as long as in runs ``func_ci`` and ``ci_early`` plus up to three minutes
for coverage, CI should take 28 to 31 minutes. That is an estimate, not a clean-clone run.

A clean clone of commit acf532f then ran ``.ci/run`` with an empty ``HOME`` in 30:21, with the
steps at every core: seven steps passed and ``floorplan_check`` failed (below). After the fix, a
clean clone of commit a752f62 ran ``make ci CI_SIGNOFF_JOBS=4`` with an empty ``HOME`` beside the
whole sign-off run of release 1.0: all eight steps passed in 49:23. The sign-off steps had four
cores there instead of fifteen, and shared the machine, so ``.ci/run`` should again take about 30
minutes.

Commit 1d14292 adds the testbench's new checks, the RAM models' fault selection and eight sign-off
jobs. A clean clone of it ran ``make ci
CI_SIGNOFF_JOBS=4`` with an empty ``HOME`` beside the constraint audits of run *closure*, and all
eight steps passed in 44:01 (2,641 s). The function step took 9 minutes, with sign-off's mutant
check at 546 s (29 of 30 caught, 19 of 20 in control logic), and the early step's constraint
audits about 18 minutes (``sdc`` 30 of 30, ``constrained`` 26 of 26, ``exceptions`` 3 of 3).

Commit b11ffd3 has nine steps, with ``scan_enable_proof`` added. A clean clone of it ran ``make ci
CI_SIGNOFF_JOBS=4 ROUTER_THREADS=4`` with an empty ``HOME`` beside the first attempt of run *closure 2*,
and all nine steps passed in 40:03 (2,403 s). Its ``final.def``
is the same, byte for byte, as that of run *closure 2*, which the router built with eight threads.

The test command itself, ``bash .ci/run``, then ran on another clean clone of b11ffd3 with an
empty ``HOME``, while run *closure 2* was in its three constraint audits on three cores. All nine
steps passed in 30:10 (1,810 s), with sign-off on 15 jobs. The function step's mutant check took
284 s and the early step's audits 508 s. Its ``final.def`` is the same, byte for byte, as that of
run *closure 2*. The commits after b11ffd3 change documents and run records only. A clean clone of
a75101c, which records run *closure 2*, then passed all nine steps of ``bash .ci/run`` with an empty
``HOME`` in 26:13 (1,573 s) on an otherwise idle machine, with the same ``final.def``.

Commit 5fd0637 adds a tenth step, ``eco_function``, which applies the patches of ``eco/`` to a copy
and runs sign-off's ``lock``, ``design``, ``bench`` and ``mutants`` on the ECO's configuration. A clean
clone of 6f7c2fe ran ``bash .ci/run`` with an empty ``HOME``, from the last hour of the release run of
1.0.1 (one constraint audit on one core) and beside a sign-off run of the ECO layout at four jobs, and
all ten steps passed in 35:52 (2,152 s). In the new step the mutant check took 297 s, the longest of its checks.
Its ``final.def`` is the same as that of the release run. The ECO's layout stage, about a quarter of
an hour, and the checks of the ECO layout stay out of CI and run in ``make signoff_eco``.

A clean clone of 600eb20, which holds the testbench checks of 2af20a6 and 44ab1fd, ran
``bash .ci/run`` with an empty ``HOME`` beside the release run of 1.1.1 (its sign-off in the
timing sessions of three cores) and a DRC draw at four jobs. All ten steps passed in about 21
minutes (15:47 to 16:08 UTC). The mutant checks took 160 s for the block and 169 s for the ECO. The
layout build was faster than in the runs above, as was every build of layout 5 on the machine that
day (about five minutes from an empty build folder, with the same ``final.def``). We have not looked
into the cause.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 284 s
   ci: pass function
   ci: pass layout
   PASS  sdc          30 of 30 items passed, 508 s
   ci: pass early
   route_check: pass unrouted: every net of 112400 with two or more pins is routed
   supply_check: 0 of 481530 supply pins unconnected or on the wrong net
   timing_check: pass balta_sau:slack:setup/func/SS: setup slack +26.27 ps in final_setup.rpt
   timing_check: pass balta_sau:slack:hold/func/FF: hold slack +5.23 ps in final_hold.rpt
   ci: pass equiv
   9 passed, 0 failed

Floorplan check: the outline fixed at RTL freeze
------------------------------------------------

After the power change the synthesized cells take 12,305.4 um2, against 12,488.8 um2 at RTL
freeze, so the check's old rule (the synthesized netlist fills the core at 62% within half a
point) failed the layout of acf532f::

   check_floorplan: synthesized cells 12305.4 um2 and macros 3506.9 um2 fill 61.2% of the core
   check_floorplan: FAIL: the outline starts at 61.2% utilization, not 62%

The outline is fixed at RTL freeze, so the check now holds the core to the frozen outline, holds
the frozen areas (now in ``flow/settings.tcl``) to 62%, and fails a netlist that fills more than
the outline was fixed for. On the same ``place.def`` it passes. Three copies of the settings made
bad fail it:

=======================================  ==================================================================================
Settings copy                            Lines
=======================================  ==================================================================================
frozen width 130.000 um                  ``FAIL: core 131.166 x 196.830 um is not the outline fixed at RTL freeze, 130.000 x 196.830 um``
frozen cell area 13,100 um2              ``FAIL: the outline fixed at RTL freeze starts at 64.3% utilization, not 62%``
target 60%, frozen cell area 11,800 um2  ``FAIL: the synthesized netlist starts at 61.2% utilization, over the 60% that the outline was fixed for``
=======================================  ==================================================================================

Floorplan check: illegal macros
-------------------------------

Two queue RAMs of ``place.def`` were edited. Bank 15's RAM was moved to x = 130.000 um, past the
core's east edge, and bank 1's RAM was put on top of bank 0's and left ``PLACED``::

   python3 scripts/check_floorplan.py --netlist build/balta_sau/synth.v --stage placed \
     build/ci_demo/place_bad_macro.def

   check_floorplan: FAIL: macro u_bank_array.g_bank\[15\].u_slice.u_queue_ram.u_macro at (130.000, 4.896) is not inside the core
   check_floorplan: FAIL: macro u_bank_array.g_bank\[1\].u_slice.u_queue_ram.u_macro is PLACED, not FIXED
   check_floorplan: FAIL: macros u_bank_array.g_bank\[0\].u_slice.u_queue_ram.u_macro and u_bank_array.g_bank\[1\].u_slice.u_queue_ram.u_macro overlap
   check_floorplan: FAIL: 535 cells in all lie inside macro halos
   check_floorplan: FAIL

It exits 1. On the unchanged ``place.def`` it passes at 71.8% utilization with 16 chains of 1,158
to 1,159 flops.

Route check: unrouted nets and router violations
------------------------------------------------

The wires of net ``_000001_`` were taken out of a copy of ``route.def``, and a report with one
short on M3 stood in for the router's violation report::

   python3 scripts/route_check.py build/ci_demo/route_drc_bad.rpt build/ci_demo/route_unrouted.def

   route_check: FAIL route_drc: 1 router violations in build/ci_demo/route_drc_bad.rpt
   route_check: FAIL unrouted: 1 of 112236 nets have no wires, such as _000001_
   route_check: FAIL

A missing DEF fails as well (``route_check: FAIL: build/ci_demo/missing.def not found``). On layout 2
it passes, with no violation and every one of 112,236 nets routed.

Supply check: unconnected supply pin
------------------------------------

A router script took the VDD pin of flip-flop ``u_regs.phase_word[5]`` off its net in a copy of
``final.odb``. ``ROUTER`` is the router's command line from ``tools/tools.mk``::

   env SUPPLY_DB=build/ci_demo/final_no_vdd.odb $ROUTER scripts/supply_check.tcl

   supply_check: 1 of 492836 supply pins unconnected or on the wrong net
     u_regs.phase_word\[5\]$_DFFE_PP_/VDD is on no net
   supply_check: FAIL

The grid check of each supply net passed on this database, because the grid itself was whole, so
only the walk over the pins caught the fault. A database that does not exist fails with exit 1.

Timing check: negative slack not in the pending list
----------------------------------------------------

A copy of the final reports was given a setup WNS of -12.30 ps in ``final_summary.rpt`` and one
violated path of -12.30 ps in ``final_setup.rpt``::

   python3 scripts/timing_check.py build/ci_demo/reports_negative

   timing_check: FAIL balta_sau:slack:setup/func/SS: setup slack -12.30 ps in final_setup.rpt, not listed in signoff/pending
   timing_check: pass balta_sau:slack:hold/func/FF: hold slack +5.00 ps in final_hold.rpt
   timing_check: FAIL

With a pending file whose row ``balta_sau:slack:setup/func/*`` covers the miss, the same reports give
``open`` and exit 0. A row for ``hold/shift/*`` leaves it failing. An empty summary report fails with
``timing_check: FAIL: no setup line in the summary report``. On layout 2 it passes with +5.47 ps of
setup at SS and +5.00 ps of hold at FF.

Clock check
-----------

Without ``CLOCK_TIMER`` the script stops with ``clock_report: FAIL, CLOCK_TIMER names no timer`` and
exit 1. With ``CLOCK_INSERTION_LIMIT=250`` the SS corner's 302.1 ps fails it.

Sign-off table
--------------

The first run of the own checks in parallel failed three rows. Each sub-make refreshed the stage
hashes, and two of them raced on the same temporary file::

   clock_check     vclk insertion delay and skew at SS, TT, FF       FAIL        0  could not run: exit 2, last line 'make[2]: *** [Makefile:58: build/balta_sau/synth.hash] Error 1'
   layout_figures  SLVT share and utilization                        FAIL        1  could not run: exit 2, last line 'make[2]: *** [Makefile:91: build/balta_sau/place.hash] Error 1'
   scan_shift      scan shift through all 16 chains                  FAIL        3  could not run: exit 2, last line 'make[2]: *** [Makefile:94: build/balta_sau/eco.hash] Error 1'

The hashes themselves were left intact. The checks now run with ``-o build/balta_sau/final.odb``,
after the layout step has brought the layout up to date, and the second run passed all ten own rows
in 7:06 (``make signoff_checks signoff_table``):

=================  =========  ====================================================================
Row                Run 1      Run 2
=================  =========  ====================================================================
clock_check        not run    SS 302.1/48.6, TT 223.5/37.4, FF 180.3/33.7 ps (insertion/skew)
power_ratios       pass       idle 7.0%, quarter 39.9%
macro_enables      pass       pass in the idle, quarter-load and full-load windows
layout_figures     not run    SLVT share 6.8%, utilization 74.3%
scan_shift         not run    16 chains, 4,699 shifts
netlist_sim        pass       pass
xcheck             pass       pass
xcheck_netlist     pass       pass
equiv              pass       proved
=================  =========  ====================================================================

For the sign-off row we pointed the table at the logs of two earlier sign-off runs, the whole run
of ``signoff_first.rst`` and the run *layout 2*::

   python3 scripts/signoff_table.py build/balta_sau/signoff_checks \
     --signoff-log signoff_first.log
   signoff   sign-off run, every check   FAIL   -  could not run: no verdict line after 26 checks, last mutants

   python3 scripts/signoff_table.py build/balta_sau/signoff_checks \
     --signoff-log signoff_layout2.log
   signoff   sign-off run, every check   FAIL   -  SIGNOFF FAIL balta_sau (not signed off): 0 passed; failed: slack; open: electrical; ...

The first log stops after ``mutants``, without the closing verdict, and is marked as not run. Both
exit 1.

A folder of bad inputs (``build/ci_demo/table_bad``) had a clock log cut after three lines, no status
for the power and RTL four-state checks, no scan log, a failed SLVT line, an equivalence log that
says ``FAIL: no answer`` beside exit 0, and a ``SIGNOFF PASS`` line beside exit 1::

   signoff         sign-off run, every check                         FAIL     4000  could not run: exit 1 beside 'SIGNOFF PASS balta_sau'
   clock_check     vclk insertion delay and skew at SS, TT, FF       FAIL       16  could not run: no line '^clock_report: PASS'
   power_ratios    idle and quarter-load power ratios                FAIL        -  could not run: no exit status
   macro_enables   macro enables, idle, quarter and full load        FAIL        -  could not run: no exit status
   layout_figures  SLVT share and utilization                        FAIL        6  LAYOUT FAIL: SLVT share 33.0% (limit 32%)
   scan_shift      scan shift through all 16 chains                  FAIL       17  could not run: no log build/ci_demo/table_bad/scan_shift.log
   xcheck          four-state reset check, RTL                       FAIL        -  could not run: no exit status
   equiv           equivalence of the routed netlist and the RTL     FAIL       15  equiv: FAIL: no answer, final.v
   3 passed, 8 failed

The same folder with a ``SIGNOFF PASS`` log and exit 0 gives ``11 passed, 0 failed`` and exit 0.

``make signoff SIGNOFF_TOOL=true`` on layout 2 walked every step in 27:06 with ``true`` in place
of the sign-off command. The layout row (views rebuilt) took 270 s, the ten own rows passed, and the
sign-off step waited 851 s for the sign-off lock behind other runs. It left no verdict line, so that
row failed as not run and make exited 2. A whole run adds the sign-off run itself, which was
estimated then at about 75 minutes at four cores.

``make signoff`` in an empty build folder with the kit's path made wrong stopped in synthesis. The
layout row failed, nothing else ran, and every other row was marked ``could not run: no log``.

Not run
-------

- The whole sign-off run of ``make signoff``, and ``.ci/run`` on a clean clone.
- ``lock`` in both sign-off steps, which sign-off marked N/A in this work tree.
- The early check on an unconstrained endpoint and on an SDC name that matches nothing. Both are
  sign-off's own checks (``constrained``, ``sdc`` and ``exceptions``), so no bad input was made.
