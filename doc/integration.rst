Integration notes
=================

``demod`` is delivered as a hard macro for IHP SG13G2: a 1475.52 x 2354.94 um
rectangle with its long edge on the west, six SRAMs inside, signal pins on the
west and south edges and its supply on TopMetal1. It runs on two asynchronous
clocks, ``clk_core`` at 135 MHz for the streams and ``clk_cfg`` at 50 MHz for
the register port. These notes are for the engineer who places it in the chip.
What the block does at its ports is given in the *Interface* document, and the
plan with its floorplan and clocking in the specification (*Paired-carrier
soft demodulator*).

The figures come from run 35, a ``make signoff`` of commit 6327700 in a
fresh clone with an empty build folder, which also wrote the views (runs:
*Run 35 and release 1.1*). Sign-off ended SIGNOFF PASS with 29 checks
passed, every own check passed (``make check-final`` at 50.9% utilization),
and ``make handoff-check`` passed. This is release 1.1. It keeps the outline,
pins, grid and ports of release 1.0, but its register-port crossing, the
clock gates on the load-enabled registers, the clock tree and the spare
cells are new, so its slacks and clock arrivals are not those of release
1.0.1.

Views
-----

``make handoff`` writes the views into ``build/demod/views/``, each from the
final database.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - File
     - Content
   * - ``demod.gds``
     - Layout with the SRAM cells merged, the file that sign-off's DRC and LVS
       judged.
   * - ``demod.lef``
     - Abstract: outline, pins, supply pins and obstructions.
   * - ``demod_slow.lib``, ``demod_fast.lib``
     - OpenSTA timing models of the ``func`` mode at 1.08 V, 125 C and
       1.32 V, -40 C; input setup and hold arcs with the block's derates
       (see *Port timing*).
   * - ``demod.v``
     - Netlist without fill cells, the one that sign-off's gate-level bench
       simulated.
   * - ``demod_slow.spef``, ``demod_fast.spef``
     - Parasitics of each corner, from which the Liberty views were timed.
   * - ``demod_func.sdc``, ``demod_shift.sdc``
     - The block's constraints of each mode as the timer holds them.
   * - ``demod.pins``
     - The pin file (``flow/demod.pins``).

``make handoff-check`` reads the views back as the chip does and writes a
report per view into ``views/readback/``. On run 35 the LEF, both Liberty
views, the netlist and the GDS passed it (see *Port timing*). ``make
clock-report`` writes the clock figures of this document.

Outline and pins
----------------

The die is 1475.52 x 2354.94 um and the core lies 10.08 um inside it on the
west and east edges and 11.34 um on the south and north. Run 35's LEF has
this outline and all 222 signal pins where the pin file puts them, as
``make handoff-check`` read it back. The block is placed in R0. A mirrored or
rotated placement would move the buses off the west edge or reverse their
order, which the chip's spine does not allow.

Every signal pin is a 0.20 x 0.72 um shape that touches the die edge. The
three AXI4-Stream buses use the west edge on Metal3, each LSB first from the
south. The register port, clocks, resets and scan pins use the south edge on
Metal2, east of the own-window SRAMs. The pin file gives one group a line,
placed in the order written, and the offset is measured from the named die
corner to the first pin of the group.

