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

Run 22: routed, signed off, over the outline's utilization
-----------------------------------------------------------

Run 22 went on from its global route without a stop: detailed route ended
with 0 violations (5_2_route.log, ``[INFO DRT-0199] Number of violations =
0``), two antenna rounds left 0 net and 0 pin violations, and two ECO rounds
on its own extracted parasitics followed. After round 1 the flow read slow
setup +0.152 ns, hold +0.199 ns slow and +0.037 ns fast; after round 2
(5_4_eco.log) +0.152, +0.198 and +0.035 ns. The run took 2 h 40 min from an
empty build folder to the last own check (``/usr/bin/time``: 2:40:16,
8.9 GB at most).

``signoff run`` on it (``make signoff``, with ``--record``) ended::

    SIGNOFF PASS demod: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its figures, from ``report.json`` of that run:

.. list-table:: Run 22 at sign-off, against run 12 (the last full sign-off run)
   :header-rows: 1

   * - Class
     - Run 12 after ECO 1
     - Run 22
   * - Setup, slow, ``func``
     - -0.010 ns inside, -0.563 ns at the LLR outputs
     - +0.152 ns (``u_rf/select_q[4]`` to ``u_lane[0]/operand_point[12]``);
       LLR outputs +2.189 ns from the output register
   * - Hold
     - +0.042 ns (fast)
     - +0.035 ns (fast, ``u_cfg_regs/mem_address[0]`` to the history SRAM's
       ``A_ADDR[0]``), +0.198 ns (slow)
   * - Electrical
     - 12 slew, 8 capacitance misses
     - 0 misses; worst slew 0.482 ns of 0.595 (``u_own_ram1`` ``A_DIN[2]``),
       capacitance 295.1 fF of 300, fanout 8 of 8
   * - Clocks
     - pass
     - pass; 68.2 ps slew at typical, port registers within 0.119 ns of the
       mean (``clk_core``, slow)
   * - Antennas, routing, DRC, LVS
     - pass
     - pass: 0 antenna nets, 0 opens, 0 shorts, 0 router violations, 590
       KLayout rules with 0 markers, LVS 0 opens and 0 shorts over 510,421
       instances
   * - ``rtl``
     - fail (30 merged registers)
     - pass, 7 of 7 items
   * - Static IR drop
     - 0.152%
     - 0.166% (VDD, 1.99 mV)
   * - Utilization
     - 53.0%
     - 53.6% (``utilisation_pct`` 53.58)

Every own check passed but one. ``make check-scan`` (8 chains),
``check-reset4``, ``check-loop``, ``check-latency`` and
``check-reset-domains`` passed; ``make check-final`` failed::

    FAIL utilization  53.6% of the core (53% at most, on the final design)

The outline was fixed at RTL freeze for 53% of run 8's cells, and the final
design now has 1,412,926 um² of cells. Among them stood 6,009
``sg13g2_tiehi`` and 673 ``sg13g2_tielo``, 48,495 um², one for every tied
pin: nearly all hold the ``RESET_B`` pin of a flip-flop without a reset,
since every flip-flop of the kit has one, and ``repair_tie_fanout`` in the
floorplan gives every tied pin its own cell. From 41c99c3 placement shares
tie cells after global placement (``share_tie_cells`` in
``flow/scripts/repair.tcl``): each 40 um bin's loads share one tie cell for
every six of them, at their centroid, well under the kit's fanout limit of
8. On run 22's placed database that removes 4,507 of the 6,009 ``tiehi`` and
539 of the 673 ``tielo`` cells, about 36,600 um², 1.1 points of the core.
Run 24 is a clean ``make signoff`` of 41c99c3.

Run 24: shared tie cells, and a second ECO round that lost setup
-----------------------------------------------------------------

Run 24 is a clean ``make signoff`` of 41c99c3 from an empty build folder
(2 h 40 min, 8.8 GB at most). Placement shared the tie cells as planned::

    shared sg13g2_tiehi: 6009 cells, 4517 removed, at most 6 loads each within 40 um bins
    shared sg13g2_tielo: 681 cells, 539 removed, at most 6 loads each within 40 um bins

Its first global route had no overflow, and its global-route repair ended at
-0.317 ns (TNS -2.2 ns). Detailed route ended with 0 violations. After ECO
round 1 the flow read slow setup +0.218 ns and fast hold +0.054 ns. Round 2
found 2 fanout and 5 capacitance misses on round 1's extraction, within its
5% margins, and ``repair_design`` buffered them, among them
``u_llr/window_source_valid``, a long net from the LLR channel into the
``u_cfg_regs`` read multiplexers. Its timing repair saw +0.218 ns on the
new buffers' placement estimates; after the route the flow read -0.367 ns
(TNS -0.64 ns), and sign-off agreed to the picosecond::

    FAIL  slack        38 of 39 items passed, 639 s
            fail setup/func/slow_1p08V_125C: -0.36718 ns (at least 0), u_llr/window_source_valid$_DFFE_PN0P_/Q to u_cfg_regs/mem_rdata[14]$_DFF_PN0_/D; 3 of 15461 endpoints miss, by 0.6364 ns in all
    SIGNOFF FAIL demod (not signed off): 28 passed; failed: slack; not applicable: frozen, rebuilt, levels, faults, record

