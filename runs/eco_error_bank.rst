ECO: ERROR.bank
===============

Release 1.1 adds a field ``bank`` to ``ERROR`` (bits [11:8]), which names the bank controller whose
response check failed first in the current error record. The change goes in as an ECO on the routed
layout of release 1.0.1, so ``rtl/``, ``tb/`` and ``doc/`` stay as released and ``make final`` still
builds release 1.0.1. Every change of the function stands in a patch under ``eco/``:

==========================  ==============================================================
Patch                       Contents
==========================  ==============================================================
``eco/rtl.patch``           ``err_bank`` in the return path, the record registers
                            ``error_new`` and ``error_bank`` in the top, the six-bit
                            ``ERROR`` synchroniser, the read gate and ID revision 02
``eco/constraints.patch``   a 400 ps bound on the inputs of the ``ERROR`` synchroniser
``eco/tb.patch``            a reference of the vclk side for every ``ERROR`` read, and the
                            cases of ``bank_error``, ``vreset`` and ``hreset``
``eco/doc.patch``           the interface, the specification and the integration notes
==========================  ==============================================================

``make eco_source`` applies them to a copy in ``build/balta_sau/eco/src``. The review of the change
(rows E1 to E4 of the design review) found two faults of the crossing before the patch was written:
a vclk reset that cleared the bits and the bank at the same edge, and a lead of one vclk cycle that
the 909 ps crossing bound did not keep. Both fixes are in the patches.

Plan
----

- The patched RTL is synthesized with the block's script (``make eco_synth``, 88,061 cells and
  18,558 flops against 88,094 and 18,540).
- ``scripts/eco_patch.py`` finds the endpoints whose logic changed by simulating both synthesized
  netlists on the same biased random words at every register, macro pin and input port, and copies
  their fan-in cones from the patched netlist up to registers and ports that both netlists share.
- ``flow/eco_function.tcl`` applies that patch to ``eco.odb`` of release 1.0.1 (routed, before fill).
  Every released instance is locked for the whole session. The new cells are placed at their logic
  and legalized alone, the new flops become scan flops on the nearest clock leaf of their branch
  (from commit 3042bc6, see below), they join the nearest chains with all 16 kept within one flop, slew, load and
  timing are repaired on the new cells' nets, and the router opens and reroutes the touched nets
  incrementally.
- Fill, GDS and views are made as for the block, into ``build/balta_sau/eco``.
- The plan counted about 150 added cells (18 flops and one new term in each changed function) and
  400 rerouted nets, and no released cell moved. These are the goals of
  ``signoff/balta_sau_eco.toml``.

ECO stage
---------

``make eco`` on commit fb4f9c9, on the build of release 1.0.1 (layout 5), wrote this summary
(``build/balta_sau/eco/reports/eco_summary.txt``)::

   endpoints patched    8
   cells added          213 (flops 18)
   cells removed        25
   flops renamed        2 (same cell and place: 2)
   released cells       115570
   released cells kept  115545 (removed 25)
   released cells moved 0
   nets routed again    622
   router violations    0
   whole layout before  setup 26.3 ps, hold 5.2 ps, slew 0, load 0
   whole layout after   setup 4.9 ps, hold 3.0 ps, slew 0, load 0

The patch has 26 changed endpoints: ``ahb_hrdata[0]``, ``[1]`` and ``[8]`` to ``[11]``, the two
``error_sticky`` flops and the 18 new flops. Its 171 cells include the 18 flops, and the stage added
repair and hold buffers to reach 213. The flops are ``SDFHx1`` scan flops on three existing clock
leaves: ``error_new`` and ``error_bank`` on the leaf of ``error_sticky``, ``err_bank`` on that of
``err_missing`` and the synchroniser flops on that of ``u_error_sync``. They joined chains 2 to 15,
which now hold 1,160 flops, with chains 0 and 1 at 1,159. Chains that hold register-clock flops
put them first, and no chain may end on a synchroniser's first stage, so seven of the eight hclk
flops went to the head of a chain with 84 to 262 um of scan wire. The stage took about 9 minutes
at four threads, fill and GDS 3.5 and the views 3.5.

Slack on the touched paths, from the stage's own timer (setup at SS, hold at FF, func and shift):

