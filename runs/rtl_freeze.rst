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

Changes after the freeze
------------------------

The power review (``power_review.rst``) found registers clocked and crossbars toggling for work
they did not do, with the quarter-load ratio at 39.9% against a 40% limit. We changed the RTL in
560c4ef and e41c87d. The ports and the cycle behaviour stay as they were; only window slots above
the last entry now keep their old, unused contents. The frozen testbench, the mutant and coverage
bars and the equivalence proof all pass on e41c87d:

- ``sau_window``: a slot's gate opens on a collapse only if the slot receives an entry.
- ``sau_drain``: 19 more clock gates behind the unit's gate, for the row records, the 16 assembly
  slots, the output data and the skid data, with their old load enables.
- ``sau_bank_array``: the store-data select of a bank pair is zero unless a store issues on it.
- ``sau_store_stage``: the staging crossbar reads the store buffer only while it holds a beat.

Synthesis of e41c87d (``make synth``, window depth 8), against the freeze:

=========================  ==============  ==============
Figure                     Freeze          e41c87d
=========================  ==============  ==============
Cells                      89,479          88,094
Flip-flops                 18,540          18,540
Clock gates                210             229
Cell area (Liberty)        12,488.8 um2    12,305.4 um2
=========================  ==============  ==============

The cell count and area fall because the load-enable multiplexers of the newly gated registers go.
The outline stays as fixed above.
