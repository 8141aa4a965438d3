Planned tree, gated registers and release 1.1
=============================================

The tree trials T1 to T6 cut the clock network's area but left the mean
``clk_core`` insertion above 2.1 ns (runs: *First trials of the planned tree,
spare cells and ECO timing*). Their clock paths had not been read. This
record reads them, builds the tree of release 1.1 from what they show, adds
clock gates to the load-enabled registers that the census found, changes the
ECO rounds, and gives the full run of release 1.1.

Where the insertion went
------------------------

Trials tA to tJ start from one placed database, a ``make place
FLOW_THREADS=8`` of 05341df (the flow of run 29; +0.017 ns of slow setup
after placement, as in run 29), and run the tree stage and global route in
folders of their own with 3 or 4 threads. ``flow/trials/trial_run.sh`` runs
them, ``flow/trials/tree_trials_cts.patch`` on the tree stage of 05341df
reads the trial settings from the environment, and
``flow/trials/tree_paths.tcl`` prints the clock paths of the earliest,
median and latest register. tA repeats T6 and gave T6's arrivals to the
picosecond.

Its log shows why the split gates did not shorten the tree. The builder
treated each of the 429 gated nets as a clock of its own and built a tree
under every gate::

   [INFO CTS-0028]  Total number of sinks: 8.
   [INFO CTS-0012]     Minimum number of buffers in the clock path: 2.
   [INFO CTS-0018]     Created 3 clock buffers.

The register tree was then padded to match those subtrees. A register
behind no gate in tA sees the port's driver (0.19 ns), the long-wire buffer
from the south-edge pin (0.21 ns), a delay buffer (0.26 ns), the register
tree's own root (0.19 ns), eight trunk levels of ``sg13g2_buf_16`` at 0.12
to 0.21 ns each, and a ``sg13g2_buf_4`` leaf (0.18 ns). The trunk stages are
short because a buffer stands every 250 um: the wire of a segment adds about
11 ps, and the buffer's own delay sets the stage.

.. list-table:: Tree trials on the placed database of 05341df (tree stage after its repair, slow corner unless named)
   :header-rows: 1

   * - Trial
     - Gates split to
     - Tree settings
     - Register arrival min to max, mean (ns)
     - Spread (ns)
     - Fast mean (ns)
     - Hold buffers
     - Design area (um²)
   * - tA (T6)
     - 8
     - T1: buffers 4, 8, 16, root 16, ``buf_4`` leaves, no dummy loads, 250 um
     - 1.947 to 2.466, 2.167
     - 0.519
     - 1.057
     - 259
     - 1,757,662
   * - tB
     - 8
     - tA and ``-no_insertion_delay``
     - 1.909 to 2.868, 2.354
     - 0.959
     - 1.191
     - 454
     - 1,757,257
   * - tC
     - 8
     - tA and ``-sink_clustering_levels 2``
     - 1.990 to 2.466, 2.198
     - 0.476
     - 1.066
     - 328
     - 1,755,996
   * - tD
     - 8
     - tA, gate loads taken off during the build and put back, gate lifted one level where the net above had room (22)
     - 1.618 to 2.469, 2.056
     - 0.851
     - 1.024
     - 324
     - 1,697,899
   * - tE
     - 8
     - tD at 500 um
     - 1.496 to 2.382, 1.948
     - 0.886
     - 1.006
     - 460
     - 1,698,580
   * - tF
     - 8
     - tA at 500 um, built on ``clk_core`` and ``clk_cfg`` only (``-clk_nets``)
     - 1.670 to 2.430, 1.964
     - 0.760
     - 1.000
     - 425
     - 1,698,061
   * - tG
     - 4
     - tF
     - 1.707 to 2.242, 1.957
     - 0.535
     - 1.004
     - 469
     - 1,715,056
   * - tH
     - 6
     - tF
     - 1.724 to 2.784, 1.957
     - 1.060
     - 1.009
     - 486
     - 1,706,362
   * - tI
     - 4
     - tF and ``-no_insertion_delay``, gate loads off during the build, 117 of 837 gates lifted
     - 1.764 to 2.532, 2.101
     - 0.768
     - 1.088
     - 287
     - 1,709,272
   * - tJ
     - 8
     - tI, 130 of 429 gates lifted
     - 1.753 to 2.659, 2.163
     - 0.906
     - 1.128
     - 376
     - 1,696,383

