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
beside run 13's stages at a lower priority. An earlier attempt of the same
route sat at two Metal2 spacing markers from iteration 20 to 25, between
``u_rf/_07094_`` and a row clock net, and was stopped before it ended. The
stage now stops the router at iteration 40 and routes the nets
of any marker left again from an incremental global route (3153403). It was
not needed: the same route went from 33,544 markers to 42 after the tenth
iteration, 4 after the 17th and none after the 27th: 2 h 05 min with pin
access, and 34 min more for the antenna rounds.

Antenna rounds: 46 nets over the ratio after the main route, 76 diodes in
the first round (5 nets left after its route), 5 diodes in the second, and
none left. Wire: 5.16 m, 651,913 vias.

ECO with wire estimates
-----------------------

Run 10's second ECO round ended at -0.780 ns by the flow and -1.466 ns by
sign-off, through ``sg13g2_buf_1`` buffers that ``repair_design`` had
inserted and the resizer had timed with no wire at all (EST-0027). Two
changes went into ``flow/scripts/eco.tcl`` before run 12's rounds (cab0e01,
c8cec6e):

- Placement estimates are set first and the extracted SPEF is read over
  them. Unchanged nets keep their extracted values, and the nets that the
  repairs change are estimated again from their placement. A trial on run
  10's main route: the extracted -1.053 ns read the same with the estimates
  underneath, the wire capacitance of an untouched net kept its SPEF value
  after ``repair_design``, no EST-0027 was printed, and setup went to
  -0.080 ns after two passes of setup repair. A repair command stops with
  EST-0104 when the database changed after the estimates (``remove_fillers``
  did), so the far-sink and SRAM-pin buffers now go in first; the few nets
  that they split keep the SPEF of the whole net, which the reader reports
  as STA-1651 warnings for the moved pins.
- Sign-off leaves antenna diodes out of the fanout limit and the resizer
  does not. On run 10's main route the 40 nets that ``repair_design``
  counted over the limit were exactly the 40 nets that only diodes put over
  8. Such nets are kept from ``repair_design`` unless they have a slew or
  capacitance miss.

First round on run 12 (``make build/run12/5_3_eco.odb``, eight threads):

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - routed, extracted
     - setup -0.518 ns (TNS -2.08), hold +0.035 / -0.054 ns
   * - buffers
     - 6 far clock sinks behind 5 buffers; no SRAM pin left to buffer
   * - repair
     - 26 diode-only fanout nets kept out; ``repair_design`` resized 17
       cells and inserted 2 buffers for 18 slew and 5 capacitance misses;
       setup repair resized 3 cells; hold repair inserted 107 buffers for
       241 endpoints (margin 0.06 ns)
   * - routing
     - 233 cells new or changed, 102,775 held; 482 nets routed again and
       1,604 nets on SRAM pins and ports afresh; 2,018 markers after the
       first iteration, none at the end; 3 antenna nets mended by 3 diodes
   * - extracted afterwards
     - setup -0.222 ns (one endpoint, ``u_llr/send_word[0]`` to
       ``m_llr_tdata[26]``), hold +0.170 / +0.052 ns; 1,797,396 um² of
       cells, 53%; ``u_llr/_3468_`` drives 0.37 pF against 0.30, and
       ``fanout27218`` reads 24 loads

Run 10's first round had ended at -0.657 ns and -0.025 ns of fast hold.

Full sign-off after the first round
-----------------------------------

