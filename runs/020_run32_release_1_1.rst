Run 32 and release 1.1
======================

Run 31 (runs: *Planned tree, gated registers and release 1.1*) failed
sign-off on ``clocks`` and ``electrical``. d18abf3 splits the clock gates to
groups of at most 4 flip-flops within 100 um for the first, 08111e6 gives the
SRAM clock pins ``sg13g2_buf_16`` buffers for the slow setup margin, and
81da16b to 72df5df change the ECO stage for the second. Runs 32 and 33 are
clean runs of those commits; neither reached sign-off, and release 1.1 is
not declared.

ECO rounds after run 31
-----------------------

Run 31's two electrical misses were read on its databases with the flow's
extraction. ``llr_read_data[27]`` runs from ``u_llr/_3220_``
(``sg13g2_a21oi_1``) 430 um to ``_295_`` and an antenna diode. On the route
stage's extraction it had 2.24 ns of slew at the slow corner, 11% under the
limit of 2.51 ns, so the first round's ``repair_design``, with a margin of
5%, left it alone; routed again in that round it read 2.78 ns. The hold
buffer ``u_llr/u_llr_ram1/hold29996`` (``sg13g2_dlygate4sd3_1``), which the
first round's hold repair added, drives 299 fF of wire to a buffer 300 um
away. Both misses were already there at the end of the first round; the
sizing-only second round changed no cell, but still routed afresh the 990
nets on SRAM and block pins, which the router cannot read back.

81da16b changes the stage:

- a third round, ``ECO_MODE=electrical``, repairs slew and capacitance with
  ``repair_design`` and ``buffer_electrical_violators`` on the second
  round's extraction, mends hold to 0.06 ns and resizes nothing for setup;
- ``repair_design`` works to 15% under the limits, not 5%;
- every round repairs setup to 0.1 ns (0.05 ns before) and hold to 0.06 ns
  (the sizing round mended only true misses before);
- a round that changes no net routes nothing, so it cannot move the nets on
  SRAM and block pins;
- the loss rule counts slack above release 1.1's floors (0.07 ns of slow
  setup and 0.055 ns of fast hold, run 26's figures rounded up) as the floor.
  The floors lie under the repair margins, so that a path that a round's
  routing moves by a few picoseconds above the floor does not fail the round.

The electrical round, tried on run 31
-------------------------------------

Each form of the third round was run on a copy of run 31's second-round
database (``5_4_eco.odb`` and its extraction) with 4 or 6 threads, as
``ECO_MODE=electrical ECO_FROM=5_4_eco ECO_TO=5_5_eco`` in a folder of its
own. Run 31's figures there are +0.039 ns of slow setup and +0.057 ns of
fast hold.

With ``repair_design`` at a margin of 15% (81da16b), the round found 22
slew, 21 capacitance and 4 fanout violations inside the margin, resized 11
cells and inserted 21 buffers in 38 nets, and routed 76 changed nets and the
990 nets on SRAM and block pins again. ``llr_read_data[27]`` was mended, but
the round failed its own rule::

   ECO round 5_5_eco: slow setup 0.039 to -0.424 ns, fast hold 0.057 to 0.045 ns
   Error: eco.tcl, 337 slow setup fell from 0.039 to -0.424 ns; fast hold fell from 0.057 to 0.045 ns

``eco.tcl`` was edited in the working tree while r3a ran, and OpenROAD
reads its script as it goes, so r3a's last lines ran the edited text: its
loss rule is that of 81da16b, with the floors, and its repairs are those of
the text before it (``repair_design`` at 15%, no hold repair in the
electrical round). Its setup loss fails the rule in either text. The later
trials ran from a script left alone.

The lost path is the register handshake from ``u_cfg_port/xfer_write_data[2]``
to ``u_cfg_regs/xfer_ack`` (a ``set_max_delay`` of one ``clk_core`` period).
It now runs through two new ``sg13g2_buf_1`` fanout buffers,
``fanout30184`` (0.24 pF, 1.35 ns) and ``fanout30343`` (0.31 pF, 1.73 ns,
itself over the capacitance limit), which ``repair_design`` had timed on
placement estimates. It is the fault of run 26's second round again (runs:
*ECO round 2's fanout buffers, traced on run 26*), so the electrical round
runs no ``repair_design`` (03f918f). It gives each violator's driver its
next stronger cell of the same function, and buffers only nets whose driver
has none. It looks for violators with 4% more capacitance than sign-off's
slow factor, since ``hold29996`` read 300.0 fF on the flow's extraction
against sign-off's 300.6 fF. The first round's margin went back to 5%.

