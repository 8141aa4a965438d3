Interface
=========

The block ``demod`` receives symbols and own-signal indices on two AXI4-Stream
slaves, sends soft bits on one AXI4-Stream master, and is configured through a
request/acknowledge register port. Everything on the streams is synchronous to
``clk_core`` (135 MHz). The register port is synchronous to ``clk_cfg``
(50 MHz), which is asynchronous to ``clk_core``. Arithmetic and the tracker are
defined in the specification (sections *Arithmetic* and *Tracker*); this
document covers what is seen at the ports and in the registers.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 12 58

   * - Port
     - Dir
     - Clock
     - Use
   * - ``clk_core``
     - in
     -
     - Datapath clock, 7.407 ns.
   * - ``clk_cfg``
     - in
     -
     - Register port clock, 20 ns.
   * - ``rst_core_n``
     - in
     - async
     - Core reset, active low. Asserted asynchronously, released through a
       two-stage synchronizer on ``clk_core``. Held low for at least 40 ns
       (see *Resets*).
   * - ``rst_cfg_n``
     - in
     - async
     - Register port reset, active low, released through a two-stage
       synchronizer on ``clk_cfg``.
   * - ``s_sym_tdata[31:0]``
     - in
     - clk_core
     - Received symbol. I in [11:0] and Q in [23:12], both two's complement.
       Tag in [31:24]: bit 31 marks the first symbol of a frame, bits 25:24
       carry the sender's ModCod, bits 30:26 are ignored.
   * - ``s_sym_tvalid``, ``s_sym_tready``
     - in, out
     - clk_core
     - Handshake of the symbol stream.
   * - ``s_own_tdata[15:0]``
     - in
     - clk_core
     - Four 4-bit own-symbol labels, the oldest in [3:0].
   * - ``s_own_tvalid``, ``s_own_tready``
     - in, out
     - clk_core
     - Handshake of the own-symbol stream.
   * - ``m_llr_tdata[63:0]``
     - out
     - clk_core
     - Two symbols of four signed 8-bit LLRs, the earlier symbol in [31:0].
   * - ``m_llr_tuser[1:0]``
     - out
     - clk_core
     - Bit 0: [31:0] holds the first symbol of a frame. Bit 1: [63:32] is
       empty (all zero) because the next symbol starts a frame.
   * - ``m_llr_tvalid``, ``m_llr_tready``
     - out, in
     - clk_core
     - Handshake of the LLR stream.
   * - ``cfg_req``, ``cfg_write``
     - in
     - clk_cfg
     - Request and its direction (1 for a write).
   * - ``cfg_addr[11:0]``, ``cfg_wdata[31:0]``
     - in
     - clk_cfg
     - Word address and write data, stable while ``cfg_req`` is high.
   * - ``cfg_ack``, ``cfg_rdata[31:0]``
     - out
     - clk_cfg
     - Acknowledge, and read data that is stable while ``cfg_ack`` is high.
   * - ``cfg_err``
     - out
     - clk_cfg
     - Valid while ``cfg_ack`` is high: 1 when a reset cut the access, 0
       when the access was performed. Low whenever ``cfg_ack`` is low. After
       a register-port reset, 1 means only that the access is not performed
       after the reset (see *Resets*).
   * - ``scan_en``, ``test_mode``
     - in
     -
     - Scan shift enable and test mode. Both low in functional use.
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     -
     - Scan chains. Chains 0 to 6 hold ``clk_core`` flip-flops and chain 7
       the ``clk_cfg`` ones. ``scan_out`` is low in the RTL.

Symbol stream
-------------

A symbol is accepted in a cycle where ``s_sym_tvalid`` and ``s_sym_tready``
are both high. Symbols are numbered n = 0, 1, 2 ... in the order accepted since
the datapath was started (see *Starting*).

``s_sym_tready`` is high only when the datapath runs and no accepted symbol is
still waiting for its slot. A symbol waits from its acceptance until its slot
starts. This rule keeps the latency bound for bursts: an accepted symbol waits
at most for the slot in progress. While the slots are stopped because fewer
than 16 half words of the LLR buffer are free (a stall from an empty block
takes at least 1,264 symbols), ``s_sym_tready`` is high as long as the
256-entry receive FIFO has room, so a short LLR stall costs the sender
nothing. Once the slots run again, ``s_sym_tready`` stays low until every
symbol in the FIFO has started its slot.

The tag's ModCod is compared with the ModCod in use for that symbol. A
difference sets ``STATUS.MODCOD_MISMATCH``; the symbol is demodulated with the
ModCod in use all the same.

