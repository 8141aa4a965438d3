The north-west corridor and run 22
==================================

Every layout of the RTL with the LLR output register (508e636 and later)
overflowed at its first global route while the north-west SRAM stack
(``u_llr_ram0``, ``u_llr_ram1``, ``u_hist_ram``) sat flush with the core's
west edge (runs 14 to 19), and 40 um off the edge it still overflowed 158
times (run 20; runs, *Flow against sign-off, run 13, and the output stage*).
This record moves the stack off the edge with a corridor that holds no
cells, compares three corridor widths from synthesis to the end of global
route, and carries the best of them, run 22, through a clean
``make signoff``.

Floorplan
---------

``flow/scripts/floorplan.tcl`` (dd0fa86) places the three SRAMs of the stack
``stack_gap`` um east of the core's west edge, rounded to whole sites, all
three aligned on the west. The corridor between the edge and the stack gets
two hard placement blockages, from the core's edge to 20 um short of the
SRAMs (the halo cuts the rows nearer than that): one beside ``u_hist_ram``
and ``u_llr_ram1``, one beside ``u_llr_ram0``. Beside the channel the
corridor stays open, so that the LLR output register can stand under its
pins. ``scripts/check_floorplan.tcl`` now wants the stack aligned and 80 to
200 um off the west edge, in place of "LLR pair flush west". On a copy of
run 22's placed database with ``u_llr_ram0`` moved back to the edge, the
check fails with ``FAIL macros north-west stack aligned, 0.00 um off the
west edge (80 to 200)`` (and a halo failure for the cells it then covers);
on run 22's own placed database it passes at 120.42 um.

Three widths from synthesis
---------------------------

Each run is a clean ``make signoff FLOW_THREADS=12 SIGNOFF_CORES=8`` in a
fresh clone with an empty build folder, the three side by side; runs 21 and
23 are dd0fa86 with only ``stack_gap`` changed, and were stopped in
detailed route once run 22's global-route stage had ended best. Figures are
the flow's own, from each stage's log; the global-route stage's repair ran
on estimated parasitics with sign-off's corner factors.

.. list-table:: Corridor width, from the same synthesis (87,894 cells)
   :header-rows: 1

   * - Run
     - Corridor (um)
     - Placement, slow WNS (ns)
     - Tree, slow WNS / TNS (ns)
     - First global route: overflow, extra iterations, wire (m)
     - Global-route repair, slow WNS / TNS (ns), endpoints left
   * - 21
     - 80.16
     - +0.004
     - -0.123 / -0.25
     - 0, 13, 6.94
     - -0.550 / -5.2, 28
   * - 22
     - 120.00
     - +0.012
     - +0.001 / 0.00
     - 0, 13, 6.93
     - -0.234 / -1.9, 15
   * - 23
     - 159.84
     - +0.008
     - -0.006 / -0.01
     - 0, 12, 6.89
     - -0.430 / -4.8, 40

All three routed globally with no overflow where runs 14 to 20 had 158 to
42,071, so the blocked corridor, not only its width, is what the stack
needed. Run 22 had the best slack at the tree and after the global-route
repair, and 120 um is the committed width. Its worst endpoints after the
repair were in ``u_tracker`` (``product_low``, the multiplier of the phase
update), not near the stack. Its congestion map after the first global
route:

.. image:: images/015_grt_congestion.png
   :width: 360
   :alt: run 22 global-route congestion: the corridor west of the stack open, the register-file fence at 80 to 100%, no overflow

At the end of run 22's global-route stage, after the second global route,
the flow read slow setup -0.405 ns (TNS -5.16 ns) and hold -0.136 ns slow
and -0.216 ns fast, with one slew (``_307_/A``, 3.15 ns against 2.51), one
fanout and one capacitance miss (``fanout29592/X``, 0.32 pF against 0.30)
left for the ECO rounds on extracted parasitics.