In that form the round resized five drivers (``u_llr/_3220_`` and
``u_llr/_3210_`` to ``sg13g2_a21oi_2``, ``u_rf/_17602_`` to
``sg13g2_nand2_2``, ``fanout30167`` to ``sg13g2_buf_2``,
``u_llr/llr_sram_write[0]`` to ``sg13g2_sdfrbpq_2``), buffered the hold
buffer's net with an ``sg13g2_buf_4``, added three hold buffers and routed
26 changed nets and the 990 pin nets. It ended with no slew or capacitance
violator on the flow's extraction (the worst capacitance 0.29 pF of 0.30, on
another hold buffer), but failed on hold::

   ECO round 5_5_eco: slow setup 0.039 to 0.042 ns, fast hold 0.057 to 0.035 ns
   Error: eco.tcl, 359 fast hold fell from 0.057 to 0.035 ns

The endpoint is ``u_llr/u_llr_ram1/u_macro/A_ADDR[7]``, the path of
``hold29996``: the ``sg13g2_buf_4`` came after the round's hold repair and
took the delay of the long wire out of the hold path. Since then a delay
cell's net is split by another delay cell of the same kind, which keeps the
path's hold delay (b126a86).

Both failures are the loss rule failing on a round that lost slack, with its
database and views renamed to ``*_failed``.

With that change (b126a86) the same trial, r3c, resized the same five
drivers, split the hold buffer's net with a second ``sg13g2_dlygate4sd3_1``,
added three hold buffers, routed 26 changed nets and the 990 pin nets, and
passed::

   ECO round 5_5_eco: slow setup 0.039 to 0.042 ns, fast hold 0.057 to 0.062 ns

Its flow extraction shows no slew or capacitance violator (the worst
capacitance 0.29 pF of 0.30 on ``hold29938``, the worst slew 0.55 ns of 0.60
on an SRAM clock pin). r3c ran with 3 threads and took 93 minutes, most of
them in the router's pin access.

Run 32
------

Run 32 is a clean ``make signoff FLOW_THREADS=12 SIGNOFF_CORES=8`` of
81da16b, started in a fresh clone with an empty build folder while the first
trial above ran. Its placement equals runs 30 and 31's byte for byte
(``3_place.odb``, md5 adafaa00...). Its tree stage, with the gates split to
groups of at most 4 flip-flops, gave register arrivals of 1.650 to 2.306 ns
(mean 2.034 ns) at the slow corner and -0.081 ns of slow setup after its
repair, and its global route 0 overflow and -0.430 ns (TNS -2.19 ns) after
repair, with +0.083 and -0.043 ns of hold at the slow and fast corners. It
was stopped in its detailed route once the trial of its third round had
failed, since its third round would have been that trial's.

Run 33
------

Run 33 is the same command on 03f918f, in a fresh clone with an empty build
folder, started at once. Through global route it repeated run 32 (placement
md5 adafaa00..., the same tree-stage arrivals and slack, the same global
route). Its main detailed route cleared, an antenna round followed, and the
route stage's extraction gave +0.209 ns of slow setup, +0.044 ns of slow hold
and -0.099 ns of fast hold (TNS -2.60 ns), against -0.114 and -0.132 ns in
run 31.

Its first ECO round failed its own rule::

   ECO round 5_3_eco: slow setup 0.209 to 0.208 ns, fast hold -0.099 to -0.162 ns

The round repaired 22 slew, 13 capacitance and 8 fanout violations (15 cells
resized, 28 buffers), found no setup violation over 0.1 ns, and mended 156
hold endpoints with 117 hold buffers to +0.062 ns on its estimates. Then,
after the hold repair, ``buffer_electrical_violators`` put an
``sg13g2_buf_4`` at the centre of the three loads of
``u_llr/llr_address[0][3]``, which feeds ``u_llr_ram0/A_ADDR[3]``. Once
routed that endpoint read -0.162 ns of fast hold, the only one below zero
(TNS -0.16 ns). It is the fault that trial r3b showed on a delay cell's net,
on a net with a flip-flop driver. A trial session on run 33's route
(``buffer_electrical_violators``, then ``repair_timing -hold``) showed that
hold repair times a buffer put in by ``insert_buffer`` without EST-0104: the
same endpoint read -0.259 ns after the buffers and +0.062 ns after 119 hold
buffers. 72df5df therefore buffers nets over a limit before hold repair, and
buffers and mends hold once more after it for the hold buffers' own nets.

Run 33's stages after the failed round were not run as a clean run: a clean
run takes about three and a half hours on this machine, more than was left
of the working time.

The loss rule
-------------

The rule that a round which ends with less slack than it began with fails
its stage has now failed three rounds that did lose slack: trials r3a and
r3b and run 33's first round. Each renamed its database and views to
``*_failed``, and in run 33 the stage stopped ``make``. ``make
eco-loss-test`` plants a delay cell in front of the worst slow setup
endpoint of an electrical round on a copy of a build's second-round
database, and must see the round fail with "slow setup fell". Its first run,
on run 31's build with 3 threads, put the cell on
``u_cfg_regs/offset[7]/RESET_B``, the worst path of the first path group
(a recovery check with 0.76 ns), so the round passed the planted input
(setup 0.039 to 0.066 ns, hold 0.057 to 0.062 ns) and the test failed at its
``grep`` for the message, as it must when the round does not fail. (That run
also ended in a Tcl error on its last lines, because ``eco.tcl`` was edited
while it ran.) f4d8e86 takes the worst path over every group.