.. list-table::
   :header-rows: 1
   :widths: 8 9 10 8 9 56

   * - Edge
     - Corner
     - Offset (um)
     - Pitch (um)
     - Layer
     - Pins, in order
   * - west
     - south
     - 160.02
     - 2.10
     - Metal3
     - ``s_sym_tdata[0:31]``, ``s_sym_tvalid``, ``s_sym_tready``
   * - west
     - south
     - 239.82
     - 2.10
     - Metal3
     - ``s_own_tdata[0:15]``, ``s_own_tvalid``, ``s_own_tready``
   * - west
     - north
     - 198.24
     - 0.84
     - Metal3
     - ``m_llr_tdata[0:63]``, ``m_llr_tuser[0:1]``, ``m_llr_tvalid``,
       ``m_llr_tready``
   * - south
     - west
     - 913.92
     - 0.96
     - Metal2
     - ``clk_core``, ``rst_core_n``, ``clk_cfg``, ``rst_cfg_n``
   * - south
     - west
     - 918.72
     - 0.96
     - Metal2
     - ``cfg_req``, ``cfg_write``, ``cfg_addr[0:11]``, ``cfg_wdata[0:31]``,
       ``cfg_ack``, ``cfg_err``, ``cfg_rdata[0:31]``
   * - south
     - west
     - 995.52
     - 0.96
     - Metal2
     - ``scan_en``, ``test_mode``, ``scan_in[0:7]``, ``scan_out[0:7]``

The LLR group sits between 142.0 and 198.2 um below the north edge, level
with the channel between the two LLR SRAMs. The north-west stack of SRAMs
(``u_llr_ram0``, ``u_llr_ram1`` and ``u_hist_ram``) stands 120.42 um east of
the core's west edge on run 35 (``make check-final``). The corridor between
the stack and the edge is kept free of cells beside the SRAMs and stays open
beside the channel, so the LLR output register can sit close to its pins.
Run 35's LEF obstructs Metal1 to TopMetal1 from the west edge to
x = 1465.44 um over the full height (``make handoff-check``), so the chip
routes to each pin from outside the outline. The 10.08 um strip along the
east edge is left free in the LEF, and TopMetal2 is free everywhere.

Power grid
----------

The block has one supply pair, ``VDD`` and ``VSS``, on TopMetal1 pins that run
the full height of the die.

.. list-table::
   :header-rows: 1
   :widths: 14 14 12 16 44

   * - Layer
     - Direction
     - Width (um)
     - Pitch (um)
     - Use
   * - Metal1
     - horizontal
     - 0.44
     - 3.78
     - rails along the cell rows
   * - Metal5
     - vertical
     - 2.2
     - 20.0
     - straps over each SRAM, joining its Metal4 supply pins to TopMetal1
   * - TopMetal1
     - vertical
     - 2.2
     - 75.6 per net
     - straps and supply pins, ``VSS`` from x = 22.58 um and ``VDD`` from
       x = 60.38 um, alternating every 37.8 um (20 ``VSS``, 19 ``VDD``)

The chip's TopMetal2 must cross the block and connect to every TopMetal1
strap through TopVia2. The Metal1 rails reach TopMetal1 through via stacks at
every strap, and the SRAMs through their Metal5 straps, so the block has no
supply path of its own between straps other than the thin rails.

Sign-off's static IR drop on run 35 (check ``ir``) was 0.096% on ``VDD``
(1.16 mV) and 0.109% on ``VSS`` (1.31 mV) against the specification's 3% per
rail, with 75.6 mW from the bench workload at the typical corner (check
``power``). That check feeds each net at all of its TopMetal1 pin shapes,
along the whole length of every strap, as an ideal supply. The chip's
TopMetal2 feeds each strap only where it crosses, so the drop inside the
block will be higher, and the chip's own drop adds to it. Both must be
computed at the chip with its real feed points.

Clocks
------

``clk_core`` (7.407 ns) and ``clk_cfg`` (20 ns) are asynchronous, and the only
paths between them are the register handshake and the reset synchronizers.
Inside the block those paths are bounded by ``set_max_delay`` of one
``clk_core`` period with no hold check. The chip treats the two clocks as
unrelated at this block. ``clk_cfg`` may stop while no access is in progress.
The streams carry on. In ``shift`` both clocks run at 25 MHz (40 ns).

Each clock has a tree built from its pin with ``sg13g2_buf_4`` leaves and no
dummy loads. Every clock gate is copied for each group of at most 4 of its
flip-flops within 100 um and drives them with no buffer below it
(specification, *Clock tree*). The insertion delay counts from the clock pin
with the SDC's ``sg13g2_buf_4`` driver on the port, to the clock pins of the
flip-flops (SRAMs left out), midway between the early and late arrival under
the 5% derates. The skew is the spread of those latencies.

