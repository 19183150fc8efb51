Clock slew ECO
==============

Run *closure* failed sign-off's clock slew limit (60 ps at TT) on two register clock pins of bank 14's
port, ``bank_req_wdata[63]`` and ``bank_req_wdata[47]``, at 87.5 ps. Both hang on the leaf net
``clknet_leaf_1__019971_`` behind the port's write-data clock gate. The database after the tree
(``cts.odb``) already has them 41 um from the leaf's ``BUFx12f`` at (114, 49) um, while the other 12
flops of the leaf lie within 14 um of it. The tree builder fills a leaf by count and not by span,
and the clock net repair that follows it judges wire length, not the slew at each pin. No later
stage moved the two flops.

We fixed it in the ECO stage on the routed database (``flow/eco.tcl``). Every register clock pin
whose slew at SS exceeds 60 ps is moved to a copy of its leaf buffer, placed at the centre of those
pins and driven from the same clock-gate net as the original. Only the touched nets are routed
again. The limit is applied at SS, since on layout 4 each clock pin's slew is higher there than at TT
(93.0 ps against 86.3 ps at the worst pin, 58.9 ps against 42.4 ps at the next).

Figures
-------

The trial ran the ECO and final stages of commit dd6e240 on the routed database of run *closure*
(layout 4). Slew is read by the router's timer at TT from the run's SPEF, which gave 86.3 ps where
sign-off gave 87.5 ps. Insertion delay and skew are from ``make clock_check``.

==============================================  =================  ==================
Figure                                          layout 4           ECO trial
==============================================  =================  ==================
worst register clock pin slew, TT               86.3 ps            42.4 ps
register clock pins over 60 ps at SS            2                  0
vclk insertion and skew, SS                     304.3 / 47.1 ps    300.7 / 43.4 ps
vclk insertion and skew, TT                     230.4 / 38.5 ps    223.4 / 31.5 ps
vclk insertion and skew, FF                     190.0 / 37.5 ps    181.9 / 29.4 ps
flow setup at SS / hold at FF                   +26.3 / +5.2 ps    +26.3 / +5.2 ps
nets routed again                               -                  3
==============================================  =================  ==================

The stage log of the trial::

   eco: clock pin u_bank_array.g_bank[14].u_port.bank_req_wdata[47]$_DFF_P_/CLK at 92.6 ps
   eco: clock pin u_bank_array.g_bank[14].u_port.bank_req_wdata[63]$_DFF_P_/CLK at 93.0 ps
   eco: clkbuf_leaf_1__019971__eco drives 2 clock pins of clknet_leaf_1__019971_ from (101.67, 74.25) um
   eco: hold 5.2 ps with the clock edits in
   eco: after setup 26.3 ps, hold 5.2 ps, slew 0, capacitance 0, clock pins over target 0, 3 nets routed again

Skew falls at every corner, because the two flops were the latest registers of the tree and now take
the arrival of the leaf's other flops.

Attempts that were dropped
--------------------------

- A ``BUFx4`` behind the leaf buffer, inserted at the two pins, cut their slew as well but added its
  delay to theirs. The clock check then read 318.9 ps of insertion and 61.6 ps of skew at SS, over
  the project's 60 ps.
- The stage first ran every repair once any edit was made. With no hold miss to mend, hold repair
  still padded 1,362 narrow endpoints with 771 buffers and resized 105 cells (0.3% more area) and
  sent 1,748 nets back to the router. The stage now runs each repair only when its own figure fails.

Trial: a bound on the leaf span
-------------------------------

We then bounded the span at its cause. A clean clone of commit 5f5ad39 with
``-sink_clustering_max_diameter 30`` added to ``clock_tree_synthesis`` in ``flow/cts.tcl`` ran
``make final`` at eight router threads and ``make clock_check`` on its layout. Layout 5 is the
reference, from run *closure 2*:

===========================================  ====================  ====================
Figure                                       layout 5              span bound of 30 um
===========================================  ====================  ====================
clock buffers from the tree step (vclk)      1,566                 1,658
tree step's report, latency and skew (ps)    256.0 to 281.5, 25.5  256.6 to 282.9, 26.3
global route, setup and hold (flow, ps)      -9.5, +4.6            -13.0, -2.5
clock pins over target at the ECO stage      2 (92.6, 93.0 ps)     33 (60.9 to 73.9 ps)
clock pins over target after the ECO         0                     12
setup and hold after the ECO (flow, ps)      +26.3, +5.2           +14.9, +4.2
vclk insertion and skew, SS (clock check)    300.7 / 43.4 ps       323.2 / 60.5 ps
vclk insertion and skew, TT                  223.4 / 31.5 ps       244.5 / 47.6 ps
vclk insertion and skew, FF                  181.9 / 29.4 ps       202.5 / 45.5 ps
===========================================  ====================  ====================

.. code-block:: text

   eco: before setup 14.9 ps, hold 4.2 ps, slew 0, capacitance 0
   eco: clock pin u_bank_array.g_bank[11].u_port.bank_req_write$_DFFE_PP_/CLK at 73.9 ps
   eco: after setup 14.9 ps, hold 4.2 ps, slew 0, capacitance 0, clock pins over target 12, 9 nets routed again
   clock_report: SS skew 60.5 ps over 60.0 ps

The bound gave 92 more leaf buffers, and the tree step's own figures hardly moved, but after routing
33 register clock pins were over the ECO's target (60 ps at SS) instead of two: 25 in bank 3's port,
4 in the ports of banks 10 and 11 and 4 in the drain. The ECO's copies of the leaf buffers left 12
over it, the skew at SS came to 60.5 ps, over the 60 ps limit, and setup at the ECO lost 11.4 ps.
We did not trace why the smaller leaves ended with more slow pins after routing.

We did not put the bound in the flow, and layout 5 keeps the unbounded tree with the ECO. Only the
clock check and the flow's own figures were run on the trial layout, not sign-off.

Open
----

- The tree step still builds leaves of any span. A bound of 30 um was worse at every figure above,
  and no other bound was tried.
- The copy of the leaf buffer carries no ``SOURCE TIMING`` mark in the DEF, unlike the buffers of the
  tree.
