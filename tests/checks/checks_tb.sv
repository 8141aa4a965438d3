// Tracker loop, symbol latency and four-state reset checks of demod
`timescale 1ns/1ps

module checks_tb;

  localparam real CORE_PERIOD = 7.407;
  localparam real CFG_PERIOD = 20.0;
  localparam real CFG_OFFSET = 3.1;

  localparam int LOOP_LIMIT = 20;
  localparam int LATENCY_LIMIT = 32;
  localparam int BLOCK = 256;
  localparam int BANK_ENTRIES = 16;
  localparam int OWN_LEAD_CYCLES = 80;
  localparam int ACK_LIMIT = 200;
  localparam int PROGRESS_LIMIT = 4000;
  localparam int REPORT_LIMIT = 20;

  localparam logic [19:0] SETUP_POINT = 20'hFFFFF;
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h001;
  localparam logic [11:0] REG_STATUS = 12'h010;
  localparam logic [11:0] REG_EPOCH = 12'h011;
  localparam logic [11:0] REG_SYMBOLS = 12'h012;
  localparam logic [11:0] REG_EST_PHASE = 12'h013;
  localparam logic [11:0] REG_EST_GAIN = 12'h014;
  localparam logic [11:0] REG_MEM_CTRL = 12'h020;
  localparam logic [11:0] REG_MEM_RDATA_LO = 12'h023;
  localparam logic [11:0] REG_MEM_RDATA_HI = 12'h024;
  localparam logic [11:0] REG_PORT_STATUS = 12'hFFF;
  localparam logic [2:0] MEMORY_HISTORY = 3'd3;
  localparam logic [31:0] ID_VALUE = 32'h444D_0100;

  logic        clk_core;
  logic        clk_cfg;
  logic        rst_core_n;
  logic        rst_cfg_n;
  logic [31:0] s_sym_tdata;
  logic        s_sym_tvalid;
  logic        s_sym_tready;
  logic [15:0] s_own_tdata;
  logic        s_own_tvalid;
  logic        s_own_tready;
  logic [63:0] m_llr_tdata;
  logic [1:0]  m_llr_tuser;
  logic        m_llr_tvalid;
  logic        m_llr_tready;
  logic        cfg_req;
  logic        cfg_write;
  logic [11:0] cfg_addr;
  logic [31:0] cfg_wdata;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;
  logic        scan_en;
  logic        test_mode;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  demod dut (
    .clk_core     (clk_core),
    .clk_cfg      (clk_cfg),
    .rst_core_n   (rst_core_n),
    .rst_cfg_n    (rst_cfg_n),
    .s_sym_tdata  (s_sym_tdata),
    .s_sym_tvalid (s_sym_tvalid),
    .s_sym_tready (s_sym_tready),
    .s_own_tdata  (s_own_tdata),
    .s_own_tvalid (s_own_tvalid),
    .s_own_tready (s_own_tready),
    .m_llr_tdata  (m_llr_tdata),
    .m_llr_tuser  (m_llr_tuser),
    .m_llr_tvalid (m_llr_tvalid),
    .m_llr_tready (m_llr_tready),
    .cfg_req      (cfg_req),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_ack      (cfg_ack),
    .cfg_rdata    (cfg_rdata),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Run selection
  string check_name;
  string case_name;
  string source_name;
  int seed;
  int symbols_wanted;
  bit source_gaps;
  bit source_bursts;
  logic [31:0] random_state;

  // Verdict
  int cycle;
  int errors;

  task automatic fail(input string message);
    errors++;
    if (errors <= REPORT_LIMIT) begin
      $display("error at core cycle %0d (%0.1f ns): %s", cycle, $realtime, message);
    end
  endtask

  task automatic give_up(input string message);
    $display("CHECK FAIL %s %s %s: %s", check_name, case_name, source_name, message);
    $fatal(1, "%s", message);
  endtask

  function automatic int random_below(input int bound);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return int'(random_state % bound);
  endfunction

  // Clocks
  // Clocks and inputs start unknown, and every register of the design does
  // too, so one run serves the four-state check as well.
  initial begin
    clk_core = 1'bx;
    #2.0;
    forever begin
      clk_core = 1'b0;
      #(CORE_PERIOD / 2.0);
      clk_core = 1'b1;
      #(CORE_PERIOD / 2.0);
    end
  end

  initial begin
    clk_cfg = 1'bx;
    #(CFG_OFFSET);
    forever begin
      clk_cfg = 1'b0;
      #(CFG_PERIOD / 2.0);
      clk_cfg = 1'b1;
      #(CFG_PERIOD / 2.0);
    end
  end

  initial cycle = 0;

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
  end

  // Case files
  logic [63:0] file_values [$];
  logic [31:0] symbols [$];
  logic [15:0] own_words [$];
  logic [63:0] writes [$];
  int symbol_total;
  int own_total;
  int symbol_limit;
  int word_target;

  function automatic bit hex_digit(input byte character);
    return (character >= "0" && character <= "9") || (character >= "a" && character <= "f")
        || (character >= "A" && character <= "F");
  endfunction

  task automatic read_hex(input string path, input int width);
    int handle;
    int line_number;
    string text;
    string digits;
    logic [63:0] value;
    file_values.delete();
    handle = $fopen(path, "r");
    if (handle == 0) begin
      give_up($sformatf("cannot open %s", path));
    end
    line_number = 0;
    while ($fgets(text, handle) > 0) begin
      line_number++;
      digits = "";
      for (int i = 0; i < text.len(); i++) begin
        if (text[i] != "\n" && text[i] != "\r") begin
          digits = {digits, text.substr(i, i)};
        end
      end
      for (int i = 0; i < digits.len(); i++) begin
        if (!hex_digit(digits[i])) begin
          give_up($sformatf("%s: line %0d is not a hex value", path, line_number));
        end
      end
      if (digits.len() == 0 || digits.len() > (width + 3) / 4 || $sscanf(digits, "%h", value) != 1
          || (width < 64 && (value >> width) != 0)) begin
        give_up($sformatf("%s: line %0d is not a %0d-bit hex value", path, line_number, width));
      end
      file_values.push_back(value);
    end
    $fclose(handle);
  endtask

  task automatic load_case();
    string folder;
    logic [31:0] counts [5];
    logic [63:0] line;
    bit lower_filled;
    folder = {"tests/cases/", case_name, "/"};

    read_hex({folder, "counts.hex"}, 32);
    if (file_values.size() < 5) begin
      give_up($sformatf("%scounts.hex holds %0d lines, five expected", folder, file_values.size()));
    end
    foreach (counts[i]) begin
      line = file_values[i];
      counts[i] = line[31:0];
    end
    symbol_total = int'(counts[0]);
    own_total = int'(counts[1]);

    read_hex({folder, "symbols.hex"}, 32);
    foreach (file_values[i]) begin
      line = file_values[i];
      symbols.push_back(line[31:0]);
    end
    read_hex({folder, "own.hex"}, 16);
    foreach (file_values[i]) begin
      line = file_values[i];
      own_words.push_back(line[15:0]);
    end
    read_hex({folder, "config.hex"}, 64);
    foreach (file_values[i]) begin
      writes.push_back(file_values[i]);
    end
    if (symbols.size() != symbol_total || own_words.size() != own_total || writes.size() != int'(counts[2])) begin
      give_up($sformatf("%s: files hold %0d symbols, %0d own words and %0d writes, counts.hex says %0d, %0d and %0d",
                        case_name, symbols.size(), own_words.size(), writes.size(), counts[0], counts[1], counts[2]));
    end

    // In-traffic writes would have to be issued at their issue points, which
    // this bench does not do, so such a case is refused.
    foreach (writes[i]) begin
      line = writes[i];
      if (line[63:44] != SETUP_POINT) begin
        give_up($sformatf("%s has in-traffic register writes, which this bench does not issue", case_name));
      end
    end

    symbol_limit = symbol_total;
    if (symbols_wanted > 0 && symbols_wanted < symbol_total) begin
      symbol_limit = symbols_wanted;
    end

    // Words sent for the symbols offered, a frame start closing a half word
    word_target = 0;
    lower_filled = 0;
    for (int n = 0; n < symbol_limit; n++) begin
      line = {32'h0, symbols[n]};
      if (line[31] && lower_filled) begin
        word_target++;
        lower_filled = 0;
      end
      if (lower_filled) begin
        word_target++;
      end
      lower_filled = !lower_filled;
    end
    if (symbol_limit == symbol_total && word_target != int'(counts[3])) begin
      give_up($sformatf("%s: the frame bits give %0d words, counts.hex says %0d", case_name, word_target, counts[3]));
    end

    $display("case %s: %0d of %0d symbols, %0d words, source %s, seed %0d", case_name, symbol_limit, symbol_total,
             word_target, source_name, seed);
  endtask

  // Register port host
  task automatic register_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                                 output logic [31:0] read_data);
    int waited;
    @(posedge clk_cfg);
    #1.0;
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = write ? data : 32'hx;
    cfg_req = 1'b1;

    waited = 0;
    do begin
      @(posedge clk_cfg);
      if (++waited > ACK_LIMIT) begin
        give_up($sformatf("no cfg_ack within %0d cycles for address 0x%03h", ACK_LIMIT, address));
      end
    end while (cfg_ack !== 1'b1);
    read_data = cfg_rdata;

    // Address and data are only held while the request is high
    #1.0;
    cfg_req = 1'b0;
    cfg_write = 1'bx;
    cfg_addr = 'x;
    cfg_wdata = 'x;

    waited = 0;
    do begin
      @(posedge clk_cfg);
      if (++waited > ACK_LIMIT) begin
        give_up($sformatf("cfg_ack stuck high after the access to 0x%03h", address));
      end
    end while (cfg_ack !== 1'b0);
  endtask

  task automatic register_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    register_access(1'b1, address, data, ignored);
  endtask

  task automatic register_read(input logic [11:0] address, output logic [31:0] data);
    register_access(1'b0, address, 32'h0, data);
  endtask

  // Symbol source
  // The data buses carry X whenever their valid is low.
  bit symbol_source_on;
  int symbols_accepted;
  int gap;
  int burst;
  int accept_cycle [$];

  always @(posedge clk_core) begin
    bit taken;
    taken = s_sym_tvalid === 1'b1 && s_sym_tready === 1'b1;
    if (taken) begin
      accept_cycle.push_back(cycle);
      symbols_accepted++;
      if (source_gaps) begin
        gap = random_below(12);
      end else if (source_bursts) begin
        if (burst > 0) begin
          burst--;
        end
        if (burst == 0) begin
          gap = random_below(40);
          burst = 1 + random_below(24);
        end
      end
    end

    if (symbol_source_on && (s_sym_tvalid !== 1'b1 || taken)) begin
      if (symbols_accepted < symbol_limit && gap == 0) begin
        s_sym_tvalid <= 1'b1;
        s_sym_tdata <= symbols[symbols_accepted];
      end else begin
        if (gap > 0) begin
          gap--;
        end
        s_sym_tvalid <= 1'b0;
        s_sym_tdata <= 'x;
      end
    end
  end

  // Own-symbol source
  bit own_source_on;
  int own_accepted;

  always @(posedge clk_core) begin
    bit taken;
    taken = s_own_tvalid === 1'b1 && s_own_tready === 1'b1;
    if (taken) begin
      own_accepted++;
    end

    if (own_source_on && (s_own_tvalid !== 1'b1 || taken)) begin
      if (own_accepted < own_total) begin
        s_own_tvalid <= 1'b1;
        s_own_tdata <= own_words[own_accepted];
      end else begin
        s_own_tvalid <= 1'b0;
        s_own_tdata <= 'x;
      end
    end
  end

  // LLR sink
  int words_received;

  always @(posedge clk_core) begin
    if (m_llr_tvalid === 1'b1 && m_llr_tready === 1'b1) begin
      words_received++;
    end
  end

  // Latency probe
  // Every symbol gives exactly one half-word write into u_llr_ram0 or
  // u_llr_ram1, in symbol order. Like an acceptance, a write is counted in the
  // cycle whose closing edge performs it, so the figure is the interface's
  // latency.
  bit latency_on;
  int llr_writes;
  int latency_longest;
  int latency_shortest;
  int latency_symbol;

  always @(posedge clk_core) begin
    int stored;
    int latency;
    stored = 0;
    if (dut.u_llr.u_llr_ram0.enable === 1'b1 && dut.u_llr.u_llr_ram0.write === 1'b1) begin
      stored++;
    end
    if (dut.u_llr.u_llr_ram1.enable === 1'b1 && dut.u_llr.u_llr_ram1.write === 1'b1) begin
      stored++;
    end

    if (latency_on) begin
      repeat (stored) begin
        if (llr_writes >= accept_cycle.size()) begin
          fail($sformatf("LLR buffer write %0d with only %0d symbols accepted", llr_writes, accept_cycle.size()));
        end else begin
          latency = cycle - accept_cycle[llr_writes];
          if (latency > latency_longest) begin
            latency_longest = latency;
            latency_symbol = llr_writes;
          end
          if (latency < latency_shortest) begin
            latency_shortest = latency;
          end
          if (latency > LATENCY_LIMIT) begin
            fail($sformatf("symbol %0d accepted in cycle %0d reached the LLR buffer %0d cycles later, limit %0d",
                           llr_writes, accept_cycle[llr_writes], latency, LATENCY_LIMIT));
          end
        end
        llr_writes++;
      end
    end
  end

  // Tracker loop probe
  // A refresh opens when the winner of a block's last symbol reaches
  // u_tracker, or at start for the first bank, and closes once all 16 entries
  // of the idle bank are written into u_rf. The loop counts the decision cycle
  // as its first, as the budget does, and ends with the cycle whose closing
  // edge stores the last entry.
  bit loop_on;
  bit refresh_open;
  bit refresh_from_block;
  int decision_cycle;
  logic refresh_bank;
  logic [BANK_ENTRIES-1:0] entries_written;
  int loops [$];
  int loop_longest;
  int switch_wait_shortest;
  int refresh_end_cycle;

  task automatic bank_write(input logic [4:0] address);
    if (!refresh_open) begin
      fail($sformatf("register-file entry %0d written outside a refresh", address));
    end else if (address[4] !== refresh_bank) begin
      fail($sformatf("register-file entry %0d written into the active bank", address));
    end else if (entries_written[address[3:0]]) begin
      fail($sformatf("register-file entry %0d written twice in one refresh", address));
    end else begin
      entries_written[address[3:0]] = 1'b1;
    end
  endtask

  always @(posedge clk_core) begin
    int loop;
    if (loop_on) begin
      if (dut.u_seq.start_load === 1'b1
          || (dut.u_tracker.winner_valid === 1'b1 && dut.u_tracker.winner_block_end === 1'b1)) begin
        if (refresh_open) begin
          fail($sformatf("a refresh began while the one from cycle %0d was still open", decision_cycle));
        end
        refresh_open = 1;
        refresh_from_block = dut.u_seq.start_load !== 1'b1;
        decision_cycle = cycle;
        refresh_bank = !dut.u_seq.bank_active;
        entries_written = '0;
      end

      if (dut.u_seq.bank_taken === 1'b1) begin
        if (refresh_open) begin
          fail($sformatf("bank switch while the refresh from cycle %0d had written %0d of 16 entries",
                         decision_cycle, $countones(entries_written)));
        end else if (loops.size() > 0 && cycle - refresh_end_cycle < switch_wait_shortest) begin
          switch_wait_shortest = cycle - refresh_end_cycle;
        end
      end

      if (dut.u_rf.write_enable_a === 1'b1) begin
        bank_write(dut.u_rf.write_address_a);
      end
      if (dut.u_rf.write_enable_b === 1'b1) begin
        bank_write(dut.u_rf.write_address_b);
      end

      if (refresh_open && &entries_written) begin
        refresh_open = 0;
        refresh_end_cycle = cycle;
        if (refresh_from_block) begin
          loop = cycle - decision_cycle + 1;
          loops.push_back(loop);
          if (loop > loop_longest) begin
            loop_longest = loop;
          end
          if (loop > LOOP_LIMIT) begin
            fail($sformatf("block %0d: last decision in cycle %0d, last bank write %0d cycles on, limit %0d",
                           loops.size() - 1, decision_cycle, loop, LOOP_LIMIT));
          end
        end
      end
    end
  end

  // Unknown outputs
  // Control outputs are sampled in the middle of every cycle of their clock,
  // data outputs while they are valid.
  bit unknown_watch;

  // Icarus 13 returns 1 from $isunknown of a concatenation even when every bit
  // is known, so the signals are packed into an argument first.
  function automatic bit unknown(input logic [63:0] value);
    return $isunknown(value);
  endfunction

  always @(negedge clk_core) begin
    if (unknown_watch) begin
      if (unknown({s_sym_tready, s_own_tready, m_llr_tvalid, m_llr_tuser})) begin
        fail($sformatf("s_sym_tready %b s_own_tready %b m_llr_tvalid %b m_llr_tuser %b", s_sym_tready, s_own_tready,
                       m_llr_tvalid, m_llr_tuser));
      end else if (m_llr_tvalid && $isunknown(m_llr_tdata)) begin
        fail($sformatf("m_llr_tdata %h while m_llr_tvalid is high", m_llr_tdata));
      end
    end
  end

  always @(negedge clk_cfg) begin
    if (unknown_watch) begin
      if ($isunknown(cfg_ack)) begin
        fail($sformatf("cfg_ack %b", cfg_ack));
      end else if (cfg_ack && $isunknown(cfg_rdata)) begin
        fail($sformatf("cfg_rdata %h while cfg_ack is high", cfg_rdata));
      end
    end
  end

  // Run steps
  task automatic start_case();
    logic [63:0] line;
    foreach (writes[i]) begin
      line = writes[i];
      register_write(line[43:32], line[31:0]);
    end
    register_write(REG_CTRL, 32'h1);
    own_source_on = 1;
    repeat (OWN_LEAD_CYCLES) @(posedge clk_core);
    symbol_source_on = 1;
  endtask

  task automatic wait_drained();
    int idle;
    int last_symbols;
    int last_words;
    idle = 0;
    last_symbols = -1;
    last_words = -1;
    while (symbols_accepted < symbol_limit || words_received < word_target) begin
      @(posedge clk_core);
      if (symbols_accepted != last_symbols || words_received != last_words) begin
        last_symbols = symbols_accepted;
        last_words = words_received;
        idle = 0;
      end else if (++idle > PROGRESS_LIMIT) begin
        give_up($sformatf("stuck with %0d of %0d symbols accepted and %0d of %0d words received",
                          symbols_accepted, symbol_limit, words_received, word_target));
      end
    end
    repeat (64) @(posedge clk_core);
    if (words_received != word_target) begin
      fail($sformatf("%0d words received, %0d expected", words_received, word_target));
    end
  endtask

  task automatic read_registers();
    logic [31:0] value;
    register_read(REG_ID, value);
    if (value !== ID_VALUE) begin
      fail($sformatf("ID reads %h, %h expected", value, ID_VALUE));
    end
    register_read(REG_STATUS, value);
    register_read(REG_EPOCH, value);
    register_read(REG_SYMBOLS, value);
    if (value !== 32'(symbol_limit)) begin
      fail($sformatf("SYMBOLS reads %h, %0d expected", value, symbol_limit));
    end
    register_read(REG_EST_PHASE, value);
    register_read(REG_EST_GAIN, value);
    register_read(REG_PORT_STATUS, value);

    // History word of epoch 1 through the memory window
    register_write(REG_CTRL, 32'h0);
    symbol_source_on = 0;
    own_source_on = 0;
    if (symbol_limit >= BLOCK) begin
      register_write(REG_MEM_CTRL, {15'h0, 1'b0, 8'd1, 5'h0, MEMORY_HISTORY});
      register_read(REG_MEM_RDATA_LO, value);
      register_read(REG_MEM_RDATA_HI, value);
    end
  endtask

  task automatic report_loop();
    if (refresh_open) begin
      fail($sformatf("the refresh from cycle %0d never finished", decision_cycle));
    end
    if (loops.size() != symbol_limit / BLOCK) begin
      fail($sformatf("%0d block refreshes measured, %0d blocks closed", loops.size(), symbol_limit / BLOCK));
    end
    $write("loop cycles by block:");
    foreach (loops[i]) begin
      $write(" %0d", loops[i]);
    end
    $display("");
    if (switch_wait_shortest < (1 << 30)) begin
      $display("shortest wait from a finished refresh to its bank switch: %0d cycles", switch_wait_shortest);
    end
    $display("FIGURE loop_cycles %s %0d (limit %0d)", case_name, loop_longest, LOOP_LIMIT);
  endtask

  task automatic report_latency();
    if (llr_writes != symbol_limit) begin
      fail($sformatf("%0d LLR buffer writes for %0d symbols", llr_writes, symbol_limit));
    end
    $display("latency cycles: shortest %0d, longest %0d (symbol %0d)", latency_shortest, latency_longest,
             latency_symbol);
    $display("FIGURE latency_cycles %s %s %0d (limit %0d)", case_name, source_name, latency_longest, LATENCY_LIMIT);
  endtask

  // Sequence
  initial begin
    errors = 0;
    unknown_watch = 0;
    symbol_source_on = 0;
    own_source_on = 0;
    symbols_accepted = 0;
    own_accepted = 0;
    words_received = 0;
    gap = 0;
    burst = 0;
    latency_on = 0;
    llr_writes = 0;
    latency_longest = 0;
    latency_shortest = 1 << 30;
    latency_symbol = -1;
    loop_on = 0;
    refresh_open = 0;
    loop_longest = 0;
    switch_wait_shortest = 1 << 30;
    refresh_end_cycle = 0;

    case_name = "-";
    source_name = "full";
    if (!$value$plusargs("check=%s", check_name)) begin
      check_name = "-";
      give_up("no +check given");
    end
    if (check_name != "loop" && check_name != "latency" && check_name != "reset4") begin
      give_up($sformatf("unknown check %s", check_name));
    end
    if (!$value$plusargs("case=%s", case_name)) begin
      give_up("no +case given");
    end
    void'($value$plusargs("source=%s", source_name));
    if (source_name != "full" && source_name != "gaps" && source_name != "bursts") begin
      give_up($sformatf("unknown source %s", source_name));
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("symbols=%d", symbols_wanted)) begin
      symbols_wanted = 0;
    end
    source_gaps = (source_name == "gaps");
    source_bursts = (source_name == "bursts");
    random_state = 32'h2545_F491 ^ 32'(seed);
    load_case();

    // Power-on reset, a single pulse from the unknown start
    #20.0;
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    #0.5;
    unknown_watch = (check_name == "reset4");
    if (unknown_watch && unknown({s_sym_tready, s_own_tready, m_llr_tvalid, m_llr_tuser, cfg_ack})) begin
      fail($sformatf("0.5 ns into reset: s_sym_tready %b s_own_tready %b m_llr_tvalid %b m_llr_tuser %b cfg_ack %b",
                     s_sym_tready, s_own_tready, m_llr_tvalid, m_llr_tuser, cfg_ack));
    end

    // Inputs become known during the reset
    #100.0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 8'h00;
    s_sym_tvalid = 1'b0;
    s_own_tvalid = 1'b0;
    m_llr_tready = 1'b1;
    cfg_req = 1'b0;
    #200.0;

    @(posedge clk_cfg);
    #7.0;
    rst_cfg_n = 1'b1;
    @(posedge clk_core);
    #(CORE_PERIOD * 0.55);
    rst_core_n = 1'b1;
    repeat (4) @(posedge clk_cfg);

    latency_on = (check_name == "latency");
    loop_on = (check_name == "loop");
    start_case();
    wait_drained();

    if (check_name == "loop") begin
      report_loop();
    end else if (check_name == "latency") begin
      report_latency();
    end else begin
      read_registers();
      $display("four-state run: %0d symbols, %0d words", symbols_accepted, words_received);
    end

    if (errors == 0) begin
      $display("CHECK PASS %s %s %s", check_name, case_name, source_name);
      $finish;
    end
    if (errors > REPORT_LIMIT) begin
      $display("%0d more errors not shown", errors - REPORT_LIMIT);
    end
    $display("CHECK FAIL %s %s %s: %0d errors", check_name, case_name, source_name, errors);
    $fatal(1, "check failed");
  end

endmodule