.. list-table:: Insertion delay and skew, run 35, ``make clock-report`` (flow's extraction, nominal RC)
   :header-rows: 1

   * - Clock
     - Corner
     - Flip-flops
     - Min (ns)
     - Mean (ns)
     - Max (ns)
     - Skew (ns)
   * - ``clk_core``
     - slow
     - 7,394
     - 1.394
     - 1.600
     - 1.932
     - 0.538
   * - ``clk_core``
     - fast
     - 7,394
     - 0.666
     - 0.783
     - 0.938
     - 0.272
   * - ``clk_cfg``
     - slow
     - 141
     - 0.521
     - 0.596
     - 0.734
     - 0.212
   * - ``clk_cfg``
     - fast
     - 141
     - 0.227
     - 0.265
     - 0.332
     - 0.105

With its own parasitics, 12% more capacitance at the slow corner and 12% less
at the fast one, sign-off measured a mean of 1.664 and 0.749 ns for
``clk_core`` and 0.614 and 0.258 ns for ``clk_cfg`` on run 35 (check
``clocks``). The Liberty views carry the spread as minimum and maximum clock
tree paths of each clock pin, which a chip tree builder uses as the block's
insertion delay. Run 35's slow view (``make handoff``) gives 1.19 to 1.97 ns
for ``clk_core`` and 0.41 to 0.64 ns for ``clk_cfg``.

The port budgets count from the clock's mean arrival, taken at the register
nearest to it, and the port registers of every interface lie close to that
mean:

.. list-table:: Port registers, run 35, ``make clock-report``
   :header-rows: 1

   * - Interface
     - Clock
     - Registers
     - Mean, slow (ns)
     - From the clock's mean, slow (ns)
     - From the clock's mean, fast (ns)
   * - symbol input
     - ``clk_core``
     - 34
     - 1.619
     - +0.019
     - +0.023
   * - own-symbol input
     - ``clk_core``
     - 29
     - 1.601
     - +0.001
     - +0.009
   * - LLR output
     - ``clk_core``
     - 90
     - 1.631
     - +0.031
     - +0.025
   * - register port
     - ``clk_cfg``
     - 80
     - 0.578
     - -0.018
     - -0.010

With sign-off's parasitics every one of the 153 ``clk_core`` port registers
lies within 0.232 ns of the mean at the slow corner, and the 80 ``clk_cfg``
port registers within 0.147 ns (run 35, check ``clocks``).

The chip's tree should therefore bring the block's clock pins about one mean
insertion delay ahead of the neighbours' flip-flops, so that the budgets
below hold as they were closed.

Resets
------

``rst_core_n`` and ``rst_cfg_n`` are active low, asserted asynchronously and
released through a two-stage synchronizer on their own clock, so a domain
leaves reset on the second rising edge of its clock after the pin rises. The
reset pins are bounded by one ``clk_core`` period (7.407 ns) from the pin and
have no removal check, because they belong to no clock. Each reset acts on its
own domain, and the other half of the register handshake learns of it through
synchronizers of its own clock (the specification's *Clocks and resets* gives
the edges).

.. list-table::
   :header-rows: 1
   :widths: 16 56 28

   * - Reset alone
     - Effect
     - Width
   * - ``rst_core_n``
     - The datapath, every register but PORT_STATUS and the core half of the
       handshake return to their reset values. ``s_sym_tready``,
       ``s_own_tready`` and ``m_llr_tvalid`` fall at once and stay low until
       CTRL.RUN is written, and symbols and LLRs inside are lost. A register
       request waits without ``cfg_ack``, and one that the reset cut is
       answered once after it with ``cfg_err`` = 1.
     - at least 40 ns with both clocks running
   * - ``rst_cfg_n``
     - The ``clk_cfg`` half of the handshake and PORT_STATUS are cleared.
       ``cfg_ack`` and ``cfg_err`` fall at once and stay low. The streams
       carry on and the registers keep their values.
     - no minimum of its own

No port accepts a transfer while the logic behind it is in reset. The streams
stay stopped after a core reset until the datapath is started, and the
register port takes no request while ``clk_cfg`` is in reset. The *Interface*
document (section *Resets*) gives the outcome of each reset in mid-traffic and
of an access in the first cycle after it. In ``test_mode`` the flip-flops take
their resets straight from the pins, so both pins are held high while the
chains shift.

Port timing
-----------

The block was closed to the port budgets of the specification, each counted
from the mean clock arrival at the block's port registers (``at_mean_arrival``
in ``flow/constraints/demod_func.sdc``). A budget applies to every pin of its
bus in both directions. Every input is driven by an ``sg13g2_buf_4``, clocks
included, and every output carries 10 fF. Setup is checked at the slow corner
with 220 ps of uncertainty and hold at both corners with 50 ps, all under 5%
OCV.

