Hand-off views on layout 2
==========================

We built the hand-off views from layout 2 and checked the LEF, the three Liberty views and the
three SDC files against the layout. Every figure below is from this run on layout 2.

Build
-----

``flow/views.tcl`` is one of the inputs of every stage's content hash, so a change to it reruns the
whole layout. Before changing it we confirmed that ``final.hash`` matched the committed flow, so the
routed layout in the build folder is layout 2. We then built the views without remaking it::

   make views -o build/balta_sau/final.odb
   make views_check

``make views`` took 3 min 20 s and ``make views_check`` 4 min 1 s, both with four threads. Both ran
again at commit 20ddb4e, after the last change to ``flow/views.tcl`` (a comment), and gave the same
results. The views
are in ``build/balta_sau/views/``, the session logs in ``build/balta_sau/views_logs/`` and the check
files in ``build/balta_sau/views_check/``.

=========================  ===========  ==================================================
File                       Size         Contents
=========================  ===========  ==================================================
``balta_sau.gds``          176.4 MB     the final GDS, linked from ``final.gds``
``balta_sau.lef``          0.67 MB      3,900 signal pins, VDD and VSS on M8 and M9,
                                        M1 to M7 closed over the die
``balta_sau.v``            14.7 MB      the final netlist, without fill and taps
``balta_sau.spef``         188.9 MB     the final extraction (one RC model, every corner)
``balta_sau_ss.lib``       10.5 MB      timing view at SS, functional mode
``balta_sau_tt.lib``       10.7 MB      timing view at TT
``balta_sau_ff.lib``       10.9 MB      timing view at FF
``balta_sau_func.sdc``     5.1 MB       functional constraints as read on the layout
``balta_sau_shift.sdc``    2.0 MB       scan shift constraints
``balta_sau_bist.sdc``     5.1 MB       BIST constraints
=========================  ===========  ==================================================

A fresh clone of commit ccb29e4, with an empty build folder, ran ``make views`` from
synthesis to the views in 28 min. Its ``final.def`` was the same as layout 2's byte for byte, and
``make views_check`` of commit 20ddb4e passed on it with the figures below.

The final stage extracts once, with the kit's single set of RC rules, so one SPEF serves all three
corners and no other corner was extracted.

What the timing views hold
--------------------------

Comparing the first view with the timer showed three conventions of the model writer, which the
check now follows:

- Setup and hold arcs leave out clock uncertainty. The view's setup at ``rf_sd_data[0]`` was
  34.64 ps where the timer, with 27 ps of uncertainty, gave 61.64 ps. The top adds its own.
- Setup and hold arcs keep the block's derates, but clock-to-output arcs are nominal. At
  ``rf_ld_valid`` the late arc gave 472.3 ps, the timer 495.5 ps with derates and 471.9 ps without.
  The top's own 5% cell derate therefore applies to them.
- The load axis of an output is the port net's whole capacitance, from its own wire (4.2 fF at
  ``rf_ld_valid``) upwards.

Results
-------

The LEF check read the abstract back into the router and found every port of the netlist as a pin
on its side:

.. code-block:: text

   check_lef: macro balta_sau 133.326 x 198.990 um, 3900 signal pins for 3900 ports
   check_lef: pins by floorplan side west 1120, east 2656, south 124
   check_lef: PASS

The Liberty check compares each arc at zero clock and data slew, and each output at its port's load
with the SDC's 4 fF. The tolerance is 2 ps. Setup and hold fall on a point of every table and agreed
to 0.24 ps. Output delays are interpolated between two load points, which cost up to 0.96 ps. A view
of the wrong corner is off by 30 ps and more on most arcs.

======  ============  ============  ============  ============  ==========  ============  ======
Corner  Setup arcs    Hold arcs     Late arcs     Early arcs    Known       Not compared  Result
======  ============  ============  ============  ============  ==========  ============  ======
SS      3,342, +0.19  3,306, +0.01  4,372, +0.93  4,372, -0.96  20          40            pass
TT      3,342, +0.23  3,306, -0.01  4,372, -0.50  4,372, -0.69  20          40            pass
FF      3,342, +0.18  3,306, -0.01  4,372, +0.53  4,372, -0.38  20          40            pass
======  ============  ============  ============  ============  ==========  ============  ======