``final.tcl`` (``DEMOD_FINAL_FROM=5_3_eco``) and the GDS merge in
``build/run12_r1``, then ``signoff run signoff/demod.toml -D
build=build/run12_r1 -j 8 --record`` with ``signoff/pending`` as of
c8cec6e, beside the second ECO round and run 13's route. It took 40 min and
ended SIGNOFF OPEN: 26 checks passed, and rtl, slack and electrical failed,
each under its pending row. ``runs/signoff.csv`` is written from it.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, size, structure, crossings, placement, equiv, antenna,
       bench, coverage, parasitics, corners, grid, constrained, exceptions,
       clocks, sdc, power, gatesim, routing, macros, ir, mutants, goals
     - pass. Clock slew 73.5 ps at most at the typical corner; port
       registers within 0.324 ns of the mean; IR drop 0.152% (1.83 mV),
       static, fed at all TopMetal1 pin shapes; power 112.6 mW on the bench
       workload (clock 51.7 mW); 5.17 m of wire, 653,174 vias
   * - drc
     - pass, 0 markers from 590 rules. The kit's extra rules were not run
       (``[decks] extra_rules = false``), and density was not checked. The
       SRAMs themselves are black boxes
   * - lvs
     - pass, 0 opens and 0 shorts; the SRAMs are black boxes
   * - slack
     - setup -0.010 ns in ``func`` at the slow corner, ``u_lane[6]/metric[13]``
       to ``u_maxlog/reduce_zero[21]``, 2 of 15,313 endpoints (-0.018 ns in
       all); LLR outputs -0.563 ns, ``u_llr/send_word[0]`` to
       ``m_llr_tdata[26]`` through an ``sg13g2_o21ai_1`` that drives
       153 fF (2.28 ns of slew) to the output buffer, 3 of 111 endpoints;
       hold met at every corner, +0.042 ns at the fast corner at worst;
       typical setup +1.259 ns; ``shift`` met
   * - electrical
     - 12 slew misses at the slow corner (``_289_/A`` 2.765 ns against
       2.507 and ``_319_/A``, the rest in ``u_llr``) and 8 capacitance
       misses (``u_llr/_3468_/X`` 412 fF against 300, five more in ``u_llr``,
       ``fanout27218/X`` 349 fF and one ``u_rf`` register at 315 fF). The
       flow's extraction had read ``_289_/A`` at 2.48 ns and
       ``u_llr/_3468_/X`` at 0.37 pF. ``fanout27218`` drives 8 gates and 16
       antenna diodes, and was one of the nets kept from ``repair_design``:
       sign-off leaves the diodes out of the fanout but counts their
       capacitance
   * - rtl
     - as run 10: 34 RTL registers without a partner (run 10's synthesis)

Against run 10's first full run, setup went from -1.257 to -0.010 ns inside
the block and from -0.177 to -0.563 ns at the LLR outputs, fast hold from
-0.022 to +0.042 ns, and the SRAM gap cleared the short, the LVS short and
every DRC marker. The own checks on this final database pass: ``make
check-final`` (53.0% of the core, the SRAMs 2.40 um apart, operand registers
at most 41.3 um from the fence) and ``make check-scan`` (8 chains, each
shifting bit for bit). The layout picture is ``runs/images/012_final.png``.

Sign-off reads the LLR output path 0.34 ns worse than the flow's own
extraction (-0.222 ns), and slew and capacitance 11 to 12% higher, since it
extracts with its own rules at maximum RC. The ECO's margins were widened
from this (da8ed27: setup 0.35 ns, slew and capacitance 15%); the second
round on run 12 had started before and still uses 0.15 ns and none.

Run 13: every RTL register kept
-------------------------------

The proof against the RTL (``rtl``) fails on run 10's synthesis because 30
of the RTL's registers have no partner in the netlist. They were all
merges by ``opt_merge``, in the ``opt`` passes after ``techmap`` and after
``dfflibmap``, of registers whose next states turn out equal once the logic
is simplified: ``read_replica[0]`` and ``read_cycle[0]`` in ``slot_seq``
into ``read_replica[2]`` (all three are ``issue_cycle[0]``),
``fetched_last`` into ``flight_valid[0]``, label, form and zero bits in
``hyp_gen``'s write plan, two ``reduce_winner`` bits in ``maxlog``, and
``square_i[0]`` and ``square_q[0]`` (equal to ``residual_value[0]``) in
every lane. The 24 ``u_maxlog.replica_delay`` bits reported as differing
are fed from the unpaired ``read_replica[0]``. None was a constant.

From 69cec5c the synthesis puts the keep attribute on every flip-flop right
after reading the RTL (``flow/scripts/keep_registers.tcl``), which
``opt_merge`` respects. On that netlist, in a trial folder whose
``6_final.odb`` is the synthesized database, ``signoff run --only rtl``
proves 7,417 of 7,417 registers, 103 outputs and 1,244 macro inputs, with
``points.txt`` empty; it failed only on the pending row, which stays until
a layout of this synthesis passes. The cost is 252 cells and 6,905 um²
(+0.46%): 77 more flip-flops, of which 38 drive nothing (``round_cosine``
and ``round_sine`` bits 8 to 0, ``noise_part`` bits 3 to 0, and the lanes'
``square_i[0]`` and ``square_q[0]``), since keep also stops the removal of
unread registers.

Run 13 is this synthesis on run 12's floorplan and flow: placement +0.012
ns; after the tree setup -0.001 ns and hold +0.096 / +0.015 ns with 642
hold buffers; global route with no overflow after 14 overflow iterations,
and at the end of the stage setup -0.777 ns (TNS -7.50), worst at
``m_llr_tdata[20]``, and hold -0.228 / -0.371 ns. Pictures: ``runs/images/013_place.png`` and
``013_grt_congestion.png``, with the register-file fence at 80 to 100% of
the adjusted capacity, as in run 12. Its detailed route ran
at eight threads at a lower priority beside run 12's ECO rounds and
sign-off: 33,083 markers after the first iteration and none after the
21st, with 50 antenna nets for its first antenna round. The antenna rounds,
the ECO rounds, the final database and the views follow with the margins of
da8ed27 and the diode-net rule of 326da74, and had not ended when this
record was written.

ECO, second round
-----------------

``make build/run12/5_4_eco.odb`` on the first round's database and
parasitics, six threads, with the flow of c8cec6e (margins 0.15 ns and
none; every diode-only fanout net without a slew or capacitance miss kept
out). No far clock sink or SRAM pin was left to buffer; 25 nets kept from
``repair_design``, which inserted 5 buffers for one fanout and 4
capacitance misses; setup repair resized 3 cells for one endpoint, hold
repair inserted 6 buffers. 19 cells new or changed, 23 nets routed again
and 1,607 nets on SRAM pins and ports afresh; 1,084 markers after the first
iteration and none at the end; one antenna net mended by one diode.
Extracted afterwards: setup -0.059 ns (TNS -0.07), hold +0.170 / +0.058 ns,
1,797,396 um² of cells (53.0% of the core by ``make check-final``, which
passes). ``u_llr/_3468_/X`` still drives 0.37 pF by the flow's extraction:
``repair_design`` left that net alone in both rounds, which is not yet
understood.

Final database, GDS and ``make check-final`` after this round, then
``signoff run signoff/demod.toml -D build=build/run12 --only
timing,routing,antenna -j 8`` (SIGNOFF PARTIAL: 8 passed, among them
routing, antenna and clocks; slack and electrical open):

.. list-table::
   :header-rows: 1

   * - Check
     - After round 1 (full run)
     - After round 2
   * - setup inside the block
     - -0.010 ns, 2 endpoints
     - -0.015 ns, 2 endpoints (the same path)
   * - LLR outputs
     - -0.563 ns, 3 endpoints
     - -0.389 ns, 2 endpoints
   * - hold
     - met, +0.042 ns
     - met, +0.042 ns
   * - slew misses, slow corner
     - 12, 2.765 ns at worst
     - 12, 2.765 ns at worst
   * - capacitance misses, slow corner
     - 8, 412 fF at worst
     - 7, 406.9 fF at worst

Sign-off notes that the kit's extraction rules are nominal only and that it
takes maximum and minimum RC as their capacitance times 1.12 and 0.88. The
flow's extraction reads nominal values at both corners, which explains the
11 to 12% between the two on the wire-bound LLR nets. The 15% slew and
capacitance margins of da8ed27 cover it; a flow extraction scaled as
sign-off's, or the ECO reading sign-off's own SPEF at each corner, would be
the exact fix. Neither is in the flow yet.
