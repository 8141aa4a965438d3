Design review
=============

The plan was reviewed before design work by readers who had no part in it,
each working concrete cases through it. Every finding below changed the plan
as its fix says. The last two columns name the test or run that covers the
finding and where it stands; a status names the run that gave it.

.. list-table::
   :header-rows: 1
   :widths: 5 7 30 28 18 12

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
     - Status
   * - R1
     - high
     - 16APSK burst accepted at cycles 0, 1, 2 with the slots starting at 4,
       12, 20 gave latencies of 22, 29 and 36 cycles.
     - ``s_sym_tready`` is low while an accepted symbol waits for its slot,
       so a symbol waits at most for the slot in progress.
     - bench run ``bursts`` (every word against the 36-cycle port bound,
       35 before the LLR output register of 508e636); ``make
       check-latency`` (acceptance to LLR buffer write, 32)
     - passes: bench at 2450042; latency at most 25 cycles (check-latency,
       0a9b27b)
   * - R2
     - high
     - The next slot overwrote z_k while slot n's last two cycles were still
       in the lanes, so 16 of 64 metrics used the next symbol.
     - z_k registered in the slot's first read cycle and held with the slot.
     - bench runs ``workload``, ``qpsk``, ``psk8`` (back-to-back slots,
       bit-exact against the model)
     - passes, bit-exact in all three (bench at 2450042)
   * - R3
     - medium
     - The tracker loop had no error products and no source for the winning
       point; it needed 19 of 20 cycles.
     - The winner's label, replica, metric, residual and point travel with
       the compare tree; one-cycle quarter-wave table; budget 18 cycles.
     - ``make check-loop``: decision to last bank write at every block end,
       all three constellations
     - passes: 18 cycles at every block end (check-loop, 0a9b27b)
   * - R4
     - medium
     - In QPSK a switch 5 symbols after the block end held a slot 15
       cycles, and a burst then broke the latency.
     - J per constellation with (J - 1) T of at least 26 cycles: 5, 8, 14.
     - bench runs ``qpsk`` and ``psk8`` at full rate across block
       boundaries, with latency and bit-exact checks
     - passes, latency at most 17 (8PSK) and 14 (QPSK) cycles (check-latency,
       0a9b27b)
   * - R5
     - low
     - One LLR multiplier took 6 cycles and a late cloud 2 more, which broke
       the latency table.
     - Four scaling multipliers; cloud of symbol n formed during slot n - 1
       from its own label alone; table recounted.
     - latency checks of R1 (``make check-latency``)
     - passes, 25 cycles at most (check-latency, 0a9b27b)
   * - R6
     - high
     - After a core reset the first 260 symbols met a bank never written; a
       ModCod change kept the old points for up to 260 symbols.
     - First bank written from the start estimates before the first slot;
       ModCod changes applied at a bank switch with a full rewrite.
     - bench run ``registers`` (ModCod changes in traffic) and ``core_reset``
       (restart); gate-level runs from random starts
     - RTL passes (bench at 2450042); gate-level: sign-off ``gatesim`` of run 26
       passes ``registers`` and ``core_reset`` on the synthesized and final
       netlists from seed1, seed2, seed3 and all-ones starts
   * - R7
     - medium
     - A step-size write synchronized on a block's last cycle landed in block
       b or b + 1 depending on the clock phase.
     - Shadow registers applied together at the next bank switch; EPOCH
       readable.
     - bench run ``registers`` (writes at several clock phases, bit-exact)
     - passes (bench at 2450042)
   * - R8
     - high
     - A core reset in mid-handshake replayed write X and answered the next
       read with its stale acknowledge.
     - Each reset clears both halves through the other domain's
       synchronizer; a cut request is answered once with an error flag and
       never replayed.
     - bench runs ``core_reset`` and ``cfg_reset`` (every handshake phase, an
       access in the first cycle after each reset)
     - passes (bench at 2450042); also the unit bench of the register port,
       362 reset points
   * - R9
     - high
     - After a reset at an odd symbol offset every later frame started in
       [63:32].
     - A frame always starts in [31:0]; a start in the upper half closes the
       word with ``m_llr_tuser[1]``.
     - bench run ``frames`` (frame starts on odd symbols)
     - passes (bench at 2450042)
   * - R10
     - high
     - After an LLR stall longer than the buffers a backlog of k symbols
       never drained at 16APSK, adding 8k cycles to every later symbol.
     - The acceptance rule of R1 holds the input after a stall until no
       accepted symbol waits. LANES with spare rate preferred if the cell
       count allows.
     - bench run ``llr_stall`` (latency of the symbols accepted after it)
     - passes (bench at 2450042); LANES stays 8, so 16APSK has no spare rate
   * - R11
     - high
     - With a soft blockage in the LLR channel, 347 nets left through the
       east mouth at 65 to 91% of the tracks for 800 um.
     - No blockage in the channel; SRAM and output registers under the pins.
     - global route of the placed design, congestion map committed
     - passes at placement: a trial global route of run 6 had no overflow on
       any layer; congestion map committed (runs, *Placement runs*), the
       channel's east mouth at 80 to 100% of the adjusted capacity; after
       the tree, global route of run 8 had no overflow with the eased
       adjustments, map committed (runs, *Register-file select and the first
       full pass*), and detailed routing of run 6 ended with no marker; run
       9's global route had no overflow after 32 overflow iterations, its map
       committed (runs, *Cloud phasor register and run 9, the full pass*),
       with the LLR channel and the register-file fence at 80 to 100%; with
       the fence at 0.55, run 10's global route had no overflow after 13
       overflow iterations and its detailed route ended with no marker after
       14 iterations, and run 11's global route had no overflow, map
       committed (runs, *Run 10 routed*); run 12's detailed route ended with
       no marker after 27 iterations (runs, *Run 12 routed*). Fails on run
       14 (238a607), whose placement put the new LLR output register at the
       LLR pins in the channel's west mouth: 2,367 overflow at global route,
       all around that mouth and over the two SRAMs west of x = 800 um. From
       874b047 the output register is left to the placer (runs, *Flow
       against sign-off, run 13, and the output stage*); runs 15 to 20
       overflowed 158 to 42,071 times, nearly all over the north-west SRAM
       stack, which sat flush with the west edge. From dd0fa86 the stack
       stands 120 um off the west edge with a corridor that holds no cells
       beside the SRAMs, and the first global routes of runs 21 to 23
       (corridors of 80, 120 and 160 um) had no overflow on any layer; run
       22's map committed; runs 22, 24 and 25 ended detailed routing and
       every ECO round with no marker (runs, *The north-west corridor and
       run 22*), and so did run 26, the clean run of the release (runs,
       *Run 26 and release 1.0*)
   * - R12
     - medium
     - ``u_llr_ram1`` and ``u_hist_ram`` back to back walled off the north
       with a 95-track gap.
     - ``u_hist_ram`` under the west end of ``u_llr_ram1``.
     - the same global route and the layout picture
     - passes on run 11's placement: macros as drawn, the two SRAMs 0.84 um
       apart (floorplan check), no overflow north of the history SRAM in the
       global routes of runs 8 to 11; picture and congestion map committed.
       Run 10's layout, with the two SRAMs abutted, has a VDD to VSS short
       on Metal4 where the history SRAM's VDD! strip touches
       ``u_llr_ram1``'s VSS! strip (sign-off ``routing`` and ``lvs``); the
       floorplan leaves the gap from f721ff6 on and the floorplan check
       fails run 10's final database (runs, *Run 10 routed*). Run 12, with
       the two SRAMs 2.40 um apart, routed with no marker, and on its final
       database after one ECO round the floorplan check passes (runs, *Run
       12 routed*)
   * - R13
     - high
     - Sized from the synthesized area, the frozen outline would read 63% at
       sign-off.
     - Utilization defined on the routed database; core sized as (1.35 x
       synthesized area + 0.406 mm²) / 0.53 until the RTL freeze, then fixed
       from the measured cell area.
     - utilization script on the first full pass, before the outline is
       frozen
     - passes on run 9's routed final database (RTL of 6ddfda6, main route
       before antenna rounds and ECO): 52.7% of the frozen core, 53% at most
       (``make check-final``); run 8 read 53.3% of its rule-sized core at
       global route, and the outline was frozen for 53% (core 1455.36 x
       2332.26 um, specification, *RTL freeze*); on run 10's final database
       after one ECO round 52.6% (the same check then fails only on the
       SRAM abutment of R12); on run 12's final database after one ECO
       round 53.0%, and the check passes (runs, *Run 12 routed*). Fails on
       run 22 (RTL of 508e636 and later) at 53.6%, with a tie cell for
       every tied pin; from 41c99c3 placement shares tie cells, and runs 24
       and 25 read 52.5% (runs, *The north-west corridor and run 22*), as
       does run 26 (runs, *Run 26 and release 1.0*)
   * - R14
     - low
     - About 1,400 repair buffers of the register file landed outside its
       exclusive fence.
     - The fence reserves about 12,000 um²; repair buffers join its group
       before each legalization.
     - region script after placement and after the clock tree
     - passes after placement: every one of 16,133 u_rf cells in the fence
       or its group, operand registers at most 61.0 um away, fence 70% full
       (check-floorplan on run 8's 3_place.odb, RTL of b75aeda); on run 9's
       3_place.odb (RTL of 6ddfda6) the same, farthest operand register 63.4
       um, fence 71% full; after the tree it passed on run 6; on run 10's
       final database after one ECO round, with the fence at 0.55, every
       ``u_rf`` cell in the fence, farthest operand register 73.9 um, cells
       filling 61% of the fence; on run 12's final database after one ECO
       round, farthest operand register 41.3 um, cells filling 60% of the
       fence; on the final databases of runs 25 and 26 (the same DEF) every
       ``u_rf`` cell in the fence, farthest operand register 57.6 um
   * - R15
     - high
     - A register-port reset while the core's write strobe for OFFSET (0x0FF
       to 0x100) was high cleared the core half of the handshake
       asynchronously, so some offset bits could load and others hold
       (0x1FF). A core reset did the same to the port's request and
       acknowledge flops while its state machine ran.
     - Each domain sees the other's reset through its reset synchronizer and
       two more flops, and uses the result only as a synchronous clear. An
       access that has started in the core finishes. ``rst_core_n`` must be
       low for at least 40 ns.
     - ``make check-reset-domains`` (no flop cleared from the other domain's
       reset); unit benches ``cfg_port_tb`` (reset swept across the write)
       and ``cfg_reset_tb`` (the same with the host changing its bus during
       the reset); bench run ``cfg_reset``
     - fixed: check-reset-domains failed on d474172 (11 registers) and passes
       at b75aeda; unit benches pass. ``cfg_reset_tb`` failed on the RTL
       before 659a2e0, whose crossing registers followed the host's bus
       during a port reset, and passes at 659a2e0
   * - R16
     - medium
     - Settings written after a core reset and before traffic were thought
       to wait in the shadow registers until the first bank switch, so
       symbols 0 to 259 would use the reset ModCod and offset.
     - Already handled: after a core reset the datapath waits for CTRL.RUN,
       which applies the shadow registers as epoch 0 and writes the first
       bank before ``s_sym_tready`` rises (*Interface*, *Starting*).
     - bench runs ``qpsk`` and ``psk8`` (EPOCH 0 and every word of epoch 0
       bit-exact against the model given the settings from symbol 0)
     - already handled; passes (bench at b75aeda)
   * - R17
     - high
     - A request cut by a core reset and a request raised during the reset
       looked alike afterwards, and no port carried the error, so a cut read
       of zero looked valid.
     - New output ``cfg_err``, valid with ``cfg_ack``. A request already
       passed to the core is answered once as cut with ``cfg_err`` = 1; one
       raised while the port sees the core in reset waits and is performed.
       An acknowledge already given is held until ``cfg_req`` falls.
     - unit bench ``cfg_port_tb``; bench runs ``core_reset`` and
       ``cfg_reset`` (``cfg_err`` checked at every ``clk_cfg`` edge)
     - fixed at b75aeda; unit bench and both runs pass
   * - R18
     - high
     - With one ModCod for both carriers, own labels would be looked up in
       the received carrier's constellation, so a QPSK far terminal against
       a 16APSK uplink gave wrong replicas.
     - Already handled: MODE.OWN_MOD (shadowed) selects the own carrier's
       constellation, and only it is used for own labels.
     - cases ``qpsk_blocks`` (received QPSK, own 8PSK), ``psk8_blocks`` (8PSK,
       own QPSK), ``reg_traffic`` and ``low_level`` (8PSK, own 16APSK)
       and ``own_apsk16`` (QPSK, own 16APSK) in bench runs ``qpsk``,
       ``psk8``, ``registers`` and ``frames``
     - already handled; bit-exact in those runs (bench at b75aeda)
   * - R19
     - medium
     - A ping-pong LLR buffer that swaps only when full would keep the last
       164 words of a 16,200-symbol frame until more input came.
     - Already handled: the LLR buffer is one 512-word FIFO over both SRAMs,
       and every complete word leaves in order without waiting for a page
       to fill.
     - case ``frame_tail`` in bench run ``frames``: 1,352 symbols (676
       words across the buffer wrap), then no more input
     - already handled; the last word left 28 cycles after the last symbol
       (bench at b75aeda)