Run 33 continued, a trial
-------------------------

To see the ECO rounds of 72df5df on a real route, run 33's build was taken
on from its route stage with 72df5df checked out in the same clone
(``make gds handoff`` with every stage before the ECO marked old by ``-o``,
then ``signoff run`` without ``--record`` and the own checks). It is not a
clean run and cannot make a release. A first attempt through ``make
signoff`` was stopped at once, because the recursive ``make gds handoff``
does not carry ``-o`` and began to redo the floorplan; the placed database
it would have replaced was still run 33's (md5 adafaa00...).

.. list-table:: Run 33 continued, ECO rounds of 72df5df (flow's extraction)
   :header-rows: 1

   * - Round
     - Slow setup
     - Fast hold
     - Note
   * - route stage
     - +0.209
     - -0.099
     - run 33's route, as extracted
   * - 1, full
     - +0.247
     - +0.022
     - 28 repair buffers, 3 nets buffered before 119 hold buffers; one capacitance miss left (``u_llr/window_source`` 0.31 pF)
   * - 2, sizing
     - +0.245
     - +0.053
     -
   * - 3, electrical
     - +0.245
     - +0.061
     - 3 drivers to a stronger cell, 2 hold buffers' nets split by delay cells, 4 hold buffers; no slew or capacitance violator (worst 2.38 ns of 2.51, 0.29 pF of 0.30)

Every round passed its loss rule::

   ECO round 5_3_eco: slow setup 0.209 to 0.247 ns, fast hold -0.099 to 0.022 ns
   ECO round 5_4_eco: slow setup 0.247 to 0.245 ns, fast hold 0.022 to 0.053 ns
   ECO round 5_5_eco: slow setup 0.245 to 0.245 ns, fast hold 0.053 to 0.061 ns

Its sign-off (``signoff run signoff/demod.toml -j 8``, without
``--record``) passed ``electrical`` (19 of 19) and ``slack`` (39 of 39), which
run 31 had failed and passed, and failed ``clocks`` on 12 pins::

   FAIL  clocks       8 of 10 items passed, 1183 s
        fail slew/func/typ_1p20V_25C: 165.35 ps (at most 150), u_lane[7]/operand_point[12]$_DFF_P_/CLK; 12 of 7458 pins over

Run 31 had 1,903 pins over, at up to 218.5 ps, so the groups of 4 took the
miss from the gate's load. What is left is where a gate stands: the worst
pin's net, ``u_lane[7]/operand_clk_split3``, is driven by
``u_lane[7]/u_operand_gate/u_cell_split3`` at x = 1133.3 um, and its four
flip-flops stand at x = 1033.9 um, 100 um west of it and 30 um apart. The
split bounds the span of a group's sinks, not the gate's distance from them.
The next change is to place each split gate at its sinks' centre, or to
count that distance in the split.

The whole run ended::

   SIGNOFF FAIL demod (not signed off): 28 passed; failed: clocks, record; not applicable: frozen, rebuilt, levels, faults

``record`` failed because this trial ran without ``--record``, so sign-off
compared it with the figures recorded for release 1.0.1 (114.3 mW, 87,888
synthesized cells and others), which the gated RTL and the new tree change
on purpose; ``make signoff`` passes ``--record``. ``drc``, ``lvs``,
``power``, ``ir``, ``routing`` and the logic checks passed. Its sign-off
figures against release 1.1's targets, for a trial and not a release:

.. list-table:: Run 33 continued, sign-off figures
   :header-rows: 1

   * - Figure
     - Run 33 continued
     - Target of release 1.1
   * - ``power_mw``, ``clock_power_mw``
     - 75.1, 24.05
     - at most 95, at most 30
   * - setup slack, slow, typical (ns)
     - +0.245, +1.715
     - slow no worse than run 26's +0.067
   * - hold slack, fast, slow (ns)
     - +0.061, +0.200
     - fast no worse than run 26's +0.054
   * - utilization, cell area
     - 50.65%, 1,313,460 um²
     - at most 53%
   * - clock-pin slew, typical
     - 165.4 ps, 12 pins over
     - at most 150 ps (sign-off)
   * - static IR drop
     - 0.114%
     - 3%

The own checks, ``make clock-report`` and the census were not run on it
before the working time ended.

The second run of ``make eco-loss-test`` (f4d8e86, on run 31's build with 6
threads) put its delay cell in front of ``u_llr/word_data[1][2]``, the worst
setup endpoint, and passed, the round failing as it must::

   ECO round 5_5_eco: slow setup 0.039 to -0.616 ns, fast hold 0.057 to 0.062 ns
   Error: eco.tcl, 377 slow setup fell from 0.039 to -0.616 ns
   eco-loss-test: the round failed on the bad input, as it must
