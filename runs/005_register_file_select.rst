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

Detailed routing, the ECO and sign-off of this run follow in the next
record.

Trial on run 6's routed database
--------------------------------

Run 6's global-route database was routed in detail as a trial of the stages
after global route: 26,052 markers after the first iteration, none after 51
minutes at eight threads, then two rounds of antenna repair. Sign-off's
timing and parasitics groups on it (with the constraints of d474172):

- setup -3.164 ns in ``func`` at the slow corner, from
  ``u_rf/address_q[1]`` to ``u_lane[0]/operand_point[20]``, 263 endpoints;
  hold -0.023 ns at the fast corner;
- 11 nets with partial parasitics, all of them nets that received antenna
  diodes after detailed routing. Antenna repair at global route now keeps a
  ratio margin of 30%.

The ECO stage stopped twice on this database with DRT-1010 (non-orthogonal
wire) on nets to SRAM and block pins that it had not changed. It now routes
those nets afresh as well.