Own-symbol stream
-----------------

Own symbols are numbered m = 0, 1, 2 ... in the order received since the
datapath was started, four to a transfer, the label in [3:0] first. Symbol n is
paired with own symbol m = n - OFFSET. For n < OFFSET there is no own symbol
and the replica is zero for all four phase hypotheses.

A slot for symbol n starts only once own symbol n - OFFSET has arrived, so an
own stream that lags holds the symbol stream back. ``s_own_tready`` is high
when the datapath runs and the own window can take four more labels without
losing one that a later symbol can still need: own symbols accepted, plus 4,
must not exceed the number of received symbols whose slots have been started,
plus 256. The window keeps the last 4096 labels, so any OFFSET up to 3840 is
served.

LLR stream
----------

Each symbol gives four LLRs, one for each transmitted bit, in the order in
which the bits map to the label: byte 0 (bits [7:0] of the half word) holds the
label's most significant bit. QPSK fills bytes 0 and 1 and 8PSK bytes 0 to 2;
the other bytes are zero. A positive LLR favours a 0 bit.

Words are filled in symbol order, lower half first. A word is sent when its
upper half is written, or when a frame start closes it: a symbol whose tag marks
a frame start always goes into the lower half. If the lower half of the current
word is already filled, that word is closed with ``m_llr_tuser[1]`` set and an
empty upper half, and the frame start opens the next word with
``m_llr_tuser[0]`` set. A frame start that falls into the lower half anyway
sets ``m_llr_tuser[0]`` on its word and nothing more. A last lone symbol stays
in the buffer until its word is completed or closed, also after RUN = 0.

``m_llr_tvalid`` follows the AXI4-Stream rules: once high, it stays high with
stable data until ``m_llr_tready`` is high. ``m_llr_tdata``, ``m_llr_tuser``
and ``m_llr_tvalid`` come straight from flip-flops, and every path from
``m_llr_tready`` ends at a flip-flop, so no path through the block joins an
input to these outputs. The LLR buffer holds 512 words.
While more than four frame starts wait in the buffer, the slots stop as they
do for a full buffer. The slots already started still finish (with every
symbol a frame start, a stall from empty takes 10 or 11 symbols beyond the
receive FIFO).

Latency
-------

The latency of a symbol is counted from its acceptance to the cycle in which
its LLRs are written into the LLR buffer. With ``m_llr_tready`` high and the
own symbols present, it is at most 32 cycles for every accepted symbol, bursts
included. At the ports this is seen as follows: with ``m_llr_tready`` held
high and no earlier word waiting in the LLR buffer, each word is presented
(``m_llr_tvalid`` high) no later than 36 cycles after the acceptance of the
symbol that completes it, that is its upper symbol or the frame start that
closes it. After a stall the first three waiting words leave in consecutive
cycles and the rest at one word every two cycles, and words queue
behind them until the buffer is empty. Each half word that a slot writes into
the buffer meanwhile can hold the rest back by one cycle.

The slots take one symbol every T = 4M/8 cycles for a constellation of M points
(8 cycles for 16APSK, 4 for 8PSK, 2 for QPSK). The input port takes at most one
symbol every 3 cycles, because ``s_sym_tready`` is registered, so QPSK peaks at
one symbol every 3 cycles. At the channel rate of one symbol every 8 cycles the
block keeps up with every ModCod.

Register port
-------------

An access is a four-phase handshake on ``clk_cfg``:

#. The host raises ``cfg_req`` with ``cfg_write``, ``cfg_addr`` and
   ``cfg_wdata`` stable.
#. The block raises ``cfg_ack`` with ``cfg_rdata`` and ``cfg_err`` stable. A
   write has been performed by then, unless ``cfg_err`` is 1.
#. The host lowers ``cfg_req``.
#. The block lowers ``cfg_ack`` and ``cfg_err``. The next request may then be
   raised.

The request crosses to ``clk_core`` through a two-flop synchronizer and the
acknowledge returns through another, while address, data and read data are
held by the protocol. The block raises ``cfg_ack`` at the seventh rising
``clk_cfg`` edge after ``cfg_req`` rises for every register read and write, at
the eighth or ninth for a MEM_CTRL write that performs a window access, and at
the second for PORT_STATUS. ``cfg_rdata`` is zero for a write. Addresses are
word addresses. Reads of unlisted addresses return zero and writes to them are
ignored.

