Register-file select and the first full pass
============================================

Run 6's global route left setup at -0.840 ns on the estimate, and the
sign-off extraction of its routed database (the trial below) read -3.164 ns.
Every one of the worst paths started at a read-address flop of ``u_rf``. This
record covers the fix and run 8, the first run of the full flow on the RTL
that is frozen.

Cause
-----

A binary read-address bit of one port selects among 32 rows of 24 bits, so it
fans out to about 384 multiplexer inputs. The Liberty fanout limit is 8, and
``repair_design`` met it with a chain along the net, not a tree. Run 6's
worst path, read off ``5_1_grt.log``::

     6    0.15    0.78    0.89    4.08 v u_rf/address_q[27]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
     7    0.06    0.34    0.54    4.63 v u_rf/place29605/X (sg13g2_buf_1)
     ...  eight more buffers of fanout 5 to 8 ...
     8    0.07    0.43    0.53    9.61 ^ u_rf/place27794/X (sg13g2_buf_1)
                                 10.74   data arrival time
                                 -0.84   slack (VIOLATED)

Run 7 tried gain-based buffering (``repair_design -buffer_gain 4.0``) on run
6's floorplan. It added gain buffers beside the chain but did not replace it
(the path still ran through 12 placement buffers, 5.9 ns from the flop at the
placement estimate), and it grew the design area by 10%, from 1,669,032 to
1,821,070 um² (49% to 54%). It was dropped.

Fix
---

``hyp_rf`` now decodes each read address before its register and keeps a
one-hot row select per port (``select_q``). Each select bit drives its row's
24 AND gates, and the rows are ORed. The read path is still one cycle from
the read-address register to the lane operand register. The unit bench of
``hyp_rf`` and all 12 bench runs pass, and the synthesized area fell from
1,517,180 to 1,493,751 um² (89,097 to 88,041 cells).

Run 8
-----

Run 8 is the RTL of b75aeda through ``make synth floorplan place`` and then
the tree and global-route stages with the fixes of fcf84be. Eight threads.

.. list-table::
   :header-rows: 1

   * - Stage
     - Slow setup WNS, TNS (ns)
     - Hold WNS slow, fast (ns)
     - Overflow
     - Design area (um²)
   * - placement
     - -0.022, -0.02
     - -0.454, -0.194 (ideal clocks)
     -
     - 1,673,969 (50%)
   * - clock tree, repaired
     - -0.119, -0.22
     - +0.003, +0.001
     -
     - 1,785,582 (53%)
   * - global route, first try
     -
     -
     - 56, all in the u_rf fence
     -
   * - global route
     - -1.216, -168.00
     - -0.077, -0.284
     - 0
     - 1,785,582
   * - global route, repaired
     - -1.176, -58.77
     - -0.076, -0.193
     - 0
     - 1,795,797 (53%)

The address paths are gone from the worst list. Three things were found and
mended on the way, each in a failed tree stage:

- Setup repair after placement strung 13 single-load rebuffer cells (1.3 ns)
  on a path into the cloud multiplier of ``u_gen``. Setup repair after
  placement now only sizes, swaps pins and clones, and the chain removal runs
  in every stage.
- Hold delay cells drove SRAM data pins of both LLR buffers at 0.60 ns, the
  macros' limit, and ``repair_design`` left them. A buffer now stands between
  each such delay cell and the SRAM pins (115 nets).
- With ``-distance_between_buffers 200`` the ``clk_cfg`` root drove 16 loads,
  over the limit of 8, so the tree stays at 100 um.

The one-hot selects need more wire. Total global wirelength after repair grew
from 6.84 m (run 6) to 7.63 m, and the first global route left 56 overflows in
the fence with adjustments of 0.65 and 0.5 on Metal2 and Metal3. At 0.55 and
0.4 it routed with none, using 57.9% of Metal2, 43.7% of Metal3, 33.4% of
Metal4 and 18.1% of Metal5 (run 6: 57.4, 42.1, 34.1 and 14.1%).

What still fails at global route
--------------------------------

