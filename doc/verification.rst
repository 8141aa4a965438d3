Verification
============

The reference model (``model/demod_model.py``) is bit-exact and free of cycle
timing: given the register writes, the symbols and the own labels, it gives
the LLR words and the history entries. The self-checking testbench
(``tb/demod_tb.sv``) drives the ports from the test cases that the model
writes, with its own flow-control patterns, and compares every LLR word.
``model/gen_cases.py`` writes the cases into ``tests/cases/``.

Test cases
----------

Each case is a folder ``tests/cases/NAME/`` of hex files for ``$readmemh``, one
value a line.

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - File
     - Width
     - Content
   * - ``counts.hex``
     - 32
     - Number of lines in symbols, own, config, llr and history, in that
       order.
   * - ``config.hex``
     - 64
     - Register writes: [63:44] issue point, [43:32] address, [31:0] data.
       An issue point of 0xFFFFF is a set-up write, made before RUN is
       written. Any other value k means the write is issued once k symbols
       have been accepted. The model applies it in epoch floor(k / 256) + 1,
       so cases keep k mod 256 between 16 and 160.
   * - ``symbols.hex``
     - 32
     - ``s_sym_tdata`` of each symbol, in order.
   * - ``own.hex``
     - 16
     - ``s_own_tdata`` of each own transfer, in order.
   * - ``llr.hex``
     - 66
     - Expected words: [65:64] ``m_llr_tuser``, [63:0] ``m_llr_tdata``.
   * - ``history.hex``
     - 48
     - Expected history SRAM words of epochs 1, 2, ..., at addresses 1, 2, ...

A case never ends with a lone symbol waiting for its word: its last symbol
either completes a word or is followed by a frame start.

Reference model
---------------

The model follows the specification's *Arithmetic*, *Tracker* and *Epochs*
and the interface document's *Starting*, *Bank switches* and *LLR stream*. It
is written in Python with the standard library only, so CI needs nothing
beyond ``python3``. ``run(writes, symbols, own_words)`` takes the register
writes as they appear in ``config.hex`` (issue point, address, data), the
``s_sym_tdata`` words and the ``s_own_tdata`` words, and returns these fields.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Field
     - Content
   * - ``words``
     - LLR words as (``m_llr_tuser``, ``m_llr_tdata``), in order.
   * - ``history``
     - History SRAM words of epochs 1, 2, ...
   * - ``epoch_starts``
     - First symbol of every epoch that a symbol reached.
   * - ``write_epochs``
     - Epoch in which each in-traffic write to a shadowed register took
       effect, as EPOCH[15:0] reports it.
   * - ``modcod_mismatches``
     - Symbols whose tag ModCod differs from the MODCOD in use.
       STATUS.MODCOD_MISMATCH is set from the first of them on.
   * - ``symbol_llrs``, ``winners``
     - LLRs and winning hypothesis of every symbol, for debugging.
   * - ``lone_symbol``
     - Half word of a last symbol that still waits for its word, if any.

The model stops with an error when a symbol needs an own symbol that was
never sent, and it refuses writes to CTRL and to the memory window, which it
does not model. It knows nothing of cycles, stalls or flow control.

``python3 model/gen_cases.py`` writes every case and prints one line per case.
With ``--check`` it compares the committed files with the model instead and
fails on any difference. ``python3 model/test_model.py`` runs the property
checks in about 2 s.

Channel
~~~~~~~

The cases are drawn with fixed seeds. Every symbol carries a random desired
label at 0.98 times DES_AMP with a slowly drifting phase (a linear drift plus a
slow sinusoid), the echo of own symbol n - OFFSET at a fixed amplitude with its
own drifting phase, and Gaussian noise on I and Q. The sum is rounded half up
and saturated to 12 bits. The channel follows the ModCod, OWN_MOD, OFFSET and
DES_AMP of each symbol's epoch, so in-traffic writes keep the link working. The
tag carries the frame start in bit 31, the ModCod in use in bits [25:24] and
random values in bits [30:26], which the block must ignore. Own labels are
random 4-bit values, so the upper label bits that QPSK and 8PSK ignore are
exercised as well. Frames start every 1024 symbols unless the case says
otherwise, and the own stream ends with the transfer that holds own symbol
N - 1 - OFFSET for the last symbol N - 1.

