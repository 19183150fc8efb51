Release 1.0
===========

Release 1.0 is the layout that commit 9ed39a6 builds (layout 4: the RTL of e41c87d, window depth 8,
with the flow of 9ed39a6). ``VERSION`` reads 1.0 from commit a6ca4b6 on; the commits between
9ed39a6 and it change documents, run records and the project's checks, not the RTL, the
constraints or the layout scripts.

The release run is ``make signoff`` from a clean clone of 9ed39a6 (``signoff_release.rst``).

=========================  ===========================================================
Item                       Result
=========================  ===========================================================
Sign-off command           no verdict: 23 checks passed, three audits still running when the release was cut
``signoff run --release``  stopped unfinished (13 checks passed)
Project checks             10 of 11 pass; the view check fails on one Liberty arc
``make signoff``           exits non-zero (the view check fails, and the sign-off row has no verdict)
=========================  ===========================================================

The block is not signed off: the sign-off run gave no verdict line before the release was cut.

Open items, each with its figure:

- The sign-off verdict of layout 4, with its ``sdc``, ``constrained`` and ``exceptions`` audits.

- Liberty hold arc at ``rf_sd_valid`` (rising) larger than the routed layout's by 8.52 ps at SS,
  5.10 ps at TT and 3.64 ps at FF, on the safe side, cause not found (``views.rst``).
- Quarter-load power 37.7% of full load, within the 40% limit, above the 37% aim of the power
  review (``layout4.rst``).
- Eight surviving mutants, four of 30 and four of 20 in control logic (``signoff_release.rst``).
- Testbench figures one vclk cycle apart between Verilator and the simulator, cause not traced.
- Not measured: the hclk tree, power at SS and FF, the ``BIST_FAIL`` bit order for a single RAM.
- About 115,500 placed cells and taps against the estimate of 80,000.

Release 1.0.1 (``runs/release_1.0.1.rst``) supersedes this release.