.. list-table::
   :header-rows: 1
   :widths: 15 13 12 12 24 12 12

   * - Interface
     - Clock
     - Input delay, max / min (ns)
     - Output delay, max / min (ns)
     - Neighbour
     - Setup slack, slow (ns)
     - Hold slack, fast (ns)
   * - symbol
     - ``clk_core``
     - 3.0 / 0
     - 3.0 / 0
     - timing recovery, next to the block
     - +1.776
     - +0.076
   * - own symbol
     - ``clk_core``
     - 3.7 / 0
     - 3.7 / 0
     - delay-line controller, across the die
     - +0.805
     - +0.102
   * - LLR
     - ``clk_core``
     - 3.3 / 0
     - 3.3 / 0
     - LDPC decoder
     - +0.161
     - +0.276
   * - register port
     - ``clk_cfg``
     - 10.0 / 0
     - 10.0 / 0
     - register host
     - +7.619
     - +0.090

The slacks are sign-off's on run 35 (check ``slack`` and its timing of the
``func`` mode), per interface at its worst port. In setup that port is
``s_sym_tvalid`` for the symbol bus and ``s_own_tvalid`` for the own-symbol
bus, and in hold it is ``s_sym_tdata[7]`` and ``s_own_tdata[1]``. For the
register port it is ``cfg_wdata[5]`` in setup and ``cfg_req`` in hold. The
LLR figures are those of ``m_llr_tready``. The LLR outputs are driven straight
from the output register and have +1.662 ns of setup (``m_llr_tdata[46]``)
and +0.182 ns of hold (``m_llr_tdata[7]``). The cycles at the LLR port are
given in the *Interface* document (sections *LLR stream* and *Latency*).

The budgets assume this of the neighbours:

- Timing recovery launches ``s_sym_tdata`` and ``s_sym_tvalid`` from
  flip-flops and gets them to the block's pins within 3.0 ns of its clock edge,
  and it captures ``s_sym_tready`` with 3.0 ns left in the cycle for its own
  wire and setup.
- The delay-line controller is across the die, so its 3.7 ns include the long
  wire to the west edge. ``s_own_tready`` leaves it the same 3.7 ns.
- The LDPC decoder takes ``m_llr_tdata``, ``m_llr_tuser`` and ``m_llr_tvalid``
  3.3 ns before its clock edge, and ``m_llr_tready`` reaches the block within
  3.3 ns.
- The register host holds address and data stable while ``cfg_req`` is high,
  and the handshake is four-phase, so the 10 ns of each 20 ns cycle only bound
  the wires.
- Every minimum delay is 0, so a neighbour's output must not change before
  the clock edge at the block's port registers plus their hold time. With the
  clocks balanced as above, any flip-flop output does that.