.. list-table::
   :header-rows: 1
   :widths: 18 9 22 13 38

   * - Case
     - Symbols
     - MODCOD, OWN_MOD
     - OFFSET
     - Purpose
   * - ``apsk16_workload``
     - 2048
     - 16APSK, 16APSK
     - 5
     - Sustained workload with non-zero step sizes.
   * - ``qpsk_blocks``
     - 1600
     - QPSK, 8PSK
     - 37
     - QPSK at full rate across six block ends.
   * - ``psk8_blocks``
     - 1600
     - 8PSK, QPSK
     - 200
     - 8PSK at full rate across six block ends.
   * - ``frame_odd``
     - 700
     - 16APSK, 16APSK
     - 12
     - Frames start at 0, 101, 333, 334 and 500. The tag names QPSK or 8PSK
       on symbols 57, 333, 334 and 611.
   * - ``reg_traffic``
     - 2320
     - 16APSK, then 8PSK, QPSK, 16APSK
     - 20, 300, 3
     - In-traffic writes of every shadowed register (table below).
   * - ``offset_max``
     - 4400
     - QPSK, QPSK
     - 4095 written
     - OFFSET is stored as 3840, so symbols 0 to 3839 see a zero replica.
   * - ``offset_zero``
     - 600
     - 8PSK, 8PSK
     - 0
     - Every symbol has a replica.
   * - ``restart``
     - 300
     - reset values (16APSK)
     - 0
     - Only INIT_PHASE and INIT_GAIN are written, so the shadowed registers
       keep their reset values. It is run after each reset.
   * - ``frozen``
     - 600
     - 3, 3 (16APSK)
     - 64
     - All step sizes are zero, so every history word equals the initial
       estimates. It also covers code 3 in MODCOD and OWN_MOD.
   * - ``phase_wrap``
     - 3600
     - QPSK, QPSK
     - 9
     - Fast-turning carriers take both phase estimates through all four
       quadrants of the sine table.
   * - ``low_level``
     - 1200
     - 8PSK, 16APSK
     - 100
     - A weak input drives the LLR scale from 2000 down to 1728.

The in-traffic writes of ``reg_traffic`` all lie between 16 and 160 symbols
into their block. Two STEP writes in block 5 check that the later one wins.

.. list-table::
   :header-rows: 1

   * - Issue point
     - Register
     - Value
     - Epoch
   * - 40
     - STEP
     - 0x2018_4060
     - 1
   * - 300, 310
     - MODE, NOISE_TARGET
     - 0x21 (8PSK, own 16APSK), 120
     - 2
   * - 560, 600
     - OFFSET, SPACING
     - 300, 0x0A0
     - 3
   * - 830
     - DES_AMP
     - 900
     - 4
   * - 1100, 1120
     - MODE, NOISE_TARGET
     - 0x10 (QPSK, own 8PSK), 125
     - 5
   * - 1300, 1310, 1400
     - STEP, OFFSET, STEP
     - 0, 3, 0x1810_5030
     - 6
   * - 1600, 1610, 1620
     - MODE, DES_AMP, NOISE_TARGET
     - 0x02 (16APSK, own QPSK), 1024, 115
     - 7
   * - 1850
     - SPACING
     - 0x180
     - 8
   * - 2100
     - STEP
     - 0x0808_2020
     - 9

Its epochs start at symbols 0, 260, 516, 775, 1031, 1287, 1549, 1805, 2052
and 2308, which shows J following the previous epoch's ModCod.

``python3 model/gen_cases.py`` gives these figures. The shares count only the
LLRs that a constellation uses, and a sign error is an LLR whose sign
disagrees with the sent bit.

.. list-table::
   :header-rows: 1

   * - Case
     - Words
     - Epochs
     - History
     - +127
     - -128
     - Zero
     - Sign errors
   * - ``apsk16_workload``
     - 1024
     - 8
     - 8
     - 17.87%
     - 15.76%
     - 0.20%
     - 2.29%
   * - ``qpsk_blocks``
     - 800
     - 7
     - 6
     - 36.72%
     - 35.56%
     - 0.03%
     - 2.75%
   * - ``psk8_blocks``
     - 800
     - 7
     - 6
     - 27.06%
     - 27.21%
     - 0.06%
     - 2.27%
   * - ``frame_odd``
     - 351
     - 3
     - 2
     - 18.11%
     - 14.79%
     - 0.04%
     - 1.89%
   * - ``reg_traffic``
     - 1160
     - 10
     - 9
     - 25.91%
     - 24.68%
     - 0.07%
     - 1.43%
   * - ``offset_max``
     - 2200
     - 18
     - 17
     - 28.75%
     - 27.53%
     - 0.03%
     - 2.49%
   * - ``offset_zero``
     - 300
     - 3
     - 2
     - 26.28%
     - 28.33%
     - 0.11%
     - 2.00%
   * - ``restart``
     - 150
     - 2
     - 1
     - 19.75%
     - 20.17%
     - 0.08%
     - 2.67%
   * - ``frozen``
     - 300
     - 3
     - 2
     - 17.83%
     - 14.62%
     - 0.08%
     - 2.12%
   * - ``phase_wrap``
     - 1800
     - 15
     - 14
     - 1.46%
     - 1.71%
     - 0.10%
     - 1.25%
   * - ``low_level``
     - 600
     - 5
     - 4
     - 37.58%
     - 38.69%
     - 0.08%
     - 1.08%
   * - ``frame_tail``
     - 676
     - 6
     - 5
     - 16.77%
     - 16.24%
     - 0.17%
     - 2.11%
   * - ``own_apsk16``
     - 300
     - 3
     - 2
     - 37.58%
     - 35.42%
     - 0.00%
     - 2.00%

Every LLR value from -128 to 127 occurs in at least one case, and every bit
of ``m_llr_tdata`` and ``m_llr_tuser`` toggles in ``frame_odd``. The cases
take about 400 kB together.

