Flow against sign-off, run 13, and the output stage
===================================================

Run 12 closed at sign-off with three open classes: setup at the LLR outputs
(-0.563 ns), slew and capacitance in ``u_llr``, and a small internal setup
miss (-0.010 ns). This record traces each to its cause, carries run 13 to
its ECO rounds with the fixes, and starts the layout of the RTL with the LLR
output register and without unread or equal registers.

Parasitics: the flow read 1.12 times less capacitance
-----------------------------------------------------

Sign-off read run 12's paths 0.3 ns worse, and slew and capacitance 11 to
12% higher, than the flow's own extraction. Both extract with the same
OpenRCX rules (the platform's ``rcx_patterns.rules`` is a link to the kit's
``IHP_rcx_patterns.rules``) and the technology LEF's via resistances. The
difference is one header line. Sign-off writes the nominal extraction with
``*C_UNIT 1.12 PF`` for the slow corner's maximum RC and ``*C_UNIT 0.88 PF``
for the fast corner's minimum RC, and the flow read its nominal file at both.

The flow now scales the same way (3151cf8). ``read_corner_spef`` in
``flow/scripts/load.tcl`` reads a copy of the nominal SPEF with each
corner's factor in its unit line, and fails when the file has no nominal
unit to scale. ``flow/scripts/wire_rc.tcl`` sets the platform's correlated
wire and layer values per corner with the same factors, so that placement,
tree and global-route estimates scale too, and the hand-off SPEF of each
corner carries its factor.

A second residual was in the port budgets. The SDC takes each port's
reference register from the mean clock arrival when it is read, and the
flow read it before the SPEF. Run 12's LLR ports read -0.359 ns on the flow's
parasitics and -0.389 ns at sign-off. The constraints are now read again
after the parasitics (50f8502).

``flow/scripts/correlate.tcl`` times one database on a given set of
parasitics and lists the worst 40 endpoints and pins. On run 12's final
database after ECO round 2, with sign-off's own SPEF (``parasitics/`` of
its run) as the reference, the worst 20 of each class compare as follows
(flow minus sign-off):

.. list-table:: Run 12 final database, worst 20 of each class by sign-off
   :header-rows: 1

   * - Class
     - Flow, nominal (before)
     - Flow, scaled and constraints read again (after)
   * - setup slack, slow, ``clk_core``
     - +0.15 to +0.30 ns, mean +0.259 ns
     - 0.0000 ns on all 20
   * - hold slack, fast, ``clk_core``
     - +0.001 to +0.022 ns, mean +0.008 ns
     - 0.0000 ns on all 20
   * - slew at the slow corner
     - -0.029 to -0.285 ns, mean -0.198 ns
     - 0.0000 ns on all 20
   * - capacitance at the slow corner
     - -0.004 to -0.042 pF, mean -0.028 pF
     - 0.0000 pF on all 20

Some pins of the nominal column fell outside the flow's own worst 40 and
are counted from those that were listed (19, 11, 16 and 13 of 20). With the
residual gone, the ECO's margins are set from what is left, which is the
placement estimate on the nets that the ECO changes and routes again: setup
0.05 ns in place of 0.35, slew and capacitance 5% in place of 15%
(3151cf8). The hold margin stays at 0.06 ns.

Electrical: a net that repair_design counts as repaired
--------------------------------------------------------

``u_llr/_3468_/X`` read 407 fF after both ECO rounds of run 12. It is the
``sg13g2_a21o_1`` of the load enable of read register 1, placed at (225,
1839) um below ``u_hist_ram``, and its six loads are ``sg13g2_buf_1`` cells
in the LLR channel at y = 2168 to 2187 um, from x = 73 to 812 um. The routed
wire goes round the two SRAMs and carries 394 fF. ``repair_design -verbose``
on run 12's final database with the scaled SPEF counts the net among its
repaired nets and changes nothing. It plans buffers on a Steiner tree, which
crosses the SRAMs and stays under the limit.