Each figure after an arc count is the largest difference of the view from the timer in ps, over the
arcs not listed in ``flow/views_known.txt``. That file lists the arcs that differ for a known reason,
with the bounds they must stay in:

- ``vrst_n``, ``hrst_n`` and ``scan_in`` are bounded by ``set_max_delay -ignore_clock_latency``
  only, which a setup arc against a clock cannot state. They are not compared (40 arcs, the timer's
  and the view's together).
- ``ahb_hrdata[25]``, ``[28]`` and ``[30]``, which the view marks as one signal, have late arcs
  94 to 257 ps after the timer's and early arcs 3 to 6 ps before it. We did not find the cause.
  Both errors lie on the safe side at the top.
- The setup arcs of ``ahb_hready``, ``ahb_hwdata[0]``, ``ahb_hwdata[1]`` and ``rf_op_valid`` are 1 to
  6 ps above the timer's, also on the safe side. Taking out the exceptions that the model writer
  drops (those with ``-to``) did not change them.

Each mode's SDC was read on the layout at SS beside the constraints it came from. The worst setup
and hold slack and the four slacks of every port agreed in every mode:

=====  ============  ===========  ======
Mode   Worst setup   Worst hold   Result
=====  ============  ===========  ======
func   +5.47 ps      +8.62 ps     pass
shift  +5,542.56 ps  +8.62 ps     pass
bist   +5.47 ps      +8.62 ps     pass
=====  ============  ===========  ======

These are slacks of the router's timer at one corner, not sign-off figures.

Failing inputs
--------------

Each check was run once on a bad input. The bad files are in ``build/balta_sau/views_bad/``.

A LEF with ``rf_op_valid`` moved from the west to the east edge, and one with ``bank_req_valid[3]``
deleted, both read back into the router with ``scripts/lef_pins.tcl``:

.. code-block:: text

   $ python3 scripts/check_lef.py build/balta_sau/views_bad/moved_pin.tsv build/balta_sau/views/balta_sau.v
   check_lef: FAIL pin rf_op_valid on east, expected west
   check_lef: FAIL, 1 faults                                        (exit 1)

   $ python3 scripts/check_lef.py build/balta_sau/views_bad/deleted_pin.tsv build/balta_sau/views/balta_sau.v
   check_lef: FAIL port bank_req_valid[3] has no pin
   check_lef: FAIL, 1 faults                                        (exit 1)

The SS view with the first value of the setup arc of ``rf_sd_data[0]`` raised by 10 ps, and the FF
view held to the SS timer figures:

.. code-block:: text

   $ python3 scripts/check_liberty.py build/balta_sau/views_bad/changed_arc_ss.lib \
       build/balta_sau/views_check/port_timing_SS.tsv --known flow/views_known.txt
   check_liberty: FAIL rf_sd_data[0] setup rise against vclk: view 44.64 ps, timer 34.64 ps, off by +10.00
   check_liberty: changed_arc_ss.lib: FAIL, 1 faults                (exit 1)

   $ python3 scripts/check_liberty.py build/balta_sau/views/balta_sau_ff.lib \
       build/balta_sau/views_check/port_timing_SS.tsv --known flow/views_known.txt
   check_liberty: FAIL ahb_haddr[0] setup fall against hclk: view 35.34 ps, timer 95.10 ps, off by -59.76
   check_liberty: balta_sau_ff.lib: FAIL, 15229 faults              (exit 1)

A functional SDC without the two input delays of ``rf_sd_data[0]``, timed with
``scripts/sdc_slacks.tcl`` and compared as ``views_check`` does:

.. code-block:: text

   $ diff build/balta_sau/views_check/slacks_func_constraints.txt build/balta_sau/views_bad/slacks_func_bad.txt
   < rf_sd_data[0] slack_max_fall 192.75
   ...
   > rf_sd_data[0] slack_max_fall INF                                 (exit 1)

A missing timer table fails as well (``check_liberty: FAIL: ... not found``, exit 1). The guard in
``make views`` that no ``set_driving_cell`` is left in the copies of the constraints stopped on a
command that sets the driver inside a Tcl block:

.. code-block:: text

   $ make views -o build/balta_sau/final.odb SDC_FILES=build/balta_sau/views_bad/guard_src/environment.sdc \
       VIEW_DIR=build/balta_sau/views_bad/guard VIEW_SDC_DIR=build/balta_sau/views_bad/guard_sdc \
       VIEW_LOG_DIR=build/balta_sau/views_bad/guard_logs
   1:if {1} { set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs] }
   views: set_driving_cell left in build/balta_sau/views_bad/guard_sdc     (exit 2)

