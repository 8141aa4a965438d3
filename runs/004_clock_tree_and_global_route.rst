Clock tree and global route, first pass
=======================================

Run 6's placed database (RTL of 0a9b27b) went on through ``flow/scripts/cts.tcl``
and ``flow/scripts/route.tcl`` with eight threads. Each stage was run as the
openroad command of its make rule, with ``DEMOD_BUILD=build/run6``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Slow setup WNS, TNS (ns)
     - Slow hold (ns)
     - Fast hold WNS, TNS (ns)
     - Overflow
     - Utilization
   * - tree built
     - -0.273, -2.98
     - -0.497
     - -0.275, -44.22
     -
     -
   * - tree, after repair
     - +0.020, 0.00
     - +0.075
     - +0.017, 0.00
     -
     - 53%
   * - global route
     - -0.877, -130.06
     - -0.002
     - -0.112, -1.67
     - 0
     -
   * - global route, after repair and a second route
     - -0.840, -26.45
     - +0.044
     - -0.092, -1.98
     - 0
     - 53.0%

Clock tree
----------

The SRAM clock pins are taken off ``clk_core`` before the tree and hung on the
nearest leaf buffer with a free load afterwards, 32 to 79 um away, so the SRAMs
share the register tree. The stage stops if an SRAM clock pin ends on another
net (seen with one ``A_CLK`` disconnected on purpose). Register arrivals at
``clk_core`` span 2.463 to 2.827 ns at the slow corner and 1.341 to 1.530 ns at
the fast one; ``clk_cfg`` spans 0.455 to 0.472 ns. The clock gates sit on an
early branch that the tree builder balanced with 53 delay buffers. The tree is
2,185 ``sg13g2_buf_16`` and 440 dummy loads, 102,849 um², about three points of
utilization. Two trials with smaller buffers cut it to 62,000 and 57,000 um²
but spread the arrivals to 2.56 to 3.84 ns and lost 0.5 ns of setup, so the
stock tree stays. Repair after the tree added 435 hold buffers::

  [INFO RSZ-0032] Inserted 435 hold buffers.
    slow: setup WNS 0.020 ns, TNS 0.00 ns, hold WNS 0.075 ns, TNS 0.00 ns
    fast: setup WNS 2.234 ns, TNS 0.00 ns, hold WNS 0.017 ns, TNS 0.00 ns
  Design area 1779293 um^2 53% utilization.

Global route
------------

::

  Metal2          272260        156171           57.36%             0 /  0 /  0
  Metal3          473394        199359           42.11%             0 /  0 /  0
  Metal4          672986        229246           34.06%             0 /  0 /  0
  Metal5          802690        112913           14.07%             0 /  0 /  0
  [INFO ANT-0002] Found 0 net violations.
    slow: setup WNS -0.840 ns, TNS -26.45 ns, hold WNS 0.044 ns, TNS 0.00 ns
    fast: setup WNS 2.148 ns, TNS 0.00 ns, hold WNS -0.092 ns, TNS -1.98 ns

Antenna repair needed five rounds (367 diodes and 117 jumpers). An incremental
route after repair stopped with ``GRT-0116`` (congestion), so the stage routes
the whole design again after repair. The congestion map shows the register-file
fence and the ring around it as the hot area.

.. image:: images/006_grt_congestion.png

Worst paths and cause
---------------------

The worst setup paths run from the register-file read-address registers to the
lane operand registers (``u_lane[5]/operand_point[8]`` at -0.84 ns,
``u_lane[6]`` at -0.68 ns) and through the generator's multipliers. Each
address bit fans out through eight ``sg13g2_buf_1`` stages of fanout 8, with
slews up to 1.33 ns, about 6 ns in all. The read path is fixed at one cycle by
the specification, so the fix is stronger buffering of the address fan-out
before global route, not a pipeline stage.

Also left in ``5_1_grt.odb``:

- fast-corner hold of -0.092 ns after the second route;
- slew of 1.32 ns against 0.60 on ``u_llr/u_llr_ram1/u_macro/A_DIN[14]``, and
  0.36 pF against 0.30 on one ``u_rf`` net;
- a hold skew of -1.17 ns between ``u_llr/word_data[1][0]`` (3.61 ns) and
  ``word_valid[1]`` (2.74 ns), probably the leaf net that also carries the two
  LLR SRAM clock pins; not confirmed;
- utilization 52.996%, against the specification's 53% on the routed design,
  with no room left for routing repair.

Detailed routing was started and stopped after its first iteration, which left
26,045 markers (mostly Metal2 spacing and shorts on Metal2 to Metal4); no
routed database exists. Not run: detailed routing to the end, fill, the final
database and GDS, and the checks of ``detail_route.tcl``.

Next: a buffer of its own for each SRAM clock pin, a lighter tree (no dummy
loads, ``buf_8`` leaves under a ``buf_16`` trunk), and stronger buffering of the
``u_rf`` address fan-out, each judged at the tree and at global route before
detailed routing is tried again with about an hour for it. The outline is not
frozen: 53% at global route says the core must grow before the RTL freeze.