``buffer_electrical_violators`` in ``flow/scripts/repair.tcl`` (06e0327)
gives each net that still breaks a slew or capacitance limit one buffer at
the centre of its loads, or halfway to a single load. On run 12's final
database it buffered 11 nets, ``u_llr/_1332_`` went from 407 to 161 fF, and
no slew or capacitance miss was left on the estimate. It runs at global
route after ``repair_design`` and in the ECO after the hold repair, which
now has a second ``repair_design`` pass of its own, since three of run 12's
seven capacitance misses were on hold buffers.

Internal setup
--------------

Run 12's -0.015 ns at ``u_maxlog/reduce_zero[21]`` is a 27-cell path of the
reduction tree's comparisons, launched by ``u_lane[6]/metric[13]``. Its
launch clock comes through the lane's clock gate and arrives 0.308 ns after
the capture clock at ``u_maxlog`` (2.625 against 2.317 ns). The cells are
mostly X1 gates, with three nets over 0.5 ns of slew (``metric[13]/Q``, an
``o21ai_1`` into 50 fF, a ``nand3_1`` into 36 fF). The flow read the path at
+0.283 ns on nominal parasitics, so no stage repaired it. On scaled
parasitics the flow sees the path as sign-off does, and run 13's first ECO
round (below) sized its internal misses to +0.052 ns.

Run 13
------

Run 13 (RTL 6ddfda6, the synthesis of 69cec5c that kept every register) had
its main route end with no marker after 21 iterations, in 3 h 31 min on a
shared machine. A stop of the machine ended the stage in its first
antenna round. ``ROUTE_RESUME=1`` (f136038) goes on from the saved main
route. It found 50 antenna nets and placed 73 diodes, the route left one
net, which took one diode, and the stage ended with no marker and no
antenna after 68 minutes.

The first ECO round ran with the flow of 06e0327 (scaled parasitics,
margins 0.05 ns and 5%, the new buffers). Its own lines::

   routed, extracted
     slow: setup WNS -1.948 ns, TNS -12.64 ns, hold WNS 0.012 ns, TNS 0.00 ns
     fast: setup WNS 2.142 ns, TNS 0.00 ns, hold WNS -0.130 ns, TNS -0.75 ns
   [INFO RSZ-0034] Found 28 slew violations.
   [INFO RSZ-0036] Found 18 capacitance violations.
   ...
   [INFO RSZ-0036] Found 17 capacitance violations.
   buffered 14 nets over their slew or capacitance limit
   ...
   after the ECO, extracted
     slow: setup WNS -0.212 ns, TNS -0.65 ns, hold WNS 0.193 ns, TNS 0.00 ns
     fast: setup WNS 2.389 ns, TNS 0.00 ns, hold WNS 0.021 ns, TNS 0.00 ns

The second ``repair_design`` pass, after the hold buffers, again counted 17
nets as repaired and changed none of them, and the new step buffered 14.
The same pass stopped the second round with RSZ-0074 (no tree from the
global routes of a net it had changed), so it was taken out (e6d3bcb) and
the hold buffers' nets are left to the new step.
After the round's route, on the flow's scaled extraction, no pin breaks a
slew or capacitance limit (the worst are an SRAM input at 0.50 against 0.60
ns and a ``u_rf`` register at 0.29 against 0.30 pF). The LLR outputs of the
old RTL are the worst setup endpoints (-0.212 ns), and inside the block
``u_maxlog/reduce_winner[19]`` reads -0.07 ns. Hold is met. The only fanout
over 8 is ``u_llr/place25679`` with 16 loads, a net whose extra loads are
antenna diodes, which sign-off does not count.

The second round (flow of e6d3bcb), then the final database and GDS::

   after the ECO, extracted
     slow: setup WNS -0.015 ns, TNS -0.02 ns, hold WNS 0.193 ns, TNS 0.00 ns
     fast: setup WNS 2.432 ns, TNS 0.00 ns, hold WNS 0.060 ns, TNS 0.00 ns

