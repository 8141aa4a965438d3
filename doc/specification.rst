Paired-carrier soft demodulator
===============================
The demodulator sits between timing recovery and the LDPC decoder of the modem.
Its transponder channel carries the far terminal's carrier and the echo of our
own uplink on top of each other. We do not cancel the echo. For every received
symbol we score every joint hypothesis of desired point and own-signal replica,
keep the max-log minima per bit, and send four soft bits per symbol to the
decoder. A decision-directed tracker refreshes the desired phase, the own
carrier's phase and amplitude, and the LLR scale once per block of 256
symbols.

The block is ``demod``, hardened flat in IHP SG13G2 at 135 MHz (``clk_core``,
7.407 ns), with a 50 MHz register port (``clk_cfg``), about 32,000 standard
cells and six single-port SRAMs. What is seen at the ports and in the registers
is given in the interface document (*Interface*). This document gives the
arithmetic, the schedules and the implementation plan.

Data flow
---------

#. ``align`` takes received symbols into a 256-entry FIFO and own labels into a
   4096-label window, and hands the sequencer one symbol at a time with the
   label of its own symbol.
#. ``slot_seq`` starts one slot per symbol, T cycles long, and drives the eight
   read addresses of the register file.
#. ``hyp_gen`` forms the four-point replica cloud of the next symbol during
   the current slot, and refills the idle bank of the register file after each
   block.
#. ``hyp_rf`` holds two banks of 16 scaled desired points. Each of its eight
   read ports feeds one ``metric_lane``.
#. Each lane subtracts a desired point from a replica-subtracted symbol and
   squares the residual.
#. ``maxlog`` keeps the per-bit minima and the overall winner, and scales the
   minima's differences into LLRs.
#. ``llr_out`` packs two symbols a word into the LLR buffers and drives the AXI
   master.
#. ``tracker`` accumulates error terms of the winners over each block,
   updates the estimates, and writes them into the history SRAM.
#. ``cfg_port`` and ``cfg_regs`` carry the register handshake across the
   clocks and hold the configuration.

Arithmetic
----------

All values are two's complement unless called unsigned. ``>>>`` is an
arithmetic shift right, which rounds towards minus infinity. ``sat_N(x)``
clamps x to the range of an N-bit signed number.

Constellations
~~~~~~~~~~~~~~

The unit constellations are 10-bit (I, Q) pairs, indexed by the DVB-S2 bit
label, from ``model/tables.py``. The PSK points and the 16APSK outer ring have a
radius of 511 and the 16APSK inner ring 179 (511 / 2.85), each component
rounded half up. The table generator also writes ``rtl/const_rom.sv``.

.. list-table::
   :header-rows: 1

   * - Constellation
     - Label d: angle
   * - QPSK
     - 0: π/4, 1: -π/4, 2: 3π/4, 3: -3π/4
   * - 8PSK
     - 0: π/4, 1: 0, 2: π, 3: 5π/4, 4: π/2, 5: 7π/4, 6: 3π/4, 7: 3π/2
   * - 16APSK outer
     - 0: π/4, 1: -π/4, 2: 3π/4, 3: -3π/4, 4: π/12, 5: -π/12, 6: 11π/12,
       7: -11π/12, 8: 5π/12, 9: -5π/12, 10: 7π/12, 11: -7π/12
   * - 16APSK inner
     - 12: π/4, 13: -π/4, 14: 3π/4, 15: -3π/4

Phases and the sine table
~~~~~~~~~~~~~~~~~~~~~~~~~

Phases are 16-bit unsigned, 65536 to a turn, and wrap. The top nine bits
address a quarter-wave table S of 128 unsigned 10-bit entries,
S[i] = round(1023 sin((i + 0.5) π / 256)), so the table needs no entry for 1.0
and cosine is the same table read backwards. With quadrant q = phase[15:14]
and index i = phase[13:7]:

