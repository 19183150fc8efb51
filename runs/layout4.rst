Layout 4: the release candidate
================================

Layout 4 is ``make signoff`` on a clean clone of commit 9ed39a6, which builds the RTL of e41c87d
with the flow of 9ed39a6. The RTL is the post-freeze power change of ``power_review.rst`` (window
slot gates, the drain's own gates, the store-data select and the staging crossbar held at zero
without a store). The layout scripts are those of layout 3 (``layout3.rst``), with the planned
scan-enable tree and the port buffers kept at flops. Since cc505fd only the view writer and its
list of known differences have changed, and constraints are unchanged. The figures below are from
the flow's reports and the own checks of this run, which are final. The whole sign-off run was
still running when they were written.

Flow figures
------------

Synthesis (``reports/synth_cells.txt``) gives 88,094 cells with 18,540 flops, 151 buffers and
20,407 inverters, 12,305.4 um2 of standard cells and 3,153.2 um2 of macros. The frozen RTL had
12,488.8 um2. The cells are 7.4% LVT, 87.6% RVT and 5.0% SLVT.

The flow's own reports on layout 4, with layout 3 (``layout3.rst``) for comparison:

==============================  ====================================  ===============================
Figure                          Layout 4                              Layout 3
==============================  ====================================  ===============================
Setup, global route             -9.5 ps, TNS -14.1 ps (-44.7 before   +9.6 ps (-52.2 before repair)
                                repair)
Hold, global route              +4.6 ps                               -
Global route overflow           0 (5,795 gcell edges over the         0 (3,620 gcell edges over the
                                derated capacity, all with free       derated capacity, all with free
                                tracks)                               tracks)
Router violations               0                                     0
Setup / hold on extraction      +26.3 ps / +5.2 ps, ECO had nothing   +24.5 ps / +6.8 ps, ECO had
                                to repair                             nothing to repair
Setup / hold, final             met (WNS 0) / +5.23 ps                met / +6.8 ps
scan_en worst slew (flow,       287.0 ps at scan_en_buffer_3_5/A,     227 ps at a level-3 buffer
routed, case lifted)            144.7 ps at an SE pin                 input, 154 ps at an SE pin
Cell area / utilization         19,325 um2, 75%                       19,532 um2, 76%
==============================  ====================================  ===============================

Repair at global route did not close setup. Sizing took it from -51.3 ps on 74 endpoints to
+13.8 ps, the hold passes inside the repair put in 259 buffers and left it at -41.2 ps, and a last
hold pass put in 1,302 more. The stage ended short::

   route: global route setup -9.5 ps, hold 4.6 ps

Extraction after detailed routing gave +26.3 ps, so the miss lay in the global-route estimate and
the final layout meets setup. No scan-enable pin or tree buffer is over 300 ps, but four level-3
tree buffers lie between 250 and 300 ps, where layout 3 had none.

``make layout_figures`` on ``final.def``:

======================================  ===========================================
Figure                                  Layout 4
======================================  ===========================================
Core                                    131.166 x 196.830 um, 25,817.4 um2
Placed instances, cells and taps        115,545 (108,846 cells, 6,699 taps)
Utilization (cells, taps, macros)       74.9% (limit 80%)
SLVT share of cells and taps            7.7%, 8,842 of 115,545 (limit 32%)
======================================  ===========================================

Own checks
----------

Every own check of the run was final before this record was written. All pass except
``views_check``.

=====================  ==========================================================================
Check                  Result on layout 4
=====================  ==========================================================================
``clock_check``        pass. 18,450 register clock pins. Insertion (earliest / mean / latest) and
                       skew at SS 257.3 / 277.0 / 304.3 ps, 47.1 ps. At TT 191.8 / 206.1 / 230.4
                       ps, 38.5 ps. At FF 152.5 / 167.4 / 190.0 ps, 37.5 ps (limits 380 and 60 ps)