The Liberty views model the ports for the chip's timer. They are written
in the ``func`` mode, each corner in an OpenSTA session of its own, from a
copy of the functional SDC without its ``set_driving_cell`` and ``set_load``
lines, since ``write_timing_model`` counts both into the arcs and the chip's
own drivers and loads come on top. The model writer measures every arc
without derates. The delay arcs (clock to output) stay nominal, and the chip
derates them as any cell's. The setup and hold arcs of the inputs are
measured again in a session of their own (``view_margins.tcl``): with the
block's 5% derates and the SDC's ``sg13g2_buf_4`` on the inputs, less that
driver's own delay, after a nominal pass that must give the model's own
values within 2 ps. On run 35 those values are up to 0.244 ns above the
nominal ones at the slow corner and 0.096 ns at the fast one. So the chip:

- applies ``set_timing_derate -cell_delay`` at 0.95 early and 1.05 late, as
  the block's SDC does, and no ``-cell_check`` derate, which would count the
  block's own derates twice;
- drives the inputs with edges no slower than an ``sg13g2_buf_4`` gives at the
  pin's capacitance, because a scalar check cannot follow the input slew (the
  slower edge of that driver against an ideal one moved the slow-corner arcs
  by -0.029 to +0.032 ns);
- takes the block's own tree from the views' ``min_clock_tree_path`` and
  ``max_clock_tree_path`` arcs, which are nominal.

``make handoff-check`` reads each view at a top under the project's SDC,
with the block as a macro and every port wired to a top port. Each clock pin
gets the reference register's arrival of the flat block, late for setup
paths and early for hold paths, as a negative latency, less the share of the
SDC's driver on the clock port, which the views' arcs do not contain (a
second flat session times the reference registers from an ideal edge). The
check compares every port's slack there with the slack of the block timed
flat with sign-off's parasitics, and allows 20 ps. Both views of run 35
passed:

.. list-table:: Liberty readback against the flat block, run 35, ``make handoff-check``
   :header-rows: 1
   :widths: 40 30 30

   * - Ports
     - Setup, slow (ns)
     - Hold, fast (ns)
   * - ``s_sym_tdata``, ``s_sym_tvalid`` (33)
     - -0.0001 to +0.0002
     - -0.0002 to -0.0000
   * - ``s_own_tdata``, ``s_own_tvalid`` (17)
     - -0.0001 to +0.0001
     - -0.0001 to -0.0000
   * - ``m_llr_tready``
     - +0.0002
     - -0.0001
   * - register port inputs (46)
     - -0.0001 to +0.0002
     - -0.0002 to -0.0000
   * - ``s_sym_tready``, ``s_own_tready``
     - +0.0003
     - -0.0002
   * - ``m_llr_*`` outputs (67)
     - -0.0005 to +0.0003
     - -0.0003 to -0.0000
   * - register port outputs (34)
     - +0.0001 to +0.0009
     - -0.0004 to +0.0001

The figures are view minus flat, so a positive one is the view's optimism.
The flat session matches sign-off's own line for every port that sign-off
lists as an endpoint's worst path (0.0000 ns apart at the slow corner, 0.0001
ns at the fast one, run 35). Where an input's worst path ends at a register
whose worst path starts elsewhere, as ``s_sym_tvalid``'s does, sign-off lists
the input only with a path of more slack, and the check asks only that the
flat figure be no higher. On run 35 the flat block gives ``s_sym_tvalid``
+1.323 ns of setup at the slow corner, against the +1.776 ns of sign-off's
line in the table above. The views of run 25, written before the derates and
the driver were measured into the checks, had read the LLR outputs up to
0.149 ns and the input holds up to 0.129 ns optimistic (runs: *Liberty views
that match the flat block*).

The scan ports and the reset pins have no port budget, only their
``set_max_delay`` bounds, and are not compared. The ``shift`` mode has no
view.

Scan
----

Every flip-flop is a scan flip-flop on one of eight chains, and no chain mixes
the clocks. The SRAMs are not on the chains.

