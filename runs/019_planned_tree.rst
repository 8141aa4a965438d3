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