``power`` (TT)         pass. Standard cells 54.36 mW at full load, 20.47 mW at quarter load and
                       5.70 mW idle. Quarter ratio 37.7% (limit 40%, aim 37%), idle ratio 10.5%
                       (limit 15%). RAM estimate 20.02 mW at full load, 5.08 mW at quarter load
Macro enables          pass in every window, 24 macros over 2,046, 1,511 and 3,999 cycles
``scan_shift``         pass. 16 chains traced over all 18,540 scan flops (0 to 11 of 1,159 flops,
                       inverting, 12 to 15 of 1,158, not inverting), 4,699 shifts, no mismatch
``netlist_sim``        pass. BIST pass run and fault run on the routed netlist (6,819 and 11,678
                       vclk cycles). BIST from running to done takes 647 vclk cycles
``xcheck``             pass on the RTL (28 sources)
``xcheck_netlist``     pass on the final netlist
``equiv``              pass. The final netlist is equivalent to the RTL, with 24 boxes
``views_check``        fail. LEF passes (3,900 pins). The SS Liberty view fails on the
                       ``rf_sd_valid`` hold rise against ``vclk`` (view 185.78 ps, timer 177.26
                       ps, 8.52 ps larger)
``layout``             pass. GDS and 10 views written
=====================  ==========================================================================

Against run 2 of the power review (same RTL, flow of c802005: 50.4, 17.9 and 3.72 mW, quarter
35.5%, idle 7.4%), layout 4 draws 4.0 mW more at full load, 2.6 mW more at quarter load and 2.0 mW
more idle. Two changes lie between them. The power review ran the power step from before 491be64,
which costed the RVT buffers and inverters at SS (layout 2 read 39.9% that way and 40.1% at TT
alone). And the flow of layout 3 buffers every port that meets a flop, 932 more input buffers,
most of them on ``bank_rsp_rdata``, which the testbench's bank models drive with new random data
in every cycle without a response. Idle combinational power rose from 2.39 to 3.65 mW. The breakdown of layout 4 (``make
power_breakdown`` on the release run's power files) puts it in the bank ports:

=========================  ===========  ===========  ===========
Bank ports (16), mW        Quarter      Full load    Idle
=========================  ===========  ===========  ===========
Clock                      0.90         1.44         0.71
Sequential                 0.88         2.37         0.36
Combinational              3.67         5.16         3.10
Total (share of cells)     5.44 (27%)   8.98 (17%)   4.16 (73%)
=========================  ===========  ===========  ===========

The D pins of ``response_data`` change in half of all cycles, in every window, idle included. The
testbench's bank models drive new random data on every bank without a response, and it runs
through the port buffers and the hold buffers in front of those registers. The RTL of the power
review isolates nothing at these inputs, since isolation behind the buffers saved nothing in its
run 1. The quarter ratio misses the review's aim of 37% but keeps 2.3 points of the limit.

The view check of the release run stopped at the first failing corner (SS), so it left the TT and
FF Liberty views and the three SDC files unchecked. The check of commit e8fd618 runs every view
before it judges them, and on a copy of the same layout (``final.def`` identical byte for byte) it
gave the same SS failure, the hold difference at ``rf_sd_valid`` as 5.10 ps at TT and 3.64 ps at
FF, a pass for the LEF and a pass for all three SDC files. In every case the view asks for more
hold than the block needs, which is on the safe side, but its cause is not found (``views.rst``,
section Layout 4 at SS).

The scan-shift check reports that chain 7's ends in ``reports/scan_chains.txt`` differ from those
traced in the netlist. The traced chain has the reported length and shifts without a mismatch.

Sign-off
--------

The whole sign-off run of this layout is recorded in runs/signoff_release.rst.

Not checked
-----------

- The TT and FF Liberty views and the SDC files in this run's ``views_check``, as above.
- The rise in power against the review's run 2 is not broken down.
- Sign-off slack, electrical, DRC, LVS, power and IR drop are left to the whole sign-off run.
