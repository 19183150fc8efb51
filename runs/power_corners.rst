Power ratios at SS and FF
=========================

The power targets name no corner, and ``make power`` reports them at TT (``runs/power_layout4_report.rst``).
We also computed them at the slow and the fast corner on the final layout of run *release 1.0*
(layout 4), with the same netlist simulation of the three testbench windows and the same SPEF.
Only the standard cells' Liberty changes with the corner; the RAMs keep their typical views.
The script was run by hand with the corner's libraries, as ``make power`` does at TT::

   POWER_CORNER=SS POWER_LIB_FILES="<SS cell libraries> <RAM views>" \
     scripts/power_ratios.sh build/balta_sau/final.v build/balta_sau/final.spef \
     constraints/func.sdc build/balta_sau/power_SS

and likewise for FF. The reports are ``runs/power_layout4_ss_report.rst`` and
``runs/power_layout4_ff_report.rst``, copied unchanged from the script's output.

Standard-cell power, in mW:

======  =========  ============  =====  ==============  ===========
Corner  Full load  Quarter load  Idle   Quarter / full  Idle / full
======  =========  ============  =====  ==============  ===========
SS      44.67      17.46         5.64   39.1%           12.6%
TT      54.36      20.47         5.70   37.7%           10.5%
FF      69.63      26.15         7.17   37.6%           10.3%
======  =========  ============  =====  ==============  ===========

Both ratios stay within their limits (40% and 15%) at every corner, but the quarter-load ratio is
only 0.9 points below its limit at SS. Full-load power is 18% lower at SS than at TT, while idle
power stays within 1% of its TT figure, so both ratios rise at SS. The macro enables passed in all three
windows at both corners, as at TT.

Not done: the RAM estimate was not recomputed for the corners, since it counts each RAM at the
specification's full-rate figure and does not depend on the corner.
