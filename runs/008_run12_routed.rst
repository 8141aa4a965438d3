Run 12 routed: the SRAM gap, ECO repairs timed with wires, and run 13
=====================================================================

Run 12 is run 10's synthesis (RTL of 6ddfda6) on the floorplan that leaves
2.4 um between ``u_hist_ram`` and ``u_llr_ram1`` (b0846e5), with the tree
stage buffering far clock sinks and far SRAM pins (723ef08). Its placement,
tree and global route are in *Run 10 routed*. This record carries it through
detailed routing, two ECO rounds and sign-off, and starts run 13, the first
layout of a synthesis that keeps every RTL register.

Detailed route
--------------

``flow/scripts/detail_route.tcl`` on run 12's ``5_1_grt.odb``, 14 threads,
beside run 13's stages at a lower priority. The first attempt in the last
session sat at two Metal2 spacing markers from iteration 20 to 25, between
``u_rf/_07094_`` and a row clock net, and was lost at the end of that
session. The stage now stops the router at iteration 40 and routes the nets
of any marker left again from an incremental global route (3153403). It was
not needed: the same route went from 33,544 markers to 42 after the tenth
iteration, 4 after the 17th and none after the 27th: 2 h 05 min with pin
access, and 34 min more for the antenna rounds.

Antenna rounds: 46 nets over the ratio after the main route, 76 diodes in
the first round (5 nets left after its route), 5 diodes in the second, and
none left. Wire: 5.16 m, 651,913 vias.