``cfg_err`` is 0 for every access that the block performs, PORT_STATUS
included. It is 1 only in the answer to an access that a reset has cut (see
*Resets*). Such an answer carries ``cfg_rdata`` = 0 and also sets
PORT_STATUS.CUT, and the access is not performed after the reset. A host can
therefore tell a cut read from a read that returns zero by ``cfg_err`` alone,
without reading PORT_STATUS. Note that a write cut by a register-port reset
may already have been performed by the core before that reset, so after such
a reset the host writes the register again rather than assume its old value.

Registers
---------

All registers but ``PORT_STATUS`` live in ``clk_core`` and return to their reset
values on a core reset. Registers marked *shadowed* are written into a shadow
copy and read back from it; the shadow values take effect together at the next
bank switch (see *Bank switches*). Bits outside the listed fields read as zero,
and writes to them are ignored.

.. list-table::
   :header-rows: 1
   :widths: 8 16 8 12 56

   * - Addr
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x444D_0100
     - Block identifier.
   * - 0x001
     - CTRL
     - RW
     - 0
     - [0] RUN. See *Starting*.
   * - 0x002
     - MODE
     - RW, shadowed
     - 0x0000_0022
     - [1:0] MODCOD (0 QPSK, 1 8PSK, 2 16APSK, 3 acts as 16APSK).
       [5:4] OWN_MOD, the own carrier's constellation, coded alike.
   * - 0x003
     - OFFSET
     - RW, shadowed
     - 0
     - [11:0] replica offset in symbols. A written value above 3840 is
       stored as 3840.
   * - 0x004
     - STEP
     - RW, shadowed
     - 0x1010_1010
     - [7:0] MU_D, [15:8] MU_O, [23:16] MU_A, [31:24] MU_N: tracker step
       sizes for the desired phase, own phase, own amplitude and LLR scale.
   * - 0x005
     - SPACING
     - RW, shadowed
     - 0x100
     - [11:0] residual-phase spacing of the four replica hypotheses, in units
       of 2π/65536.
   * - 0x006
     - DES_AMP
     - RW, shadowed
     - 0x400
     - [10:0] amplitude of the desired constellation's outer ring, in input
       LSBs.
   * - 0x007
     - NOISE_TARGET
     - RW, shadowed
     - 0x0800
     - [15:0] target of the LLR scale loop.
   * - 0x008
     - INIT_PHASE
     - RW
     - 0
     - [15:0] desired phase and [31:16] own phase loaded at start.
   * - 0x009
     - INIT_GAIN
     - RW
     - 0x0200_0200
     - [10:0] own amplitude and [27:16] LLR scale loaded at start.
   * - 0x010
     - STATUS
     - RO, W1C
     - 0
     - [0] MODCOD_MISMATCH, [1] MEM_ERR. Sticky; writing 1 clears a bit.
   * - 0x011
     - EPOCH
     - RO
     - 0
     - [15:0] epoch of the last bank switch that applied a shadow write (0
       until then), [31:16] current epoch (the epoch of the last symbol that
       started a slot).
   * - 0x012
     - SYMBOLS
     - RO
     - 0
     - Symbols accepted since start.
   * - 0x013
     - EST_PHASE
     - RO
     - 0
     - [15:0] desired phase and [31:16] own phase estimates of the current
       epoch.
   * - 0x014
     - EST_GAIN
     - RO
     - 0
     - [10:0] own amplitude and [27:16] LLR scale of the current epoch.
   * - 0x020
     - MEM_CTRL
     - WO
     -
     - [2:0] memory, [15:8] word address, [16] 1 for write. A write performs
       the access (see *Memory test window*). Reads as zero.
   * - 0x021, 0x022
     - MEM_WDATA_LO, _HI
     - RW
     - 0
     - Write data bits [31:0] and [63:32].
   * - 0x023, 0x024
     - MEM_RDATA_LO, _HI
     - RO
     - 0
     - Read data bits [31:0] and [63:32] of the last memory read.
   * - 0xFFF
     - PORT_STATUS
     - RO, W1C
     - 0
     - [0] CUT: a request was cut by a reset (answered with ``cfg_err``).
       Lives in ``clk_cfg`` and is answered at once without crossing, also
       while the core is in reset. Cleared only by ``rst_cfg_n`` or by
       writing 1.

Starting
--------