Property checks
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Check
     - Rule
   * - Worked points
     - Phasor and point products of worked values, with the rounding towards
       minus infinity of ``>>>``.
   * - Residual and metric limits
     - Residuals saturate at -1024 and 1023, the largest residual gives the
       metric 32768, and LLRs saturate at -128 and 127 and round half up.
   * - Tie-break
     - Equal metrics go to the lower label, then the lower replica, and a
       lower metric wins over a lower label.
   * - Noise-free signs
     - Symbols built exactly on a joint hypothesis never give an LLR of the
       wrong sign, in the byte order of the LLR stream, for every
       constellation and code 3. An LLR is zero only where a joint hypothesis
       with the other value of its bit has m · s ≤ 2048. The check also
       asserts that every LLR is non-zero at its own settings: DES_AMP 1024,
       ρ 512, s 512, SPACING 256, STEP 0, OFFSET 3, θd 5000 and θo 60000,
       with 200 random symbols of a fixed seed for each MODE of 0x20 (QPSK
       against own 16APSK), 0x01, 0x12 and 0x33. At MODE 0x21, DES_AMP 786,
       INIT_GAIN 0x0817_035B, SPACING 3676, INIT_PHASE 0xC17A_E323, STEP 0
       and OFFSET 0 it asserts LLR[2] = 0 for the symbol p_3 + o_2 of own
       label 8, which lies 7.2 LSB from p_7 + o_3.
   * - OFFSET clamp
     - 4095 and 3841 are stored as 3840, and symbol 3840 then needs own
       symbol 0.
   * - Frame starts
     - Starts at 0, 3, 4 and 8 give ``m_llr_tuser`` 1, 2, 3, 1, 0, 1, with the
       closed upper halves empty.
   * - Epoch switch
     - ModCod writes at issue points 100, 255, 256 and 600 give epochs
       starting at 0, 269, 516, 775 and 1037.
   * - Tracker
     - The closing epoch's step sizes are used, zero steps freeze the
       estimates, and the clamps, the phase wrap and the history fields hold.

Each check was seen to fail on a broken copy of the model. With J taken from
the new epoch's ModCod the epoch check reported starts at 260, 519 and 781,
and with the LLR bytes in the order of the label bits the noise-free check
failed for every constellation. ``gen_cases.py --check`` failed on a case file
with one changed word, and a case with an in-traffic write 10 symbols into a
block was refused.

Decisions
~~~~~~~~~

The model settles these points, which the specification and the interface
document leave open.

#. OFFSET takes bits [11:0] of the written data first, and a field value
   above 3840 is then stored as 3840. A write of 0x1005 stores 5.
#. MODCOD 3 acts as 16APSK for the bank switch too, so J is 5.
#. The tag ModCod is compared with the 2-bit MODCOD field as written, so
   MODCOD 3 with a tag of 2 is a mismatch.
#. A one-symbol frame gives a word with ``m_llr_tuser`` = 3. The closed word
   keeps bit 0 of its own frame start.
#. A history word is written for every block that closes, also when no symbol
   reaches the epoch that it starts. A run of 2048 symbols gives eight words.
#. The LLR scale is clamped to 1 to 4095 at every block end, even with
   MU_N = 0. An initial scale of 0 gives zero LLRs in epoch 0 and becomes 1
   at the first block end.
#. NOISE_TARGET is unsigned. Only the difference in the scale update is
   saturated to 16 signed bits.
#. The tracker sums never reach their widths (each term is at most 2^22 and a
   metric at most 2^15, over 256 symbols), so wrapping and saturation give
   the same result.
#. In-traffic writes to INIT_PHASE and INIT_GAIN have no effect until the next
   start. In-traffic writes with equal issue points take effect in file order.
#. A write issued at point k always takes effect in epoch floor(k / 256) + 1.
   The model has no notion of the 40-cycle window of *Bank switches*, so cases
   must keep to the issue-point rule above.

The decision-directed own-phase loop measures its error against the winning
replica hypothesis, not against the middle of the four. In ``apsk16_workload``
the own phase estimate therefore trails the channel by 230 to 470 units of
2π/65536, within the 3 · SPACING that the hypotheses cover, and the desired
phase trails by up to about 400 units. This is a property of the tracker as
specified, not of the model, and the step sizes of the cases were not tuned
to remove it.

Testbench runs
--------------

Every run begins with a power-on reset of both domains. The testbench applies
it twice, because a reset synchronizer that starts low in a two-state
simulation gives the flip-flops behind it no edge on the first pulse. A case
then gets its set-up writes and CTRL.RUN = 1, the own stream is offered 80
cycles ahead of the symbols, and each in-traffic write is issued at its issue
point. The register host moves ``cfg_req`` 1 ns after a ``clk_cfg`` edge, and
resets are asserted and released between clock edges.

These checks hold in every run from the end of the power-on reset, so the same
runs serve the gate-level simulations from random starts:

- Every LLR word, ``m_llr_tuser`` included, equals the next line of
  ``llr.hex``, and no word is missing or extra.
