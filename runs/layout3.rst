Layout 3: the scan-enable tree and the port buffers
===================================================

Sign-off's electrical check failed on layout 2 (run *layout 2*, ``--only slack,electrical``) on
three slew pins and one unbuffered port. Layout 3 is ``make final`` from the frozen RTL (45c2ed9)
with the flow of cc505fd; RTL and constraints are unchanged.

Causes
------

- *Slew on the clock gates' SE pins.* Timing-driven global placement, before the scan chains and
  the tree exist, put the scan-enable pins of all 210 clock gates (scan_en's only loads in the
  netlist) behind a chain of its own: a BUFx2, inverter pairs and BUFx3 and BUFx8 stages, nine
  cells spread over the whole die. The tree that placement then built by location took the chain's
  head for one load of a leaf net, and the clock tree stage moved the gates to their sinks, up to
  80 um (median 7 um). The BUFx2 ended up driving 22 clock gates from 23 to 105 um in y, and the
  bank-port gates of banks 8 and 12 read 0.333 ns. Each mode holds scan_en by case analysis, and
  the router's timer gives constant pins no slew (0 ps on these pins, 358 ps with the case
  analysis lifted), so no repair or report of the flow saw it. The repairs at later stages had also
  rebuffered the upper levels of the tree.
- *bank_rsp_rdata[997].* Placement gave a port buffer only to ports that met something other than
  buffers, inverters and flops. Sign-off counts a flop's data pin as logic: the 1,004 response-data
  and scan-in ports went straight to flops at placement, and hold repair had put buffers before all
  of them but bank_rsp_rdata[997], which needed none. No later stage removed a port buffer.

Fixes (cc505fd)
---------------