After a core reset the datapath is stopped: ``s_sym_tready`` and
``s_own_tready`` are low and the memory test window may be used. Writing
CTRL.RUN = 1 for the first time after a core reset starts it. The block then
loads the estimates from INIT_PHASE and INIT_GAIN, applies the shadow registers
(epoch 0), writes the first bank and the replica phasors from them, and only
then raises ``s_sym_tready`` and ``s_own_tready``. Symbol and own-symbol counts
start at zero. Writing RUN = 0 later lowers both ready signals at once; the
symbols already accepted are still demodulated and sent, and RUN = 1 carries on
where the stream stopped. A symbol that still waits for its own symbol starts
its slot only after RUN = 1, because ``s_own_tready`` stays low. The
configuration in use is not reloaded.

Bank switches
-------------

The tracker closes block b after symbol 256b + 255. The estimates are updated
from that block, and the shadow registers that were written since the last
switch are captured once that symbol has been scored. A register write
acknowledged before symbol 256b + 255 is accepted takes effect in epoch b + 1.
One acknowledged later takes effect in epoch b + 1 or a later one, because a
full LLR buffer or a lagging own stream can delay the capture. EPOCH tells
which, unless another shadow write waits for the same capture. Without such
stalls, a write acknowledged more than 40 ``clk_core`` cycles after that
acceptance takes effect in epoch b + 2 or later. The refreshed bank, the
replica phasors, the LLR scale and the captured registers apply from symbol
256(b + 1) + J - 1, the first symbol of epoch b + 1. J is 14, 8 and 5 for
QPSK, 8PSK and 16APSK, taken from the ModCod in use before the switch. Step sizes and NOISE_TARGET of epoch
b + 1 are used first for the update that closes block b + 1.

Memory test window
------------------

While CTRL.RUN is 0 the register port can read and write every word of the six
SRAMs.

.. list-table::
   :header-rows: 1

   * - MEM_CTRL[2:0]
     - SRAM
     - Width
   * - 0
     - receive FIFO (``u_align/u_rx_ram``)
     - 32
   * - 1, 2
     - own window (``u_align/u_own_ram0``, ``u_own_ram1``)
     - 32
   * - 3
     - tracker history (``u_tracker/u_hist_ram``)
     - 48
   * - 4, 5
     - LLR buffers (``u_llr/u_llr_ram0``, ``u_llr_ram1``)
     - 64

A write of MEM_CTRL with bit 16 set writes MEM_WDATA into the word, all bits.
With bit 16 clear it reads the word into MEM_RDATA, zero-extended. The access is
finished when the MEM_CTRL write is acknowledged. Codes 6 and 7 do nothing.
While RUN is 1 a MEM_CTRL write does nothing and sets STATUS.MEM_ERR. The window
shares the memories with the datapath, so test contents are not cleared by
starting; apply a core reset after a memory test.

The history SRAM holds one word per epoch e ≥ 1 at address e mod 256, written
when the bank of epoch e is built: [11:0] desired phase [15:4], [23:12] own
phase [15:4], [34:24] own amplitude, [46:35] LLR scale, [47] zero.

Resets
------

Each reset acts on its own domain. A core reset returns the datapath, every
register but PORT_STATUS, and the core half of the register handshake to their
reset values. A register-port reset does the same for the ``clk_cfg`` half and
PORT_STATUS. Each half also learns of the other domain's reset a few cycles
late, through synchronizers of its own clock, and then clears itself
synchronously so that neither half is left waiting for the other. The
specification (section *Clocks and resets*) gives the cycles. Seen from the
register port, this means:

- The port sees a core reset at the second rising ``clk_cfg`` edge after
  ``rst_core_n`` falls (the third if a synchronizer resolves late). From the
  next edge on it holds back new requests and withdraws one that it has passed
  to the core. The port passes a request to the core at the second edge after
  the one that first samples it, so a request that it first samples at the
  first edge after ``rst_core_n`` falls, or later, waits. If a synchronizer
  resolves late, one first sampled at that first edge is passed on and cut.
- It sees the core running again at the fourth rising ``clk_cfg`` edge after
  ``rst_core_n`` rises (or the fifth). At the next edge it passes a waiting
  request on, or raises ``cfg_ack`` for a cut one.
- An acknowledge that had left the core before ``rst_core_n`` fell still
  arrives. ``cfg_ack`` can then rise at the first or second ``clk_cfg`` edge
  after ``rst_core_n`` falls, with ``cfg_err`` = 0, because the core did
  perform that access. A register it wrote returns to its reset value with the
  rest of the core.
- After a core reset the core takes a request only once it has seen the
  request low, so a request that the port had passed on before it saw the
  reset is never performed after it.