- ``m_llr_tvalid`` stays high with stable data until the word is taken.
- The own window never takes more labels than the symbols accepted plus 256.
- ``s_sym_tready``, ``s_own_tready`` and ``m_llr_tvalid`` are low 0.5 ns after
  ``rst_core_n`` falls and stay low through the core reset. Both ready signals
  stay low while the datapath is stopped.
- ``cfg_ack`` rises only while ``cfg_req`` is high and falls only after
  ``cfg_req`` has fallen, a register-port reset aside. ``cfg_rdata`` is stable
  while ``cfg_ack`` is high, and zero for a write.
- ``cfg_err`` is low whenever ``cfg_ack`` is low, also 0.5 ns after
  ``rst_cfg_n`` falls and through the register-port reset, and it is stable
  while ``cfg_ack`` is high. It may be high only in the answer to a request
  that a test has placed a reset under, and then ``cfg_rdata`` must be zero.
  Every other access is answered with ``cfg_err`` = 0.
- At the end of each case SYMBOLS, both fields of EPOCH, STATUS, EST_PHASE and
  EST_GAIN are read, and every history word is read through the memory test
  window. The testbench works out EPOCH from the writes and the J of each
  epoch, and expects the estimates of the history word of the current epoch.

Where a run checks latency, every word must be presented within 36 cycles of
the acceptance of the symbol that completes it (*Interface*, section
*Latency*). Only symbols accepted while ``m_llr_tready`` has stayed high since
are counted, and a run fails when it checked fewer words than it should.

Where a run checks the peak rate, ``s_sym_tvalid`` is held high and the mean
spacing of the acceptances over the whole case must not exceed max(3, T)
cycles, that is 3 for QPSK and 4 for 8PSK. The input takes at most one symbol
every 3 cycles, and a symbol that finds the FIFO empty bypasses it, so the
next one is taken as soon as its predecessor starts its slot.

The testbench also measures the cycles from the ``cfg_req`` that writes
RUN = 1 to the first cycle in which either ready is high. A start writes the
first bank, 16 entries on two write ports, before the readies rise, and a
resume after RUN = 0 writes none. The start must therefore take at least 8
cycles longer than a resume.

The ``qpsk`` run also uses the case ``phase_wrap`` of 3600 QPSK symbols, with
an own carrier in QPSK and OFFSET 9. Both carriers turn fast (5 and -4 units
of 2π/65536 a symbol), so the estimates cross all four quadrants and the
desired phase wraps through zero. Its 15 epochs read most of the sine-table
entries that the other cases leave unread.

The ``psk8`` run also uses the case ``low_level`` of 1200 8PSK symbols, with an
own carrier in 16APSK and OFFSET 100. DES_AMP is 200 and the own echo 110
input LSBs, so every metric is small and the LLR scale works in its upper
range. It starts at 2000 and falls to 1728 by epoch 4, while the LLRs spread
as in the other cases.

A run is selected by ``+test``, and ``+seed`` seeds the bursts and the random
ready pattern.