Sign-off's timing, routing and antenna groups on that final database
(``signoff run --only timing,routing,antenna -j 6``) read the same::

   PASS  antenna      1 of 1 items passed, 178 s
   PASS  electrical   19 of 19 items passed, 473 s
   FAIL  slack        38 of 39 items passed, 475 s
           fail output_setup/func/slow_1p08V_125C: -0.013883 ns (at least 0), u_llr/send_word[0]$_DFFE_PN0P_/Q to m_llr_tdata[20]; 1 of 111 endpoints miss, by 0.01388 ns in all
   PASS  clocks       10 of 10 items passed, 709 s
   PASS  routing      6 of 6 items passed, 971 s

.. list-table:: Sign-off on run 12 after its first ECO round and on run 13 after its second
   :header-rows: 1

   * - Class
     - Run 12, margins 0.15 ns and none, nominal parasitics
     - Run 13, this record's flow
   * - setup inside the block
     - -0.010 ns (2 endpoints)
     - met (the worst internal endpoint passes)
   * - setup at the LLR outputs
     - -0.563 ns (3 of 111)
     - -0.014 ns (1 of 111), through the old RTL's read-register multiplexer
   * - hold, fast corner
     - +0.042 ns
     - +0.060 ns
   * - slew and capacitance
     - 12 and 8 misses
     - none
   * - clock slew
     - 73.5 ps
     - 57.1 ps

Sign-off's -0.014 ns at ``m_llr_tdata[20]`` is the flow's -0.015 ns on
the same endpoint. Run 13 has the RTL of 6ddfda6, so its last miss is the
path that the LLR output register of 508e636 takes away. It is not a
layout of the current RTL and is not judged in full.

The output stage and the registers
----------------------------------

The LLR outputs were the worst class of run 12, -0.563 ns through
``sg13g2_o21ai_1`` gates of the read-register multiplexer, whose select
``send_word[0]`` drove 262 fF before its buffers. The master now drives its
ports from an output register (508e636), which the placement moves to the
port pins together with every other port register (5c20132). The RTL also
lost its unread and equal registers (da4fe28, 329d3e9), so a plain
synthesis merges nothing and the keep hook of 69cec5c was removed.

.. list-table:: Synthesis
   :header-rows: 1

   * - Synthesis
     - Cells
     - Area (um²)
     - Flip-flops without a load
   * - run 10 (6ddfda6)
     - 88,162
     - 1,496,354
     - (30 registers merged away)
   * - run 13 (6ddfda6, every register kept)
     - 88,414
     - 1,503,259
     - 38
   * - 6719670 and later
     - 87,894
     - 1,497,580
     - 0

Run 14 was started as a clean ``make signoff`` of 238a607 in a fresh clone
with an empty build folder, 12 flow threads and 8 for sign-off, and stopped
at its global route::

   Total          2506209        753005           30.05%            14 /  7 / 2367
   [ERROR GRT-0116] Global routing finished with congestion.

The placement had ended at -0.363 ns and the tree stage at -0.747 ns (TNS
-36.40 ns), both on estimates that now carry the slow corner's factor.
All of the overflow lies west of x = 800 um between y = 1900 and 2350 um,
and 1,967 of it within 300 um of the west edge, at the mouth of the channel
between the two LLR SRAMs and over ``u_llr_ram1`` and ``u_hist_ram``
(picture ``images/014_grt_congestion.png``). The port-register step had put the 67
flip-flops of the LLR output register at the LLR pins, in that mouth, and
the placer had drawn the read registers of ``u_llr_ram0`` towards them and
towards the register port: ``word_data[0][2]`` sat at y = 1157 um, 1,068 um
below its SRAM pin, behind ``sg13g2_nand2_2`` driving 0.18 pF. At the tree
its path read -0.75 ns, the SRAM's own clock arriving 0.49 ns after the
register's.

A trial (3b9950b) then moved each SRAM read register and the gates in
front of it beside its pin as well. The legalizer could not fit them there
and put some gates 300 um away, and the tree stage stopped on 19 slew misses
and one SRAM output over its 0.06 pF limit, with the read path at -1.22 ns.
Both moves were taken out of the LLR channel (874b047): the LLR output
register is left to the placer, and the other port registers still go to
their pins.