Run 26's tree stage gave 2.325 to 2.919 ns, mean 2.692 ns, with 455 hold
buffers and 1,771,477 um² of design area. Building only the port nets
(``-clk_nets``) stopped the subtrees under the gates (no ``Created 3 clock
buffers`` in tF's log), and 500 um between trunk buffers took four levels
out of the trunk. Together they took 54,000 um² of buffers out of the
design against tA. In tF the gates became the sinks of a tree of their own,
balanced against the register tree, and the gate's delay then set the
spread: ``u_tracker/u_term_gate/u_cell_split8`` drove 8 flip-flops and
0.10 pF in 0.64 ns at the latest register, while a lane's operand gate with
6 nearby flip-flops took 0.34 ns at the earliest. Splitting to 4 (tG) cut the
spread from 0.760 to 0.535 ns at the same mean. Giving the gates to the
register tree as plain sinks (tB, tI, tJ) made every gated register a gate's
delay later than its neighbours, and lifting a gate one level helped only
where the net above had a free load.

.. list-table:: Global route after its repair (flow's estimate, ns)
   :header-rows: 1

   * - Trial
     - Slow setup (TNS)
     - Slow hold
     - Fast hold (TNS)
   * - run 26
     - -0.277 (-3.66)
     - +0.062
     - -0.104 (-0.22)
   * - tA
     - -0.551 (-4.93)
     - -0.053
     - -0.129 (-2.14)
   * - tE
     - -0.210 (-1.82)
     - -0.094
     - -0.165 (-0.98)
   * - tF
     - -0.869 (-4.31)
     - +0.022
     - -0.065 (-0.55)
   * - tG
     - -0.158 (-1.78)
     - -0.109
     - -0.180 (-1.55)

The other trials were stopped after the tree stage. The worst setup path at
global route is the register-port read from ``u_llr/window_source_valid``
to ``u_cfg_regs/mem_rdata`` in every trial, through the placement stage's
``sg13g2_buf_1`` fanout buffer ``fanout29592`` at 0.34 pF (1.75 ns), so its
slack moves with the clock arrivals at its two ends rather than with the
tree's quality. tG was taken into the flow.

Clock gates on load-enabled registers
-------------------------------------

The census of run 26 found 83 load enables behind no gate, on 2,590
flip-flops, worth an estimated 14.2 mW of flip-flop clock power (runs:
*Clock network of run 26, before the planned tree*). Commits 1ea7b82,
879572a and a11007f give 41 of them a ``clock_gate`` of their own in
``maxlog``, ``hyp_gen``, ``slot_seq``, ``align``, ``llr_out``, ``tracker``
and ``cfg_regs``, which takes 2,213 flip-flops off the free-running clock
(specification, *RTL freeze*). Synthesis then holds 120 gates against 79 and
the same 7,458 flip-flops, with 1,480,392 um² of cells against 1,497,580 um².
The model test, the case check, the unit benches, the loop, latency, reset
and reset-domain checks and ``make bench`` (sign-off's lock, design, bench,
mutants and coverage groups) pass on the merged RTL. The three mutant
survivors are those listed for run 26. The input registers behind
``s_sym_tvalid`` and ``s_own_tvalid`` were left ungated, because a gate
there would end a port path at a cell that runs earlier than the port
registers.

Run 30, stopped in the tree stage
---------------------------------

Run 30 was a clean ``make signoff FLOW_THREADS=12 SIGNOFF_CORES=8`` of
f2aec5c, the tree of tG with the gated RTL. With 2,213 more gated
flip-flops the split made 1,276 copies of 119 gates, and the tree stage
reported before its repair::

   [INFO CTS-0011]  Clock net "clk_core" for macros has 1396 sinks.
   [INFO CTS-0011]  Clock net "clk_core_regs" for registers has 1852 sinks.
     slow: setup WNS -2.527 ns, TNS -112.96 ns, hold WNS -1.031 ns, TNS -71.45 ns
      3.36 source latency u_lane[3]/square_q[16]$_DFF_P_/CLK ^
     -1.94 target latency u_tracker/correction_d[4]$_SDFF_PN1_/CLK ^

The run was stopped there and its placed database copied into trial folders
(r1 to r5, 4 or 6 threads). r1 repeated the stage: after its repair it ends
at -0.008 ns of slow setup, but the registers' arrivals run from 1.779 to
3.206 ns. The latest register's path ends in
``u_lane[3]/u_square_gate/u_cell_split11``, a copy with 4 flip-flops that
lie far apart, which drives 0.19 pF in 0.92 ns, and the port's driver now
carries the whole wire from the pin to the tree's root (0.51 ns), because
this placement has no long-wire buffer on ``clk_core``.

.. list-table:: Trials on run 30's placed database (tree stage after its repair, slow corner)
   :header-rows: 1

   * - Trial
     - Change against run 30
     - Gate copies
     - Register arrival min to max, mean (ns)
     - Setup after repair (ns)
     - Hold buffers
   * - r1
     - none
     - 1,276
     - 1.779 to 3.206, 2.200
     - -0.008
     - 608
   * - r2
     - gates clustered by 8 within 60 um for their tree
     - 1,276
     - 1.780 to 2.840, 2.199
     - -0.009
     - 575
   * - r3
     - groups of 8
     - 594
     - 1.772 to 2.918, 2.196
     - -0.020
     - 623
   * - r4
     - groups of 4 within 100 um, root buffer at the pin
     - 1,628
     - 1.650 to 2.306, 2.034
     - -0.075
     - 444
   * - r5
     - groups of 8 within 100 um, root buffer at the pin
     - 1,364
     - 1.725 to 2.340, 2.083
     - +0.003
     - 426

Limiting a group's span as well as its count removed the slow copies, and a
``sg13g2_buf_16`` beside the pin took the wire off the port's driver. r5
keeps 264 fewer copies than r4, ends the stage with positive setup and
gives the smaller spread (0.615 against 0.656 ns), so its settings went into
the flow (51a31de). At r5's global route the slow setup before repair was
-0.859 ns (TNS -192.07), with -0.177 ns of slow hold and -0.198 ns of fast
hold; the figures after its repair were not waited for.

ECO rounds
----------

Runs 24 to 28 had two full ECO rounds and a sizing-only third. The second
round buffered again on placement estimates that run straight over the
SRAMs, and on run 26 its ``sg13g2_buf_1`` fanout chain lost 0.585 ns, which
the third round won back (runs: *ECO round 2's fanout buffers, traced on run
26*). Since c45c525 the stage has two rounds. The first repairs slew,
capacitance, fanout, setup and hold on the extracted route and times the
nets that it changes on placement estimates. The second times them on their
own extraction and only resizes and mends hold, so no round buffers on an
estimate that the next cannot correct. ``repair_design`` may not use a delay
cell, which it took as its cheapest buffer when the small buffers were
barred. A round that ends with less slow setup or fast hold slack than it
began with fails its stage and renames its database and views to
``*_failed``. Slack above the margin that the round repairs to (0.05 ns of
setup, 0.06 ns of hold in the first round and 0 in the second) counts as
that margin. The global-route timing of the round's changed nets, which
stopped with RSZ-0074 before, was not tried again.

Run 31
------

Run 31 is a clean ``make signoff FLOW_THREADS=12 SIGNOFF_CORES=8`` of
51a31de in a fresh clone with an empty build folder. Its placement is run
30's, byte for byte, and its tree stage is trial r5's. The flow's figures by
stage (slow setup, fast hold):

.. list-table:: Run 31 by stage (flow's estimate, then its extraction)
   :header-rows: 1

   * - Stage
     - Slow setup WNS (TNS)
     - Hold slow, fast
     - Note
   * - placement
     - +0.032
     -
     - 1,623,725 um² of design area
   * - tree
     - +0.003
     - +0.040, +0.030
     - arrivals 1.725 to 2.340 ns, mean 2.083 ns; 426 hold buffers
   * - global route
     - -0.525 (-9.05)
     - -0.115, -0.212
     - 0 overflow
   * - detailed route, extracted
     - -0.114 (-0.11)
     - -0.293, -0.132
     - main route 0 markers at iteration 4
   * - ECO round 1
     - +0.039
     - +0.202, +0.059
     -
   * - ECO round 2 (sizing)
     - +0.039
     - +0.202, +0.057
     - 1,710,584 um² of design area

Both rounds passed their own rule::

   ECO round 5_3_eco: slow setup -0.114 to 0.039 ns, fast hold -0.132 to 0.059 ns
   ECO round 5_4_eco: slow setup 0.039 to 0.039 ns, fast hold 0.059 to 0.057 ns

The second round found nothing to resize on the worst path, the read of
``u_llr_ram1`` into ``u_llr/word_data[1][2]``. Its SRAM clock comes through
``sram_clock_buffer_5``, which the tree stage makes as a copy of the nearest
leaf buffer. With the new tree that leaf is an ``sg13g2_buf_4``, and it
drives the SRAM pin 332 um away with 0.23 pF in 0.37 ns, so the SRAM starts
its 5.64 ns access late.

Sign-off failed on two checks::

   FAIL  electrical   15 of 19 items passed, 591 s
        fail slew/func/slow_1p08V_125C: 6 pins over; worst _295_/A 2.78 ns (at most 2.507), ANTENNA_26/A 2.78 ns (at most 2.507)
        fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_llr/u_llr_ram1/hold29996/X 300.6 fF (at most 300)
   PASS  slack        39 of 39 items passed, 710 s
   FAIL  clocks       8 of 10 items passed, 936 s
        fail slew/func/typ_1p20V_25C: 218.5 ps (at most 150), u_lane[2]/operand_point[19]$_DFF_P_/CLK; 1903 of 7458 pins over

The clock-pin slew at the typical corner is the tree's own fault. A split
gate drives up to 8 flip-flops and up to 100 um of wire, and
``sg13g2_slgcp_1``, the library's only usable gate, cannot do that within
150 ps, so 1,903 flip-flop clock pins are over the limit. The tree stage
checks slew against the Liberty limit at the slow corner only, which is why
it passed. The electrical misses come from the ECO rounds. ``_295_/A`` is
``llr_read_data[27]``, the memory-window read from ``u_llr``, whose
``sg13g2_a21oi_1`` driver carries a long wire and an antenna diode, and
``hold29996`` is a hold buffer. The first round's electrical repair ran
before its own route, and the sizing-only second round repairs no slew or
capacitance. The flow of release 1.0.1 had a second full round with that
repair before its sizing round, and its sign-off runs passed ``electrical``.

The other 27 checks passed, ``slack``, ``power``, ``drc`` and ``lvs``
among them::

   SIGNOFF FAIL demod (not signed off): 27 passed; failed: clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

.. list-table:: Run 31 against run 29 (sign-off figures, and ``make clock-report`` on the final database)
   :header-rows: 1

   * - Figure
     - Run 29 (release 1.0.1)
     - Run 31
     - Target of release 1.1
   * - ``power_mw``, bench workload, typical
     - 114.3
     - 73.4
     - at most 95
   * - ``clock_power_mw``
     - 52.56
     - 22.34
     - at most 30
   * - ``sequential_power_mw``, ``combinational_power_mw``
     -
     - 30.89, 17.95
     -
   * - ``clk_core`` insertion, slow, min, mean, max (ns)
     - 2.080, 2.462, 2.697
     - 1.514, 1.725, 2.079
     - mean at most 1.8
   * - ``clk_core`` spread, slow, fast (ns)
     - 0.617, 0.341
     - 0.565, 0.323
     - at most 0.35 (slow)
   * - ``clk_core`` insertion, fast, mean (ns)
     - 1.150
     - 0.827
     -
   * - setup slack, slow, typical, fast (ns)
     - +0.241, +1.831, not listed here
     - +0.039, +1.769, +2.533
     - slow no worse than run 26's +0.067
   * - hold slack, fast, slow (ns)
     - +0.060, +0.199
     - +0.057, +0.202
     - fast no worse than run 26's +0.054
   * - clock-pin slew, typical (ps)
     - 93.9
     - 218.5
     - at most 150 (sign-off)
   * - cell area (um²), utilization
     - 1,375,662, 52.48%
     - 1,304,907, 50.40%
     - at most 53%
   * - placed cells
     - 99,822
     - 96,400
     -
   * - static IR drop
     - 0.161%
     - 0.105%
     - 3%

The own checks that ``make signoff`` runs after sign-off passed on run 31's
final database: scan shift through all 8 chains, the four-state reset,
tracker loop, latency, reset domains and ``make check-final``. ``make
spare-list`` on the same database listed 448 spare cells in 32 groups, none
in use::

   448 spare cells in 32 groups listed in build/demod/6_final_spares.txt

The insertion and spread in this table are the flow's extraction at
nominal RC, as in the *Integration notes*, and lie below the tree stage's
figures, which use the placement estimate with 12% more capacitance. Power,
clock power, the mean insertion and utilization meet the release's targets
on run 31. The spread, the slow setup margin and sign-off's ``clocks`` and
``electrical`` checks do not, so run 31 is not a release.
