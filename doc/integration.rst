Balta-SAU integration notes
===========================

Balta-SAU is delivered as one hardened block, ``balta_sau``, placed once per vector core between the
vector register file (VRF) and the core's sixteen memory banks. The die is 133.326 x 198.990 um. It
contains 16 queue RAMs and 8 reorder RAMs, its own vclk tree and its own power grid up to M9. These
notes give what the chip needs to place, clock, feed and test it. The port protocols and the register
map are defined in the Balta-SAU interface document.

Figures below name their run. *Layout 5* is the signed-off layout of release 1.0.1, built by
``make signoff`` from a clean clone of commit b11ffd3 in run *closure 2* (``runs/signoff_closure2.rst``)
and again, with the same ``final.def``, from commit 4069e17 in the release run
(``runs/release_1.0.1.rst``). It is layout 4
with one more clock buffer from the ECO stage, which serves two bank-port flops of bank 14
(``runs/eco_clock_slew.rst``), so pins, chains and power are those of layout 4. *Layout 4* is the
RTL of e41c87d built with the flow of commit 9ed39a6, and its own checks are recorded in
``runs/layout4.rst``. *Layout 3* is the frozen RTL with the same layout scripts, on which sign-off
measured power and IR drop (``runs/layout3.rst``). *Grid run* is the sign-off ``power`` and ``ir``
run of the earlier grid described in the run record "Power grid for the static IR limit". Sign-off
figures of layout 4 come from run *release 1.0* (``runs/signoff_release.rst``).

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 12 12 18 58

   * - Clock
     - Period
     - Pin (layout 4)
     - Use
   * - ``vclk``
     - 0.909 ns
     - south, x = 66.684 um, M5
     - datapath, VRF links, bank ports, BIST
   * - ``hclk``
     - 2.0 ns
     - south, x = 48.012 um, M5
     - AHB-Lite slave only
   * - shift
     - 10 ns
     - ``vclk`` pin
     - scan shift at 100 MHz. The hclk side is clocked from ``vclk`` in ``test_mode``.

``vclk`` and ``hclk`` are asynchronous to each other. Every crossing inside the block is
synchronised, so chip timing must not relate the two clocks.

The block contains its vclk tree, which has to balance with the register file and the bank
controllers on the same chip tree. Its insertion delay must stay at or below 380 ps and its skew at
or below 60 ps at every corner. Layout 5 measures as follows (``make clock_check`` in run *closure 2*), from the
``vclk`` pin to the 18,450 register clock pins, with the router's extracted parasitics and without
the OCV derates:

====== ============== ============ ============ ========== =====================
Corner Earliest (ps)  Mean (ps)    Latest (ps)  Skew (ps)  RAM clock pins (ps)
====== ============== ============ ============ ========== =====================
SS     257.3          277.0        300.7        43.4       266 to 304
TT     191.8          206.1        223.4        31.5       201 to 226
FF     152.5          167.4        181.9        29.4       165 to 184
====== ============== ============ ============ ========== =====================

The corners are the kit's SS (0.63 V, 100 C), TT (0.7 V, 25 C) and FF (0.77 V, 0 C). The latest pin
at SS is a bank-port flop of bank 4. The clock slew at the register clock pins stays within sign-off's
60 ps at TT. The port budgets below count from the mean arrival, so the chip
tree should reach the ``vclk`` pin earlier than the neighbouring registers by the mean insertion
delay of the corner.

The hclk tree is small. It reaches 90 register clock pins (AHB registers and the hclk-side
synchroniser stages) through the clock mux, and on layout 4 (``make clock_check CLOCK_NAME=hclk``)
its insertion delay is 92.3 to 94.4 ps at SS, 66.5 to 68.5 ps at TT and 52.6 to 54.7 ps at FF, with
2.1 to 2.2 ps of skew. The AHB budgets count from its mean arrival in the same way.

Resets
------