- ``flow/scan_enable.tcl``: the tree takes every buffer and inverter off scan_en first (an SE pin
  behind an odd number of inverters stops the run), then is built by location with BUFx4 leaves of
  at most 16 pins and BUFx8 levels of at most 6, to one root, each at the centroid of what it
  drives (1,172 + 196 + 33 + 6 + 1 buffers). Its buffers and nets are don't-touch, since repair
  otherwise rebuffers it blind. The clock tree stage builds it again after its repairs, from
  where the gates and flops now are. Placement, clock tree and final stages report its worst slew
  with the case analysis lifted (``reports/*_scan_enable.rpt``).
- ``flow/place.tcl``: every signal port that meets anything but a buffer or inverter gets a
  don't-touch BUFx4 (1,665 restored, 733 before).

Results
-------

Sign-off ``--only slack,electrical`` on layout 3 (run *layout 3*, 1,610 s), against the run on
layout 2::

   FAIL  electrical   19 of 21 items passed, 1607 s
         fail pending/slew/*: nothing fails under the pending row balta_sau:electrical:slew/*: remove the row
         fail pending/port_buffers: nothing fails under the pending row balta_sau:electrical:port_buffers: remove the row
   PASS  slack        54 of 54 items passed, 1610 s
   figures: period_ns=0.909 setup_slack_ns=0.03049 hold_slack_ns=0.005194

The two rows are now out of ``signoff/pending``.

=====================  ====================================  ====================================
Sign-off item          Layout 2                              Layout 3
=====================  ====================================  ====================================
slew/{func,shift,      3 pins over 0.32 ns; worst            0 pins over; worst bank_req_addr[412]
bist}/SS               g_bank[8] wdata gate SE 0.3326 ns     0.1107 ns (at most 0.15)
port_buffers           1 port: bank_rsp_rdata[997]           0 ports
capacitance            pass                                  pass; worst 12.77 fF (at most 23.04)
setup at SS, func      +13.9 ps                              +30.5 ps
setup at SS, bist      +13.9 ps                              +30.5 ps
setup at SS, shift     +5,596 ps (10 ns period)              +5,629 ps
hold at FF, func       +4.3 ps                               +5.2 ps
hold at FF, bist       +4.3 ps                               +5.2 ps
hold at FF, shift      +4.3 ps                               +5.2 ps
=====================  ====================================  ====================================

The worst setup path at SS (func and bist) now runs from the rf_op_store input to the store
stage's pending_beats_m1[3]; the worst hold at FF is a scan-in pin of bank 4's write data,
u_bank_array.g_bank[4].u_port.bank_req_wdata[4]. Sign-off's report gives only the worst pin, so the
scan-enable slews come from our own run of sign-off's extraction (via resistances as sign-off sets
them, OpenROAD, func at SS), which gave 0.3326 ns on layout 2 as sign-off did: on layout 3 the worst
SE pin is u_front.u_drain.rf_ld_data[72] at 148 ps and the worst tree buffer input
scan_en_buffer_3_0/A at 223 ps, none of the 18,750 SE pins over 250 ps.

Power and IR drop, sign-off ``--only power,ir`` on layout 3 (run *layout 3 IR*, 1,443 s), the
first sign-off reading of layout 2's lighter macro grid (M6 and M7 over the RAMs at 4.32 um since
c802005), against the grid run at 2.16 um (``ir_grid.rst``)::

   PASS  power        4 of 4 items passed, 1134 s
   PASS  ir           2 of 2 items passed, 1443 s
   figures: power_mw=266.48

==================  ================================  ==========================================
Item                Grid run, 2.16 um                 Layout 3, 4.32 um
==================  ================================  ==========================================
drop/VDD            1.45%, 10.2 mV                    2.07%, 14.5 mV at bank 2's queue RAM
drop/VSS            1.72%, 12.0 mV                    1.98%, 13.9 mV at bank 3's queue RAM
Workload power      266 mW                            266.5 mW (212.1 mW macros)
==================  ================================  ==========================================

Both rails pass the 2.4% limit (16.8 mV), but the lighter grid took 0.6 point of VDD's margin and
the worst drop moved under the queue RAMs: 2.3 mV is left on VDD. Scaled linearly to 1.25
times full load, where the specification allows 3%, the drop would be about 2.6%. If the power
changes that are under way raise the RAMs' draw, our proposal (not tried) is to put back M7 over
the macros at 2.16 um (``flow/pdn.tcl``, MACRO GRID) and keep M6 at 4.32 um for the crossbars.

The flow's own reports on layout 3 (layout 2 in brackets):

==============================  ===============================  =====================
Figure                          Layout 3                         Layout 2
==============================  ===============================  =====================
Setup, global route             +9.6 ps (-52.2 before repair)    -43.3 ps
Global route overflow           0 (3,620 gcell edges over the    0
                                derated capacity, all with free
                                tracks)
Router violations               0                                0
Setup / hold on extraction      +24.5 ps / +6.8 ps, ECO had      +5.5 ps / +5.0 ps
                                nothing to repair
Hold, final (FF)                +6.8 ps                          +5.0 ps
scan_en worst slew (flow,       227 ps at a level-3 buffer       358 ps at a bank-port
routed, case lifted)            input; 154 ps at an SE pin       gate's SE pin
Cell area / utilization         19,532 um2, 76%                  19,179 um2, 74%
==============================  ===============================  =====================

Where repair spent margin: at global route the hold repairs put in 4,540 buffers (for 173, 213,
1,831 and 600 endpoints, most of them scan-in pins in shift mode and port paths), and making room
for the third pass took setup from +19.0 to +5.8 ps (RSZ-9492); the
and the stage ended at +9.6 ps. The clock tree stage put in 4,534 hold buffers, most of them in its shift-mode
pass. The extra port buffers and the larger tree cost 350 um2.

Not checked
-----------

Only slack, electrical, power and ir ran on layout 3, with the CI's route and floorplan checks
(``scripts/route_check.py``, ``scripts/check_floorplan.py``: pass). DRC, LVS, gate-level
simulation, the scan-shift simulation of the rebuilt tree (``make scan_shift``), equivalence
(``make equiv``) and the rest of a whole sign-off run did not. The README still gives layout 2's
figures. The tree's wire is the router's
(no layer or width rule); its slew after routing is judged by sign-off and by the flow's own
report with the case analysis lifted, which read 6 to 8% above sign-off's extraction on layout 2.