==========================================  ==============  ==============
Endpoint                                    setup, ps       hold, ps
==========================================  ==============  ==============
``ahb_hrdata[0]``                           590.1 / 472.1   45.1 / 36.9
``ahb_hrdata[9]``                           560.6 / 476.4   30.5 / 34.3
``error_sticky[0]``                         358.4 / 259.7   49.6 / 122.5
``err_bank[0]`` (new)                       - / 4.9         - / 69.8
``u_error_sync.stage1[3]`` (new, 400 ps)    - / 112.6       - / 82.1
``error_new[1]`` (new)                      - / 380.7       - / 26.9
==========================================  ==============  ==============

The worst new path runs from the response registers through the compare of sixteen banks and the
priority encoder into ``err_bank[0]``. The whole layout's worst setup moved from 26.3 to 4.9 ps in
the stage's timer, which reads worse than sign-off (sign-off gave +33.6 ps on release 1.0.1, where
the stage read 26.3).

What failed on the way
----------------------

- With the released cells only don't-touch, 38 of them moved a few sites in repair and routing.
  Every released cell is now locked for the whole session and set back to placed at its end.
- The crossing constraints find the synchroniser flops when they are read, so the new first stages
  showed -558 ps until the constraints were read again after the edits.
- The database refused connections to the don't-touch scan-enable nets and port buffers. The flag
  is lifted for each edit alone.
- One scan input reached 325 ps of slew against 320 ps after routing. Slew and load are now also
  repaired on the extracted routes.
- The first ECO layout (commit c35aaa8) tapped ``vrst_n`` at the port, and sign-off's ``electrical``
  found the port meeting logic with no buffer. Copied logic now taps an input at its port buffer's
  output (commit fb4f9c9).

Checks of the ECO layout
------------------------

The project's checks of the ECO layout (``make eco_signoff_checks``, on the layout of fb4f9c9):

=====================  ==============================================  =========================
Check                  ECO layout                                      release 1.0.1
=====================  ==============================================  =========================
vclk insertion/skew    SS 311.8 / 54.5, TT 231.0 / 39.2,               SS 300.7 / 43.4, TT 223.4
                       FF 187.0 / 34.4 ps                              / 31.5, FF 181.9 / 29.4 ps
idle, quarter ratios   10.6%, 38.1%                                    10.6%, 38.1%
macro enables          pass, three windows, 24 macros                  pass
SLVT, utilization      7.6%, 74.9%                                     7.7%, 74.9%
scan shift             pass, 16 chains, 4,703 shifts                   pass, 4,699 shifts
scan-enable proof      pass, 18,558 scan flops                         pass, 18,540
BIST on the netlist    pass                                            pass
four-state checks      pass on the patched RTL and the ECO netlist     pass
equivalence            ECO netlist equal to the patched RTL            pass
=====================  ==============================================  =========================

The new ``error_bank`` flops hang on a leaf that now reaches the latest register clock pins, so the
skew at SS rose by 11.1 ps and leaves 5.5 ps to the 60 ps limit.

Sign-off's checks without its audits, DRC, LVS and ``rtl`` ran on the first ECO layout (commit
c35aaa8), beside the release run:

- ``slack`` passed: setup +33.6 ps at SS (the same path in the address generator as the release),
  hold +5.3 ps at FF in func and bist and +3.9 ps in shift (``ahb_haddr[10]`` into the register
  block, whose clock leaf took the new synchroniser flops), and the ``ERROR`` synchroniser inputs
  +180.6 ps at TT against their 400 ps bound.
- ``equiv``, ``structure``, ``crossings``, ``placement``, ``routing`` (0 router violations),
  ``parasitics`` and ``corners`` passed.
- ``electrical`` failed on ``vrst_n``, which the patch had tapped at the port. That is fixed in
  fb4f9c9.
- ``frozen`` failed on the 25 removed gates and the two renamed ``error_sticky`` flops, and on an
  ``except`` pattern for fill that matched nothing. The table now names those 27 cells. Ports, pin
  shapes and order and the outline were unchanged, and no released cell moved.
- ``goals`` failed: 215 cells added against the plan's 150, and 1,069 nets rerouted against 400.
  Both stand in ``signoff/pending``. The patch copies the whole read-mux cones of six
  ``ahb_hrdata`` bits and the compare of sixteen banks, where the plan counted one new term each,
  and the router's incremental pass also reroutes neighbours of the 622 opened nets.
- ``design`` failed because that copy of the sources had no testbench yet.