``vrst_n`` and ``hrst_n`` are active low and asynchronous at the pins, which sit on the south edge
beside ``hclk``. Each passes through two plain flops of its own clock, and the result is used as a
synchronous reset. It acts on the registers at the third edge after the pin falls and ends after the
second edge that samples the pin high. The paths from the pins to the first synchroniser flops are
held to 909 ps (vclk) and 2,000 ps (hclk) inside the block. The pins need no relation to the clocks
and may be driven in any order, except that at power-up ``vrst_n`` must stay low until ``hclk`` runs
and ``hrst_n`` has been sampled low by three hclk edges. Otherwise the power-up state of the hclk
side can start a BIST. In ``test_mode`` the pins drive the resets directly.

Each reset can be asserted alone. The interface document, section Resets, gives the full behaviour.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset alone
     - Effect
   * - ``vrst_n``
     - The vclk side is flushed and operations in flight are dropped. ``rf_op_ready`` and
       ``rf_sd_ready`` are low while the synchronised reset is asserted, and a transfer taken in the
       two cycles before that is flushed with the rest. ``STATUS`` reads 0 and ``ERROR`` is cleared. A
       BIST start written during the reset is dropped. The AHB slave runs on.
   * - ``hrst_n``
     - ``ahb_hreadyout`` is low while the synchronised reset is asserted. A transfer whose data phase
       meets a reset longer than one cycle is dropped (a write has no effect and a read returns 0).
       A BIST start or ``ERROR`` clear still crossing may be lost. ``STATUS`` and ``ERROR`` keep
       their values, and traffic on the VRF and bank ports runs on.

Note that holding ``ahb_hreadyout`` low during the block's hclk reset departs from the AHB-Lite
rule that a slave drives it high in reset. It stalls a transfer whose address phase falls in the
first cycle after ``hrst_n`` rises and performs it once the reset ends, which is what the fabric must
allow when ``hrst_n`` is asserted alone. The fabric must hold ``ahb_hready`` low while the block
drives ``ahb_hreadyout`` low.

Ports and budgets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Edge
     - Pins
   * - East
     - the sixteen bank ports in bank order, bank 0 at the north end, each in the sixteenth of the edge
       beside its slice. Layers M4 and M6.
   * - West
     - the VRF links (``rf_*``). Layers M4 and M6.
   * - South
     - AHB, scan and test ports, ``vclk``, ``hclk``, ``vrst_n`` and ``hrst_n``. Layers M5 and M7.

The bank controllers should sit east of the block in the same bank order, and the VRF to the west.
No signal crosses the block on M8 or M9.

The input and output delays are the time taken outside the block, counted from the mean clock
arrival at the block's registers, with a minimum of 0. Every input, the clocks included, is timed as
driven by an RVT ``BUFx4_ASAP7_75t_R``, and every output as loaded by 4 fF (a flop input and about
20 um of wire). Outputs are held to a transition of 150 ps. Sign-off uses the same driver and load.
The worst port slack of layout 5 at sign-off (run *closure 2*) is +71.0 ps of setup at SS, on
``bank_req_wdata[328]``, and +7.6 ps of hold at FF, from ``bank_rsp_rdata[294]``.

.. list-table::
   :header-rows: 1
   :widths: 34 14 22 30

   * - Ports
     - Clock
     - Functional and BIST
     - Scan shift
   * - ``rf_*``
     - ``vclk``
     - 365 ps
     - 2.0 ns
   * - ``bank_*``
     - ``vclk``
     - 455 ps
     - 2.0 ns
   * - ``ahb_*``
     - ``hclk``
     - 1.0 ns
     - 2.0 ns (on ``vclk``)
   * - ``scan_in``, ``scan_out``
     - ``vclk``
     - ``scan_out`` 365 ps
     - 2.0 ns
   * - ``vrst_n``, ``hrst_n``
     - none
     - at most 909 ps and 2.0 ns to the synchroniser
     - 2.0 ns (on ``vclk``)

Bank controllers
----------------

The bank ports have no ready signal. Each bank controller must take each request, one in any two
cycles at most, and return read data exactly ``BANK_LATENCY`` = 8 vclk cycles after the request, as
given in the interface document, section Bank responses. The block uses the read data in that cycle
whatever ``bank_rsp_valid`` says. It only compares ``bank_rsp_valid`` with its schedule of reads and sets
the sticky bits of the ``ERROR`` register on a mismatch, so a controller with another latency
returns wrong load data and shows up in ``ERROR``. Firmware should read ``ERROR`` after bring-up.