``rst_core_n`` must be held low for at least 40 ns (two ``clk_cfg`` periods)
while both clocks run. The port only sees a core reset two or three edges late.
With a shorter pulse the core can be running again before the port has seen the
reset, and a request passed on in that gap may be performed and still be
answered as cut. ``rst_cfg_n`` has no such limit, because the core half clears
itself within four ``clk_core`` cycles and no request can reach it from a port
that is still in reset.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Event
     - Outcome
   * - Core reset, streams in traffic
     - ``s_sym_tready``, ``s_own_tready`` and ``m_llr_tvalid`` fall
       asynchronously and stay low until the datapath is started again. A
       word being presented on the LLR bus is dropped. Symbols and LLRs in
       the block are lost. No transfer is accepted while the core is in reset.
   * - First cycles after a core reset
     - The datapath is stopped (RUN = 0), so ``s_sym_tvalid`` and
       ``s_own_tvalid`` are not accepted and ``m_llr_tvalid`` stays low.
   * - Core reset, request raised, not yet acknowledged
     - If the request was already passed to the core and its acknowledge had
       not left the core, it is cut: once the port sees the core running,
       ``cfg_ack`` rises exactly once with ``cfg_rdata`` = 0, ``cfg_err`` = 1
       and PORT_STATUS.CUT set. The access is not performed after the reset.
       A cut write to the memory window may or may not have reached the SRAM.
       A request that the port has not passed on, such as one that rises
       while the port sees the core in reset, waits and is performed normally
       after the reset with ``cfg_err`` = 0.
   * - Core reset while ``cfg_ack`` is high
     - The access has been answered. ``cfg_ack`` and ``cfg_err`` fall once
       ``cfg_req`` has fallen, as usual, and the access is never performed
       again.
   * - Register access in the first cycle after a core reset
     - Performed normally with ``cfg_err`` = 0. The port has seen the reset
       by then, so the request waits until the port sees the core running.
   * - Register-port reset in traffic
     - The streams carry on. Registers keep their values. ``cfg_ack`` and
       ``cfg_err`` fall at once and stay low during the reset.
   * - Register-port reset, request pending
     - The core half of the handshake is cleared, so the request is never
       replayed. An access that the core had already started is finished
       first, without acknowledge, so a write is either performed whole or not
       at all. A request that is high at the port's first active edge (the
       third rising ``clk_cfg`` edge after ``rst_cfg_n`` rises) is answered as
       cut at the next edge, the fourth after ``rst_cfg_n`` rises or the fifth
       if a synchronizer resolves late. The answer is ``cfg_ack`` once with
       ``cfg_rdata`` = 0, ``cfg_err`` = 1 and PORT_STATUS.CUT set, and the
       access is not performed after the reset. A write that the core had
       already performed stays performed.
   * - Register access in the first cycle after a register-port reset
     - The port's flip-flops first sample on the third rising ``clk_cfg``
       edge after ``rst_cfg_n`` rises. A request that is high at that edge is
       answered as cut and not performed. One raised after it is performed
       normally with ``cfg_err`` = 0.

Meeting requests
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests
     - Outcome
   * - Write to a shadowed register while a capture takes place
     - The capture takes the shadow value before or after the write. EPOCH
       tells which epoch applied it, unless another shadow write waits for
       the same capture.
   * - Two writes to one shadowed register before a switch
     - The later value takes effect; the earlier is never used.
   * - Host writes STATUS with 1 while the datapath sets the same bit
     - The bit stays set (set wins).
   * - Own-window write from the stream and a read for a replica in the same
       cycle, on one SRAM
     - The read goes first; the stream write waits and ``s_own_tready`` is low
       for that cycle.
   * - LLR buffer write and a read for the bus on one SRAM
     - The write goes first; the read waits a cycle.
   * - Memory window access while RUN is 1
     - Not performed; STATUS.MEM_ERR is set.
   * - Memory window access with RUN at 0 while accepted symbols still drain
     - Datapath accesses that cannot wait (FIFO writes, replica reads, LLR
       buffer writes) win the SRAM and the window's result is undefined.
       Accesses that can wait (FIFO reads, own-stream writes, reads for the LLR
       bus) give way to the window. A window read never overwrites a FIFO
       entry or a word on the bus.
   * - Writing RUN = 1 while it is already 1
     - No effect.
   * - Two writes into one register-file entry in one cycle
     - Cannot occur: the two write ports always write different entries. An
       assertion in ``hyp_rf`` checks it.
