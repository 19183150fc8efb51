RTL freeze
==========

We froze the RTL at commit 45c2ed9. The runs before it called for these last changes: the
forwarding choice between two staging entries of one row (ea44be9), holding rf_ld_data through
a vclk reset (c020aa4) and keeping the drain's ring reads inside the 48 load rows (45c2ed9),
which the register-by-register equivalence proof needed. At this commit the testbench passes
all twelve runs in Verilator and in the four-state simulator, and sign-off's coverage and
mutant checks pass (mutants 26 of 30 and 15 of 20 in control logic, run before 45c2ed9; coverage
at the bars on 45c2ed9). After the freeze an RTL change needs a reason from a report, a review
or a failing test.

Synthesis of the frozen RTL (``make synth``, window depth 8):

=========================  ==============
Figure                     Value
=========================  ==============
Cells                      89,479
Flip-flops                 18,540
Cell area (Liberty)        12,488.8 um2
Macro area (LEF)           3,506.9 um2
Macros                     16 x fakeregfile_32x46, 8 x fakeregfile_64x64
=========================  ==============

The outline follows from 62% utilization at 1.5:1 over cells and macros, and is now fixed in
``flow/settings.tcl``:

=========  ==============  ==============  ===============
Outline    Width (um)      Height (um)     Area (um2)
=========  ==============  ==============  ===============
Core       131.166         196.830         25,817.6
Die        133.326         198.990         26,530.5
=========  ==============  ==============  ===============

The core margin is 1.08 um on each side. The bump grid is fixed from the die's corner, so the
feed points of the IR check no longer move with the outline.