.. list-table::
   :header-rows: 1

   * - q
     - cos
     - sin
   * - 0
     - S[127 - i]
     - S[i]
   * - 1
     - -S[i]
     - S[127 - i]
   * - 2
     - -S[127 - i]
     - -S[i]
   * - 3
     - S[i]
     - -S[127 - i]

Phasors and points
~~~~~~~~~~~~~~~~~~

A phasor of amplitude A (11-bit unsigned) and phase φ is
``P = ((A cos φ + 512) >>> 10, (A sin φ + 512) >>> 10)``, 12 bits each.

The product of a phasor P and a unit point c is

``pt(P, c) = (sat_12((P_I c_I - P_Q c_Q + 256) >>> 9), sat_12((P_I c_Q + P_Q c_I + 256) >>> 9))``.

- Bank entry d: p_d = pt(G, c(d)) with the desired phasor G = phasor(DES_AMP,
  θd). Entries beyond the constellation's size are written as zero.
- Replica phasors: R_k = phasor(ρ, θo + (2k - 3) SPACING) for k = 0 to 3, the
  phase sum taken modulo 65536.
- Replica cloud of symbol n: o_k = pt(R_k, c_own(m)), where c_own is the
  constellation of OWN_MOD, addressed by the label's low 2, 3 or 4 bits. If
  n < OFFSET, o_k = 0.

Metrics
~~~~~~~

For received y = (y_I, y_Q), 12 bits each:

- z_k = y - o_k, 13 bits, exact.
- residual r = (sat_11(z_k,I - p_d,I), sat_11(z_k,Q - p_d,Q)).
- metric m(d, k) = (r_I² + r_Q²) >> 6, a 16-bit unsigned value, since
  2 · 1024² >> 6 = 32768.

Every hypothesis (d, k) with d below the constellation's size M and k from 0
to 3 is scored, 4M in all.

LLRs
~~~~

For each label bit b, min0[b] and min1[b] are the smallest metrics over the
hypotheses whose label has bit b at 0 and at 1. With the LLR scale s (12-bit
unsigned):

``LLR[b] = sat_8(((min1[b] - min0[b]) s + 2048) >>> 12)``,

which rounds half up. Byte j of a symbol's half word holds LLR[B - 1 - j] for
a constellation of B bits a label; the unused bytes are zero.

Winner
~~~~~~

The winner is the hypothesis with the smallest key m · 64 + d · 4 + k, so ties
go to the lower label, then the lower replica. Its residual r*, its point
p* = p_d* and its replica o* = o_k* feed the tracker. The key makes the winner
independent of the order in which the lanes score the hypotheses.

Tracker
-------

Per block b (symbols 256b to 256b + 255) the tracker sums, over the winners,

.. list-table::
   :header-rows: 1

   * - Sum
     - Term
     - Width
   * - a_d
     - r*_Q p*_I - r*_I p*_Q
     - 32-bit signed
   * - a_o
     - r*_Q o*_I - r*_I o*_Q
     - 32-bit signed
   * - a_r
     - r*_I o*_I + r*_Q o*_Q
     - 32-bit signed
   * - a_n
     - m*
     - 24-bit unsigned

After the block's last symbol, with c16(x) = sat_16(x >>> 14):

- θd ← (θd + ((c16(a_d) · MU_D) >>> 8)) mod 65536
- θo ← (θo + ((c16(a_o) · MU_O) >>> 8)) mod 65536
- ρ ← clamp(ρ + ((c16(a_r) · MU_A) >>> 8), 0, 2047)
- s ← clamp(s + ((sat_16(NOISE_TARGET - ((s · (a_n >> 8)) >> 8)) · MU_N) >>> 8), 1, 4095)

The step sizes and NOISE_TARGET are those of the epoch that holds the block's
last symbol. The new bank is then built from the updated θd and the captured
DES_AMP and MODCOD, and the new replica phasors from θo, ρ and the captured
SPACING. A step size of zero freezes its estimate.

Epochs
~~~~~~

