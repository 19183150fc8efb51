Closure sign-off run
====================

Run *closure* is ``make signoff`` from a clean clone of commit c3137f2, with an empty ``build/``,
started at 04:24 UTC. It synthesized the RTL of e41c87d and built layout 4 again, to GDS with the
ECO stage and the hand-off views, in 1,199 s. Its ``final.def`` is the same, byte for byte, as that
of run *release 1.0*. The project's own checks followed, two at a time, and then the sign-off
command with the four jobs that the commit gave it.

With four jobs the sign-off command passed 23 checks in 103 minutes and then started the constraint
audits of the functional and shift modes. The audit of the BIST mode did not start. The command
audits each mode in one of its worker threads, and two of the four threads waited for the
functional audit, so the BIST audit would have started only when the shift audit ended, about two
hours later. We stopped that run 50 minutes into its audits and ran the sign-off stage again in the
same clone with eight jobs, keeping the layout, the views and the project's checks of the clean
build::

   make signoff_run SIGNOFF_JOBS=8 SIGNOFF_LOCK=<lock file>
   make signoff_table

Commit c317b48 makes eight jobs the default of ``make signoff``.

Sign-off with four jobs (stopped)
---------------------------------

::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 91 s
   PASS  size         2 of 2 items passed, 112 s
   PASS  design       14 of 14 items passed, 112 s
   PASS  structure    7 of 7 items passed, 136 s
   PASS  grid         7 of 7 items passed, 136 s
   PASS  equiv        6 of 6 items passed, 402 s
   PASS  lvs          7 of 7 items passed, 757 s
   PASS  macros       11 of 11 items passed, 1398 s
   PASS  crossings    8 of 8 items passed, 2252 s
   PASS  coverage     3 of 3 items passed, 2648 s
   PASS  power        4 of 4 items passed, 3590 s
   PASS  bench        16 of 16 items passed, 3606 s
   PASS  parasitics   3 of 3 items passed, 3924 s
   PASS  electrical   19 of 19 items passed, 3925 s
   PASS  slack        54 of 54 items passed, 3937 s
   PASS  corners      14 of 14 items passed, 3940 s
   PASS  routing      5 of 5 items passed, 4032 s
   PASS  ir           2 of 2 items passed, 4038 s
   PASS  rtl          7 of 7 items passed, 4978 s
   PASS  gatesim      24 of 24 items passed, 5276 s
   PASS  drc          3 of 3 items passed, 5347 s
   PASS  mutants      2 of 2 items passed, 6189 s

Sign-off with eight jobs
------------------------

The second run passed the same 23 checks in 48 minutes. Its timing reports give a worst setup slack
of +33.6 ps at SS (functional and BIST modes) and a worst hold slack of +5.3 ps at FF (every mode),
+10.2 ps at TT and +14.6 ps at SS, and its IR check 2.05% (14.4 mV) on VDD and 1.95% (13.7 mV) on VSS,
all as in run *release 1.0*::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 88 s
   PASS  size         2 of 2 items passed, 108 s
   PASS  design       14 of 14 items passed, 118 s
   PASS  structure    7 of 7 items passed, 135 s
   PASS  grid         7 of 7 items passed, 146 s
   PASS  bench        16 of 16 items passed, 240 s
   PASS  crossings    8 of 8 items passed, 485 s
   PASS  lvs          7 of 7 items passed, 976 s
   PASS  coverage     3 of 3 items passed, 1112 s
   PASS  equiv        6 of 6 items passed, 1516 s
   PASS  macros       11 of 11 items passed, 1590 s
   PASS  rtl          6 of 6 items passed, 1817 s
   PASS  power        4 of 4 items passed, 2114 s
   PASS  gatesim      24 of 24 items passed, 2312 s
   PASS  drc          3 of 3 items passed, 2354 s
   PASS  ir           2 of 2 items passed, 2489 s
   PASS  parasitics   3 of 3 items passed, 2638 s
   PASS  electrical   19 of 19 items passed, 2639 s
   PASS  slack        54 of 54 items passed, 2650 s
   PASS  corners      14 of 14 items passed, 2653 s
   PASS  routing      5 of 5 items passed, 2736 s
   PASS  mutants      2 of 2 items passed, 2878 s

Constraint audits
-----------------

