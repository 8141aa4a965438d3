Run 36 on a new machine, and run 37 with a balanced clock tree
==============================================================

Run 36 repeats release 1.1's build on a machine that had not built the
design. Run 37 adds delay stages on the early clock nets after the tree, to
meet release 1.1's spread target, and an ECO rule that those stages made
necessary.

Run 36: release 1.1 on another machine
--------------------------------------

Run 36 is a clean ``make signoff FLOW_THREADS=12 SIGNOFF_CORES=8`` of 284f0d7
(the flow and RTL of 6327700, release 1.1) in a fresh clone with an empty
build folder, on a new machine. It took 2 h 02 min and ended SIGNOFF PASS
with 29 checks passed and every own check passing. Its stages gave run 35's
figures, and sign-off's figures equal run 35's in ``runs/signoff.csv`` as far
as that file prints them::

   ECO round 5_3_eco: slow setup 0.065 to 0.076 ns, fast hold -0.128 to 0.048 ns
   ECO round 5_4_eco: slow setup 0.076 to 0.076 ns, fast hold 0.048 to 0.062 ns
   ECO round 5_5_eco: slow setup 0.076 to 0.077 ns, fast hold 0.062 to 0.062 ns

   report.json: setup_slack_ns 0.076905, hold_slack_ns 0.062466, clock_power_mw 24.7316,
   clock_slew_ps 148.389, cell_area_um2 1320699.9456, wire_length_um 5239913.49

Run 35's database was lost with its machine, so the two databases were not
compared byte for byte. Runs 28 and 29 had differed from their detailed
route on; runs 35 and 36 agree to the last printed digit of every figure.

A stricter antenna deck on run 36's GDS
---------------------------------------

The kit's ``antenna.drc`` counts a diode on a net even where only a higher
metal joins it to the gate. A copy of the deck that counts a diode only on
the layers that already join it, and drops the relief for diodes otherwise,
ran on run 36's ``6_final.gds`` with KLayout in 29 min 49 s and reported no
marker in any of its 31 rules. The netlist holds 420 ``sg13g2_antennanp``
diodes. The copy lives outside the repository, and it was not run on a GDS
with a known antenna fault, so this result shows only that no marker came
up.

Where the spread came from
--------------------------

On run 36's tree stage the registers' clock arrivals at the slow corner ran
from 1.720 to 2.365 ns, mean 2.094 ns, with the placement's parasitics. The
1,848 registers behind no gate averaged 1.989 ns and the 5,542 gated ones
2.129 ns, but each group alone spread by 0.40 ns or more. The registers of
one clock net (a leaf, or a gate's net with its flip-flops counted at the
leaf that feeds the gate) lay within 0.133 ns of each other, while the 809
leaves ran from 1.89 to 2.23 ns between their 5th and 95th percentiles. Most
of the spread was therefore between leaves, and a stage of delay at the
right net could take it out.

``flow/scripts/clock_balance.tcl`` does that after the tree and before the
tree stage's repair. It sets a target at the 97th percentile of the
registers' arrivals and, in up to five timed passes, delays the highest net
on each path whose registers all arrive 0.09 ns or more before it. The delay
is a copy of the net's driver at the driver's place, which takes over the
net's loads, so the slew at the registers stays as it was, with a delay cell
ahead of the copy where the net is short by more than a copy adds. Early
registers that share a net with late ones get a ``sg13g2_buf_4`` of their
own. Nets with an SRAM clock below them keep their timing.

.. list-table:: Tree-stage trials on run 36's placed database (4 threads, slow corner, flow's estimate)
   :header-rows: 1

   * - Trial
     - Register arrivals, mean (ns)
     - Cells added
     - Slow setup after repair
     - Hold buffers
     - Global route after repair: setup, hold slow, fast
   * - run 36
     - 1.720 to 2.365, 2.094
     - 0
     - -0.003
     - 472
     - -0.490, -0.043, -0.138
   * - b1, no buffer for early registers on a shared net
     - 1.793 to 2.365, 2.205
     - 737
     - +0.009
     - 268
     - -0.389, +0.160, -0.024
   * - b2 (the committed script)
     - 2.150 to 2.365, 2.206
     - 807
     - +0.006
     - 251
     - not run (run 37: -0.498, +0.162, -0.028)