Epoch 0 starts at the first symbol after start. Epoch e ≥ 1 starts at symbol
n_e = 256e + J - 1, J taken from the ModCod of epoch e - 1 (14, 8 and 5 for
QPSK, 8PSK and 16APSK). Everything that a symbol uses (bank, replica phasors,
LLR scale, MODCOD, OWN_MOD, OFFSET) is that of its epoch. The accumulators
follow blocks, not epochs, so the first J - 1 symbols of a block are scored
with the previous epoch's bank but count in the new block.

J is chosen so that (J - 1) T is at least 26 cycles: the refresh, which takes
18 cycles from the block's last decision (see *Tracker loop*), is over before
the first slot that needs it, even at full rate, and the sequencer's hold of
that slot never acts in normal traffic. The schedule is therefore free of
cycle timing and the model is exact.

Symbol slot
-----------

A slot lasts T = 4M / 8 cycles. Bank entries are stored in label order. In slot
cycle t, lane l scores:

.. list-table::
   :header-rows: 1

   * - Constellation
     - T
     - d
     - k
   * - 16APSK
     - 8
     - ((l + t) mod 8) + 8 floor(t / 4)
     - t mod 4
   * - 8PSK
     - 4
     - (l + t) mod 8
     - t
   * - QPSK
     - 2
     - (l + t) mod 4
     - t + 2 floor(l / 4)

In 16APSK and 8PSK every read port reads a different entry in every cycle, so
synthesis cannot merge the read ports. The reduction rotates the eight metrics
back by t, so position j holds label bits [2:0] = j, and takes the per-bit
minima over fixed groups of four positions. Label bit 3 of 16APSK is
floor(t / 4), so its two running minima are chosen by the cycle count.

The register-file read is one cycle from the read-address register to the lane
operand register. The replica cloud depends only on the symbol number, so the
cloud of the next symbol is formed during the current slot from its own label
alone. The replica-subtracted symbols z_k = y - o_k are registered in the
slot's first read cycle and held for the whole slot, so back-to-back slots
never see the next symbol's values.

Latency
-------

.. list-table:: Symbol latency budget (cycles)
   :header-rows: 1

   * - Step
     - Cycles
   * - input register and the bypass, or FIFO write and read
     - 2
   * - wait for the slot in progress, at most
     - 5
   * - slot start
     - 1
   * - eight slot cycles
     - 8
   * - read, residual, square, sum (after the last issue)
     - 4
   * - unrotate, group minima, running minima
     - 2
   * - LLR difference, scale, round and saturate
     - 3
   * - LLR buffer write
     - 1
   * - total (limit 32)
     - 26

The wait is at most 5 cycles because a symbol is accepted only once the one
before it has started its slot, and the input path takes 2 cycles of that
slot's 8. The own simulation check ``make check-latency`` measured at most 25
cycles (16APSK), 17 (8PSK) and 14 (QPSK), and ``make check-loop`` 18 cycles at
every block end in all three constellations.

With no earlier word waiting, a word reaches the LLR port 4 cycles after the
buffer write of the symbol that completes it. The bus read is issued in the
cycle of the write and the SRAM reads in the next. The word then lands in its
read register under the SRAM pins and moves on into the output register at
the LLR pins. That register drives ``m_llr_tdata``, ``m_llr_tuser`` and
``m_llr_tvalid``, and ``m_llr_tready`` only enables it, so no logic sits
between those flip-flops and the pins. The interface document gives the bound
at the port (section *Latency*).

Tracker loop
~~~~~~~~~~~~

From the last decision of a block to the last write of the refreshed bank:

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - error products of the winning residual
     - 2
   * - close the accumulators
     - 1
   * - estimate update
     - 2
   * - sine table addressed from the new phase
     - 1
   * - desired phasor
     - 2
   * - complex multiplier pipeline
     - 2
   * - eight writes of two entries
     - 8
   * - total (limit 20)
     - 18