AHB slave
---------

The slave answers with zero wait states, and ``ahb_hresp`` is always OKAY. Only word accesses are
defined, and ``ahb_hsize`` is not decoded. Unmapped addresses read 0 and ignore writes. A write of 1
to an ``ERROR`` bit crosses to vclk through a handshake, so firmware that polls the bit after
clearing it can see the old value for 4 to 5 hclk cycles.

Memory BIST
-----------

The BIST runs a March C- test on all 24 RAMs at vclk speed and is started over AHB. It needs no
test pins. The registers it uses are these (the interface document, section Register map, defines
them):

======  =============  =======================================================================
Offset  Register       Use
======  =============  =======================================================================
0x008   ``STATUS``     [1] ``bist_pending``, [2] ``bist_running``, [3] ``bist_done``,
                       [4] ``bist_pass``
0x010   ``BIST_CTRL``  write 1 to [0] to request a start
0x014   ``BIST_FAIL``  [15:0] queue RAM of bank 0 to 15 failed, [23:16] reorder RAM 0 to 7 failed
======  =============  =======================================================================

The procedure is:

#. Let the VRF take every load beat and give all store data it owes, since a start waits until the
   unit is idle.
#. Write 0x1 to ``BIST_CTRL``. ``STATUS.bist_pending`` is set and ``rf_op_ready`` falls.
#. Poll ``STATUS`` until ``bist_done`` is 1. While the BIST runs, the VRF and bank ports are quiet.
#. Read ``bist_pass``. If it is 0, ``BIST_FAIL`` names the failing RAMs. ``rf_op_ready`` rises
   again once ``bist_done`` is set.

A BIST runs for 647 vclk cycles (588 ns) after it leaves pending: 640 cycles of march accesses over
64 rows, 6 drain cycles and 1 flush cycle. On the routed netlist of layout 4 the pass run read back
pass for all 24 RAMs, and the fault run, with every RAM model reading one bit wrong, read back
``BIST_FAIL`` = 0x00ff_ffff (``make netlist_sim``). The run record "Memory BIST on the routed
netlist" describes both runs on layout 2. The testbench's ``bist`` run faults a different subset of
the RAMs in each of five BISTs and reads back exactly the bits of the table above, on the RTL and on
the synthesized and routed netlists of layout 4 (``runs/bist_order.rst``).

Test
----

* ``test_mode`` is 1 for scan. The resets then come straight from the pins and a clock mux clocks the
  hclk side from ``vclk``, so all chains shift on one clock and need no lockup latches. The mux is
  built from kit cells, and case analysis on ``test_mode`` = 0 removes ``vclk`` from the hclk side in
  functional timing.
* ``scan_en`` is the shift enable and the test enable of the clock gates. Its pin is on the south
  edge at x = 88.236 um.
* In functional use and during the memory BIST, ``test_mode`` and ``scan_en`` must be tied or driven
  to 0.

The 16 chains run from ``scan_in[i]`` to ``scan_out[i]`` and hold 18,540 scan flops in layout 4.
The scan flops have only a QN output, so a chain inverts at each stage and a chain of odd length
inverts from end to end.

==============  ===============  ==========================
Chains          Length (flops)   From ``scan_in`` to out
==============  ===============  ==========================
0 to 11         1,159            inverted
12 to 15        1,158            not inverted
==============  ===============  ==========================

On layout 4 the scan shift simulation of the routed netlist passed on all 16 chains, with 4,699
shifts at the 10 ns shift period and no mismatch (``make scan_shift``).

Power
-----

Standard-cell power of layout 5 at TT, with the extracted parasitics and the activity of the
testbench with its own generator on the routed netlist, and the RAM estimate (``make power`` in the
release run of 1.0.1, ``runs/power_release_1.0.1_report.rst``):