A placement can also pick up chains of single-load ``rebuffer`` cells in
its last repair pass, which no later stage removes. The first placement of
this RTL had 24 of them in a row on a ``u_gen`` path, 2.7 ns of buffers and
-0.73 ns of slack. The chains are now removed after that pass too, which
is then repeated without buffering (238a607).


Global route of the new RTL
---------------------------

Every layout of the RTL with the LLR output register has so far overflowed
at its first global route, all of it in and around the SRAM stack on the
north-west, and nearly all of it on edges over the SRAMs, where no track
is free. Runs 15 to 20 are trials on the synthesis of run 14, each changed
at one stage and stopped at global route.

.. list-table:: First global route of the RTL of 508e636 and later
   :header-rows: 1

   * - Run
     - Placement
     - Tree, slow WNS and TNS (ns)
     - Overflow
     - Wire (m)
   * - 14
     - port registers moved to their pins after global placement
     - -0.747, -36.40
     - 2,367
     - 7.11
   * - 15
     - the same without the LLR output register, SRAM clocks fed a level up
     - -0.523, -35.02
     - 425 (357 over SRAMs)
     - 6.82
   * - 16
     - no port register moved
     - -0.565, -38.39
     - 487 (479 over SRAMs)
     - 6.80
   * - 16 routability
     - as 15, routability-driven global placement
     - -0.949, -7.33
     - 1,245
     - 7.37
   * - 17
     - as 15, with the LLR SRAMs' registers held in the channel by a region
     - -0.129, -0.39
     - 42,071
     - 9.45
   * - 19
     - all port registers held at their pins during global placement
     - -0.911, -71.61
     - 1,757 (1,462 over SRAMs)
     - 7.20
   * - 20
     - as 15, with the SRAM stack 40.08 um off the west edge
     - -0.380, -2.98
     - 158 (152 over SRAMs)
     - 6.95

The overflowed nets of run 16 join cells at x = 100 to 230 um and y = 1200
to 1880 um, south of ``u_hist_ram``, to SRAM pin buffers and read-side
gates in the channel at y = 2165 to 2196 um: ``u_llr`` read registers and
their gates, and the LLR output register, which the placer had put south
of the SRAM stack. Global placement weighs wire by its straight length, and
does not see that nothing passes the SRAMs on the west edge, so the route
from there to the channel runs round the stack's east end. In run 13 (old
RTL) 190 of the 256 ``word_data`` cells lay in the channel and none south
of the stack; in run 16, 130 in the channel and 46 south of it. Holding the
channel's registers in a region (run 17) moved the crossing to their input
cones, which stayed south, and made it far worse. A second region for the
rest of ``u_llr`` east of the SRAMs (run 18) stopped placement with
RSZ-2008 in ``repair_design``. Neither region is in the flow.

Run 19 held the port registers at their pins during global placement,
the LLR output register among them, so that the rest would be placed
around them rather than moved after. Its tree stage read -0.911 ns (TNS
-71.61 ns) and its first global route overflowed 1,757 times (1,462 over
SRAMs, all of it north of y = 1700 um and west of x = 900 um), with 7.20 m
of wire. The flow stays at 874b047: port registers other than the LLR
output register are moved to their pins after global placement.

The west edge is the cause that none of these trials touches. The floorplan
puts ``u_hist_ram``, ``u_llr_ram1`` and ``u_llr_ram0`` flush with the core's
west edge, so that the only way from the logic south of the stack to the
channel and to the LLR pins in its mouth runs round the east end, 800 um
away. Run 20 tried a gap: the three SRAMs of the stack placed 40.08 um
east of the core's west edge, everything else as in run 15 (the floorplan
script changed only in its three ``place_sram`` lines, not committed, since
the plan's floorplan and its check want the stack flush west). Its
placement ended at -0.147 ns (TNS -0.90 ns) against run 15's -0.363 ns, the
tree stage at -0.380 ns (TNS -2.98 ns) with hold met, and the first global
route overflowed 158 times (152 over SRAMs, on Metal2 89 and Metal4 51),
with 6.95 m of wire. It is the best of these trials and still short of a
clean route; a wider gap, or the gap with the LLR output register held at
its pins, is the next layout to try.
