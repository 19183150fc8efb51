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

Open
----

- The cause sits in the tree step, which still builds leaves of any span. Bounding the cluster
  diameter there would rebuild the tree and everything after it, so it was not tried on layout 4.
- The copy of the leaf buffer carries no ``SOURCE TIMING`` mark in the DEF, unlike the buffers of the
  tree.
