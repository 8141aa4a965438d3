Cloud phasor register and run 9, the full pass
==============================================

Run 8's global route left setup at -1.176 ns in the cloud multipliers of
``u_gen`` and had no routed database. This record covers the RTL change that
its report called for, the clock and routing changes made on the way, and
run 9, which carried the RTL of 6ddfda6 through the whole flow.

Cause and fix in the RTL
------------------------

In run 8 the phasor pair for both cloud multipliers was selected by
``cloud_high`` (48 select loads) and multiplied (12 x 10) in the same cycle.
``hyp_gen`` now makes the selection one cycle ahead from the next states of
``cloud_high`` (that is, ``cloud_launch``) and of ``replica_current``
(``replica_next`` on a switch), and registers it (6ddfda6). Every cycle sees
the same phasors as before, so no port changes; 48 flip-flops are added. The
unit benches, all 12 bench runs, mutants (27 of 30 and 20 of 20, the same
survivors), coverage, and the loop (18 cycles), latency (25 cycles at most),
four-state and reset-domain checks pass on it. Synthesis: 88,162 cells,
1,496,354 um² (run 8: 88,041 cells, 1,493,751 um²).

Run 9
-----

RTL of 6ddfda6, flow of 7ae52d0 to the tree and of b6e6858 from global route.
Eight threads up to global route, 14 for detailed routing, nothing else
running beside it but short probes.

.. list-table::
   :header-rows: 1

   * - Stage
     - Slow setup WNS, TNS (ns)
     - Hold WNS slow, fast (ns)
     - Overflow
     - Design area (um²)
   * - placement, repaired
     - +0.062, 0.00
     - -0.466, -0.199 (ideal clocks)
     -
     - 1,663,056 (49%)
   * - clock tree, repaired
     - +0.011, 0.00
     - +0.108, +0.018
     -
     - 1,780,866 (52%)
   * - global route, first try (0.55 and 0.4)
     - -2.653, -129.95 (before repair)
     - -0.317, -0.392
     - 0 after 50 overflow iterations; hold repair then stopped (GRT-0232)
     -
   * - global route (0.5 and 0.35)
     - -1.528, -90.15 (before repair)
     - -0.278, -0.337
     - 0 after 32 overflow iterations
     - 1,780,866
   * - global route, repaired, routed again, antennas
     - -3.425, -23.42
     - -0.152, -0.265
     - 0
     - 1,787,614 (53%)

Changes made on the way, each found in a stage of this run:

- **SRAM clocks.** Each SRAM clock pin now hangs on a buffer of its own, a
  copy of the nearest leaf buffer (``sg13g2_buf_16``) fed from that leaf's
  input net, 50 to 79 um from the pin (7ae52d0). The SRAM pin's wire no longer
  loads a leaf net of registers, which gave run 6 a 362 ps clock slew.
- **Clock fanout.** The tree builder gave the ``clk_cfg`` root 16 loads and
  the stage's fanout check stopped on it. Clock nets over 8 loads are now
  split into groups of at most 8 behind copies of their driver (two buffers on
  ``clknet_0_clk_cfg``).
- **Global-route adjustments.** At 0.55 and 0.4 on Metal2 and Metal3 the first
  route needed all 50 overflow iterations (31 min, 7.96 m of wire) to clear
  the register-file fence, and the hold repair then stopped with GRT-0232 when
  the resizer routed its new buffers. At 0.5 and 0.35 the first route cleared
  after 32 iterations (11 min, 7.37 m), and hold is now repaired on placement
  parasitics; the ECO stage repairs on extracted parasitics.

What fails at global route
--------------------------

After repair the design is routed afresh, and that route is not repaired
again. Its worst paths, from ``5_1_grt.log``:

- Setup -3.43 ns into ``u_rf/g_row[22].value[22]``: the write-address decode
  of one row drives a chain of four ``sg13g2_buf_1`` placement buffers of
  fanout 6 to 8 (0.7 to 1.5 ns each), and then a ``sg13g2_nand2_1`` at
  (674.9, 975.2) drives 0.31 pF to one ``o21ai_1`` at (478.6, 1016.8), with a
  3.02 ns slew: a wire of several times the 238 um between the two cells,
  inside the congested fence. Ten endpoints miss by 0.86 to 3.43 ns, all
  register-file row writes.
- One slew miss (``u_rf/g_row[29].value[7]`` SCE, 3.70 ns against 2.51), one
  capacitance miss (``u_rf/fanout27704``, 0.49 pF against 0.30) and one
  fanout miss (``u_lane[2]/operand_point[8]``, 16 loads).
- Fast hold -0.265 ns at the LLR SRAM data and address pins. The SRAM's hold
  time is 0.29 to 0.33 ns at the fast corner, and on the route estimate its
  clock buffer reads 0.45 ns where the placement estimate read 0.14.

These are left to the ECO stage, which repairs on the routed and extracted
database.

