First clock tree and route of the full netlist
==============================================

We took the current netlist (86,134 cells, 18,510 flops, 210 clock gates, 24 macros,
``WINDOW_DEPTH`` 8) from placement through the clock tree, global and detailed routing, the
ECO stage, fill and the GDS merge, on eight threads. Timing was repaired at SS for setup and at
FF for hold in the same session, with ``constraints/func.sdc`` read again once the tree was
built. Figures after detailed routing come from the router's own extraction.

Results
-------

=================  ==============  ============  =========  ==========  ======  ==========  ========
Stage              Setup WNS/TNS   Hold (FF)     Overflow   Router DRC  Util.   Instances   Time
=================  ==============  ============  =========  ==========  ======  ==========  ========
Placement (ideal)  0 / 0 ps        not judged    -          -           71.4%   103,920     0:59 [1]_
Clock tree         0 / 0 ps        +10.0 ps      -          -           73.8%   109,992     2:21
Global route       -26.5 / -71     +5.7 ps       0          -           74.5%   111,962     1:10 [2]_
Detailed route     +27.0 ps met    +7.4 ps       -          0           74.5%   111,962     1:35 [2]_
ECO                unchanged       unchanged     -          0           74.5%   111,962     0:48
Fill, GDS          +27.0 ps met    +7.4 ps       -          -           74.5%   236,486     2:42
=================  ==============  ============  =========  ==========  ======  ==========  ========

.. [1] Synthesis, floorplan and placement together.
.. [2] The route stage took 2:45 in all and peaked at 3.1 GB.

Setup figures before detailed routing rest on wire estimates. Instance counts include the
7,556 tap cells, and the last row includes 124,524 fillers. The hand-off views took another
1:27, and the clock check below 4:50. From the netlist to a routed database took 6 minutes.

Clock tree
----------

The vclk tree is built in LVT buffers (BUFx4 to BUFx12f, BUFx16f at the root) with clock
wires priced on M5. It has 981 buffers and a depth of 7 to 9 under the 210 gates. The 89
registers behind the register clock mux have a small tree of their own, with 19 ps of spread.

Our first tree took the RAM clock pins off their gated clocks and hung each RAM on the net
that feeds the nearest leaf buffer of its gate, through a BUFx8. That was 110 ps too late for
the ROB. Its gate drives its 25 flops directly, so the only net to hang on was the gate output
itself, 47 fF spread along the ROB stack::

   264.31 ^ u_front.u_rob.u_gate.u_icg/GCLK (ICGx6p67DC_ASAP7_75t_L)
   385.06 ^ clock_buffer_u_front_u_rob_g_bank_4__u_ram_u_macro/Y (BUFx8_ASAP7_75t_L)
   392.98 ^ u_front.u_rob.g_bank[4].u_ram.u_macro/rclk (fakeregfile_64x64)

The tree now gets a BUFx12f beside each RAM's clock pins before it is built. The buffer is
kept as it is and enters its gate's tree as one more leaf sink, so the two 25 fF pins never
load a cluster. The RAM clocks then arrive within the registers' spread.

================================  ===================  ===================
RAM clock pins (SS, estimate)     Hung on after tree   Own leaf buffer
================================  ===================  ===================
Queue RAMs                        310 to 320 ps        235 to 257 ps
ROB RAMs                          385 to 393 ps        245 to 254 ps
Registers                         250 to 277 ps        250 to 277 ps
================================  ===================  ===================

``scripts/clock_report.tcl`` reads the routed netlist and its SPEF in OpenSTA, one corner a
session, with the derates set to 1. It judges the rising-edge vclk registers, leaving out
the 89 registers behind the clock mux, which carry hclk alone in functional mode::

   corner registers   min_ps  mean_ps   max_ps  skew_ps   macros_ps
   SS         18421    248.8    269.9    292.1     43.3     258-282
   TT         18421    184.3    200.5    220.6     36.3     191-213
   FF         18421    148.0    162.6    182.0     34.0     155-175
   clock_report: PASS (insertion at most 380.0 ps, skew at most 60.0 ps)

The latest register at SS is ``u_bank_array.g_bank[14].u_port.response_data[48]`` and the
earliest is in the queue RAM wrapper of bank 0. With the bounds tightened to 250 ps and 40 ps,
the same check fails at SS. Its first version also failed, at a skew of 188 ps, because it
counted the hclk registers behind the mux.

Global and detailed routing
---------------------------

Signals route on M2 to M7 and clocks on M4 to M7. Global routing capacity is derated by 0.50
on M2 and 0.35 on M3, which give most of their tracks to pin access, and by 0.20 on M4 to M7.
The global route ended with no overflow. 5,193 gcell edges stand over the derated capacity,
by 6,616 tracks in all, and every one of them still has free tracks. Repair on the global
routes then took setup from -82.1 ps to -26.5 ps (TNS -3.2 ns to -71 ps) and hold from
-13.6 ps to +5.7 ps::

   wns max -26.51
   tns max -71.07
   worst slack min 5.69

That is within the stage's limits (-30 ps setup, -10 ps hold), so detailed routing ran. It
finished clean after eight iterations in 54 s, with 1.09 m of signal wire. Setup recovered
to +27.0 ps on extracted wires. The technology LEF has no antenna rules, so no diodes were
added. The ECO stage found no setup, hold, slew or capacitance violation and passed the
database on unchanged. Its repair branch was run once on a copy with a 40 ps setup margin:
it rerouted 360 nets in one minute.

The GDS was merged in KLayout from the final DEF and the three cell libraries. The two
register-file masters have no drawn layout and stay empty cells.

Not checked
-----------

- Sign-off was not run on this layout. Slack above is the router's extraction, and the clock
  check reads the same SPEF.
- The functional constraints changed after this run. The two hclk-to-vclk scan steps lost
  their exceptions and now read -108 ps of hold and -1.2 ps of setup, which the ECO stage
  cannot mend. Their exception belongs in the constraints.
- Shift and BIST modes were not timed in the flow. DRC and LVS of the GDS were not run.
- RAM timing rests on typical-only views with a 10% derate, so RAM path figures are estimates.