.. list-table::
   :header-rows: 1
   :widths: 11 33 44 12

   * - Run
     - Stimulus
     - Checks beyond those above
     - Finding
   * - ``workload``
     - ``apsk16_workload``, one symbol offered every 8 cycles,
       ``m_llr_tready`` high.
     - Latency of every word. ``FIGURE cycles_per_symbol`` is the number of
       cycles between the acceptances of the first and the last symbol over
       the symbols between (limit 8.0). This run is the power workload.
     - R2, R5
   * - ``qpsk``
     - ``qpsk_blocks`` with ``s_sym_tvalid`` always high, across six block
       boundaries. Then a core reset and ``phase_wrap`` in the same way, and
       another and ``own_apsk16``.
     - Latency of every word. Peak rate. Settings written before RUN in use
       from symbol 0.
     - R2, R4, R16, R18
   * - ``psk8``
     - ``psk8_blocks`` in the same way. Then a core reset and ``low_level``
       in the same way.
     - Latency of every word. Peak rate. Settings written before RUN in use
       from symbol 0.
     - R2, R4, R16, R18
   * - ``bursts``
     - ``apsk16_workload`` in bursts of 1 to 24 symbols with
       ``s_sym_tvalid`` high throughout, and gaps of 0 to 39 cycles.
     - Latency of every word.
     - R1, R5
   * - ``llr_stall``
     - ``apsk16_workload`` at full rate with ``m_llr_tready`` low from the
       start, for at least 8192 cycles and until ``s_sym_tready`` has been
       low for 64 cycles.
     - At least 1264 symbols taken during the stall (1008 half words in the
       LLR buffer and 256 in the receive FIFO). Latency of every symbol
       accepted after the stall.
     - R10
   * - ``core_reset``
     - ``restart`` with ``rst_core_n`` in mid-traffic and both streams valid.
       Then a core reset with a write raised, a read raised, a write
       acknowledged, its request lowered and its acknowledge lowered, and
       with a request raised during the reset. A write and a read raised on
       the first ``clk_cfg`` edge after the reset. ``rst_core_n`` swept under
       reads and writes (see *Cut requests*). Then ``restart`` runs to
       symbol 255 again and again, with a core reset each time a chosen
       number of cycles later. A binary search over that delay (0 to 96)
       finds the last reset that still cuts the history write of block 0, so
       one reset falls in the cycle just before that write. Then ``restart``
       from the beginning.
     - Registers at their reset values, and nothing accepted before RUN. A
       cut request is answered once with ``cfg_rdata`` = 0, ``cfg_err`` = 1
       and PORT_STATUS.CUT and is not performed. No write is replayed and no
       acknowledge follows within 40 cycles. ``cfg_ack`` stays high with
       ``cfg_err`` = 0 through a reset under an acknowledged access. A request
       raised during the reset is performed after it, and an access in the
       first cycle after the reset is performed, both with ``cfg_err`` = 0.
       History word 0, filled with a pattern before each start, keeps it, and
       word 1 holds either its own pattern or the entry of epoch 1. The
       restart is bit-exact with latency.
     - R6, R8, R17
   * - ``cfg_reset``
     - ``psk8_blocks`` at one symbol every 8 cycles. ``rst_cfg_n`` alone with
       the port idle, with a request pending (held, then dropped), with a
       write acknowledged and after its request is lowered. Requests raised
       after the second and after the third ``clk_cfg`` edge after
       ``rst_cfg_n`` rises. Then ``rst_cfg_n`` swept under writes of OFFSET
       and INIT_PHASE (see *Register-port reset under a write*).
     - Both streams bit-exact with latency throughout. ``cfg_ack`` and
       ``cfg_err`` are low 0.5 ns after ``rst_cfg_n`` falls. Registers keep
       their values. A held request is answered as cut with ``cfg_err`` = 1,
       and so is one raised after the second edge, which is not performed.
       One raised after the third edge is performed with ``cfg_err`` = 0. A
       register under the sweep holds the old or the new value, never a mix.
     - R8, R15, R17
   * - ``registers``
     - ``reg_traffic`` three times with a core reset between. Each in-traffic
       write is raised 0 to 3 ``clk_cfg`` cycles after its issue point, and
       in the second and third pass ``clk_cfg`` is delayed by a different
       fraction of a core period before each write.
     - Every write acknowledged before the last symbol of its block, and read
       back from its shadow. EPOCH at the end, ID and STATUS in traffic.
     - R6, R7
   * - ``frames``
     - ``frame_odd``, with frame starts on odd symbols and tags that disagree
       with the ModCod. ``m_llr_tready`` high for the first half, then high in
       40% of the cycles. Then ``frame_tail`` twice, each after a core reset
       (see *The end of the last frame*).
     - ``m_llr_tuser`` of every word. Latency in the first half of
       ``frame_odd`` and in the first ``frame_tail``.
       STATUS.MODCOD_MISMATCH set, then cleared by writing 1. Every word of
       ``frame_tail`` sent without a further symbol.
     - R9, R19
   * - ``memtest``
     - All six SRAMs at twelve addresses each, first with a pattern and then
       with its inverse, every memory written before any is read. MEM_CTRL
       codes 6 and 7, and MEM_CTRL with RUN = 1. Then a core reset and
       ``restart``.
     - Read-back zero-extended to 64 bits. Codes 6 and 7 change no word and
       leave MEM_RDATA as it was. With RUN = 1 nothing is accessed and
       MEM_ERR is set. The restart is bit-exact.
     -
   * - ``offsets``
     - ``offset_max`` (OFFSET written as 4095), a core reset, then
       ``offset_zero``. In each, the own stream stops at about half the labels
       that the case needs until the symbol stream has waited 200 cycles.
     - Exactly label + OFFSET + 1 symbols accepted while the own stream
       waits, with OFFSET stored as 3840. Bit-exact.
     -
   * - ``pause``
     - Reads after reset, writes to unlisted and read-only addresses, OFFSET
       written as 4000, 3841 and 3840. Then ``frozen`` (MODCOD 3, step sizes
       0) with RUN = 0 for 300 cycles after 150, 250 and 509 symbols, and
       RUN = 1 written twice.
     - Reset values, zero from unlisted addresses, read-only registers
       unchanged. No symbol accepted after RUN = 0 is acknowledged, and every
       completed word sent during the pause. SYMBOLS while paused. The start
       takes at least 8 cycles longer to raise a ready than each resume.
     -

Finding R3 concerns the refresh timing inside the block, which no port
shows, so none of these runs covers it.

The checks were seen to fail on purpose. In a scratch build, a wrapper around
the top flipped one bit of word 100, hid 40 cycles of ``m_llr_tready`` from
the block, raised ``s_sym_tready`` during a core reset, raised one
``cfg_ack`` without a request, and flipped bit 0 of MEM_RDATA_LO. The word,
latency, reset, handshake and history checks each failed their run, and the
same build without a fault passed.

The peak-rate, start and history-search checks and the case ``low_level`` were
seen to fail on scratch copies of the RTL, each with one fault:

.. list-table::
   :header-rows: 1
   :widths: 45 20 35

   * - Fault
     - Run
     - Report
   * - FIFO bypass taken only while the head register is full
     - ``qpsk``, ``psk8``
     - 6.000 cycles per symbol
   * - Sequencer treats the datapath as started from reset
     - ``pause``
     - ready 13 cycles after RUN = 1 at the start and after each resume
   * - Sequencer never starts
     - ``pause``
     - no ready after RUN = 1
   * - History write flag without its asynchronous reset
     - ``core_reset``
     - history word 0 reads zero after the reset 27 cycles after symbol 255
   * - History address one too high
     - ``core_reset``
     - block 0 never written, even 96 cycles after symbol 255
   * - History data bit 0 inverted
     - ``core_reset``
     - history word 1 neither kept nor the entry of epoch 1
   * - Bit 10 of the lowest partial product of the LLR-scale update held low
     - ``psk8``
     - ``low_level`` word 131 differs

Register-port reset under a write
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ``cfg_reset`` run ends with a sweep of ``rst_cfg_n`` under a write. A write
of OFFSET toggles between 0x0FF and 0x100, and one of INIT_PHASE between
0x7FFF_FFFF and 0x8000_0000. The reset falls alone 6 to 14 ``clk_core``
cycles after the cycle in which ``cfg_req`` rose, in steps of a quarter cycle,
32 steps for each register. This range contains the cycle in which the write
reaches the core. In half of the steps the request is held through the reset
and must be answered as cut (``cfg_err`` = 1, ``cfg_rdata`` = 0,
PORT_STATUS.CUT set). In the other half it is dropped during the reset and
must get no answer. Either way the register must then read exactly the old or
the new value, and the sweep must end with both outcomes seen for each
register. OFFSET steps are made between symbols 16 and 200 of a block, and the
case's own OFFSET is written back before the block closes, so both streams stay
bit-exact with latency throughout. EPOCH at the end expects the epochs of
those writes.

RTL simulation settles a reset that meets a write strobe within one time step,
so it cannot show a register loaded in part. The reset-domain check (see
*Reset domains*) shows that hazard in the structure, and the sweep shows the
behaviour at the ports. On the RTL of commit b75aeda each register read the
old value 16 times and the new one 16 times, and the run also passed with
``clk_cfg`` started 5.1, 11.7 and 17.3 ns late (``+cfg_offset_ns``).

The unit bench ``cfg_reset_tb`` (``make unit``, in CI) covers a host that is
reset with the port. In 3,804 cases it lowers ``cfg_req`` as ``rst_cfg_n``
falls and drives zero, noise, another register's address or another memory
command on ``cfg_addr``, ``cfg_write`` and ``cfg_wdata`` until the reset ends.
The fall is swept in 1 ns steps from 30 to 130 ns after ``cfg_req`` rises for
seven register writes, and from 50 to 110 ns for four MEM_CTRL writes, at four
phases of ``clk_core``. A register must then read its old or new value whole,
the named SRAM word must hold its old or new data, every other word of the six
SRAMs must be unchanged, and each sweep must see both outcomes. The bench also
requires ``xfer_write``, ``xfer_address`` and ``xfer_write_data`` to hold from
the rise of ``xfer_request`` until five ``clk_core`` edges after it falls,
since a simulation cannot show a capture that meets a changing crossing
register. On the RTL before commit 659a2e0 it failed 2,804 cases in Verilator
and Icarus alike, 68 of them with a wrong register value or a window access
that no request named (reset 74 to 78 ns after the request), and at 659a2e0
it passes.

Settings written before RUN
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each case of the ``qpsk`` and ``psk8`` runs starts after a core reset (the
power-on reset, then an explicit one) with set-up writes of MODE, OFFSET and
the other shadowed registers, then RUN = 1. In ``qpsk_blocks`` these are MODE
0x10 (QPSK, own 8PSK), OFFSET 37, STEP, SPACING, DES_AMP and NOISE_TARGET.
Once 16 symbols have been accepted, EPOCH must read 0 in both fields and each
shadowed register its set-up value. Then every word completed by a symbol of
epoch 0 must equal the model's, which is 134 words in ``qpsk_blocks``, whose
epoch 1 starts at symbol 269. The model applies set-up writes from symbol 0,
and the testbench takes no switch point from the block, so a block that left
its reset values in use until the first bank switch fails from word 0.

Cut requests
~~~~~~~~~~~~

The ``core_reset`` and ``cfg_reset`` runs check ``cfg_err`` in every
handshake case of the *Resets* table of the interface document. A write and a
read passed to the core and cut by ``rst_core_n`` are answered once, after the
reset, with ``cfg_err`` = 1 and ``cfg_rdata`` = 0. The cut write leaves
INIT_PHASE at its reset value, and the next read of INIT_PHASE returns zero
with ``cfg_err`` = 0, which is how a host tells a cut read from a read of
zero. A request held through ``rst_cfg_n``, and one raised before the port's
first active edge, are answered with ``cfg_err`` = 1 as well. A request raised
during a core reset, an access in the first cycle after either reset, and an
access acknowledged before a core reset are answered with ``cfg_err`` = 0, and
in the last case ``cfg_ack`` stays high with ``cfg_err`` low until
``cfg_req`` falls.

