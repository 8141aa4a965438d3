Run 10 routed: antenna rounds, ECO rounds and the first full sign-off
======================================================================

Run 10 is run 9's synthesis (RTL of 6ddfda6) with the register-file fence
filled to 0.55; its placement, tree and global route are in *Cloud phasor
register and run 9, the full pass*. This record carries it through detailed
routing, the antenna rounds, the ECO stage, the final database, the GDS and
the hand-off views, and gives the first full ``signoff run``.

Detailed route
--------------

``flow/scripts/detail_route.tcl`` on run 10's ``5_1_grt.odb``, 14 threads,
nothing else running. Markers after each of 14 iterations: 33,418, 12,910,
11,845, 436, 104, 73, then 36 down to 11, and none after the 14th. The main
route took 1 h 00 min in the router (1 h 08 min with pin access), against
2 h 57 min and 28 iterations for run 9 with the fuller fence. Wire: 5.11 m
(Metal2 1.55 m, Metal3 1.71 m, Metal4 1.32 m, Metal5 0.54 m), 648,013 vias;
run 9's global route alone had estimated 7.37 m.

Antenna rounds of the same stage: 69 nets over the ratio after the main
route; the first round placed 127 diodes and 2 jumpers (3 nets left after
its route, 4 router iterations), the second 3 diodes (1 net left, 3 router
iterations). The stage then stopped on the one net left, ``read_data[149]``
(Metal2 ratio 205 against 200), with no router marker. From 41bfdfe on, the
stage passes antenna violations left after its two rounds on to the ECO
stage, which repairs them again and fails on any left; run 10's
``5_2_route.odb`` is the database that the stage wrote under
``5_2_route_failed.odb``, renamed.

ECO, first round
----------------

``flow/scripts/eco.tcl`` on ``5_2_route.odb`` with the parasitics of
``flow/scripts/extract.tcl`` (an openroad run of its own, since
``extract_parasitics`` drops the router's patches from the database in
memory), eight threads, repair margins of 0.02 ns for setup and 0.03 ns for
hold (the flow of 41bfdfe).

- On the extracted route: slow setup -1.053 ns (TNS -2.28), hold -0.063 /
  -0.032 ns.
- 137 registers more than 200 um from their clock driver were put behind 95
  copies of it (``buffer_far_clock_sinks``, e98a80c); among them the
  ``u_llr/word_data`` registers that run 9's sign-off found at 319 ps of
  clock slew.
- ``repair_design`` inserted 73 buffers and resized 16 cells; setup repair
  resized 5 cells; hold repair inserted 23 buffers. 219 cells were new or
  changed, 102,321 held in place; 398 nets were routed again, and the 1,550
  nets on SRAM pins and ports afresh.
- Router: 827 markers after the first iteration, none at the end. 17 antenna
  nets, mended by 33 diodes in one round.
- Extracted afterwards: slow setup -0.657 ns (TNS -4.98), hold +0.087 /
  -0.025 ns. The worst path runs from ``u_llr/window_source`` through two
  ``sg13g2_buf_1`` fanout buffers that ``repair_design`` had just inserted,
  driving 0.14 and 0.22 pF: the resizer has no parasitics for the nets it
  changes (EST-0027) and timed them without wires.

The same round was tried first on run 10's main route (before the antenna
rounds), in a folder of its own, and ended at -0.133 ns setup and -0.028 ns
fast hold, with 4 antenna nets left after its one round. Both results led to
the wider margins (0.15 / 0.06 ns) and the second ECO round (b6a8cf8),
and to the two antenna rounds in the ECO (41bfdfe).

Final database, GDS and views after the first round
---------------------------------------------------