Open and unchecked
------------------

- The cause of the known differences at ``ahb_hrdata[25]``, ``[28]`` and ``[30]`` and at the four
  setup arcs is not found.
- The clock tree arcs of the views, pin capacitances and the transition and capacitance limits are
  not in ``views_check``. By hand, the latest clock tree arcs at SS (291.77 ps for ``vclk``, 83.73 ps
  for ``hclk``) equal the latest nominal clock arrival at the registers, but the earliest ``vclk``
  arc (230.47 ps) matched no figure that we tried.
- The SDC files were compared with their sources at SS only, at the ports and the worst paths.
- The LEF closes M4 to M7 over the whole die, the pins included. The top's router must reach them
  from the die edge, which we have not tried in a top.
- The GDS is the final stage's file, which sign-off reads, and was not checked again here. Layout 2
  has had no whole sign-off run yet.

Layout 4 at SS
==============

Layout 4 is the RTL of e41c87d built with the flow of 9ed39a6, the same flow as the release. We
copied its final layout, extraction, views and constraint copies into ``build/release_copy/`` and
timed them at SS with two threads. ``make views_check`` on this layout stops at the SS view:

.. code-block:: text

   check_liberty: balta_sau_ss.lib: setup 3342 arcs, worst +0.37 ps, hold 3306 arcs, worst +8.52 ps,
     late 4372 arcs, worst -1.08 ps, early 4372 arcs, worst -1.32 ps
   check_liberty: FAIL rf_sd_valid hold rise against vclk: view 185.78 ps, timer 177.26 ps, off by +8.52
   check_liberty: balta_sau_ss.lib: FAIL, 1 faults

The known arcs of layout 2 stay within their bounds. The setup of ``ahb_hready`` now agrees exactly,
and the others are as before (``ahb_hwdata[0]`` and ``[1]`` +3.4 to +4.7 ps, ``rf_op_valid`` +4.3 and
+5.4 ps, ``ahb_hrdata[25]``, ``[28]`` and ``[30]`` +198 to +259 ps late and -5.4 to -6.4 ps early).

What the timer shows at rf_sd_valid
-----------------------------------

We reported the hold paths from ``rf_sd_valid`` to all 2,056 endpoints it reaches, with the input
at the ``vclk`` edge, no uncertainty and the layout's derates, as ``scripts/port_timing.tcl`` times it.

=====  =============================  =========  =========  =========  =========
Input  Worst endpoint                 Required   Arrival    Timer      View
=====  =============================  =========  =========  =========  =========
rise   ``buffer_write_ptr`` (D fall)  286.80 ps  109.55 ps  177.26 ps  185.78 ps
fall   ``pushed`` (D rise)            289.38 ps  124.14 ps  165.24 ps  165.24 ps
=====  =============================  =========  =========  =========  =========

The falling input agrees exactly, so the difference is confined to the rising input. The worst
endpoint of the rising input is clocked through the clock gate ``u_store_stage.u_gate.u_icg`` (clock
arrival 277.45 ps, hold time 9.36 ps), and its data passes a NAND3, an AO33 and a hold buffer.

We ruled out one cause. If the view paired the latest clock and hold time of one endpoint with the
earliest data of another, the rising hold could reach at most 293.06 ps less 109.55 ps, which is
183.51 ps and still short of 185.78 ps. No pair of endpoints gives the view's figure. The view must
therefore see an earlier data arrival (8.52 ps earlier), a later clock or a larger hold time at one
endpoint than the timer does. We did not find which.

Result
------

The cause of the difference at ``rf_sd_valid`` is not found, so the check was left unchanged and
``views_check`` still fails at SS on layout 4. The difference lies on the safe side at the top,
because the view asks for 8.52 ps more hold than the block needs, but it is not listed as known.

Open and unchecked on layout 4
------------------------------

