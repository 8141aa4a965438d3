Placement runs on the designed floorplan
========================================

These runs took the full RTL through the project's floorplan and placement
stages (``make place``), at the slow and fast corners with scan flops, ideal
clocks, 5% OCV and 220 ps of setup uncertainty. The placement stage aimed
at a slow-corner WNS no worse than -0.37 ns (5% of the period) on the placed
design.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Core (um)
     - Utilization
     - Slow WNS, TNS (ns)
     - Slow hold WNS (ns)
   * - 1
     - 18eb4fe
     - 1458.24 x 2336.04
     - 51%
     - -0.711, -4.41
     - -0.467
   * - 3
     - 8269c76
     - 1451.52 x 2324.70
     - 47%
     - -68.6 (flow fault)
     - -0.463
   * - 4
     - 8269c76
     - 1452.96 x 2328.48
     - 49.3%
     - -0.162, -0.21
     - -0.459
   * - 5
     - 8269c76
     - 1452.96 x 2328.48
     - 49.3%
     - +0.025, 0.00
     - -0.459
   * - 6
     - 0a9b27b
     - 1452.96 x 2328.48
     - 49.3%
     - +0.025, 0.00
     - -0.459

Hold is not repaired before the clock tree, so its figures only show the size
of the work left for that stage (SRAM data inputs and shift paths).

Run 1
-----

The worst path ran through 33 chained single-load ``rebuffer`` cells that
``repair_timing`` had strung between ``u_maxlog`` and a tracker multiplier, and
each of them then failed setup itself::

  slow: setup WNS -0.711 ns, TNS -4.41 ns, hold WNS -0.467 ns
  [WARNING RSZ-0062] Unable to repair all setup violations.

Fix: the placement stage now finds such chains after ``repair_timing`` and
removes them before legalization.

Run 3
-----

``remove_buffers`` was given escaped names such as ``u_lane\[3\]/rebuffer1``,
matched nothing, and stripped every buffer in the design, the scan-enable tree
included::

  [INFO RSZ-0026] Removed 11675 buffers.
  slow: setup WNS -68.614 ns, TNS -395770.88 ns, hold WNS -0.463 ns
  scan_en  8  7193  -7185 (VIOLATED)

Fix: the cells are passed as objects, and the stage stops if the number
removed differs from the number found.

Run 4
-----

The worst path was the register-file read, ``u_rf/address_q[27]`` through ten
buffer stages to ``u_lane[5]/operand_point[8]``, which legalization had
stretched after repair. Fix: a second ``repair_timing`` after legalization.

Run 5
-----

::

  core 1452.96 x 2328.48 um (3376147 um2), die 1473.12 x 2351.16 um
  u_rf: 17079 cells, 180362 um2, fence 474.24 854.28 998.88 1379.70 um (274803 um2)
  after repair_timing
    slow: setup WNS 0.025 ns, TNS 0.00 ns, hold WNS -0.459 ns
    fast: setup WNS 2.251 ns, TNS 0.00 ns, hold WNS -0.196 ns
  Design area 1669148 um^2 49% utilization.
  [INFO PSM-0040] All shapes on net VDD are connected.
  [INFO PSM-0040] All shapes on net VSS are connected.

The placed design holds 100,314 standard cells (19,489 buffers and inverters,
6,572 tie cells, 7,114 scan flops). A global route of run 4's placement, made
as a trial and not repeated on run 5, had no overflow, with Metal2 55.8% used.
The floorplan check passed on every item; the farthest lane operand register
lies 63.8 um from the register-file fence.

.. image:: images/005_place.png

Findings
--------

- Lane operand registers: without a band on each side of the ``u_rf`` fence,
  28 of them landed up to 351 um from it in an experiment. A 100 um inclusive
  band on each side now holds them.
- Buffer removal inside ``repair_timing`` took the buffer trees off wide select
  nets in ``u_rf`` and left a 49-load net with a 5.1 ns slew, so it is skipped.
- Utilization at placement is already 49.3%, leaving about 3.7 points for the
  clock tree and hold buffers before the specification's 53%.

Run 6
-----

Run 6 repeated the flow from synthesis on the committed RTL of 0a9b27b with
``make place check-floorplan early`` in 1,036 s on eight threads. It gave the
same figures as run 5, whose RTL was the same working tree, and 89,097
synthesized cells. ``make check-floorplan`` passed every item, and
``signoff run --early`` passed lock, exceptions, constrained and sdc (SIGNOFF
PARTIAL), with this note::

  note: timed by set_max_delay alone, with no port budget: rst_cfg_n, rst_core_n, scan_in[0], ...

The resets and the scan ports have no budget in the specification's limits, so
they are bounded by ``set_max_delay`` in the constraints.

The worst ``clk_core`` endpoints of run 6 at the slow corner, with placement
parasitics (``report_checks -group_path_count 5 -format end``)::

  Endpoint                                                      Required  Actual  Slack
  u_tracker/correction_d[7]$_SDFF_PN1_/D                           6.82    6.80    0.03
  u_tracker/correction_d[8]$_SDFF_PN1_/D                           6.83    6.79    0.04
  u_gen/g_cloud[0].u_multiplier/product_qq[18]$_DFF_P_/D           6.85    6.81    0.04
  u_cfg_regs/xfer_read_data[31]$_SDFFCE_PP0P_/D                    6.83    6.79    0.04

The tracker's correction term (the saturated accumulator sum), the cloud
multiplier's product register and the register read multiplexer set the
period; each is one adder or multiplier stage that a later pipeline split can
relieve if the routed parasitics need it.

A trial global route of run 6's placement (``flow/scripts/route_trial.tcl``,
layer adjustments 0.65, 0.5, 0.15 and 0.15 on Metal2 to Metal5) had no
overflow on any layer::

  Metal2          272260        152407           55.98%             0 /  0 /  0
  Metal3          473394        192640           40.69%             0 /  0 /  0
  Metal4          672986        212939           31.64%             0 /  0 /  0
  Metal5          802690        100435           12.51%             0 /  0 /  0
  Total          2221330        658421           29.64%             0 /  0 /  0
  after trial global route
    slow: setup WNS -1.688 ns, TNS -81.36 ns

The congestion map (``flow/scripts/congestion_image.tcl``, usage against the
adjusted capacity) shows the register-file fence, the lane bands around it and
the LLR channel's east mouth at 80 to 100%, with the rest of the core below
60%. Those areas are where detailed routing will be slowest.

.. image:: images/006_congestion.png

With global-route parasitics and ideal clocks the slow corner loses 1.7 ns,
which the clock tree stage's repair has to win back; the closing notes report
about 0.6 ns of this at IHP, recovered after extraction.

Not done: no clock tree, hold repair or routing yet, and no global route of
run 5 itself.
