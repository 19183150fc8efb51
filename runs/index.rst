Runs
====

One row for each run that decided something. Slack is setup at SS and hold at FF, in ps, from
the flow's own reports unless the row says sign-off. Area is standard cells, taps and macros
over the core.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL and flow
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - Router DRC
     - Area
     - Record
   * - Cycle model
     - model only
     - cycle model
     - 4.7 to 7.99 elements a cycle
     - -
     - -
     - -
     - -
     - -
     - ``models.rst``
   * - First placement
     - first full RTL, window depth 16
     - placement, ideal clocks
     - -1,231 (-20 inside vclk)
     - -63.6 ns
     - not judged
     - 0.099 density overflow
     - -
     - 70.7%
     - ``place_first.rst``
   * - CI placement
     - 0984569, depth 8
     - placement, ideal clocks
     - met
     - 0
     - not judged
     - -
     - -
     - 71.1%
     - this table
   * - First route
     - RTL before 0984569, depth 8
     - GDS
     - +27.0 met
     - 0
     - +7.4
     - 0
     - 0
     - 74.5%
     - ``route_first.rst``
   * - First sign-off
     - ea44be9
     - GDS and whole sign-off
     - +25.3 (sign-off)
     - 0
     - +4.9 func, -37.9 shift
     - 0
     - 0
     - 74.1%
     - ``signoff_first.rst``
   * - Grid run
     - 45c2ed9, grid of 614bcca
     - GDS and sign-off power, ir
     - +23.9
     - 0
     - +2.4
     - 0
     - 0
     - 74.5%
     - ``ir_grid.rst``
   * - Layout 2
     - 45c2ed9, flow of c802005
     - GDS, own checks
     - met
     - 0
     - +5.0
     - 0 (-43.3 ps at global route)
     - 0
     - 74.3%
     - ``rtl_freeze.rst``, README
   * - Layout 2 sign-off timing
     - 45c2ed9, flow of c802005
     - sign-off slack and electrical
     - +13.9 (sign-off)
     - 0
     - +4.3 every mode, shift included
     - -
     - -
     - -
     - README (3 slew pins, 1 unbuffered port open)
   * - CI checks on bad inputs
     - layout 2 and copies made bad
     - own checks, CI steps, sign-off table
     - +5.47 (final report)
     - 0
     - +5.0
     - -
     - 0
     - 74.3%
     - ``ci_checks.rst``
   * - Views on layout 2
     - 45c2ed9, flow of c802005
     - hand-off views, LEF, Liberty and SDC checked
     - -
     - -
     - -
     - -
     - -
     - -
     - ``views.rst``
   * - Layout 2 power
     - 45c2ed9, flow of c802005, power scripts of 491be64
     - netlist simulation and power at TT
     - -
     - -
     - -
     - -
     - -
     - -
     - ``power_layout2.rst`` (quarter load 40.1%, over the limit)
   * - Layout 2 BIST on the netlist
     - 45c2ed9, flow of c802005
     - pass and fault runs on the routed netlist
     - -
     - -
     - -
     - -
     - -
     - -
     - ``bist_netlist.rst``
   * - Layout 3
     - 45c2ed9, flow of cc505fd
     - GDS, sign-off slack, electrical, power, ir
     - +30.5 (sign-off)
     - 0
     - +5.2 every mode, shift included (sign-off)
     - 0 (+9.6 ps at global route)
     - 0
     - 75.7%
     - ``layout3.rst``
   * - Power review, run 1
     - 560c4ef, flow of c802005
     - GDS, power ratios
     - +42.3
     - 0
     - +5.6
     - 0 (-0.9 ps at global route)
     - 0
     - 73.9%
     - ``power_review.rst`` (35.9%, not kept)
   * - Power review, run 2
     - e41c87d, flow of c802005
     - GDS, power ratios, equivalence
     - +21.5
     - 0
     - +4.9
     - 0 (-5.9 ps at global route)
     - 0
     - 73.9%
     - ``power_review.rst`` (quarter 35.5%, idle 7.4%)
   * - Layout 4
     - e41c87d, flow of 9ed39a6, clean clone
     - GDS, own checks
     - met
     - 0
     - +5.2
     - 0 (-9.5 ps at global route)
     - 0
     - 74.9%
     - ``layout4.rst`` (quarter 37.7%, ``views_check`` fails at ``rf_sd_valid``)
   * - Layout 4 release run
     - e41c87d RTL, flow of 9ed39a6, clean clone
     - make signoff: layout, own checks, sign-off (no verdict)
     - +33.6 (sign-off)
     - 0
     - +5.3 every mode (sign-off)
     - 0
     - 0
     - 74.9%
     - ``signoff_release.rst``, ``release_1.0.rst``
   * - CI on a clean clone
     - a752f62
     - make ci, eight steps, 49:23
     - -
     - -
     - -
     - -
     - -
     - -
     - ``ci_checks.rst``
   * - View difference, second and third search
     - layout 4 (run release 1.0)
     - views rewritten in eight router sessions, and in OpenSTA
     - -
     - -
     - -
     - -
     - -
     - -
     - ``views.rst`` (cause in the model writer, listed in ``signoff/pending``)
   * - Power at SS and FF
     - layout 4 (run release 1.0)
     - power of the three windows at SS and FF
     - -
     - -
     - -
     - -
     - -
     - -
     - ``power_corners.rst`` (quarter 39.1% at SS, 37.6% at FF)
   * - BIST_FAIL bit order
     - b0ccda2, RTL e41c87d
     - bench in both simulators, routed and synthesized netlists
     - -
     - -
     - -
     - -
     - -
     - -
     - ``bist_order.rst``
   * - Run closure
     - c3137f2 (RTL e41c87d), clean clone, sign-off stage again at eight jobs
     - make signoff: layout, own checks, sign-off
     - +33.6 (same layout as release 1.0)
     - 0
     - +5.3
     - 0
     - 0
     - 74.9%
     - ``signoff_closure.rst`` (SIGNOFF FAIL: clock slew 87.5 ps at 2 pins at TT, no record row)
   * - CI on a clean clone
     - 1d14292
     - make ci, eight steps, 44:01
     - -
     - -
     - -
     - -
     - -
     - -
     - ``ci_checks.rst`` (mutants 29 of 30, 19 of 20)
   * - Scan-enable proof
     - cc91a14, layout 4 (run closure)
     - SE of every scan flop traced to scan_en, six bad inputs
     - -
     - -
     - -
     - -
     - -
     - -
     - ``scan_enable_proof.rst`` (18,540 SE pins, five buffers below scan_en)
   * - Clock slew ECO trial
     - dd6e240, on the routed database of run closure
     - ECO and final stages
     - +26.3
     - 0
     - +5.2
     - 0
     - 0
     - 74.9%
     - ``eco_clock_slew.rst`` (worst clock pin slew 86.3 to 42.4 ps at TT, skew 47.1 to 43.4 ps at SS)
   * - Bench in two simulators
     - fe1187c, testbench traced, and a trial testbench on a copy
     - bench, all 12 runs in both simulators
     - -
     - -
     - -
     - -
     - -
     - -
     - ``bench_simulators.rst`` (cause: the stimulus's random draws; trial gives the same lines in both, quarter ratio 38.1% on layout 5)
   * - Run closure 2
     - b11ffd3 (RTL e41c87d, layout 5 with the clock ECO), clean clone, one make signoff
     - make signoff: layout, own checks, sign-off with ``--record``
     - +33.6 (sign-off)
     - 0
     - +5.3 (sign-off)
     - 0
     - 0
     - 74.9%
     - ``signoff_closure2.rst`` (SIGNOFF PASS, own checks 12 of 13, views miss in pending)
   * - CI on a clean clone
     - b11ffd3
     - ``bash .ci/run``, nine steps, 30:10 with an empty HOME; ``make ci`` at four jobs 40:03
     - -
     - -
     - -
     - -
     - -
     - -
     - ``ci_checks.rst``
   * - Leaf span bound trial
     - 5f5ad39 with a 30 um bound on the clock leaf span in the tree step
     - final and clock check
     - +14.9 (flow)
     - 0
     - +4.2 (flow)
     - 0
     - 0
     - -
     - ``eco_clock_slew.rst`` (worse: 12 clock pins over target after the ECO, skew 60.5 ps at SS; not taken)
   * - Release 1.0.1
     - 4069e17 (layout 5)
     - ``make signoff SIGNOFF_RELEASE=1``, clean clone: layout, project checks, sign-off under ``--release``
     - +33.6 (sign-off)
     - 0
     - +5.3 (sign-off)
     - 0
     - 0
     - 74.9%
     - ``release_1.0.1.rst`` (SIGNOFF PASS, 29 passed; project checks 12 of 13, views miss in pending)
   * - Testbench with its own generator
     - 3d611da on layout 5
     - ``make bench`` and ``make bench_verilator``, sign-off ``bench``, ``mutants``, ``coverage``, the project's power and BIST checks
     - -
     - -
     - -
     - -
     - -
     - -
     - ``bench_simulators.rst`` (empty diff of the printed lines of twelve runs; quarter-load ratio 38.1%)
   * - Routing trial of the abstract
     - 967fadd on layout 5
     - ``make views_check``
     - -
     - -
     - -
     - -
     - 0 (3,900 nets)
     - -
     - ``views.rst`` (every pin reached after the LEF writer opens each pin's obstruction)
   * - Further sign-off draws
     - 4069e17 on layout 5
     - sign-off ``drc`` and ``mutants`` with ``--seed`` 1 to 4
     - -
     - -
     - -
     - -
     - -
     - -
     - ``release_1.0.1.rst`` (180 of 280 DRC windows over five draws; draw 4 failed the mutant bar with 25 of 30) and ``mutant_tests.rst``
   * - Tests for the survivors of further draws
     - d8ad3d8
     - sign-off ``bench``, ``mutants`` and ``coverage``, default draw and draws 1 to 4
     - -
     - -
     - -
     - -
     - -
     - -
     - ``mutant_tests.rst`` (every draw passes, draw 4 with 26 of 30)
   * - Checks for four survivors of draws 3 and 4
     - 6eb641e (draw 4) and b89297a
     - sign-off ``mutants`` on draws 3 and 4, and ``lock``, ``design``, ``bench``, ``mutants`` and ``coverage`` on the default draw
     - -
     - -
     - -
     - -
     - -
     - -
     - ``mutant_tests.rst`` (draws 3 and 4 with 29 of 30, default draw unchanged at 29 of 30)
   * - Checks for survivors 14 and 95
     - 44ab1fd
     - sign-off ``mutants`` on draws 3 and 4 and the default draw, ``lock``, ``design``, ``bench`` and ``coverage``, and the ECO's ``bench`` and ``mutants``
     - -
     - -
     - -
     - -
     - -
     - -
     - ``mutant_tests.rst`` (draw 4 with 30 of 30, draw 3 with 29 of 30 and 20 of 20, default draw unchanged)
   * - ECO for ERROR.bank
     - fb4f9c9, the patches of ``eco/`` on layout 5
     - ``make eco``, the project's checks of the ECO layout, sign-off without its audits, DRC and LVS
     - +4.9 (flow)
     - 0
     - +3.0 (flow)
     - 0
     - 0
     - -
     - ``eco_error_bank.rst``
   * - Release 1.1
     - 3448876, the ECO of fb4f9c9 on layout 5
     - ``make signoff_eco SIGNOFF_RECORD=1`` from a clean clone
     - +33.6 (sign-off)
     - 0
     - +1.8 (sign-off)
     - 0
     - 0
     - 74.9%
     - ``release_1.1.rst`` (SIGNOFF FAIL: clock pin slew 77.1 ps at TT at 12 new flops; goals open)
   * - ECO clock leaves
     - 3042bc6 on layout 5
     - ``make eco``, the project's clock check
     - +5.5 (flow)
     - 0
     - +2.7 (flow)
     - 0
     - 0
     - -
     - ``eco_error_bank.rst`` (205 cells instead of 215; a new leaf buffer beside the register clock's leaves gave hold -8.1 ps in the flow and was dropped)
   * - Release 1.1.1
     - 31eaaf7, the ECO of 3042bc6 on layout 5
     - ``make signoff_eco SIGNOFF_RECORD=1`` from a clean clone
     - +33.6 (sign-off)
     - 0
     - +1.6 (sign-off)
     - 0
     - 0
     - 74.9%
     - ``release_1.1.1.rst`` (SIGNOFF OPEN: 28 checks passed, clock pin slew 41.6 ps; goals open on 205 cells added and 987 nets rerouted)
   * - ECO clears back to back
     - the testbench of c2ea1d4 over a3b5be7
     - both bench targets of the ECO, also on the four-phase crossing of a3b5be7^, and sign-off ``lock``, ``design``, ``bench`` and ``mutants`` of the ECO
     - -
     - -
     - -
     - -
     - -
     - -
     - ``eco_error_bank.rst`` (every new trial fails on the four-phase crossing, all twelve runs pass on a3b5be7, mutants 29 of 30 and 19 of 20)
   * - RAM paths scaled
     - 13f3ecc on layout 5
     - ``make ram_timing``: RAM paths at SS, FF and TT, with the 10% derate and with the kit's cell ratios
     - +77.1 (10% derate), -75.0 (scaled, 286 endpoints)
     - -
     - +22.0 (10% derate), +16.4 (scaled)
     - -
     - -
     - -
     - README, section RAM paths (estimates; store issue from the ROB RAMs misses with the scaled arcs)
   * - ECO request crossing, patch trials
     - a3b5be7 to 83fb25e on layout 5
     - ``make eco`` six times, ``make eco_equiv``, sign-off ``slack`` on one layout
     - -388.2 to +16.3 (flow)
     - -
     - -33.4 to +5.1 (flow)
     - 0
     - 0
     - -
     - ``eco_request_crossing.rst`` (whole cones, reused gates by word, cut nets, equal inputs, repair margins, scan hold buffers, removed registers, gates read from the layout)
   * - Release 1.2
     - 83fb25e, the ECO of ``ERROR.bank`` and the request crossing on layout 5
     - ``make signoff_eco SIGNOFF_RECORD=1`` from a clean clone
     - +30.6 (sign-off)
     - 0
     - +2.3 (sign-off)
     - 0
     - 0
     - 74.9%
     - ``release_1.2.rst`` (SIGNOFF OPEN: 27 checks passed, lock not applicable in the clone; goals open on 224 cells added and 1,205 nets rerouted; views_check fails on rf_sd_valid and ahb_hrdata[8], [25], [28], [30])