- The cause of the ``rf_sd_valid`` hold difference, and of the layout 2 differences, is not found.
  The next step is the view writer's own path at ``buffer_write_ptr`` for a rising input, which the
  router's debug output for the model writer did not print in our session.
- The TT and FF views and the three SDC files were not checked on layout 4, since the check stops
  at the first failing corner.
- The bad-input runs were not repeated, since the check is unchanged.

Second look at rf_sd_valid
==========================

We returned to the ``rf_sd_valid`` difference on the layout of run *release 1.0*, with the views and
extraction of that run, at SS. Each experiment below wrote the SS view again in a router session of
its own, from the view constraints (``views_sdc/func.sdc``) and the final SPEF, and then timed the
rising input in the same session with the input at the ``vclk`` edge and no uncertainty, as
``scripts/port_timing.tcl`` does. "View" is the rising hold at zero clock and data slew.

=======================================================  ==========  ==========
Session                                                  View        Timer
=======================================================  ==========  ==========
as ``make views`` writes it                              185.78 ps   177.26 ps
clock uncertainty set to 0 before writing                185.78 ps   177.26 ps
input delays set to 0 on ``vclk`` before writing         185.78 ps   177.26 ps
SPEF read before the constraints                         185.78 ps   177.26 ps
every ``set_false_path`` and ``set_max_delay`` removed   185.78 ps   177.26 ps
``set_case_analysis 1`` on the store gate's enable       185.78 ps   177.26 ps
hold buffer of the worst path disabled                   144.43 ps   139.23 ps
AO33 of the worst path disabled                          144.43 ps   139.23 ps
=======================================================  ==========  ==========

- The writer ignores uncertainty, the SDC's input delays and the order in which the constraints and
  parasitics are read, so none of them is the cause.
- The path exceptions, which the writer leaves out when they have ``-to`` (it warns so), do not touch
  this arc, and the store stage's clock gate enable does not either.
- With the worst path cut, the next endpoint (``buffer_data[1][373]``) still reads 5.20 ps more in the
  view. The offset is therefore not tied to one endpoint, and it differs from path to path.
- Unsetting the case analysis on ``test_mode`` and ``scan_en`` left the timer's figure at
  177.26 ps, so no mode-dependent path is the cause either.
- The scan flop's three hold arcs on D (two with ``when`` conditions on SE and SI, one without) differ
  by at most 2 ps at these slews, which cannot make 8.52 ps.

Over all 1,653 inputs timed against ``vclk`` or ``hclk``, the hold arcs of the view agree with the
timer within 0.01 ps for a falling input and within 0.27 ps for a rising one, except at
``rf_sd_valid``. The setup arcs that differ by more than 1 ps are the known ones (``rf_op_valid``,
``ahb_hwdata[0]`` and ``[1]``, 3.4 to 5.4 ps) and the asynchronous inputs, which are not compared.

The cause is still not found. The differences sit only at a few inputs that reach many endpoints
(``rf_sd_valid`` reaches 2,056 and ``rf_op_valid`` 496), and always on the safe side. The Liberty
check keeps its 2 ps tolerance and lists no new known arc, so ``views_check`` continues to fail at
SS on this layout. The experiment scripts were run outside the repository and are not kept.

Third look: the open timer
==========================

To learn whether the difference comes from the layout or from the way the view is written, we
timed the same netlist (``balta_sau.v`` of the views), SPEF and view constraints at SS in OpenSTA
3.1.0 and wrote its timing model there too. Reading the SPEF took about five minutes a session.

==============================  ===========================  ==========================
Figure at ``rf_sd_valid``       Router                       OpenSTA
==============================  ===========================  ==========================
timer, rising hold              177.26 ps                    177.08 ps
timer, falling hold             165.24 ps                    165.22 ps
written view, rising hold       185.78 ps (8 x 8 table)      158.09 ps (one value)
written view, falling hold      165.24 ps (8 x 8 table)      145.47 ps (one value)
==============================  ===========================  ==========================