The routed path shows where the estimate went wrong. The new
``sg13g2_buf_1`` cells drive the routed net at 264 fF with a 1.67 ns slew,
and ``u_llr/_3345_`` (``sg13g2_a21oi_1``) drives 168 fF with a 2.14 ns slew.
The net crosses the north-west SRAM stack, so its route detours round the
stack while the placement estimate runs straight over it.

Every other check passed, and so did every own check. ``make check-final``
now reads 52.5% of the core (``utilisation_pct`` 52.49), with 1,376,045 um²
of cells against run 22's 1,412,926.

A third round of the same kind, tried on a copy of run 24's build folder,
buffered the same cone again and routed to -0.666 ns (TNS -17.01 ns), 36
``mem_rdata`` endpoints missing. From de43502 the third round resizes cells
and mends true hold misses only (``ECO_SIZING_ONLY`` in
``flow/scripts/eco.tcl``), on the second round's extracted wires, and adds
no buffer. Rounds 1 and 2 are unchanged.

Run 25: run 24 with the sizing round, signed off
------------------------------------------------

Run 25 is ``make signoff`` of d56d7cd (flow of de43502) in a fresh clone,
resumed in a copy of run 24's build folder. Synthesis, floorplan, placement,
tree, both routes and ECO rounds 1 and 2 were taken over from run 24, since
their scripts and inputs are the same in content (the round-1 and round-2
path of ``flow/scripts/eco.tcl`` is unchanged), and make ran the sizing
round, the final stage, the GDS, the views, sign-off and every own check.
It is not a run from an empty build folder; that run of this commit is still
to be made.

The sizing round resized three cells on the ``window_source_valid`` cone and
rerouted 12 changed nets and the 994 nets on SRAM and block pins::

    [INFO RSZ-0051] Resized 3 instances: 3 up, 0 up match, 0 down, 0 VT
    ECO: 12 nets to route again
    ECO: 994 nets on SRAM and block pins routed afresh
      slow: setup WNS 0.067 ns, TNS 0.00 ns, hold WNS 0.191 ns, TNS 0.00 ns
      fast: setup WNS 2.445 ns, TNS 0.00 ns, hold WNS 0.054 ns, TNS 0.00 ns

``signoff run`` (``--record``) and the own checks ended::

    SIGNOFF PASS demod: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    ok   utilization  52.5% of the core (53% at most, on the final design)
    FLOORPLAN CHECK PASS
    all sign-off checks passed

``signoff run signoff/demod.toml --release`` on the same build, with
``signoff/pending`` empty, ended::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS demod: 30 passed; not applicable: frozen, rebuilt, levels, faults

.. list-table:: Sign-off figures, run 12 (last full run before), run 22, run 24 and run 25
   :header-rows: 1

   * - Figure
     - Run 12 after ECO 1
     - Run 22
     - Run 24
     - Run 25
   * - Verdict
     - OPEN (rtl, slack, electrical)
     - PASS
     - FAIL (slack)
     - PASS
   * - Setup, slow (ns)
     - -0.563
     - +0.152
     - -0.367
     - +0.067
   * - Hold, fast (ns)
     - +0.042
     - +0.035
     - +0.053
     - +0.054
   * - Slew and capacitance misses
     - 12 and 8
     - 0 and 0
     - 0 and 0
     - 0 and 0
   * - Utilization (own check, at most 53%)
     - 53.0%
     - 53.6% (fails)
     - 52.5%
     - 52.5%
   * - Cells placed, cell area (um²)
     - 103,005, 1,391,719
     - 104,872, 1,412,926
     - 99,863, 1,376,045
     - 99,863, 1,376,061
   * - Static IR drop, VDD
     - 0.152%
     - 0.166%
     - 0.161%
     - 0.161%
   * - Clock slew at typical, port skew (slow)
     - 73.5 ps, 0.324 ns
     - 68.2 ps, 0.119 ns
     - 93.8 ps, 0.162 ns
     - 93.8 ps, 0.162 ns

The worst setup path of run 25 is still the ``window_source_valid`` cone
into ``u_cfg_regs/mem_rdata`` (+0.067 ns), a register-port read path of
the SRAM test that crosses the north-west stack. The weakness behind runs 24
and 25 stays in the flow: an ECO round's new buffers are timed on placement
estimates that run straight over the SRAMs, and nothing before the route
checks them. The sizing round is the last round, so it catches what the
second round breaks, but a full clean run of d56d7cd has not shown that it
always will.