The ``core_reset`` run also sweeps ``rst_core_n`` under a read of ID and under
a write of INIT_PHASE. The reset falls alone 9 to 18 ``clk_core`` cycles
after the cycle in which ``cfg_req`` rose, in half cycles, and is held for 16
cycles. Every request must be answered exactly once. A cut answer
(``cfg_err`` = 1) must carry zero data, come after ``rst_core_n`` has risen
and set PORT_STATUS.CUT. An answer with ``cfg_err`` = 0 that rises during the
reset must rise by the second ``clk_cfg`` edge after the fall, and a read
answered so must return the ID. INIT_PHASE must then read zero, unless the
write was held back and performed after the reset. The sweep must see both a
cut answer and an answer during the reset. On commit b75aeda it gave 16 cut
answers and 20 answers at the first or second edge, and the same split, give
or take one step, with ``clk_cfg`` started 5.1, 11.7 and 17.3 ns late.

Own constellation
~~~~~~~~~~~~~~~~~

OWN_MOD differs from MODCOD in both directions in runs that compare every word
with the model:

.. list-table::
   :header-rows: 1

   * - Received, own
     - Case
     - Run
   * - QPSK, 8PSK
     - ``qpsk_blocks``, ``reg_traffic`` epochs 5 and 6
     - ``qpsk``, ``registers``
   * - QPSK, 16APSK
     - ``own_apsk16``
     - ``qpsk``
   * - 8PSK, 16APSK
     - ``low_level``, ``reg_traffic`` epochs 2 to 4
     - ``psk8``, ``registers``
   * - 8PSK, QPSK
     - ``psk8_blocks``
     - ``psk8``, ``cfg_reset``
   * - 16APSK, QPSK
     - ``frame_tail``, ``reg_traffic`` epochs 0, 1 and 7 to 9
     - ``frames``, ``registers``

The case ``own_apsk16`` has 600 QPSK symbols against an own carrier in 16APSK
with OFFSET 50, so the own labels use all four bits while the received ones
use two. It runs at full rate after ``phase_wrap``.

The end of the last frame
~~~~~~~~~~~~~~~~~~~~~~~~~

The ``frames`` run ends with the case ``frame_tail``, one 16APSK frame of
1352 symbols with an own carrier in QPSK and OFFSET 24. Its 676 words fill the
512-word LLR buffer once and end 164 words into it, and no symbol follows the
last one. It is run twice, each time after a core reset. With
``m_llr_tready`` high the last word must be taken within 36 cycles of the last
symbol, and at 508e636 it was taken after 29. In the second pass ``m_llr_tready`` is low
from symbol 400 until the input has ended, so at least 476 words wait in the
buffer, across its wrap, when it rises. They must all be taken within 3
cycles a word plus 36, with no further symbol offered. The 478 words that
waited were taken in 955 cycles. A full frame of 16,200 symbols would wrap the
buffer 15 times more and cost about 130,000 cycles in every run of the bench,
so the shorter frame stands in for it.

Checks seen to fail
~~~~~~~~~~~~~~~~~~~

The checks of the sections above, from *Register-port reset under a write*
on, were each seen to fail on a scratch copy. The RTL faults went into a copy
of commit d474172 with a ``cfg_err`` output added, because that work was done
before b75aeda landed.

.. list-table::
   :header-rows: 1
   :widths: 45 20 35

   * - Fault
     - Run
     - Report
   * - ``cfg_err`` never set
     - ``core_reset``, ``cfg_reset``
     - ``cfg_err`` 0 with ``cfg_ack``, expected 1
   * - ``cfg_err`` set a cycle after ``cfg_ack``
     - ``cfg_reset``
     - the same, and ``cfg_err`` changed while ``cfg_ack`` was high
   * - ``cfg_err`` also high in the answer to a read of INIT_PHASE
     - ``core_reset``
     - ``cfg_err`` high for an access that no reset could cut
   * - ``cfg_err`` high for a cycle after a cut answer ends
     - ``cfg_reset``
     - ``cfg_err`` high while ``cfg_ack`` is low
   * - Cut answer with ``cfg_rdata`` = 0xDEAD0000
     - ``core_reset``
     - ``cfg_err`` high with ``cfg_rdata`` dead0000
   * - OFFSET bit 8 loaded a cycle after the other bits, by a flop that the
       register-port reset clears
     - ``cfg_reset``
     - reset 11.125 cycles into the write from 0x0FF to 0x100, OFFSET reads 0
   * - The start captures the reset values instead of the shadow registers
     - ``qpsk``
     - all 134 words of epoch 0 differ from the model's
   * - The last word of ``frame_tail`` is held until another word is complete
     - ``frames``
     - 675 of 676 words sent, in both passes
   * - The acknowledge synchronizer cleared by the core reset (the RTL before
       b75aeda)
     - ``core_reset``
     - core reset sweep with 36 cut answers and none during the reset

