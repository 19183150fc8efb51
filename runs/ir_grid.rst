Power grid for the static IR limit
==================================

The first whole sign-off run read a static drop of 8.46% on VDD (59.2 mV, at the queue RAM of
bank 10) and 6.23% on VSS (43.6 mV), against the specification's 2.4% (16.8 mV at 0.7 V), with
264 mW in the workload window. The macros draw about 212 mW of that: their own Liberty power and
the specification's 3 mW and 5 mW. The average drop on VDD was already 29.9 mV, so the feed
itself was weak, not only the macros.

Causes, from the drop and current files of that run and our own grid analysis at the same layer
resistances:

- M9 had half the metal we meant. Four stripe definitions with ``-nets`` laid one strap per
  net every 10 um, so each rail had 15% of M9.
- Each bump fed about 31 mA through one 1.5 um feed point, so the spreading on M9 alone gave
  9.7 mV under the bump and about 40 mV between bump columns.
- Over each queue RAM (about 9 mW in a 6.08 x 16.8 um body) there were only 0.12 um M5 straps
  and at most one M7 strap a net, so the current ran sideways on M6 and added 15 to 20 mV.

Fixes: M9 straps of 1.778 um at a 5.556 um pitch, nine pitches to 50 um, so every bump lands on
a strap of its own net (32% of M9 a rail); the feed points model a 16 um pad, ten points on
every M9 strap of the rail under it; and the macro grid has M5 at 0.216 um and 1.08 um pitch and
new M6 and M7 straps at 2.16 um pitch, with M6 to M7 cuts at the deck's pitch. The bump grid is
now fixed from the die's corner, so the feed points do not move while the outline follows the
netlist.

========================  ======================  ======================
Sign-off ``power,ir``     Before                  After
========================  ======================  ======================
VDD worst / average       8.46%, 59.2 / 29.9 mV   1.45%, 10.2 / 3.95 mV
VSS worst / average       6.23%, 43.6 mV          1.72%, 12.0 / 4.20 mV
Largest segment current   47 mA                   5.2 mA
Workload power            264 mW                  266 mW
========================  ======================  ======================

Routing paid for it: gcell edges over the adjusted capacity rose from 2,552 to 5,776, the
first detailed routing pass had 16,263 violations (14,277 before) and wire length rose 6.2%. The
router still ended with no overflow and 0 violations, and timing after routing stayed met
(setup +23.9 ps, hold +2.4 ps on the router's extraction).

Not checked: DRC and LVS of the new grid (the new M7 to M8 cuts over the macros use the
default cut pitch). The next whole sign-off run covers them.