The congestion map of the route (``runs/images/009_grt_congestion.png``)
shows 80 to 100% use over the register-file fence and around it, and in the
channel between the LLR SRAMs; the placement picture is
``runs/images/009_place.png``.

Run 10: a larger register-file fence
------------------------------------

The congestion map and the detoured row-write wires point at the fence's
fill, 71% of its area in run 9. Run 10 is run 9's synthesis with the fence
filled to 0.55 (``DEMOD_FENCE_DENSITY=0.55``, flow of 8fb2275), four threads,
beside run 9's detailed route. The fence grew from 272,922 to 348,147 um²
and is 56% full; the farthest lane operand register is 73.9 um from it
(200 at most), and ``scripts/check_floorplan.tcl`` passes on its placement.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 9 (fence 0.7)
     - Run 10 (fence 0.55)
   * - placement, slow setup WNS
     - +0.062 ns
     - +0.036 ns
   * - clock tree, slow setup WNS; hold slow, fast; hold buffers
     - +0.011 ns; +0.108, +0.018 ns; 680
     - -0.051 ns; +0.032, +0.005 ns; 477
   * - first global route: overflow iterations, time, wire
     - 32, 11 min, 7.37 m
     - 13, 4 min, 6.55 m
   * - first global route, slow setup WNS, TNS before repair
     - -1.528, -90.15 ns
     - -0.598, -76.53 ns
   * - global route after repair, final route and antennas: slow setup
       WNS, TNS; hold slow, fast
     - -3.425, -23.42 ns; -0.152, -0.265 ns
     - -0.475, -18.42 ns; -0.106, -0.216 ns
   * - electrical misses at the end of the stage
     - 1 slew, 1 capacitance, 1 fanout
     - 1 slew, 1 capacitance, 1 fanout (``fanout27064``, 24 loads)

Run 10's worst paths at global route are spread over ``u_tracker``
(``correction_o``) and ``u_gen`` (``write_data_b``), no longer in the
register file. The fence fill of 0.55 is the flow's default from 35e8746 on.
Run 10's detailed route came later and is recorded in *Run 10 routed*.

Detailed route of run 9
-----------------------

``flow/scripts/detail_route.tcl`` on run 9's global-route database, 14
threads. Markers after each iteration: 38,667 (12 min), 16,376 (15 min),
15,796 (17 min), 422, 247, 176, 117, 116, 106, 84 (16 min), 66, 66, 66, 19, 19,
19, 13, 9, 9, 9, 8, 8, 8, 8, 19, 7 and none after the 28th, in 2 h 57 min.
Nearly all of them were on Metal2 inside the register-file fence, and the
later iterations used two to three threads on the fence's tiles. The main
route was saved as ``5_2_route_main.odb``; the stage's antenna rounds were
still running when this record was written.

Sign-off of the main route
--------------------------

``final.tcl`` (``DEMOD_FINAL_FROM=5_2_route_main``) and the GDS merge were run
on the main route in ``build/run9_main``, before any antenna round or ECO.
``signoff run signoff/demod.toml -D build=build/run9_main --only
logic,layout,timing``; the decks group was started beside it and had not
finished.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - size, structure, crossings, equiv, placement, grid, macros, power,
       corners, sdc, constrained, exceptions, parasitics
     - pass
   * - ir
     - pass: worst static drop 1.9 mV on VDD (0.16%), fed at all 57 VDD and
       60 VSS pin shapes on TopMetal1, which shows little of a real feed
   * - antenna
     - 53 nets over the ratio of 200 (worst 269 on ``head_data[31]``), before
       the antenna rounds
   * - slack
     - setup -6.282 ns in ``func`` at the slow corner, from
       ``u_gen/write_address_a[3]`` to ``u_rf/g_row[22].value[22]``, 159 of
       15,313 endpoints (-101.3 ns in all); -0.501 ns at the typical corner;
       LLR outputs -0.302 ns; hold -0.200 ns at the fast corner (53 endpoints,
       worst ``u_align/own_address[1][2]`` to the scan input of
       ``u_cfg_regs/mem_wdata_low[0]``)
   * - electrical
     - 616 slew and 271 capacitance misses at the slow corner, worst on the
       detoured row-write net (4.78 ns against 2.51) and on ``u_rf`` fanout
       buffers (615 fF against 300); LLR SRAM data pins 0.445 ns against the
       fast corner's 0.38
   * - clocks
     - slew 319 ps at the typical corner (150 at most) on four
       ``u_llr/word_data`` clock pins that the tree hung straight on a
       350 um upper-level net; the SRAM clock pins pass
   * - routing, drc, lvs
     - not finished when this record was written

``make check-final`` passes on this final database: 52.7% of the core (53%
at most), region, lanes (63.4 um), pins and outline. ``make check-scan`` on
it shifts all eight chains bit for bit.

The setup and slew misses are the row-write nets that the fence detours; run
10's fence takes the worst of them out at global route. Hold and the rest are
for the ECO stage, which has not run on a routed database of the frozen RTL.
