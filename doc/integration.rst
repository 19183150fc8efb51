Balta-SAU integration notes
===========================

Balta-SAU is delivered as one hardened block, ``balta_sau``, placed once per vector core between the
vector register file (VRF) and the core's sixteen memory banks. These notes give what the chip needs
to place, clock, feed and test it. The port protocols are in the Balta-SAU interface document.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Clock
     - Period
     - Notes
   * - ``vclk``
     - 0.909 ns
     - datapath, VRF links and bank ports. Pin in the middle of the south edge.
   * - ``hclk``
     - 2.0 ns
     - AHB-Lite slave only
   * - shift
     - 10 ns
     - scan shift at 100 MHz, both domains clocked from ``vclk``

``vclk`` and ``hclk`` are asynchronous to each other, and the crossings inside the block are
synchronised, so chip timing must not relate them.

The block contains its vclk tree. Its insertion delay is at most 380 ps and its skew at most 60 ps at
every corner, so that it balances with the register file and the bank controllers on the same tree.
The insertion delay of the delivered tree is in the Liberty views, and the chip tree should meet
``vclk`` at the pin early by that amount.

Resets
------

``vrst_n`` and ``hrst_n`` are active low and asynchronous at the pins. Each passes through two plain
flops of its own clock, and the result is used as a synchronous reset. It acts on the registers at
the third edge after the pin falls and ends after the second edge that samples the pin high. The
paths from the pins to the first synchroniser flops are held to 909 ps (vclk) and 2,000 ps (hclk)
inside the block. The pins may be driven in any order and need no relation to the clocks. In
``test_mode`` they drive the resets directly.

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

AHB slave
---------

The slave answers with zero wait states, and ``ahb_hresp`` is always OKAY. Only word accesses are
defined, and ``ahb_hsize`` is not decoded. Unmapped addresses read 0 and ignore writes. A write of 1
to an ``ERROR`` bit crosses to vclk through a handshake, so firmware that polls the bit after
clearing it can see the old value for 4 to 5 hclk cycles.

Test
----

* ``test_mode`` is 1 for scan. The resets then come straight from the pins and a clock mux clocks the
  hclk side from ``vclk``, so all chains shift on one clock and need no lockup latches. The mux is
  built from kit cells, and case analysis on ``test_mode`` = 0 removes ``vclk`` from the hclk side in
  functional timing.
* ``scan_en`` is the shift enable and the test enable of the clock gates.
* There are 16 balanced chains from ``scan_in[i]`` to ``scan_out[i]``. The scan flops have only a
  QN output, so a chain inverts at each stage. Chain lengths differ by at most one flop.
* In functional use ``test_mode`` and ``scan_en`` must be tied or driven to 0.
* Memory BIST of all 24 macros is started over AHB and needs no test pins.

Pin order
---------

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

Power and bumps
---------------

The block's M8 and M9 straps are fed straight from VDD and VSS bumps. Each rail's bumps lie on a
50 um pitch, the VSS columns 25 um from the VDD columns, with three columns of each rail over the
block. The first VDD bump lies at (4.271, 24.630) um from the block's south-west die corner, and
the chip bump grid must match these positions. Each bump is taken as a 16 um pad that joins every
M9 strap of its rail beneath it. The ROB macros sit under the second and third columns, so a shift
of the grid moves the current away from its feed.

The static IR limit is 3% of the supply per rail at 1.25 times full-load power, and drops at
different levels of a hierarchy add. The block takes the whole 3% from the bumps down to the cell
rails. Static drop scales with current, so the block holds it as 2.4% at full-load power, which is
16.8 mV at 0.7 V. Any drop that the chip adds between the bumps and the block's M9 straps is
therefore outside this budget and must be covered at chip level.

Bank controllers
----------------

The bank ports have no ready signal. Each bank controller must take each request, one in any two
cycles at most, and return read data exactly ``BANK_LATENCY`` = 8 vclk cycles after the request, as
given in the interface document, section Bank responses. The block uses the read data in that cycle
whatever ``bank_rsp_valid`` says. It only compares ``bank_rsp_valid`` with its schedule of reads and sets
the sticky bits of the ``ERROR`` register on a mismatch, so a controller with another latency
returns wrong load data and shows up in ``ERROR``. Firmware should read ``ERROR`` after bring-up.

Port budgets
------------

The input and output delays below are counted from the mean clock arrival at the block's registers,
with a minimum of 0. Inputs are timed as driven by an RVT BUFx4 and outputs as loaded by 4 fF, with
a maximum transition of 150 ps on every output.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Ports
     - Clock
     - Outside delay
   * - ``rf_*``, ``scan_in``, ``scan_out``
     - ``vclk``
     - 365 ps
   * - ``bank_*``
     - ``vclk``
     - 455 ps
   * - ``ahb_*``
     - ``hclk``
     - 1.0 ns

Hand-off views
--------------

``make views`` builds the hand-off views from the final routed layout into
``build/balta_sau/views/``, and ``make views_check`` checks the LEF, the Liberty views and the SDC
files against that layout. The names stay the same from layout to layout. The views of layout 2
and their checks are recorded in ``runs/views.rst``.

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

The views differ from the block's own timing in three places:

* ``vrst_n``, ``hrst_n`` and ``scan_in`` are bounded inside the block by a maximum delay, not by a
  clock, and the views give them a setup against ``vclk`` or ``hclk`` instead. The chip can leave
  these arcs untimed, because the reset pins need no relation to the clocks (see Resets) and
  ``scan_in`` is static in functional use.
* The late clock-to-output arcs of ``ahb_hrdata[25]``, ``[28]`` and ``[30]`` are up to 257 ps (SS)
  later, and their early arcs up to 6 ps earlier, than the block's own timing. Both are on the
  safe side.
* The setup arcs of ``ahb_hready``, ``ahb_hwdata[0]``, ``ahb_hwdata[1]`` and ``rf_op_valid`` are up to
  6 ps larger, which is also on the safe side.

Figures that rest on the typical-only views of the register-file macros, SRAM power among them, are
estimates.
