Run 35 and release 1.1
======================

Run 35 is a clean ``make signoff FLOW_THREADS=12 SIGNOFF_CORES=8`` of
6327700 in a fresh clone with an empty build folder. It carries the
register-port change of 659a2e0 and two changes to the tree stage, and it is
the first clean run of the ECO rounds of 72df5df. It ended SIGNOFF PASS with
every own check passing, and release 1.1 is built from it.

Register-port crossing
----------------------

``cfg_port`` reloaded ``xfer_write_data`` from ``cfg_wdata`` on every
``clk_cfg`` edge in IDLE and cleared ``xfer_address`` and ``xfer_write`` with
its own reset, while ``cfg_regs`` read the write data one ``clk_core`` cycle
after ``access_start``. A host that is reset with the port may drive anything
on its bus, so a port reset that met an access already started in the core
wrote the bus's value. 659a2e0 registers the host's direction, address and
data while the port is idle, loads the crossing registers from them only as
an access is launched, with no reset, and has ``cfg_regs`` take the write data
at ``access_start`` with the address and direction. It adds 77 flip-flops and
leaves the access times as they were.

The unit bench ``cfg_reset_tb`` sweeps the reset across seven register writes
and four MEM_CTRL writes with the host changing its bus (*Verification*,
*Register-port reset under a write*)::

   old port:  FAIL cfg_reset_tb, 2804 of 3804 cases failed (58 torn or misdirected writes, 27 stray window accesses, 2804 crossing changes), 0 sweeps incomplete
   659a2e0:   PASS cfg_reset_tb, 3804 cases (verilator)
              PASS cfg_reset_tb, 3804 cases (icarus)

The wrong values all came with the reset 74 to 78 ns after ``cfg_req`` rose.
``make unit`` runs the bench on both and requires the failure on the old port,
which it rebuilds from ``tests/cases/cfg_reset_bad``.

Split gates in the lane bands
-----------------------------

Run 34, a clean run of 7b805c1, was stopped in detailed routing once its
tree stage showed the cause of the trial's 12 slow clock pins (runs, *Run 32
and release 1.1*). 7b805c1 made the tree stage list every clock gate more
than 60 um from one of its flip-flops::

   clock gates farther than 60 um from a sink: 121 of 1787
     137.2 um  u_lane\[7\]/u_operand_gate/u_cell_split5 at (1133.3, 1077.3)
     129.6 um  u_lane\[6\]/u_operand_gate/u_cell_split3 at (1133.3, 982.8)

The four flip-flops of ``u_cell_split5`` stand at x = 1033.9 um, in the
``lanes_east`` band beside the register-file fence. The band is an inclusive
region, but the detailed placer keeps every cell outside its group out of it,
so a gate copy placed at its flip-flops' centre was pushed to the band's far
edge, 100 um away. 6327700 puts a copy in its flip-flops' group when they all
share one, and takes it out of its own group otherwise. On run 34's
placement the split and legalization alone then leave 66 gates over 60 um,
the farthest 84.0 um (a register-file row gate, within the split's 100 um
span), and run 35's tree stage gives the same list.

Run 35 by stage
---------------

Synthesis, floorplan and placement took 6 minutes on this machine, the tree
stage 4, global route 7, detailed route 26 and the three ECO rounds 36.
The whole ``make signoff`` took 1 h 45 min.