In b1 the earliest registers (``u_tracker/step_o[10]`` at 1.793 ns, on a
``sg13g2_buf_16`` trunk net that also feeds an SRAM clock buffer) could not
be reached, which b2's buffers for early registers mended. The clock group's
power at the tree stage (``report_power``, slow corner, default activity)
rose from 23.9 to 27.1 mW in b1.

Run 37
------

Run 37 is a clean ``make signoff FLOW_THREADS=12 SIGNOFF_CORES=8`` of ce3d6ec
in a fresh clone with an empty build folder. Its tree stage gave b2's
figures to the picosecond at 12 threads. The route extracted at +0.072 ns
of slow setup and -0.028 ns of fast hold, against run 36's +0.065 and
-0.128 ns, and ECO round 1 took it to +0.181 and +0.059 ns.

Round 2 then failed its loss rule::

   ECO round 5_4_eco: slow setup 0.181 to 0.181 ns, fast hold 0.059 to 0.042 ns
   Error: eco.tcl, 377 fast hold fell from 0.059 to 0.042 ns

Its hold repair, to the 0.06 ns margin, had put one buffer on
``u_llr_ram1/A_DIN[58]`` at +0.059 ns, above the floor of 0.055 ns, and once
routed the round left ``u_llr_ram0/A_ADDR[6]`` at +0.042 ns. b01d316 repairs
hold in a round only while the worst fast hold is under the floor. Round 1
started at -0.028 ns and its second hold pass had found nothing (RSZ-0033),
so the rule changes none of its work. The run went on with ``make signoff``
at b01d316 in the same build, which ran the ECO rounds again from the route
database; the stages before them have the same inputs at both commits.
Round 1 gave the same figures again, and round 2 changed nothing. Round 3
(electrical) upsized one driver (``u_rf/_30120_`` to ``sg13g2_nand2_2``),
repaired no hold, and failed the same way::

   ECO: 3 nets to route again
   ECO: 994 nets on SRAM and block pins routed afresh
   ECO round 5_5_eco: slow setup 0.181 to 0.181 ns, fast hold 0.059 to 0.042 ns

   u_llr/u_llr_ram0/u_macro/A_ADDR[6] (RM_IHPSG13_1P_256x64_c2_bm_bist)    1.26    1.31    0.04 (MET)

The hold buffer of the first attempt was therefore not the cause. A round
that routes at all routes every net on an SRAM pin afresh, because the
router stops with DRT-1010 when it reads back its own off-grid wires to
those pins, and the new wire to ``A_ADDR[6]`` is 17 ps faster at the fast
corner. Round 1 had routed those nets afresh as well and ended at +0.059 ns,
so their hold moves by tens of picoseconds with every round while the
rounds repair it against the old wires.

d0ae6b4 keeps the stages out of the flow unless ``CLOCK_BALANCE=1`` is set,
so that ``make signoff`` builds release 1.1's database again.

Run 38: the ECO rounds with a hold guard on the SRAM inputs
-----------------------------------------------------------

a878448 puts a ``sg13g2_buf_1`` ahead of every SRAM input with less than
0.095 ns of hold (0.04 ns above the floor) before a round routes. Run 38
continues run 37's build at a878448 from the route database, with ``make gds
handoff FLOW_THREADS=12 -o build/demod/4_cts.odb``. The ``-o`` keeps run 37's
tree stage, whose script changed at d0ae6b4 only by the ``CLOCK_BALANCE``
switch, so that make does not rebuild it without the stages. Every round
passed its loss rule::

   ECO: 73 SRAM inputs under 0.095 ns of fast hold, each behind a sg13g2_buf_1
   ECO round 5_3_eco: slow setup 0.072 to 0.181 ns, fast hold -0.028 to 0.056 ns
   ECO: 12 SRAM inputs under 0.095 ns of fast hold, each behind a sg13g2_buf_1
   ECO round 5_4_eco: slow setup 0.181 to 0.181 ns, fast hold 0.056 to 0.061 ns
   ECO: 1 SRAM inputs under 0.095 ns of fast hold, each behind a sg13g2_buf_1
   ECO round 5_5_eco: slow setup 0.181 to 0.181 ns, fast hold 0.061 to 0.061 ns