OpenSTA's timer gives the same paths as the router's within 0.2 ps: the clock arrives at
``buffer_write_ptr`` at 277.45 ps in both, and the data path from the port differs by 0.17 ps. The
layout and its extraction are therefore read alike by both timers, and the difference lies in the
model writers. OpenSTA's writer gives one value for each arc, with no slew tables, and both of its
hold figures lie about 19 ps below its own timer, on the unsafe side. It therefore cannot stand in
for the router's writer, whose views are exact at every other input and on the safe side at this
one.

The view check keeps failing at ``rf_sd_valid``, and the miss stands in ``signoff/pending`` with the
figures above. A top that reads the Liberty views is asked for at most 8.52 ps more hold at this
one input than the block needs, and nowhere for more than 0.01 ps less.

Routing trial of the abstract
=============================

Reading the LEF back shows its pins, but not that a router outside the block can reach them.
``make views_check`` now routes the abstract in a fixture that ``scripts/abstract_route.tcl`` builds
from the LEF alone:

- The block is placed (FIRM) in an empty die 17.28 um larger on each side. That is two periods of
  the track grid (8.64 um covers every pitch and the M2 row pattern), so the pins keep their tracks.
- Every signal pin gets a top-level port of the same shape and layer on the die edge across from
  the block edge it lies nearest (1,120 west, 2,656 east, 124 south), and a net to the pin.
- Global and detailed routing use the kit's tracks and rules on M2 to M7 at four threads. M1 holds
  cell pins only and M8 and M9 only the supply straps, and every block pin lies on M4 to M7.

``scripts/check_abstract_route.py`` passes the trial only when every net is routed, the detailed
router counts no violation in its log and its report, every net's metal joins its port to the block
pin, and no wire or via comes within the layer's spacing of an obstruction. The last test is needed
because the router ran wires into the obstruction over their own pin and counted nothing. A crash,
a missing or short report or an unparsed line fails the trial.

Results on layout 5 (the final layout built at commit 967fadd, same ``final.def`` as run *closure 2*):

=================================  ===================  ===================
Figure                             LEF of c2317fb       LEF of 967fadd
=================================  ===================  ===================
nets routed                        3,900 of 3,900       3,900 of 3,900
nets joined to their pin           3,900                3,900
pins reached clear of obstruction  0                    3,900
router violations                  0                    0
obstruction faults                 3,900                0
wire length                        67,446.3 um          67,447.4 um
verdict                            FAIL                 PASS
=================================  ===================  ===================

The old LEF closed M1 to M7 over the whole die, and every wire ended about 12 nm inside the
obstruction over its pin. The LEF writer now opens each pin's layer over the pin and its way out to
the nearest die edge, widened on every side by the layer's spacing to wide metal (72 nm), because
the kit's LEF measures spacing to an obstruction by its drawn width (``USEMINSPACING OBS OFF``). The
rest of M1 to M7 is written as the die less those openings, 568 rectangles where there were 7. The
pins and supply pins are unchanged, and ``check_lef`` still passes. An opening of the minimum
spacing (24 nm) was tried first on the same layout and gave 2,045 router violations and 3,843
obstruction faults.

To see the check fail, we covered the M6 pin ``rf_op_valid`` of a copy of the new LEF with an
obstruction again::

   abstract_route: 3900 nets, 3900 routed, 3900 joined to their pin, 3899 clear of obstructions, 3899 pins reached
   abstract_route: 0 router violations, 0 in the report, 1 obstruction faults, wire length 67447.4 um
   abstract_route: FAIL net rf_op_valid (M6) has 1 wire shape within spacing of an obstruction

In ``make views_check`` on commit 967fadd the trial took 1.0 s of router time. The LEF, abstract and
SDC results pass there, and the three Liberty views still fail at ``rf_sd_valid`` as above.

Not covered by the trial:

- Each port lies straight across from its pin, so crowding and a wire that comes in from another
  layer are not tried.
- Where two pins are four tracks apart, 24 nm of obstruction is left between their openings (113
  places on M4, 9 on M5).
- Block metal within 72 nm of a pin is no longer under the obstruction. A top that keeps the
  spacing to the obstruction stays clear of it, and the trial does not place such metal.
- The spacing test uses the layer's spacing table as a plain distance, without parallel-run or
  end-of-line rules.
- The fixture takes the kit's track values from the script itself, and only the first shape of a
  pin gets a port (every pin has one shape). Timing and antennas are not part of the trial.