.. list-table:: Run 35 by stage (flow's estimate, then its extraction)
   :header-rows: 1

   * - Stage
     - Slow setup WNS (TNS)
     - Hold slow, fast
     - Note
   * - placement
     - +0.018
     -
     - 1,627,210 um² of design area
   * - tree
     - -0.003
     - +0.150, +0.031
     - arrivals 1.720 to 2.365 ns, mean 2.094 ns; 472 hold buffers
   * - global route
     - -0.490 (-14.19)
     - -0.043, -0.138
     - 0 overflow
   * - detailed route, extracted
     - +0.065
     - -0.093, -0.128
     - main route 0 violations at iteration 5, again at 3 after antenna repair
   * - ECO round 1 (full)
     - +0.076
     - +0.217, +0.048
     -
   * - ECO round 2 (sizing)
     - +0.076
     - +0.217, +0.062
     -
   * - ECO round 3 (electrical)
     - +0.077
     - +0.201, +0.062
     - 1,726,376 um² of design area

Every round passed its loss rule::

   ECO round 5_3_eco: slow setup 0.065 to 0.076 ns, fast hold -0.128 to 0.048 ns
   ECO round 5_4_eco: slow setup 0.076 to 0.076 ns, fast hold 0.048 to 0.062 ns
   ECO round 5_5_eco: slow setup 0.076 to 0.077 ns, fast hold 0.062 to 0.062 ns

The worst setup path is the read of ``u_llr_ram1`` into
``u_llr/word_data[1][0]``, as in run 31. The SRAM clock arrives at 1.86 ns
through ``sram_clock_buffer_5``, the access takes 5.56 ns, and the
``sg13g2_o21ai_1`` ahead of the register drives 0.08 pF with 1.21 ns of slew,
so the register's setup time is 0.59 ns. None of the rounds resized that
cell. The route extracted at +0.065 ns where run 33's extracted at +0.209 ns,
so this margin also depends on the route.

Sign-off
--------

::

   SIGNOFF PASS demod: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``make signoff`` then ran every own check on the final database and ended
``all sign-off checks passed``: scan shift through all 8 chains, four-state
reset, tracker loop, latency, reset domains and ``make check-final``.
``signoff run signoff/demod.toml --release`` on the same build ended
``SIGNOFF PASS demod: 30 passed; not applicable: frozen, rebuilt, levels,
faults``, and ``make handoff-check`` (LEF, pin file, Liberty within +0.0009 ns slow and -0.0004 ns
fast of the flat block against 0.020 ns allowed, netlist and GDS) passed.
``mutants`` and ``coverage`` ran in CI at 3154a67 (27 of 30, 99.45% of lines,
98.83% of branches), with the same three survivors as before.

.. list-table:: Run 35 against release 1.0.1 and the targets of release 1.1 (sign-off, and ``make clock-report`` on the final database)
   :header-rows: 1

   * - Figure
     - Run 29 (release 1.0.1)
     - Run 35
     - Target of release 1.1
   * - ``power_mw``, bench workload, typical
     - 114.3
     - 75.6
     - at most 95
   * - ``clock_power_mw``
     - 52.56
     - 24.73
     - at most 30
   * - ``clk_core`` insertion, slow, min, mean, max (ns)
     - 2.080, 2.462, 2.697
     - 1.394, 1.600, 1.932
     - mean at most 1.8
   * - ``clk_core`` spread, slow, fast (ns)
     - 0.617, 0.341
     - 0.538, 0.272
     - at most 0.35 (slow), missed
   * - setup slack, slow, typical, fast (ns)
     - +0.241, +1.831, not listed here
     - +0.077, +1.631, +2.473
     - slow no worse than run 26's +0.067
   * - hold slack, fast, slow (ns)
     - +0.060, +0.199
     - +0.062, +0.201
     - fast no worse than run 26's +0.054
   * - clock-pin slew, typical (ps)
     - 93.9
     - 148.4
     - at most 150 (sign-off)
   * - cell area (um²), utilization
     - 1,375,662, 52.48%
     - 1,320,700, 50.86%
     - at most 53%
   * - placed cells, registers
     - 99,822
     - 96,681, 7,535
     -
   * - static IR drop
     - 0.161%
     - 0.109%
     - 3%

The clock-pin slew of 148.4 ps passes with 1.6 ps to spare. The spread
stays over its target, as the README records, though 0.538 ns is the best
yet on a final database.

Clock network, before and after
-------------------------------

``make clock-census READBACK_SIGNOFF=build/signoff/demod`` on run 35's build,
against run 26's census (runs, *Clock network of run 26, before the planned
tree*). Both are at the typical corner on the bench workload; insertion and
spread are the flow's extraction at nominal RC.

.. list-table:: Clock network of run 26 (release 1.0) and run 35 (release 1.1)
   :header-rows: 1

   * - Figure
     - Run 26
     - Run 35
   * - clock group power (mW)
     - 52.49
     - 24.73
   * - ``clk_core`` flip-flops (behind a gate)
     - 7,362 (3,297)
     - 7,394 (5,542)
   * - clock gates, area
     -
     - 1,787, 55,120 um²
   * - ``sg13g2_buf_16`` in ``clk_core``, area
     - 2,257, 102,378 um²
     - 198, 8,981 um²
   * - ``sg13g2_buf_4`` in ``clk_core``, area
     - 0
     - 778, 11,293 um²
   * - dummy loads, delay buffers
     - 481, 52
     - 0, 2
   * - stages from the clock pin to a flip-flop
     - 13 to 19, mean 17.5
     - 8 to 9, mean 8.2
   * - ``clk_core`` wire, vias
     - 301.4 mm, 28,966
     - 243.2 mm, 28,210
   * - ``clk_core`` wire and pin capacitance (pF)
     - 48.1, 64.0
     - 40.0, 36.9
   * - insertion, slow corner, min, mean, max (ns)
     - 2.109, 2.483, 2.712
     - 1.394, 1.600, 1.932
   * - spread of register arrivals, slow, fast (ns)
     - 0.603, 0.333
     - 0.538, 0.272
   * - insertion, fast corner, mean (ns)
     - 1.205
     - 0.783

Run 26's clock gates were not counted by its census. The census of run 35
first stopped on two faults of its own (``make clock-census`` refused its own
output folder, and no ungated ``sg13g2_sdfrbpq_2`` was still on the
workload), mended in the commit after 6327700.

Not run or not met
------------------

- The ``clk_core`` spread target of 0.35 ns is missed (0.538 ns).
- The slow setup margin of +0.077 ns rests on one SRAM read path, whose
  margin changed by 0.14 ns between the routes of runs 33 and 35.
- Run 34 reached detailed routing only; no figure of it beyond its tree stage
  and global route (-0.535 ns after repair, 0 overflow) is used.
- The kit's extra DRC rules and density were left out, as at every release
  over 10,000 cells.