``final.tcl`` (``DEMOD_FINAL_FROM=5_3_eco``), the GDS merge and ``make
handoff`` in a folder of their own (``build/run10_r1``), then the first full
``signoff run signoff/demod.toml -D build=build/run10_r1 -j 8 --record``,
beside the second ECO round. The own checks on the same final database:
``make check-scan`` passes (8 chains, each shifting bit for bit), and
``make check-reset4 check-loop check-latency check-reset-domains`` pass on
the RTL. ``make check-final`` passed at first (52.6% of the core, outline,
pins, region, lanes at 73.9 um, scan); after the floorplan check learnt the
SRAM gap (below) it fails this database with the two SRAMs 0.00 um apart.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, size, structure, crossings, equiv, placement, bench,
       coverage, mutants, gatesim, parasitics, grid, corners, power, ir,
       macros, exceptions, constrained, sdc
     - pass
   * - antenna, clocks
     - pass; their rows in ``signoff/pending`` (run 9's misses) are removed.
       The clock slew that run 9 missed is gone with the far clock sinks
       behind buffers of their own
   * - slack
     - setup -1.257 ns in ``func`` at the slow corner, 95 endpoints
       (-30.98 ns in all), from ``u_llr/window_source`` through two
       ``sg13g2_buf_1`` fanout buffers (0.14 and 0.22 pF) that the ECO's
       ``repair_design`` had inserted; LLR outputs -0.177 ns; hold met at
       the slow corner, -0.022 ns at the fast corner on one scan input
       (``u_lane[3]/metric[15]``)
   * - electrical
     - only LLR SRAM pins: outputs up to 98.4 fF at the slow corner (64 at
       most in the kit's Liberty; 31 pins), where a read runs 330 um along
       the channel to its gate, and data inputs at 0.951 ns slew (0.595 at
       most; 15 pins) behind a hold buffer placed south of the history SRAM.
       The flow's SRAM Liberty has neither limit; the register-file misses
       of run 9 are gone
   * - routing
     - one short, VDD to VSS on Metal4 at (312.67, 2026.04) um
   * - lvs
     - one VDD to VSS short, named at ``_193_`` (757.44, 1990.17) um
   * - drc
     - error: one of the kit's extra-rule decks had not finished after 180
       minutes (patience 3) and was stopped. The reports written by then
       hold 1,795 back-end markers (M2.b 1,793, M4.a 1, M4.b 1) between y
       2025.86 and 2026.23 um, and 339 NW.b1 markers on n-wells that meet at
       y 2026.04 um
   * - rtl
     - fails: 30 RTL registers have no partner in the final netlist (such as
       ``u_gen.write_address_b[3]``, ``read_replica[0]`` and the eight
       lanes' ``square_i[0]`` and ``square_q[0]``), which synthesis merged
       with equal registers or made constant; the proof then leaves 1,071
       registers unmatched and 176 undecided and reports 24
       ``u_maxlog.replica_delay`` registers as differing. The gate-level
       bench passes on the synthesized and final netlists (``gatesim``).
       That the differences come from the merged registers is likely, not
       shown. One pair, read from the RTL: ``slot_seq`` loads bits 0 and 2
       of ``read_replica`` with ``issue_cycle[0]`` in both branches, so
       synthesis keeps one flop for the two, and ``u_maxlog.replica_delay``,
       reported as differing, is fed from ``read_replica`` through
       ``operand_replica``, whose bits 0 and 2 are equal too

The run ended SIGNOFF FAIL (21 passed) after 3 h 22 min at eight cores
and wrote ``runs/signoff.csv``. Its verdict counts antenna and clocks as
failed (the pending rows for run 9's misses, removed during the run) and
drc, routing and rtl as failed (rows added during the run); it read
``signoff/pending`` as it stood at its start.

The SRAM abutment
-----------------

The short, the LVS short and every DRC marker lie on one line: y 2026.04 um,
where ``u_hist_ram`` (R0, top edge) meets ``u_llr_ram1`` (MX, bottom edge),
as the plan's floorplan draws them back to back. In the SRAM LEFs the
history SRAM's VDD! strip on Metal4 runs from x 299.41 to 302.22 um and the
LLR SRAM's VSS! strip from 302.12 to 304.93, both over the full height, so
abutted they touch (x 312.62 to 312.72 um on the die); their Metal2 shapes
and n-wells, which reach the edges, break M2.b and NW.b1 against each other.
The floorplan now leaves 2.4 um between the two (b0846e5; 0.84 um at f721ff6
was too little for NW.b1's 1.8 um), and the floorplan check requires 1.8 to
4 um, so that it fails run 10. This needs a new layout from the floorplan on:
run 11 (0.84 um) reached global route with no overflow after 14 overflow
iterations (setup -0.757 ns, TNS -8.70; hold +0.056 / -0.051 ns), and run
12 (2.4 um) was started from the floorplan.

ECO, second round
-----------------

``make build/run10/5_4_eco.odb`` (flow of 715224a: margins 0.15 / 0.06 ns,
and the SRAM pin buffers), ten threads.

- 244 SRAM pins over 150 um from the rest of their net got a buffer beside
  them (103 on outputs); no far clock sink was left.
- Setup repair: 63 endpoints, ten cells resized, +0.152 ns by the
  resizer's own estimate; hold repair found 94 endpoints and inserted 87
  buffers.
- Router: 0 markers; 18 and then 1 antenna nets, mended in two rounds.
- Extracted afterwards: hold met at both corners (+0.158 / +0.053 ns), but
  slow setup -0.780 ns (TNS -13.52). The worst path again runs through
  ``sg13g2_buf_1`` fanout buffers (0.2 to 0.3 pF each) in ``u_cfg_regs``
  that ``repair_design`` put in. The flow counts antenna diodes as fanout,
  sign-off does not, and the rounds' diodes are the likely cause of the 40
  fanout repairs in each round; the resizer then sized the new buffers
  without wires. Not yet changed in the flow: keeping ``repair_design`` off
  diode-only fanout, and timing its new nets with wires.

Final database, GDS and views after the second round, then ``make
final-image``; ``signoff run signoff/demod.toml -D build=build/run10 --only
logic,layout,timing -j 8`` (SIGNOFF PARTIAL: 16 passed; open rtl, routing,
slack, electrical, each under its pending row):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - size, structure, equiv, crossings, antenna, placement, grid, macros,
       power, ir, parasitics, corners, clocks, sdc, constrained, exceptions
     - pass. ir: 0.145% (1.74 mV), static, fed at all TopMetal1 pin shapes;
       power 111.1 mW on the bench workload (clock 50.4 mW); clock slew
       67 ps at most; register clock spread 0.553 ns
   * - slack
     - setup -1.466 ns in ``func`` at the slow corner, from
       ``u_cfg_regs/state[3]`` to ``u_cfg_regs/xfer_read_data[29]`` through
       four ``sg13g2_buf_1`` fanout buffers, 117 endpoints (-55.19 ns); LLR
       outputs -0.086 ns; typical +1.509 ns; hold met everywhere, +0.042 ns
       at the fast corner at worst
   * - electrical
     - the SRAM pins pass; 4 slew misses (2.724 ns against 2.507) and 4
       capacitance misses (367.7 fF against 300) at the slow corner on
       ``u_llr`` nets
   * - routing
     - the same VDD to VSS short at the SRAM abutment; 0 router markers,
       5.15 m of wire, 652,504 vias
   * - rtl
     - as after the first round
   * - drc, lvs and the function groups
     - not run on this database

Utilization on this final database: 52.8% (``make check-final``, which
fails only on the SRAM abutment); ``make check-scan`` passes on it.

What is left for the next layout
--------------------------------

- The SRAM gap (b0846e5) needs a layout from the floorplan on: run 12 is
  on its way, with the tree stage's far-sink and SRAM-pin buffers (723ef08).
  Its placement read +0.050 ns, and after the tree setup +0.006 ns and hold
  +0.071 / +0.015 ns with 536 hold buffers (run 10: -0.051 ns, +0.032 /
  +0.005 ns); ``scripts/check_floorplan.tcl`` passes on its placement with
  the SRAMs 2.40 um apart, and so does ``signoff run --early``. Global
  route: 0 overflow after 14 overflow iterations (6.62 m), and at the end of
  the stage setup -0.489 ns (TNS -11.56) and hold -0.242 / -0.318 ns, the
  fast miss at ``u_llr_ram1`` data pins whose clock buffer reads 0.53 ns on
  the route estimate; one fanout miss (``fanout27218``, 24 loads). Pictures:
  ``runs/images/012_place.png`` and ``012_grt_congestion.png``, with the
  fence and the LLR channel the busiest, as in run 10. Its detailed route,
  at 12 threads beside the full sign-off run, went from 33,544 markers
  after the first iteration to 2 after the 25th (2 h 10 min) and had not
  ended when this record was last written.
- The ECO's repairs are timed without wires on the nets that they change.
  Both rounds ended worse by sign-off than by the resizer's own estimate,
  through ``sg13g2_buf_1`` fanout buffers that ``repair_design`` put on
  nets that likely carry antenna diodes. The ECO needs wire parasitics on
  its new nets, or its structural edits and its timing repair in separate
  rounds, before it is run again.
- The proof against the RTL needs the registers that synthesis merges kept
  apart, or their merges shown equal.
- DRC within the run's time-out: the configuration leaves the kit's extra
  rules out from 6cd61d5 on, as a release does over 10,000 cells.