- Setup: the cloud multipliers in ``u_gen`` (``g_cloud[0].u_multiplier``,
  ``product_*``), -1.18 ns. The path starts at ``cloud_high``, which selects
  the phasor pair for both multipliers (48 select loads), and then runs
  through a 12 x 10 multiplication in the same cycle. Registering the selected
  phasor one cycle earlier would take the select out of the path.
- Fast-corner hold at the LLR SRAM data pins, -0.19 ns. The SRAM clock pins
  hang on the leaf nearest to each SRAM and arrive up to 0.67 ns after the
  registers that feed them, and hold repair stopped with RSZ-0064.

Detailed route of run 8
-----------------------

The detailed route of run 8 (``flow/scripts/detail_route.tcl`` as of e1ac63f,
eight threads, beside other jobs) went from 33,279 markers after the first
iteration to 11,214, 10,800, 440, 58, 48, 9, 3 and none after the fourteenth,
in 1 h 50 min. ``check_antennas`` then found 36 nets (42 pins), although the
global route had repaired antennas with a 30% margin. The antenna round
removed the fill, placed diodes, legalized and routed again, and the router
stopped with::

    Error: checkConnectivity break, net u_rf/select_q\[153\]
    [ERROR DRT-0206] checkConnectivity error.

No database had been written, so the routing was lost and run 8 has no
routed database. The legalization inside the round moves routed cells away
from their wires, which fits this stop and the opens and shorts that LVS found
on run 6 after the same kind of round. The round now places diodes without
legalizing, and the main route is saved as ``5_2_route_main.odb`` before any
round (29cff6c). Neither change has been run yet.

Sign-off of the parts that need no layout
-----------------------------------------

``signoff run`` with ``files.odb`` at run 8's ``5_1_grt.odb`` and
``files.synth`` at its ``1_synth.v``:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - size
     - pass
   * - structure
     - pass, 6 of 6
   * - equiv
     - pass, 6 of 6 (scan held off)
   * - crossings
     - pass, 6 of 6 (register handshake and both resets listed)

Trial on run 6's routed database
--------------------------------

Run 6's global-route database (RTL of 0a9b27b) was routed in detail as a
trial of the stages after global route: 26,052 markers after the first
iteration, none after 51 minutes at eight threads, then two rounds of antenna
repair that ended with no antenna violation. ``flow/scripts/final.tcl`` and
the GDS merge then ran on it. Sign-off's layout, decks and timing groups on
that database and GDS, with the constraints of d474172 (DRC was stopped
unfinished to free the machine):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - placement, antenna, grid, macros, corners, sdc, constrained, exceptions
     - pass
   * - slack
     - setup -3.164 ns in ``func`` at the slow corner, from
       ``u_rf/address_q[1]`` to ``u_lane[0]/operand_point[20]``, 263
       endpoints; LLR outputs -0.631 ns; hold -0.023 ns at the fast corner
   * - electrical
     - 173 slew and 82 capacitance misses at the slow corner, most on the
       register-file address chains; LLR SRAM data pins at 0.632 ns against
       the fast corner's 0.38 ns limit
   * - clocks
     - slew 362 ps at the typical corner (150 ps at most) on three
       ``u_llr/word_data`` clock pins, which share a leaf buffer with an SRAM
       clock pin
   * - parasitics
     - 11 nets with partial parasitics, all with an antenna diode added after
       detailed routing
   * - lvs
     - 11 opens at those diodes, a VDD-VSS short at one cell and a short
       between three lane clock nets
   * - drc
     - not finished

Antenna repair at global route now keeps a ratio margin of 30%.

The ECO stage stopped twice on this database with DRT-1010 (non-orthogonal
wire) on nets to SRAM and block pins that it had not changed. It now routes
those nets afresh as well.

Placement with the frozen outline
---------------------------------

The frozen RTL was placed once more with the outline fixed at the freeze
(core 1455.36 x 2332.26 um, b9334d8) to prove the floorplan stage and its
check: ``make check-floorplan`` passed, at 49.3% utilization after placement.
Nothing later than placement was run on it.
