Trial synthesis and the lane count
==================================

The first synthesis of the full RTL (ORFS, hierarchical, ``ABC_AREA = 1``, at
the slow corner, commit 18eb4fe) gave 91,203 cells, 1.531 mm² with the six
SRAMs and 1.125 mm² of standard cells. Without the 6,548 buffers and 39 tie
cells that is 84,610 logic cells, of which 6,986 are flip-flops.

.. list-table:: Cells by unit (``synth_stat.txt``, LANES = 8)
   :header-rows: 1

   * - Unit
     - Cells
   * - ``u_rf``
     - 18,607
   * - ``u_maxlog``
     - 15,519
   * - ``u_tracker``
     - 14,664
   * - ``u_gen``
     - 9,018
   * - ``u_lane[0]`` to ``u_lane[7]``
     - 8 x 1,690
   * - ``u_seq``
     - 3,079
   * - ``u_llr``
     - 2,922
   * - ``u_align``
     - 2,414
   * - ``u_cfg_regs``, ``u_cfg_port``
     - 1,473, 349

The plan's estimate of 32,000 cells was low by a factor of 2.6. The register
file's eight 24-bit 32:1 read multiplexers, the four LLR scaling multipliers
with the winner's compare tree, and the tracker's and generator's multipliers
hold two thirds of the cells.

Lane count
----------

The requirements ask for the LANES value in 4 to 12 that comes nearest 32,000
cells. Only LANES = 8 was synthesized. A lane with its read port costs about
1,690 cells in the lane and about 2,100 in the register file's multiplexers,
so LANES = 4 would still give about 69,000 cells, far from 32,000 as well. With
fewer than eight lanes a 16APSK symbol takes 64 / LANES cycles, more than the
specification's 8.0 cycles per symbol (``bench_cycles_per_symbol``), so LANES
stays at 8, the smallest value that meets the throughput. Values above 8 would
give 16APSK spare rate (R10) but move further from the planned size; they were
not synthesized.

What was not checked: the per-lane cost above is read from the hierarchical
report, not from a synthesis at another LANES value.