Round 1 still left ``u_tracker/u_hist_ram/A_DIN[45]`` at +0.056 ns once its
new wire was extracted, and round 2 guarded it. The logs give only the count
of guarded inputs, so whether round 1 had guarded it was not read.

.. image:: images/038_final.png
   :width: 240
   :alt: routed demod, run 38

Sign-off of run 38 failed one check::

   FAIL  clocks       8 of 10 items passed
           fail slew/func/typ_1p20V_25C: 153.59 ps (at most 150), u_lane[3]/operand_replica[1]$_DFF_P_/CLK; 4 of 7535 pins over
   SIGNOFF FAIL demod (not signed off): 28 passed; failed: clocks; not applicable: frozen, rebuilt, levels, faults, record

Every other check passed, and so did scan shift, four-state reset, tracker
loop, latency and reset domains. The floorplan check on the final database
(``scripts/check_floorplan.tcl``, run directly for the reason given under
*Not run or not met*) passed at 51.1% utilization. ``make
handoff-check`` ended ``HANDOFF READBACK PASS``: LEF, the new antenna
readback (222 signal pins), netlist, GDS, and both Liberty views within
+0.0008 ns (slow) and -0.0006 ns (fast) of the flat block. Four clock pins are over the typical
corner's 150 ps, where release 1.1 had 1.6 ps to spare. Which stage of the
balance put them there was not traced.

.. list-table:: Run 38 against run 36 (sign-off, and ``make clock-report`` on the final database)
   :header-rows: 1

   * - Figure
     - Run 36 (release 1.1's flow)
     - Run 38 (clock balance, SRAM hold guard)
     - Target
   * - ``clk_core`` insertion, slow, min, mean, max (ns)
     - 1.394, 1.600, 1.932 (run 35)
     - 1.605, 1.745, 1.988
     - mean at most 1.8
   * - ``clk_core`` spread, slow, fast (ns)
     - 0.538, 0.272 (run 35)
     - 0.384, 0.171
     - at most 0.35 (slow), missed
   * - setup slack, slow, typical (ns)
     - +0.077, +1.631
     - +0.181, +1.719
     - slow no worse than +0.067
   * - hold slack, fast, slow (ns)
     - +0.062, +0.201
     - +0.061, +0.181
     - fast no worse than +0.054
   * - power, clock power (mW)
     - 75.6, 24.73
     - 80.1, 29.27
     - at most 95 and 30
   * - clock-pin slew, typical (ps)
     - 148.4
     - 153.6, 4 pins over
     - at most 150 (sign-off)
   * - cell area (um²), utilization
     - 1,320,700, 50.86%
     - 1,328,955, 51.10%
     - at most 53%
   * - port registers from the mean, slow (ns)
     - 0.232
     - 0.186
     -

The spread at the tree stage was 0.215 ns on the flow's placement estimate,
and 0.384 ns on the final database's extraction, so the balance that the
estimate showed held only in part once the clock nets were routed. ``make
clock-report`` was not run on run 36's build, so its column gives run 35's
clock figures, from the same flow and the same sign-off figures.

Not run or not met
------------------

- Run 38 failed sign-off's clock-pin slew on 4 pins (153.6 ps against 150),
  and its spread of 0.384 ns misses the target of 0.35 ns.
- Run 38 is not a clean run: it kept run 37's tree stage by ``make -o``. A
  later ``make final-image`` in the same build, given without ``-o``, rebuilt
  the tree stage and global route without the stages before it was stopped,
  so run 38's tree and global-route databases are gone. The same happened
  to ``make check-final``, which was stopped in its detailed route and then
  run as its own command on the final database. The final database,
  sign-off and ``make clock-report`` had been run before, and the layout
  picture was drawn from the final database by ``final_image.tcl`` directly.
- The SRAM hold guard (a878448) has run only with the balance stages, in run
  38, not in the release flow.
- ``make signoff`` on d0ae6b4 was not rerun; that it builds release 1.1's
  database rests on the logs of runs 35 and 36. From a878448 on, the ECO
  rounds guard the SRAM inputs' hold, and main no longer builds it.