==============  ===================  ==========================  ============================
Window          Standard cells (mW)  Against full load (limit)   RAMs, estimate (mW)
==============  ===================  ==========================  ============================
full load       54.0                 -                           20.0
quarter load    20.6                 38.1% (40%)                 5.1
idle            5.7                  10.6% (15%)                 0.0
==============  ===================  ==========================  ============================

Each RAM is counted at the specification's full-rate power (3 mW for a queue RAM, 5 mW for a reorder
RAM) times its access duty, where full rate is one write and one read in every cycle. At full load
the reorder RAMs run at half rate and the queue RAMs are bypassed, so no RAM is busy in every cycle.
The RAMs' Liberty adds 3.1 mW of leakage for all 24, which the estimate leaves out.

Power and bumps
---------------

The power pins ``VDD`` and ``VSS`` are the block's M9 straps, 1.778 um wide at a 5.556 um pitch
over the full height, so that every bump lands on straps of its own rail. M8 carries near-solid
straps beneath them, and M1 to M7 carry the rails and straps down to the cells and the RAMs.

Each rail has twelve bumps, three columns of four, on a 50 um pitch, with the VSS columns 25 um
east of the VDD columns. Positions are the bump centres from the block's south-west die corner, and
``bumps_VDD.csv`` and ``bumps_VSS.csv`` beside the layout list them with the pad size (16 um) and
the voltage. The chip bump grid must match these positions. The two columns of reorder RAMs sit under the
first VSS column and the second VDD column, so a shift of the grid moves their current away from its
feed.

======  ========================  ==================================
Rail    x (um)                    y (um)
======  ========================  ==================================
VDD     4.271, 54.271, 104.271    24.630, 74.630, 124.630, 174.630
VSS     29.271, 79.271, 129.271   24.630, 74.630, 124.630, 174.630
======  ========================  ==================================

The static IR limit is 3% of the supply per rail at 1.25 times full-load power. The drops of the
levels of a hierarchy add, and the block's grid has been sized to take the whole 3% from the bump
pads down to the cell rails, which is 2.4% at full-load power (16.8 mV at 0.7 V). Anything that the
chip adds above the bump pads then comes on top. The measured drop leaves some room:

=================================  =================  =================  ============================
Run                                VDD                VSS                Status
=================================  =================  =================  ============================
grid run, at full load (266 mW)    1.45% (10.2 mV)    1.72% (12.0 mV)    sign-off ``power``, ``ir``
grid run, scaled to 1.25 times     1.81%              2.15%              scaled from the row above
layout 3, at full load (266 mW)    2.07% (14.5 mV)    1.98% (13.9 mV)    sign-off ``power``, ``ir``
layout 4, at full load             2.05% (14.4 mV)    1.95% (13.7 mV)    run release 1.0
layout 5, at full load             2.05% (14.4 mV)    1.95% (13.7 mV)    run closure 2
=================================  =================  =================  ============================

Layouts 3 and 4 have the M6 and M7 straps over the RAMs at 4.32 um where the grid run had 2.16 um.
Scaled linearly to 1.25 times full-load power, layout 5's drop is about 2.56% on VDD and 2.44% on
VSS, so the chip can take up to 0.44% of the supply (3.1 mV) above the bumps on VDD and 0.56%
(3.9 mV) on VSS.

RAM models
----------

============  =====  =======================  ============================================
RAM           Count  Macro                    Place
============  =====  =======================  ============================================
queue RAM     16     ``fakeregfile_32x46``    east two thirds, two per band, in bank order
reorder RAM   8      ``fakeregfile_64x64``    west third, two columns of four
============  =====  =======================  ============================================

The kit gives the RAMs a LEF abstract and a Liberty view at the typical corner only (0.7 V, 25 C),
and no layout. The following rests on those typical views:

- Timing at SS and FF uses the typical RAM arcs, with an OCV derate of 10% where the cells have 5%.
  The block's SS and FF Liberty views carry those arcs too.
- The RAM power figures are estimates from the specification's full-rate figures, not from the
  views. The views charge a fixed energy on every clock edge whatever the enables.
