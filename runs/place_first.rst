First placement of the full netlist
===================================

We ran the floorplan, the scan swap and placement on the first full synthesized netlist
(102,682 cells, 23,929 flops, 24 macros) with ``constraints/func.sdc`` at the slow corner,
on four threads. The floorplan took 10 s and placement about 2 minutes. Clocks are ideal, so
hold is not judged here.

Results
-------

============================  ==========================================
Figure                        Value
============================  ==========================================
Die                           146.826 x 219.240 um
Core                          144.666 x 217.080 um (aspect 1.501)
Utilization, synthesized      62.0% (15,955 um2 cells, 3,507 um2 macros)
Utilization, placed           70.7% (cells, taps and macros over the core)
Placed instances              123,260 (7,556 taps, 24 macros)
Scan                          16 chains of 1,495 to 1,496 flops
scan_en tree                  1,074 buffers in three levels
Density overflow              0.099 (minimum feasible density 0.745)
Global route estimate         1,612 edges over the derated capacity, none full
Setup WNS / TNS (SS, ideal)   -1,231 ps / -63.6 ns
Worst vclk path inside vclk   -20.3 ps
============================  ==========================================

The floorplan check passes on the placed DEF::

   check_floorplan: synthesized cells 15954.7 um2 and macros 3506.9 um2 fill 62.0% of the core
   check_floorplan: scan: 16 chains of 1495 to 1496 flops, 23929 scan flops
   check_floorplan: PASS

Register clock mux
------------------

Every path over 30 ps late starts or ends on the register side (``u_regs``, the hclk
synchronisers and the request handshakes)::

   Startpoint: u_regs.phase_word[4]$_DFFE_PP_
   Endpoint: ahb_hrdata[0] (output port clocked by hclk)
   -1230.97   slack (VIOLATED)

Synthesis built the clock mux as one OA222 cell whose third term is ``vclk | hclk``. Case
analysis on ``test_mode`` cannot block that term, so the timer clocks the register side from
vclk as well as hclk, and it checks the crossings with edges only 91 ps apart. The fix belongs in the mux
wrapper, which should instantiate a kit cell that synthesis keeps, so that ``test_mode = 0``
leaves hclk alone on the register side.

The same cause makes 76 scan-in pins fail. Placement now puts the 89 flops clocked from the mux
at the head of their chains, so a chain crosses into vclk at one flop. Once the mux is mended,
those crossings still need an exception in the functional constraints.

Address generator
-----------------

Inside vclk the worst path is the lane address adder of the address generator, from
``lane_addr[2][17]`` to ``lane_addr[2][38]`` through five full adders, 20 ps late after
repair. The bank array meets with 62 ps to spare.

Early IR estimate
-----------------

We fed each rail at its 15 bumps on M9 (the positions are in ``power_sources.toml`` beside the
layout) with the macros at 3 mW and 5 mW and the standard cells at a toggle rate of 0.2 per
vclk cycle at the typical corner. That gives 78 mW of cells and 88 mW of macros, 166 mW in all.
The cell activity is a guess until the testbench's full-load activity is read in.

========================================  ========  ========
Drop                                      VDD       VSS
========================================  ========  ========
Worst pin                                 79.6 mV   79.7 mV
Worst pin away from clock gates           13.0 mV   13.8 mV
99th percentile                           8.2 mV    9.4 mV
Budget                                    16.8 mV   16.8 mV
========================================  ========  ========

The worst pins sit on the drain clock gate, which drives its whole gated clock net before the
tree is built, so all of that net's switching current is drawn at one cell. Away from the gates
the peak lies on a queue RAM (VDD) and on ROB bank 2 (VSS), both within budget with about 3 mV
to spare. The estimate must be repeated after the clock tree.

Changes during the run
----------------------

=============================================  ==================  ==================
Item                                           Before              After
=============================================  ==================  ==================
Macro grid halo (rails without a via up)       2 um (6 rails)      0.5 um (0)
Netlist of the earlier synthesis, cells        110,368             102,682
Core                                           147.9 x 221.9 um    144.7 x 217.1 um
WNS inside vclk                                +28.3 ps            -20.3 ps
=============================================  ==================  ==================

Not checked
-----------

- Hold, the 50 ps hold margin at the RAM pins and the clock tree are left to the next stage.
- The sign-off early check was not run on this placement.
- Scan shift was not simulated, and the chains were traced only by the floorplan check.