In the testbench itself, a register-port reset sweep that started at cycle 0
saw only old values and failed, a core reset sweep that started there saw
only requests performed after the reset and failed, an OFFSET window that reached symbol 250 made the write-back
too late for its block, a stall from symbol 1300 left 28 words instead of 476
in the buffer, and EPOCH read after 300 symbols was reported as too late for
epoch 0.

Mutants and coverage
~~~~~~~~~~~~~~~~~~~~

``signoff run --only mutants`` caught 27 of 30 drawn mutants (one more proved
equivalent) and 20 of 20 in control logic with the bench and RTL of commit
0a0eb44, and ``--only coverage`` measured 99.43% of lines and 98.85% of
branches on the same commit. In run 26, the release's full sign-off of
commit cee4c8e, the ``mutants`` check caught 27 of 30 (two more proved
equivalent) and 20 of 20 in control logic (one proved equivalent, one set
aside by rule), and ``coverage`` measured 99.44% of lines (1,409 of 1,417)
and 98.87% of branches (703 of 711). The same three survivors remain, and no
test at the ports can catch them:

- ``rtl/point_multiplier.sv``: bit 5 of the negative saturation constant
  (``12'h800``). Over every amplitude up to 2047, every sine-table phase and
  every unit point, the largest component of a point product is 2043 in
  magnitude, so the negative saturation arm is never reached. The unit bench
  ``point_multiplier_tb`` (``make unit``, in CI) checks the unit against the
  specification's pt(P, c) over its whole input range, every combination of
  extreme values and 200,000 random inputs, 7,479 components saturating high
  and 7,271 low. ``make unit`` also builds it on a copy of the unit with this
  mutant and requires it to fail, which it does with 7,271 of 201,296
  products wrong. Sign-off's ``mutants`` check still counts the survivor,
  since it runs only the top-level bench.
- ``u_gen.phasors_ready`` inverted in ``rtl/hyp_gen.sv``. The replica phasors
  are ready 8 cycles after a capture and the earliest replica switch comes 9
  cycles after it, so the interlock never acts. It guards a margin of one
  cycle.
- ``rtl/cfg_port.sv`` line 168: bit 1 of the state value under
  ``if (core_running)`` stuck at 1. That value is ``ANSWER`` (2'b10), whose
  bit 1 is already 1, so the mutant is equivalent. The tool did not prove it.

The first two are logic that the current schedule never needs. Coverage leaves
out six sine-table entries (indices 48, 50, 61, 66, 77 and 79), which no case's
phases reach, and the ``test_mode`` arm of ``reset_sync``, which only the scan
runs drive.

With the clock gates added after run 26 (specification, *RTL freeze*), the
``mutants`` check again caught 27 of 30 (one more proved equivalent) and 20
of 20 in control logic (four proved equivalent, one set aside by rule), with
the same three survivors. ``coverage`` measured 99.45% of lines (1,445 of
1,453) and 98.82% of branches (671 of 679). Besides the points above it
reports the false arm of the ModCod test in ``write_plan`` of ``hyp_gen``
(line 508) as not reached, although the QPSK and 16APSK cases write and
check their banks through it. The core unit bench applies its reset twice,
as the top-level bench does, because a gated register with an asynchronous
reset sees no falling reset edge from a reset that is low from the start.

Scan shift
~~~~~~~~~~

``make check-scan`` traces every chain of a placed database from
``scan_in[i]`` to ``scan_out[i]``, writes its netlist, and shifts five patterns
longer than each chain through it in Verilator, with cell models from the
Liberty functions, ``test_mode`` and ``scan_en`` at 1 and both clocks at 40 ns.
On the placed database of run 9 (RTL of 6ddfda6) every chain shifted bit for
bit at its traced length: chains 0 to 6 with 1,041 ``clk_core`` flip-flops
each and chain 7 with 96 ``clk_cfg`` flip-flops. Run 8 (RTL of b75aeda) had
chains 0 to 5 with 1,035, chain 6 with 1,029 and chain 7 with 96. Two swapped
scan inputs, a cut chain and a disconnected
scan input each made it fail. It covers shift only: capture and the reset
bypass of ``test_mode`` are not simulated.

Reset domains
~~~~~~~~~~~~~

``make check-reset-domains`` elaborates the RTL in Yosys and traces the
asynchronous reset and set of every flip-flop back to input ports and
flip-flops, following the reset of each flip-flop that it passes on the way. A
``clk_core`` flip-flop may be reset only from ``rst_core_n``, ``test_mode`` and
``clk_core`` flip-flops, and a ``clk_cfg`` flip-flop only from ``rst_cfg_n``,
``test_mode`` and ``clk_cfg`` flip-flops, except that the stages of a reset
synchronizer (D tied to 1 or fed by another stage) may take the other domain's
reset pin. ``make check-reset-domains-bad`` runs the same check on
``tests/cases/reset_domains_bad``, where a ``clk_core`` register is cleared
from a synchronizer of ``rst_cfg_n``, and must fail.
