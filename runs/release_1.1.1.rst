Release 1.1.1
=============

Release 1.1.1 is release 1.0.1 with the ``ERROR.bank`` ECO, as commit 31eaaf7 builds it. It differs
from release 1.1 only in the ECO stage of commit 3042bc6, which gives each new flop the nearest clock
leaf of its branch and places a flop that lies far from every leaf at the nearest one
(``eco_error_bank.rst``, section on clock leaves). Release 1.1 failed sign-off on the clock pin slew
of the new flops, and the fix is that stage.

The release run is ``make signoff_eco SIGNOFF_RECORD=1`` from a clean clone of 31eaaf7 with an empty
``build/``, started at 15:04 UTC and ended at 16:12 UTC. It built layout 5 again (``final.def`` md5
5afe02a4ab89c1957d3f73b6b4190e52, as in release 1.0.1) and the ECO layout (``final.def`` md5
81671a39cfd54c84f63e8f02b52c5341, the same as ``make eco`` on 3042bc6) in 597 s, ran the project's
checks of the ECO layout, and then the sign-off command on ``signoff/balta_sau_eco.toml`` with eight
jobs (3,335 s). The run wrote the 23 main figures of ``balta_sau_eco`` to ``runs/signoff.csv``.

The release is not signed off. Every check passed, and the two goals of the ECO's own plan stay open,
as ``signoff/pending`` lists them:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 192 s
   PASS  slack        54 of 54 items passed, 567 s
   PASS  drc          3 of 3 items passed, 888 s
   PASS  clocks       21 of 21 items passed, 3313 s
   OPEN  goals        6 of 8 items passed, 0 s
           fail cells_added: 205 (at most 150)
           fail nets_rerouted: 987 (at most 400)
   SIGNOFF OPEN balta_sau_eco (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record

The 28 checks that passed are lock, placement, size, grid, structure, design, frozen (no released
cell moved; ports, pins, pin order and outline kept), LVS, crossings, equiv, parasitics, electrical,
slack, corners, coverage, macros, bench, gatesim, rtl, DRC, routing, power, IR, mutants and the
constraint audits (exceptions, constrained, sdc), and clocks.

===============================  =========================  =========================
Figure                           release run of 1.1         release run of 1.1.1
===============================  =========================  =========================
clock pin slew, TT               77.1 ps, 12 pins over 60   41.6 ps, none over
vclk skew, SS (sign-off)         54.0 ps                    46.2 ps
port register skew, SS           35.1 ps                    27.2 ps
setup, SS                        +33.6 ps                   +33.6 ps (the release's path)
hold, FF                         +1.8 ps                    +1.6 ps
IR drop                          2.05% (14.4 mV)            2.05% (14.4 mV)
power, workload at TT            263.9 mW                   263.8 mW
mutants                          29 of 30, 19 of 20         29 of 30, 19 of 20
cells added, moved, rerouted     215, 0, 1,155              205, 0, 987
===============================  =========================  =========================

- The clock pin slew of 41.6 ps is at ``g_bank[11].u_port.bank_req_write``, a released flop, as in
  release 1.0.1. The new flops no longer set it.
- The worst hold, +1.6 ps at FF in every mode, is into the scan input of ``g_bank[10].u_slice.paired[1]``.
  That flop hangs on ``clknet_leaf_72_vclk``, the leaf that took the four ``error_bank`` flops. A
  timer query of that leaf at TT gives arrivals of 221.8 to 222.5 ps on layout 5 and 229.6 to
  233.4 ps on the ECO layout. It is the thinnest margin of the ECO layout.
- The worst setup at TT and FF is the crossing from ``error_bank[0]`` into the new synchroniser, now
  that its first stage sits at the register clock's leaf: +181.7 ps at TT against its 400 ps bound.
- Mutant survivors are 12 and 106, as in every run of the ECO. Coverage is 808 of 809 lines and 310
  of 316 branches.

The project's checks of the ECO layout (``scripts/signoff_table.py --eco``), 11 of 13 pass::

   clock_check       PASS  SS 303.0/45.5 ps, TT 223.6/31.7 ps, FF 182.1/29.5 ps (insertion/skew)
   power_ratios      PASS  idle 10.6%, quarter 38.1%
   macro_enables     PASS  workload, quarter, idle windows, 24 macros
   layout_figures    PASS  SLVT share 7.6%, utilization 74.9%
   scan_shift        PASS  16 chains, 4703 shifts
   scan_enable_proof PASS  18558 scan flops
   netlist_sim       PASS  BIST on the ECO netlist
   xcheck            PASS  patched RTL;  xcheck_netlist PASS  ECO netlist
   equiv             PASS  ECO netlist equal to the patched RTL
   views_check       FAIL  the known Liberty hold arc at rf_sd_valid (+8.52 ps at SS), in signoff/pending
   signoff           FAIL  SIGNOFF OPEN, as above

``make signoff_eco`` exits non-zero because of the last two rows. The power report of the run is
``power_release_1.1.1_report.rst``. The picture ``doc/images/eco_layout.png`` (``make eco_picture``
on the same layout) marks the 205 cells that the ECO layout holds and release 1.0.1 does not.

Sign-off's DRC drew 56 windows of the ECO layout. They hold 51 of the 205 added cells, and 18 of the
51 windows that hold added cells (``scripts/drc_windows.py --def``). The router's own check of the
whole die passed with no violation.

The block itself
----------------

The ECO leaves the block's ``make signoff`` as it was. ``make signoff SIGNOFF_RELEASE=1`` from a
clean clone of 95fcdc1, which holds this record's layout scripts and the testbench of 44ab1fd,
ran from 16:25 to 17:26 UTC. It built layout 5 again (``final.def`` md5
5afe02a4ab89c1957d3f73b6b4190e52) in 406 s and gave, under the release bars::

   PASS  bench        16 of 16 items passed, 177 s
   PASS  mutants      2 of 2 items passed, 939 s
   PASS  clocks       21 of 21 items passed, 2914 s
   SIGNOFF PASS balta_sau: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Mutant survivors are 12 and 106 as in release 1.0.1. The project's checks gave 12 of 13, with the
known ``views_check`` row as the only miss, and the same clock, power, SLVT and scan figures as the
release run of 1.0.1.

Open
----


- The goals on cells added (205 against 150) and nets rerouted (987 against 400) are missed. The
  ECO stage opens 618 nets for its copied cones, which is over the goal by itself
  (``eco_error_bank.rst``).
- Hold at FF has 1.6 ps of margin, on a released scan path next to the new ``error_bank`` flops.
- The release run used the testbench of 31eaaf7. Commits 2af20a6 and 44ab1fd, after it, add checks
  for two more mutant survivors and lengthen the ``bist`` run (``mutant_tests.rst``). The block's run
  above used them. The ECO's bench and mutant checks ran with them (``mutant_tests.rst``), its whole
  sign-off did not.

Release 1.2 (``release_1.2.rst``) supersedes this release. It adds the request crossing without a
return phase to the same ECO, so that an ``ERROR`` clear written while an earlier one is still
crossing no longer acts a handshake late. The patches of this release stay those of ``eco/`` at commit
31eaaf7, where ``make eco`` builds its layout.