- The IR analysis counts each RAM at its Liberty power and at the specification's full-rate power.
- The GDS holds the RAMs as abstract cells from their LEF, and DRC and LVS treat them as black
  boxes. The chip must merge the RAM layouts and check them there.
- Simulation uses behavioural models of the two macros from the testbench.

Hand-off views
--------------

``make views`` builds the hand-off views from the final routed layout into
``build/balta_sau/views/``, and ``make views_check`` checks the LEF, the Liberty views and the SDC
files against that layout. The names stay the same from layout to layout, and layout 5 has the
ten files below. The views of layouts 2 and 4 and their checks are recorded in ``runs/views.rst``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``balta_sau.gds``
     - the final GDS that sign-off reads, the routed block merged with the kit's standard-cell
       layouts. The kit has no layout for the register-file macros, so they remain as abstract
       cells from their LEF.
   * - ``balta_sau.lef``
     - outline (133.326 x 198.990 um), the signal pins on the edges and layers of the pin order
       above, VDD and VSS as pins on the M8 and M9 straps, and M1 to M7 closed over the whole block
   * - ``balta_sau_ss.lib``, ``balta_sau_tt.lib``, ``balta_sau_ff.lib``
     - one timing view for each corner, in the functional mode, with the port timing and the
       ``vclk`` and ``hclk`` insertion delays
   * - ``balta_sau.v``
     - final Verilog netlist, scan chains included, without fill and tap cells
   * - ``balta_sau.spef``
     - parasitics of the routed block. The kit has one set of RC rules, so this one extraction
       serves all three corners.
   * - ``balta_sau_func.sdc``, ``balta_sau_shift.sdc``, ``balta_sau_bist.sdc``
     - the constraints of each mode as read on the routed layout, with the port budgets counted
       from the register clock pins that stand for the mean clock arrival

The timing views are written without the input drivers of the block's constraints, so each arc
starts at the pin with the slew that the chip gives it. They contain no clock uncertainty, and the
chip's own applies. Their setup and hold arcs include the block's 5% derates, but the clock-to-output
arcs are nominal, so the chip must derate the block's cell arcs as it derates its other cells.

On layouts 4 and 5 the views differ from the block's own timing in four places:

* ``vrst_n``, ``hrst_n`` and ``scan_in`` are bounded inside the block by a maximum delay, not by a
  clock, and the views give them a setup against ``vclk`` or ``hclk`` instead. The chip can leave
  these arcs untimed, because the reset pins need no relation to the clocks (see Resets) and
  ``scan_in`` is static in functional use.
* The late clock-to-output arcs of ``ahb_hrdata[25]``, ``[28]`` and ``[30]`` are up to 259 ps (SS)
  later, and their early arcs up to 6.4 ps earlier, than the block's own timing. Both are on the
  safe side.
* The setup arcs of ``ahb_hwdata[0]``, ``ahb_hwdata[1]`` and ``rf_op_valid`` are up to 5.4 ps larger
  (SS), which is also on the safe side. The setup of ``ahb_hready`` now agrees with the block.
* The hold arc of ``rf_sd_valid`` for a rising input against ``vclk`` is larger than the block's own
  timing by 8.52 ps at SS, 5.10 ps at TT and 3.64 ps at FF. It is on the safe side. Three searches
  place its cause in the router's model writer (``runs/views.rst``), and it is not listed as known,
  so ``make views_check`` fails on it.

Open
----

- Quarter-load power is 38.1% of full load on layout 5 with the testbench's own generator (37.7%
  with the earlier stimulus). It meets the 40% limit but misses the 37% aim of the power review. The bank ports draw 4.2 of the 5.7 mW idle, because the testbench's bank
  models drive new random data on banks without a response, which toggles the response inputs'
  port and hold buffers (``runs/layout4.rst``).
- ``views_check`` fails on layout 5 at the ``rf_sd_valid`` hold arc (see Hand-off views).
- The worst scan-enable tree buffer of layout 4 reads 287 ps of slew in the flow's report (case
  analysis lifted), against 227 ps on layout 3 and the 320 ps limit.
- The power ratios at SS and FF were taken on layout 4 only (``runs/power_corners.rst``).