.. list-table:: Chains, run 35 (``make check-scan``)
   :header-rows: 1

   * - Chains
     - Clock
     - Flip-flops each
     - Pins
   * - 0 to 5
     - ``clk_core``
     - 1,057
     - ``scan_in[0:5]``, ``scan_out[0:5]``
   * - 6
     - ``clk_core``
     - 1,052
     - ``scan_in[6]``, ``scan_out[6]``
   * - 7
     - ``clk_cfg``
     - 141
     - ``scan_in[7]``, ``scan_out[7]``

``scan_en`` selects the scan input of every flip-flop and opens every clock
gate. ``test_mode`` takes the flip-flop resets from the reset pins. The
``shift`` mode holds both at 1 and runs both clocks at 25 MHz, and in
functional use both are held at 0. The scan ports are bounded by the 40 ns
shift period, and their delays of 3.0 ns (maximum) and 0 (minimum) against
their chain's clock stay for the hold check. On run 35's final database
``make check-scan`` shifted every chain bit for bit at gate level, 7,535
flip-flops in all, with no bit wrong. Capture and the ``test_mode`` reset
path were not simulated.

The SRAMs are tested through the register port. Their BIST inputs are tied
inactive in the wrappers, and while CTRL.RUN is 0 the memory test window
(MEM_CTRL, MEM_WDATA and MEM_RDATA) reads and writes every word of the six
SRAMs (*Interface*, section *Memory test window*).

Spare cells
-----------

Since release 1.1 the base layers hold 32 groups of spare logic cells for a
later change in the metal layers alone. Each group has two
``sg13g2_nand2_2``, two ``sg13g2_nor2_2``, two ``sg13g2_inv_2``, one each of
``sg13g2_buf_2``, ``sg13g2_mux2_1``, ``sg13g2_xor2_1`` and
``sg13g2_a21oi_1``, and two ``sg13g2_tielo`` and two ``sg13g2_tiehi`` that
hold every input. Outputs are open. The groups stand on staggered rows 259 um
apart with 485 um between the groups of a row, so that most of the logic lies
within 250 um of one, and they keep clear of the SRAMs, their channels, the
register-file fence, the lane bands and the 50 um next to the core edge.
There is no spare flip-flop: one with its clock tied off is a register that
no mode clocks, and the constraint checks fail it.

The cells are named ``spare_NN_<cell>_K`` and are dont_touch in every stage
of the flow, on no scan chain and in no timing path. ``make spare-list``
writes ``6_final_spares.txt`` next to the final database, one row a cell with
its group, type, place and whether it is free. A change uses a spare by
cutting its inputs from the group's tie nets and wiring it in the metal
layers. The specification (*Spare cells*) gives the reasons for the pitch
and the mix.

Left to the chip
----------------

These were not checked in the block and fall to the chip's sign-off:

- Metal fill and density. The block's GDS holds filler cells but no metal
  fill, and sign-off's DRC did not check density.
- The kit's extra DRC rules. The block's configuration leaves them out, as a
  release over 10,000 cells does, so on run 35 only the 590 rules of the main
  deck ran (sign-off ``drc``).
- Static and dynamic IR drop with the chip's real TopMetal2 feed points, and
  the share of the 3% budget that the chip's own grid takes.
- The SRAM cells themselves, which were black boxes in the block's DRC and
  LVS.
- Antennas on the chip's wires into the block. Release 1.1's LEF gives the
  pins no antenna areas, so the chip's antenna check sees no gate behind an
  input. The flow after release 1.1 writes them (``ANTENNAGATEAREA`` of the
  cell inputs on an input's net, ``ANTENNADIFFAREA`` of an output's driver).
  On run 36's database an input has 0.1092 to 1.4508 um² of gate area and
  an output 0.7086 um² of diffusion. No pin has a diode inside the block, and
  the block's own wire from pin to gate is not in these areas.
