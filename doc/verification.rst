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