The winner's label, replica, metric, residual and point travel with the
compare tree, because every read port is busy in every 16APSK cycle.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``clk_core``
     - 7.407 ns
     - datapath, SRAMs, configuration registers
   * - ``clk_cfg``
     - 20 ns
     - register handshake, PORT_STATUS
   * - both, mode ``shift``
     - 40 ns
     - scan shift

The only crossing is the register handshake. ``cfg_req`` and the acknowledge
each pass a two-flop synchronizer, and address, data and read data are
qualified by them. The direction, address and write data cross from registers
in ``cfg_port`` that load only as an access is launched and have no reset, and
``cfg_regs`` takes all three when it starts the access. A register-port reset
that meets a started access therefore cannot change what the core writes, and
a write is performed whole or not at all. Each reset is asserted asynchronously and released through
a two-flop synchronizer of its own clock. In ``test_mode`` the flip-flop resets
come straight from the pins.

Each half of the handshake also watches the other domain's reset. A second
reset synchronizer of that reset, clocked by the watching side, is followed by
two more flip-flops of the same clock (``sync_2ff``, reset by the watching
side's own reset to "other side in reset"). Their output is only ever used as a
synchronous clear. The reset synchronizer's own two flip-flops are the only
ones that the other domain's reset clears asynchronously, so a write strobe in
``cfg_regs`` can never drop in the middle of a ``clk_core`` cycle and leave a
register half loaded. Counting rising edges from the reset pin's change, with
one more edge whenever a synchronizer flip-flop resolves late:

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Pin change
     - Effect on the other half
   * - ``rst_cfg_n`` falls
     - ``cfg_regs`` sees it at ``clk_core`` edge 2 and clears at edge 3. It
       finishes an access in DECODE or MEMORY first (at most five more
       cycles), with the direction, address and data that it took at the
       start, and then waits in RELEASE with ``xfer_ack`` low.
   * - ``rst_cfg_n`` rises
     - The clear in ``cfg_regs`` ends at ``clk_core`` edge 4, before the
       port's first active edge (``clk_cfg`` edge 3).
   * - ``rst_core_n`` falls
     - ``cfg_port`` holds ``xfer_request`` low and launches nothing from the
       edge given in the interface document (section *Resets*).
   * - ``rst_core_n`` rises
     - ``cfg_port`` launches a waiting request or answers a cut one at the
       edge given there.

The two clears release without a race against a new request. The request and
the acknowledge are levels that are held until the other side answers, and a
clear only holds its half idle without raising anything. A request that reaches
``cfg_regs`` while it is cleared waits there. A request that ``cfg_port``
holds while it sees the core in reset is launched once its view rises. The core
is running by then, because its own reset synchronizer released it within two
``clk_core`` cycles of ``rst_core_n`` rising, and the port's view takes four
``clk_cfg`` edges.

After its own reset ``cfg_regs`` starts in RELEASE, and its request
synchronizer resets to 1, so it leaves RELEASE only on a real low sample of the
request. A request that the port had passed on when a core reset began may
have been performed before it, so the core never takes it again, and the port
withdraws it and answers it as cut.

This relies on the minimum width of ``rst_core_n`` that the interface document
gives (section *Resets*). The port can still launch a request up to 40 ns after
``rst_core_n`` falls, at the last edge before it sees the reset. The core takes
its first sample of the request no earlier than two ``clk_core`` cycles
(14.8 ns) after ``rst_core_n`` rises. With a pulse longer than 25.2 ns the
late launch is therefore already high at that first sample and is not
performed. We ask for 40 ns, which leaves two ``clk_core`` cycles of margin.
Below about 25 ns a late launch can reach a core that has already seen the
request low, and it is then performed but answered as cut.

Clock gates are ``sg13g2_slgcp_1`` behind ``clock_gate``, with the test enable
on ``scan_en``. They sit on each register-file row, on the lane pipeline, on
the tracker's products, terms and accumulators and on the configuration
registers. Every other register group of 8 or more flip-flops whose load
enable is asserted at most about once a symbol has a gate of its own as well,
in ``maxlog``, ``hyp_gen``, ``slot_seq``, ``align``, ``llr_out``, ``tracker``
and ``cfg_regs``. Registers that load on most cycles (the register-file read
selects, the running minima and the read-cycle context) and the two input
registers, whose enables come straight from ``s_sym_tvalid`` and
``s_own_tvalid``, are not gated.

Clock tree
----------

The tree is built in the clock-tree stage on the placed design. Release 1.0
used the tree builder's defaults with ``sg13g2_buf_16`` as the only buffer, a
buffer every 100 um and dummy loads for balance. On the bench workload that
tree drew 52.5 mW of the block's 114.2 mW, and its mean insertion delay was
2.48 ns at the slow corner (runs, *Clock network of run 26, before the planned
tree*). Release 1.1 builds it in three steps.

Gates at their sinks
  Before the tree is built, every clock gate is copied once for each group
  of at most 4 of its flip-flops whose box spans at most 100 um (half
  perimeter). The gate's output slew at the typical corner is about 19 ps
  plus 4 ps per femtofarad, so 4 clock pins (11 fF) and 100 um of wire
  (15 fF) give about 125 ps against sign-off's 150 ps. Run 31's groups of 8
  left 1,903 clock pins at up to 218.5 ps. The groups are cut by halving the sinks' box along its longer
  side, and each copy stands at its group's centre and shares the gate's
  clock, enable and test enable. A gate then drives its own few flip-flops
  over a few tens of microns, with no buffer below it. ``sg13g2_slgcp_1`` is
  the library's only usable gate. With 8 flip-flops spread over a lane it
  drove 0.10 pF in 0.64 ns at the slow corner, and with 4 scattered ones
  0.19 pF in 0.92 ns, where a gate with 6 flip-flops close by took 0.34 ns
  (runs, *Planned tree, gated registers and release 1.1*).

Tree builder
  Only the two port nets are given to the builder, so the gated nets keep
  their gate as the only driver. The gates are sinks of a tree of their own
  under ``clk_core`` that the builder balances against the register tree
  from the gate's own delay, without delay chains or dummy loads. Leaf
  clusters hold at most 8 sinks within 60 um (the library's fanout limit) and
  are driven by ``sg13g2_buf_4``, which carries 8 clock pins of 2.75 fF and
  about 120 um of wire with a slew under 0.1 ns. The trunk uses
  ``sg13g2_buf_8`` and ``sg13g2_buf_16`` under a ``sg13g2_buf_16`` root,
  and a second ``sg13g2_buf_16`` beside the ``clk_core`` pin drives the
  wire of over 1 mm from the south edge to that root, which the port's
  driver took 0.51 ns to charge.

Repeater distance
  The clock wire is estimated at 2.49 ohm and 0.145 fF per micron at
  nominal RC, a mix of Metal2 and Metal3 (the platform's clock figures, with
  12% more capacitance at the slow corner). A 500 um segment then adds
  0.5 r c L² = 45 ps and 72 fF, while a
  trunk stage of ``sg13g2_buf_16`` takes 120 to 200 ps. At 100 um a segment
  added 2 ps, so the tree's insertion delay was set by the number of buffers
  and not by the wire, and the trunk buffers are now 500 um apart.

The clock nets route on Metal2 to Metal5 like the signals, with no
non-default rule: the route stage drops the tree's double spacing, which was
behind every routing marker that outlived an iteration (runs, *Route markers
in the register-file fence, and release 1.0.1*). Each SRAM clock pin hangs
one level above a leaf buffer near it, on a buffer of its own. The SRAM is
clocked one stage ahead of its neighbours, which the read path into its
5.5 ns access time can take, and its pin's wire stays off the leaf nets: on
run 6 a pin on a leaf net gave that leaf's registers a clock slew of 362 ps.

The targets of release 1.1 are a clock power of at most 30 mW, a mean
``clk_core`` insertion of at most 1.8 ns and a register spread of at most
0.35 ns at the slow corner, on the final database with the flow's
extraction. What was reached is in the README.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Use
   * - ``u_align/u_rx_ram``
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - receive FIFO, 256 symbols
   * - ``u_align/u_own_ram0``, ``u_own_ram1``
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - own window, 512 words of eight labels, interleaved by word address
   * - ``u_tracker/u_hist_ram``
     - RM_IHPSG13_1P_256x48_c2_bm_bist
     - one entry per epoch
   * - ``u_llr/u_llr_ram0``, ``u_llr_ram1``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - LLR buffer, 512 words, interleaved by word address

Read data appears about 5.2 ns after the clock at the slow corner, so every
output goes straight into a register at the pin edge. The BIST inputs are tied
inactive and A_DLY is tied to 1 in the wrappers.

Floorplan
---------

The die is a 1.6:1 rectangle with its long edge on the west. Utilization is the
standard cells (without fill and decap) plus macros over the core area, on the
final routed database. Scan, the clock tree, repair and hold buffers add about
35% to the synthesized cell area, so the core is sized as

``core area = (1.35 · synthesized cell area + 0.406 mm²) / 0.53``,

where 0.406 mm² is the six SRAMs (3 · 416.64 · 118.78 + 596.48 · 118.78 +
2 · 784.48 · 118.78 um²). The plan assumed 0.49 mm² of synthesized cells, which
gives about 2.0 mm². The trial synthesis gave 1.125 mm² (runs, *Trial synthesis
and the lane count*), so the core is about 3.4 mm², 1458 x 2336 um. Until
the RTL freeze the floorplan script computed it from the synthesis report of
each run, and since then the outline is fixed (see *RTL freeze*).

Data enter at the south-west and leave at the north-west. The receive and own
SRAMs sit on the south edge, the LLR pair and the history SRAM on the north
edge, none of them rotated, pins facing the logic. The LLR pair faces each
other across an 80 um channel that carries the LLR pins and the buffer
registers. The history SRAM sits under the west end of ``u_llr_ram1``, back
to back with it but 2.4 um apart (abutted, their Metal4 supply strips short
VDD to VSS and their n-wells break NW.b1), so the column east of it stays
open. The three stand 120 um off the core's west edge, aligned on the west,
and the corridor beside the SRAMs holds no cells: flush with the edge, the
only way from the logic south of the stack to the channel and the LLR pins
in its mouth ran round the stack's east end, 800 um away, and every first
global route of the RTL with the LLR output register overflowed (runs,
*Flow against sign-off, run 13, and the output stage*). The
register file is fenced at the centre of the free core with about 12,000 um²
of room for repair buffers, and every lane's operand register lies within
200 um of the fence.

The west edge carries the three AXI buses in order from the south (symbol,
own symbol, LLR), each LSB first. The register port, clocks, resets and scan
pins use the south edge east of the own-window pair. Signals route on Metal1
to Metal5; the grid uses Metal1 rails, Metal5 straps over the SRAMs' Metal4
supply pins and TopMetal1 straps that carry the supply pins. TopMetal2 is left
to the chip.

Spare cells
-----------

From release 1.1 the base layers hold 32 groups of spare logic cells, so
that a later logic change can be made in the metal layers alone. The
placement stage creates them after the scan chains are stitched, so no chain
takes them, and before electrical repair. Each group holds ten logic cells
and four tie cells, 137.9 um² in all:

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
   * - ``sg13g2_nand2_2``
     - 2
   * - ``sg13g2_nor2_2``
     - 2
   * - ``sg13g2_inv_2``
     - 2
   * - ``sg13g2_buf_2``
     - 1
   * - ``sg13g2_mux2_1``
     - 1
   * - ``sg13g2_xor2_1``
     - 1
   * - ``sg13g2_a21oi_1``
     - 1
   * - ``sg13g2_tielo`` and ``sg13g2_tiehi``
     - 2 each

The 19 inputs of a group go alternately to its low and high tie cells, at
most six to a tie cell as with the flow's shared ties, and the outputs stay
open. The cells are named ``spare_NN_nand2_0`` and so on, the tie cells
``spare_NN_tielo_K`` and ``spare_NN_tiehi_K`` and their nets
``spare_NN_low_K`` and ``spare_NN_high_K``. Every spare cell and tie net is
dont_touch, and every stage checks before it writes its database that each
spare is still there, unresized, near its site, tied and unloaded.

A group has no flip-flop. With its clock tied off it would be a register that
no mode clocks, which the flow's constraint check and sign-off's
``constrained`` check both fail, and with a clock it would be a sink of the
tree. A change that needs a new register needs the base layers.

The groups stand on staggered rows 259 um apart, with 485 um between the
groups of a row and alternate rows shifted by half, so that most logic lies
within 250 um (Manhattan) of a group. At the slow corner 250 um of wire is
about 48 fF and 0.5 kOhm, which costs an ``sg13g2_buf_2`` 0.15 ns and a weak
existing driver such as ``sg13g2_nor2_1`` about 0.5 ns, so a change with one
leg to a spare and one back costs 0.4 to 0.75 ns. Twice the pitch doubles
that, and a 200 um pitch needs 50 groups. The spares are held to about
5,000 um², which leaves the rest of the room under the 53% utilization to
the repair and ECO buffers. A group keeps 25 um clear of the SRAM halos, the
channels between facing SRAMs and 100 um beyond their ends, the corridor
blockages, the register-file fence and the lane bands, and 50 um from the
core edge, where the port registers stand.

RTL freeze
----------

The RTL is frozen at commit b75aeda. A later change to it needs a reason
from a report, a review or a failing test, and is recorded in the runs.

The outline is fixed from run 8, the frozen RTL after global route (runs,
*Register-file select and the first full pass*). Its standard cells (scan,
clock tree, repair and hold buffers included) cover 1,390,121 um² and its six
SRAMs 405,676 um², which is 53.3% of the rule-sized core of 1450.56 x
2320.92 um. For 53% at 1.6:1 the core is 1455.36 x 2332.26 um (52.9%) and
the die 1475.52 x 2354.94 um, with the core 10.08 um inside the die on the
long edges and 11.34 um on the short ones. The floorplan script uses this
outline from now on. Run 8's detailed route was lost (runs), so the
utilization on a routed database is still to be measured. Detailed routing
adds only fill, which does not count, and an ECO adds a few buffers.

Changes after the freeze:

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Reason
   * - 6ddfda6
     - ``hyp_gen`` registers the cloud phasor selection one cycle ahead, from
       the next states of ``cloud_high`` and ``replica_current``; every cycle
       sees the same phasors as before, and 48 flip-flops are added
     - run 8's global-route report: the select and the 12 x 10 cloud products
       in one cycle, setup -1.176 ns (runs, *Register-file select and the
       first full pass*)
   * - 508e636
     - ``llr_out`` drives the LLR outputs from an output register, which
       takes the next word from the two read registers whenever it is empty
       or its word is being taken. The room count still holds every word
       until it is sent. A word reaches the port one cycle later than
       before, and 77 flip-flops are added.
     - the sign-off slack report of run 12, with the LLR outputs at setup
       -0.563 ns through the ``send_word[0]`` select of the read registers
       (runs, *Run 12 routed*)
   * - da4fe28, 329d3e9
     - Registers hold only the bits that are read, and register bits that
       always held the same value share one register. Among them are
       ``round_cosine`` and ``round_sine`` in ``hyp_gen`` (now bits 21 to 9),
       the lanes' ``square_i`` and ``square_q`` (bits 20 to 2), the
       generator's write plan (11 bits instead of 14) and its two write
       ports, which share the enable and address bits 4 and 3, and the
       sequencer's ``read_replica``, whose bit 0 is ``read_cycle[0]``. Every
       port sees the same values in every cycle as before, and 79 flip-flops
       are removed.
     - sign-off's ``rtl`` check, which found no partner for the 30 registers
       that synthesis had merged, and run 13's synthesis, which kept every
       register and had 38 flip-flops that drive nothing (runs, *Run 13:
       every RTL register kept*)
   * - 1ea7b82, 879572a, a11007f
     - Registers with a load enable that is asserted at most about once a
       symbol get a clock gate of their own: the LLR differences, partial
       products and word in ``maxlog``; the phasors, write plan, bank
       products, write ports and cloud in ``hyp_gen``; the fetcher, own-point
       queue, slot-start registers and z_k in ``slot_seq``; the SRAM access
       and returned-word registers, head register and counts in ``align``;
       the frame markers, SRAM access, read and output registers in
       ``llr_out``; the estimates and history read data in ``tracker``; and
       the access, read data, epoch and memory window registers in
       ``cfg_regs``. 41 gates take 2,213 flip-flops off the free-running
       clock. Every port sees the same values in every cycle as before.
     - the census of run 26's clock network (runs, *Clock network of run 26,
       before the planned tree*), which found 83 ungated enables worth an
       estimated 14.2 mW
   * - 659a2e0
     - ``cfg_port`` registers the host's direction, address and data while
       idle and loads the crossing registers (``xfer_write``,
       ``xfer_address``, ``xfer_write_data``) from them only as it launches
       an access, with no reset. ``cfg_regs`` takes the write data at
       ``access_start`` with the address and direction, and every write
       strobe and the memory window command read that copy. 77 flip-flops
       are added, and the access times are unchanged.
     - a register write of INIT_PHASE (0x91A6_7EB6 over 0xC6B3_0947) whose
       request was withdrawn by ``rst_cfg_n`` 78 or 80 ns after ``cfg_req``
       rose, with the host driving ``cfg_wdata`` = 0 during the reset, left
       INIT_PHASE = 0x0000_0000. A MEM_CTRL write for history word 89
       withdrawn 76 ns after the request wrote word 235, named by the bus
       during the reset. ``cfg_port`` reloaded the write data on every edge
       of IDLE and cleared address and direction with its reset, while
       ``cfg_regs`` read the data a cycle after the access had started.

Unit interfaces
---------------

The sequencer, generator, register file, lanes, reduction and tracker form the
datapath core. The periphery (``align``, ``llr_out``, ``cfg_port``,
``cfg_regs``) meets it through these signals, all on ``clk_core`` except the
handshake.

.. list-table::
   :header-rows: 1
   :widths: 28 18 54

   * - Signal
     - From, to
     - Meaning
   * - ``accept_enable``
     - seq, align
     - The datapath is started and RUN is 1.
   * - ``slots_stopped``
     - seq, align
     - Slots are stopped because ``llr_room`` is low.
   * - ``head_valid``, ``head_data[31:0]``, ``head_pop``
     - align, seq
     - Oldest accepted symbol whose slot has not started; ``head_pop`` marks
       the cycle in which its slot starts.
   * - ``own_read``, ``own_position[11:0]``, ``own_label[3:0]``
     - seq, align
     - Label of own symbol m (position m mod 4096), valid in the third cycle
       after ``own_read``.
   * - ``own_count[31:0]``
     - align, seq
     - Own symbols accepted since start.
   * - ``llr_valid``, ``llr_data[31:0]``, ``llr_frame``
     - maxlog, llr_out
     - One symbol's half word and its frame-start flag.
   * - ``llr_room``
     - llr_out, seq
     - The buffer has 16 free half words and 12 free frame markers.
   * - ``mem_request``, ``mem_write``, ``mem_select[2:0]``,
       ``mem_address[7:0]``, ``mem_write_data[63:0]``
     - cfg_regs, units
     - Memory window access, a one-cycle request with the rest held.
   * - ``mem_read_data[63:0]``
     - units, cfg_regs
     - Registered read data of the selected SRAM, zero from the others,
       valid from the fourth cycle after ``mem_request``.
   * - configuration and status
     - cfg_regs, core
     - Captured register values, the capture request and epoch number, the
       estimates and the status events.