On the layout of fb4f9c9, with the patched testbench, sign-off ran every check but its constraint
audits, ``clocks``, DRC, LVS and ``rtl`` (``--only``, four jobs, 3,550 s, while CI ran beside it):

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 587 s
   PASS  equiv        6 of 6 items passed, 1512 s
   PASS  coverage     3 of 3 items passed, 1844 s
   PASS  bench        16 of 16 items passed, 2710 s
   PASS  electrical   19 of 19 items passed, 2896 s
   PASS  slack        54 of 54 items passed, 2906 s
   PASS  gatesim      24 of 24 items passed, 3230 s
   PASS  mutants      2 of 2 items passed, 3550 s
   OPEN  goals        6 of 8 items passed, 0 s
           fail cells_added: 215 (at most 150)
           fail nets_rerouted: 1155 (at most 400)
   SIGNOFF PARTIAL balta_sau_eco (not signed off): 21 passed; open: goals; not run: rtl, antenna, drc, lvs, clocks, sdc, constrained, exceptions, rebuilt, levels, faults, record

- ``slack``: setup +33.6 ps at SS (the release's path), hold +5.3 ps at FF in func and bist, and
  +1.8 ps in shift at FF (``ahb_haddr[10]`` into ``u_regs.phase_word[8]``, 5.3 ps on the release).
  The register block's clock leaf took the new synchroniser flops and now arrives later. The
  ``ERROR`` synchroniser inputs have +183.5 ps at TT against their 400 ps bound.
- ``electrical`` passes, with no port meeting logic unbuffered.
- ``frozen`` passes: no released cell moved, and ports, pin shapes and order and the outline are
  unchanged. It counts 215 cells added, 27 removed (the 25 swept gates and the two renamed flops)
  and 1,155 nets rerouted.
- ``mutants``: 29 of 30 (3 proved equivalent) and 19 of 20, survivors 12 and 106 as on the release.
  ``coverage``: 808 of 809 lines and 310 of 316 branches. ``gatesim`` 24 of 24 on the patched
  synthesized and the ECO netlists.
- ``ir``: 2.05% and 1.95%, as on the release. ``power``: 263.9 mW on the workload at TT.
- ``goals``: cells added and nets rerouted miss the plan and stand open in ``signoff/pending``.

Clock leaves of the new flops
-----------------------------

The release run of 1.1 failed sign-off's clock pin slew: 77.1 ps at TT against 60 ps at
``error_bank[1]``, and 12 pins over. The patch gives each new flop the clock of a released flop with a
similar name (``error_sticky``, ``err_missing``, the first ``ERROR`` synchroniser bits). The flops
were then placed at their logic, up to 80 um from that leaf's buffer, so the leaf's wire grew and
the slew of every pin on it rose. The register clock suffered most. Its tree below the clock mux has
only two leaves (``BUFx12f``, 44 and 46 flops, next to the register block), and the new
synchroniser flops had been pulled 50 um away towards the ``error_bank`` flops that feed them.

From commit 3042bc6 the ECO stage handles the clock in two steps:

- A branch is the part of the tree below one clock gate, mux or port, reached through buffers and
  inverters. Each new flop takes the leaf of its neighbour's branch, with the same inversions, whose
  buffer lies nearest to it.
- A new flop that the first placement puts over 30 um from every leaf buffer of its branch is placed
  at the nearest one, and the other new cells then settle again. On this ECO that moves the four new
  first stages of the ``ERROR`` synchroniser, and the second stages follow them to the leaf. Their
  inputs cross from vclk under the 400 ps bound, which leaves room for the longer wire.

A first version gave the far flops a new leaf buffer beside the nearest one, driven from the same
net. That net is the clock mux output, and the extra wire delayed all 90 register clock pins, so
the stage read 16 hold misses on the AHB inputs that its fenced repair may not touch (worst
-8.1 ps). It was not kept.

``make eco`` on commit 3042bc6, on layout 5 (stage summary, the project's clock check, and a timer
query of every register clock pin at TT on the extracted ECO layout):

==============================  ========================  ========================
Figure                          release 1.1 (fb4f9c9)     ``make eco``, 3042bc6
==============================  ========================  ========================
cells added (flops)             213 (18)                  203 (18)
nets routed again by the stage  622                       618
stage's worst setup, hold       4.9, 3.0 ps               5.5, 2.7 ps
clock pin slew at TT            77.1 ps, 12 pins over     42.8 ps, none over
vclk insertion / skew, SS       311.8 / 54.5 ps           303.0 / 45.5 ps
hclk insertion / skew, TT       not measured              73.7 / 5.4 ps
==============================  ========================  ========================

The slew of 42.8 ps is at ``err_bank[3]`` and is the query's figure. Sign-off's own figure comes
from the release run of 1.1.1. The stage's worst setup is on the new ``err_bank[0]``, which now
hangs on a leaf that arrives earlier. The distances in the summary's list of new flops are taken
before legalization.

Trials of a smaller patch
-------------------------

Four trials of ``make eco`` into a build folder of their own, on the build of release 1.0.1, tried to
bring the ECO within its goals. None was taken; the ECO stage stays as in commit fb4f9c9. Their
scripts were not committed. Figures are from the stage's own summary, and the DEF counts from a
comparison of each trial's ``final.def`` with the release's.

The goal on nets rerouted counts the new nets as well: on the layout of fb4f9c9 the two DEFs differ
in the wiring of 922 released nets, of which 104 changed their connections and 818 only their
wiring, and the ECO adds 213 nets; sign-off counted 1,155. The router's incremental pass reroutes
released nets next to the new cells (local detours of a few segments), which the stage does not open.

==========  ==============================================  =========  ========  ==================
Trial       Change                                          Cells      Nets      Outcome
                                                            added      routed
==========  ==============================================  =========  ========  ==================
A           reuse a released net wherever the patched       176        527       setup -12.0 ps
            logic simulates as it or its inverse (131
            cells in the patch, 28 nets reused)
B           reuse only where the net's arrival on the       176        524       wrong reuse found
            released layout leaves 60 ps a gate for the
            new logic; scan wire into a new flop counted
            three times; new flops with over 50 um of
            scan wire made SDFHx4
C           no reuse of a net whose logic reads a new       192        567       hold +0.4 ps
            register (142 cells in the patch)
D           a neighbour in the chain on another clock       184        538       equivalence fails,
            leaf counted as 40 um more wire                                      skew 66.7 ps
==========  ==============================================  =========  ========  ==================

- Trial A: the worst path of the release (``u_front.u_addr_gen.emit_bank[5][3]`` into a window slot)
  fell from +26.3 to -12.0 ps. A new flop joined the chain after that register with 321.5 um of scan
  wire, which raised the register's output load from 6.3 to 21.3 fF. ``error_sticky[1]`` also fell to
  -0.41 ps, since the patch took its input from a released net that arrives at 947.6 ps.
- Trial B: the patch took ``ahb_hrdata[10]`` and ``[11]`` straight from released nets, although
  their logic reads the new ``error_bank`` synchroniser flops. The simulation words did not reach the
  read of the new field, so they matched. Trial C refuses such nets.
- Trial C: 25 hold buffers on the scan inputs of new flops, 9 of them padding that the router's
  hold repair adds to touched endpoints that meet hold narrowly.
- Trial D, checked with ``make eco_signoff_checks`` on its layout: the equivalence check found the ECO
  netlist not equal to the patched RTL (it names the copied gate ``eco_110134``), and BIST on the
  netlist read register 0x014 as 0x00fff2fd where 0x00ffffff was due. A reused net matched in
  simulation but differs in logic. The vclk skew at SS rose to 66.7 ps (limit 60): ``error_new[1]``,
  placed far from the clock leaf of ``error_sticky`` that it takes, is clocked at 324.0 ps.

So a released net may be reused only once the equivalence checker has proved it equal, which no
trial did; the new flops need the clock leaf nearest to where they are placed, not that of a register
with a similar name; and the nets next to the new cells would have to be held while the touched ones
are routed. Without these, the goals of 150 cells and 400 nets stay missed, as ``signoff/pending``
lists.

Release runs
------------

Release 1.1 (``release_1.1.rst``, commit 3448876, the ECO of fb4f9c9) ran the ECO's whole sign-off
from a clean clone and failed ``clocks`` on the clock pin slew above. Release 1.1.1
(``release_1.1.1.rst``, commit 31eaaf7, the ECO of 3042bc6) passed all 28 checks that apply,
``clocks`` with 41.6 ps of clock pin slew at TT and 46.2 ps of vclk skew at SS, and ended
``SIGNOFF OPEN`` on the two goals. Its worst setup is +33.6 ps at SS (the release's path), and its
worst hold +1.6 ps at FF, into the scan input of ``g_bank[10].u_slice.paired[1]`` on the leaf that
took the four ``error_bank`` flops. The ``ERROR`` synchroniser inputs have +181.7 ps at TT against
their 400 ps bound.

Clears written back to back
---------------------------

Commit a3b5be7 changed the request crossing of the ECO RTL (``sau_request_sync``). With the
four-phase handshake, a BIST start or an ``ERROR`` clear written while an earlier request of the same
bit was still crossing waited for the whole round trip, 8 to 9 hclk cycles, and then cleared the bit
that late. An error found in between was wiped with no write. Each request is now a pulse of one hclk
cycle on one of two return-to-zero wires. It acts at the third vclk edge after the hclk edge that ends
its write's data phase, or at the fourth where a synchroniser flop resolves late, also when it follows
another request at once.

The ECO testbench had not seen the fault. Its reference of ``ERROR`` modelled the wait (up to 18 ns
after the previous request), and no run wrote two clears back to back. The testbench of commit
c2ea1d4 (``eco/tb.patch``, first committed on top of a3b5be7 alone, where the runs below were made)
adds these checks:

- ``bank_error`` builds a record of bank 13 with both bits (0x0000_0d03) from a missing and an
  unexpected response. It then writes clears to ``ERROR`` back to back with zero wait states, each
  address phase in the data phase of the write before, and reads ``ERROR`` thirty times back to back
  with no further write. An unexpected response of bank 9, which has no read due, comes at the d-th
  vclk edge after the hclk edge that ends the last write. The 25 trials are 0x3 then 0x3 and 0x2 then
  0x3 with d from 0 to 10, and three writes of 0x3 with d from -2 to 0, which put the error between
  the second clear and the third.
- A read that samples the vclk side at or after the fourth vclk edge after the last write comes after
  every clear. From the first such read that shows an error, every later read must give the same
  value, and from d = 2 on the last read must show ``rsp_unexpected``.
- The reference takes each clear at the third or fourth vclk edge after its write and no longer queues
  it. Each candidate also keeps what it showed over the last eight vclk edges, and a read keeps only
  the candidates that showed its value. Before, one read could match a candidate with a clear at one
  edge and the next read a candidate with the clear at the other.
- ``bist`` writes two BIST starts back to back on an idle unit. Exactly one BIST must follow, 648
  cycles from pending to done, and no second one after it.
- The testbench expects ``ID`` revision 03. With revision 02 still in the testbench, ``idle``,
  ``vreset``, ``hreset`` and ``bank_error`` failed on their ``ID`` reads at a3b5be7.

Results
~~~~~~~

We ran both bench targets of the ECO (``make eco_source``, then ``make bench`` and ``make
bench_verilator`` with ``DESIGN_JSON=eco/design.json`` and the bench folders under
``build/balta_sau/eco``) on the ECO RTL of a3b5be7 and on a copy whose ``eco/rtl.patch`` was that of
a3b5be7^:

=====================================  =================================  ==================
Run                                    ECO RTL of a3b5be7^ (four-phase)   ECO RTL of a3b5be7
=====================================  =================================  ==================
``bank_error``                         fails, stopped after 30 errors     passes
``idle``, ``vreset``, ``hreset``       fail on ``ID`` (revision 02)       pass
the other seven                        pass                               pass
=====================================  =================================  ==================

On a3b5be7 the two simulators print the same FIGURE, ERROR and BENCH lines. Every FIGURE line is that
of the bench before the change. The only ERROR and BENCH lines that changed are the ``ID`` failures,
now gone, and the verdicts of the four runs they failed. ``bank_error`` now takes 8,277 vclk cycles (4,455 before). The checks of ``bist`` end at
9,638 ns (8,984 ns before) and between 9,428 and 9,668 ns over the bench seeds 1 to 41, before the
RAM fault at 10,000 ns. All twelve runs passed with the seeds 2 to 41 in Verilator and 2 to 11 in the
simulator of ``make bench``, and the lines of seeds 2 to 11 agree between the two.

On the four-phase RTL the new reference already fails the existing case of a clear written again
while the first one crosses, and then the first new trial::

   ERROR at 357.731 ns, vclk edge 394: ERROR reads 0x00000002 (bank 0), expected 0x00000000 from the errors injected
   ERROR at 4075.731 ns, vclk edge 4484: ERROR reads 0x00000000 (bank 0), expected 0x00000902 from the errors injected

The run stops at the error limit in that trial. To see every trial, we raised the limit in a copy of
the testbench and printed the thirty reads. All 25 trials failed the reference (4 to 24 reads each)
and the check of a held error, and all 18 with d of 2 or more failed the check of the last read, for
example::

   ERROR at 4925.731 ns, vclk edge 5419: ERROR read 9 of 30 gives 0x00000000 after 0x00000902 at read 5, with no write since the clears 0x3, 0x3
   ERROR at 4925.731 ns, vclk edge 5419: ERROR reads 0x00000000 at the last of 30 reads, bank 9 lost 3 cycles after the clears 0x3, 0x3

The first ten reads of two trials, as bits/bank in hex:

==================  =========================================  =========================================
Trial               a3b5be7^                                   a3b5be7
==================  =========================================  =========================================
0x3, 0x3, d = 2     3/d 3/d 0/0 0/0 2/9 2/9 2/9 2/9 0/0 0/0    3/d 3/d 0/0 2/9 2/9 2/9 2/9 2/9 2/9 2/9
0x2, 0x3, d = 2     3/d 3/d 1/d 2/9 2/9 2/9 2/9 2/9 0/0 0/0    3/d 3/d 1/d 0/0 2/9 2/9 2/9 2/9 2/9 2/9
==================  =========================================  =========================================

On a3b5be7 no read of any trial changes once the last clear has acted.

Mutants of the crossing
~~~~~~~~~~~~~~~~~~~~~~~

We applied mutants of ``sau_request_sync`` by hand to a copy of the patched RTL and ran
``bank_error``, ``bist``, ``vreset`` and ``hreset`` in the simulator of ``make bench``:

=================================================  =========================================
Mutant                                             Result
=================================================  =========================================
second wire never raised                           ``bank_error`` fails
second wire's edge detector left out               ``bank_error`` fails
second wire's edge taken against the first wire    ``bank_error`` fails
second wire taken as a level                       ``bank_error`` fails
first wire high for as long as requests follow     ``bank_error`` fails, only in the trials
                                                   of three writes
first wire one vclk edge late                      ``bank_error`` fails
second wire one vclk edge late                     passes every run
=================================================  =========================================

The last survivor acts at the fourth vclk edge, which the rule allows, so it can't be told from a
late synchroniser at the ports. The four-phase RTL also passes the new BIST check, because a pending
or running BIST ignores the delayed second start.

Sign-off
~~~~~~~~

``signoff run signoff/balta_sau_eco.toml --only lock,design,bench,mutants -j 4`` on that testbench
over a3b5be7, after
``make eco_source``, took about five minutes. ``lock`` did not apply:

.. code-block:: text

   PASS  design       14 of 14 items passed, 4 s
   PASS  bench        16 of 16 items passed, 38 s
   PASS  mutants      2 of 2 items passed, 301 s

``mutants`` gave 29 of 30 (3 proved equivalent) and 19 of 20 (one set aside by its rule and redrawn).
The two survivors hold the clock gates of the operation-order FIFO (``sau_order_fifo.sv:32``, numbered
10 in this run and 12 in earlier ones) and of stage 4 of the tag pipeline (106), as in every earlier
run of the ECO. The figures of ``bench`` are those of the release.

Not run:

- The ECO layout and netlists of a3b5be7, and sign-off's gate-level check of the new trials.
- The ECO's documents still call the crossing a four-phase handshake (the specification, section
  Clocks, resets and modes) and give no rule for requests written back to back. They were not
  changed here.

Not run or still open
---------------------

- The goals on cells added (205 against 150) and nets rerouted (987 against 400) are missed. Four
  trials of a smaller patch were not taken (above).
- Hold at FF is +1.6 ps on the release run of 1.1.1, the least margin of the ECO layout. The stage
  hangs new flops on the nearest leaf whatever that leaf already drives, and four went onto one
  ``BUFx4`` leaf of five flops.
- The lead of ``error_bank`` over the error bits at the synchroniser rests on the 400 ps bound and
  the review's argument. Simulation without delays does not show it.
- The stage's rule of 30 um was set from this ECO's two clocks and has not met another ECO.