The three audits started together, 44 minutes into the second run, after the last of its nine timing
sessions. They walk all 3,900 ports of the block twice in each mode, one timing search a port,
first without and then with the path exceptions. They took 139 minutes, at about 26 ports a minute
in the second walk of the functional and BIST modes (the shift mode has no path exceptions and was
quicker). The run then closed with ``SIGNOFF FAIL``::

   PASS  exceptions   3 of 3 items passed, 10764 s
           note: not proved here, and so in need of the project's proof or assertion: the multicycle paths, or false paths inside one clock, at constraints/crossings.sdc:39
   FAIL  clocks       18 of 21 items passed, 10766 s
           fail slew/func/TT: 87.547 ps (at most 60), u_bank_array.g_bank[14].u_port.bank_req_wdata[63]$_DFF_P_/CLK; 2 of 18540 pins over
           fail slew/shift/TT: 87.547 ps (at most 60), u_bank_array.g_bank[14].u_port.bank_req_wdata[63]$_DFF_P_/CLK; 2 of 18540 pins over
           fail slew/bist/TT: 87.547 ps (at most 60), u_bank_array.g_bank[14].u_port.bank_req_wdata[63]$_DFF_P_/CLK; 2 of 18540 pins over
   PASS  constrained  26 of 26 items passed, 10767 s
   PASS  sdc          30 of 30 items passed, 10776 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for balta_sau: run once with --record, and commit it
   SIGNOFF FAIL balta_sau (not signed off): 27 passed; failed: clocks, record; not applicable: frozen, antenna, rebuilt, levels, faults

- ``sdc``, ``constrained`` and ``exceptions`` pass, so the constraints hold in every mode.
- ``clocks`` fails on clock slew at the typical corner: 87.5 ps at two of the 18,540 register clock
  pins, against 60 ps, in every mode. The worst is ``bank_req_wdata[63]`` of bank 14's port, which is
  also the latest register in our clock check (304.3 ps at SS). No earlier run of layout 4 had reached
  this check. In the router at TT with the run's SPEF, both pins hang on the leaf
  net ``clknet_leaf_1__019971_``. Its ``BUFx12f`` sits at (115, 50) um, and twelve of its 14 flops lie
  within 14 um of it with 33 to 41 ps of slew, but ``bank_req_wdata[47]`` sits at (101, 71) um and
  reads 85.8 ps, and ``bank_req_wdata[63]`` reads 86.3 ps. Two flops placed far from their leaf
  cluster after the tree was built are the likely cause, and an ECO that gives them a leaf buffer
  of their own, or moves them back, is the next step. Neither was tried.
- ``record`` fails because ``runs/signoff.csv`` has no row for the block. The sign-off command writes
  it with ``--record``, which no run here used.
- ``exceptions`` notes that the false hold path of ``constraints/crossings.sdc`` line 39 (from hclk
  to the scan inputs of vclk flops) needs the project's proof or assertion.

Project checks
--------------

The table of ``scripts/signoff_table.py`` from the logs of the run:

=================  ==========  =====================================================================
Row                Verdict     Result
=================  ==========  =====================================================================
layout             PASS        GDS and 10 hand-off views, 1,199 s
signoff            FAIL        ``SIGNOFF FAIL``: ``clocks`` and ``record`` (above)
clock_check        PASS        insertion/skew SS 304.3/47.1 ps, TT 230.4/38.5 ps, FF 190.0/37.5 ps
power_ratios       PASS        idle 10.5%, quarter load 37.7% (TT)
macro_enables      PASS        full load, quarter load and idle windows, 24 RAMs
layout_figures     PASS        SLVT 7.7%, utilization 74.9%
scan_shift         PASS        16 chains, 4,699 shifts
netlist_sim        PASS        BIST pass run and fault run on ``final.v``
xcheck             PASS        RTL
xcheck_netlist     PASS        final netlist
equiv              PASS        routed netlist equal to the RTL
views_check        FAIL        ``rf_sd_valid`` hold rise, +8.52 ps at SS, +5.10 at TT, +3.64 at FF;
                               LEF and the three SDC files pass
=================  ==========  =====================================================================

Every figure equals that of run *release 1.0*, as the layout is the same. The view check's miss
stands in ``signoff/pending`` after three searches (``views.rst``).

Mutants
-------

The run's mutant check used the testbench of c3137f2 and left the eight survivors of run *release
1.0*. The testbench of commit 1d14292 answers them (``mutant_tests.rst``), and sign-off's mutant
check in the CI run of that commit caught 29 of 30 and 19 of 20 in control logic. Its two
survivors (12 and 106) only hold a clock gate open.

Not run
-------

- ``signoff run --release``.
- Sign-off's gate-level check of the testbench of 1d14292.
