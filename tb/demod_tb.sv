// Top-level testbench of demod, driven from the cases in tests/cases
`timescale 1ns/1ps

module demod_tb;

  // case storage
  localparam int SYMBOL_LIMIT = 16384;
  localparam int OWN_LIMIT = 4096;
  localparam int CONFIG_LIMIT = 256;
  localparam int WORD_LIMIT = 16384;
  localparam int HISTORY_LIMIT = 256;
  localparam int EPOCH_LIMIT = SYMBOL_LIMIT / 256 + 2;

  // register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h001;
  localparam logic [11:0] REG_MODE = 12'h002;
  localparam logic [11:0] REG_OFFSET = 12'h003;
  localparam logic [11:0] REG_STEP = 12'h004;
  localparam logic [11:0] REG_SPACING = 12'h005;
  localparam logic [11:0] REG_DES_AMP = 12'h006;
  localparam logic [11:0] REG_NOISE_TARGET = 12'h007;
  localparam logic [11:0] REG_INIT_PHASE = 12'h008;
  localparam logic [11:0] REG_INIT_GAIN = 12'h009;
  localparam logic [11:0] REG_STATUS = 12'h010;
  localparam logic [11:0] REG_EPOCH = 12'h011;
  localparam logic [11:0] REG_SYMBOLS = 12'h012;
  localparam logic [11:0] REG_EST_PHASE = 12'h013;
  localparam logic [11:0] REG_EST_GAIN = 12'h014;
  localparam logic [11:0] REG_MEM_CTRL = 12'h020;
  localparam logic [11:0] REG_MEM_WDATA_LO = 12'h021;
  localparam logic [11:0] REG_MEM_WDATA_HI = 12'h022;
  localparam logic [11:0] REG_MEM_RDATA_LO = 12'h023;
  localparam logic [11:0] REG_MEM_RDATA_HI = 12'h024;
  localparam logic [11:0] REG_PORT_STATUS = 12'hFFF;

  localparam logic [31:0] ID_VALUE = 32'h444D_0100;
  localparam logic [19:0] SETUP_POINT = 20'hFFFFF;
  localparam int OFFSET_LIMIT = 3840;
  localparam int BLOCK = 256;
  localparam int MEMORY_HISTORY = 3;

  // port bounds
  localparam int WORD_LATENCY_LIMIT = 36;
  localparam int ACK_LIMIT = 200;
  localparam int PROGRESS_LIMIT = 6000;

  // 16 bank entries on two write ports
  localparam int BANK_WRITE_CYCLES = 8;

  // stimulus modes
  localparam int SOURCE_FULL = 0;
  localparam int SOURCE_CHANNEL = 1;
  localparam int SOURCE_BURST = 2;
  localparam int SINK_READY = 0;
  localparam int SINK_STALL = 1;
  localparam int SINK_RANDOM = 2;

  logic clk_core;
  logic clk_cfg;
  logic rst_core_n;
  logic rst_cfg_n;
  logic [31:0] s_sym_tdata;
  logic s_sym_tvalid;
  logic s_sym_tready;
  logic [15:0] s_own_tdata;
  logic s_own_tvalid;
  logic s_own_tready;
  logic [63:0] m_llr_tdata;
  logic [1:0] m_llr_tuser;
  logic m_llr_tvalid;
  logic m_llr_tready;
  logic cfg_req;
  logic cfg_write;
  logic [11:0] cfg_addr;
  logic [31:0] cfg_wdata;
  logic cfg_ack;
  logic cfg_err;
  logic [31:0] cfg_rdata;
  logic [7:0] scan_out;

  demod dut (
    .clk_core(clk_core),
    .clk_cfg(clk_cfg),
    .rst_core_n(rst_core_n),
    .rst_cfg_n(rst_cfg_n),
    .s_sym_tdata(s_sym_tdata),
    .s_sym_tvalid(s_sym_tvalid),
    .s_sym_tready(s_sym_tready),
    .s_own_tdata(s_own_tdata),
    .s_own_tvalid(s_own_tvalid),
    .s_own_tready(s_own_tready),
    .m_llr_tdata(m_llr_tdata),
    .m_llr_tuser(m_llr_tuser),
    .m_llr_tvalid(m_llr_tvalid),
    .m_llr_tready(m_llr_tready),
    .cfg_req(cfg_req),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_err(cfg_err),
    .cfg_rdata(cfg_rdata),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(8'h00),
    .scan_out(scan_out)
  );

  // clocks
  real core_period;
  real cfg_offset;
  real cfg_stretch;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 7.407;
    clk_core = 1'b0;
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  // The registers run widens one low phase of clk_cfg now and then to move
  // its phase against clk_core. The port is idle whenever that happens.
  initial begin
    if (!$value$plusargs("cfg_offset_ns=%f", cfg_offset)) cfg_offset = 2.3;
    clk_cfg = 1'b0;
    cfg_stretch = 0.0;
    #(cfg_offset);
    forever begin
      #10.0 clk_cfg = 1'b1;
      #10.0 clk_cfg = 1'b0;
      if (cfg_stretch > 0.0) begin
        #(cfg_stretch);
        cfg_stretch = 0.0;
      end
    end
  end

  longint cycle;
  always @(posedge clk_core) cycle <= cycle + 1;

  // verdict
  string test_name;
  int error_count;

  task automatic fail(input string message);
    error_count++;
    $display("BENCH FAIL cycle %0d (%0.1f ns): %s", cycle, $realtime, message);
    if (error_count >= 20) begin
      $display("BENCH FAIL stopped after %0d errors", error_count);
      $finish;
    end
  endtask

  task automatic fatal(input string message);
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    $finish;
  endtask

  initial begin
    real limit_us;
    if (!$value$plusargs("watchdog_us=%f", limit_us)) limit_us = 1500.0;
    #(limit_us * 1000.0);
    $display("BENCH FAIL watchdog: no verdict after %0.0f us of simulated time", limit_us);
    $finish;
  end

  // pseudo-random numbers, independent of the simulator's seed
  function automatic logic [31:0] shuffle(inout logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  // case contents, each line carrying a marker bit above the value
  string case_name;
  logic [32:0] count_file [8];
  logic [32:0] symbol_file [SYMBOL_LIMIT];
  logic [16:0] own_file [OWN_LIMIT];
  logic [64:0] config_file [CONFIG_LIMIT];
  logic [66:0] word_file [WORD_LIMIT];
  logic [48:0] history_file [HISTORY_LIMIT];
  int symbol_count;
  int own_count;
  int config_count;
  int word_count;
  int history_count;

  // facts derived from the case
  int complete_symbol [WORD_LIMIT];
  int epoch_start [EPOCH_LIMIT];
  logic [1:0] epoch_modcod [EPOCH_LIMIT];
  int epoch_total;
  int final_epoch;
  int applied_epoch;
  bit mismatch_expected;
  int case_offset;
  logic [31:0] case_init_phase;
  logic [31:0] case_init_gain;

  function automatic logic [19:0] issue_point(input int i);
    return config_file[i][63:44];
  endfunction

  function automatic logic [11:0] config_address(input int i);
    return config_file[i][43:32];
  endfunction

  function automatic logic [31:0] config_data(input int i);
    return config_file[i][31:0];
  endfunction

  function automatic bit shadowed(input logic [11:0] address);
    return address >= REG_MODE && address <= REG_NOISE_TARGET;
  endfunction

  function automatic logic [31:0] field_mask(input logic [11:0] address);
    case (address)
      REG_CTRL: return 32'h0000_0001;
      REG_MODE: return 32'h0000_0033;
      REG_OFFSET: return 32'h0000_0FFF;
      REG_SPACING: return 32'h0000_0FFF;
      REG_DES_AMP: return 32'h0000_07FF;
      REG_NOISE_TARGET: return 32'h0000_FFFF;
      REG_INIT_GAIN: return 32'h0FFF_07FF;
      REG_STATUS: return 32'h0000_0003;
      REG_EST_PHASE: return 32'hFFFF_FFFF;
      REG_EST_GAIN: return 32'h0FFF_07FF;
      REG_PORT_STATUS: return 32'h0000_0001;
      default: return 32'hFFFF_FFFF;
    endcase
  endfunction

  function automatic logic [31:0] stored_value(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] value;
    value = data & field_mask(address);
    if (address == REG_OFFSET && value > OFFSET_LIMIT) value = OFFSET_LIMIT;
    return value;
  endfunction

  function automatic logic [31:0] memory_command(input int memory, input int address, input bit write);
    return {15'h0, write, 8'(address), 5'h0, 3'(memory)};
  endfunction

  function automatic int switch_lead(input logic [1:0] modcod);
    case (modcod)
      2'd0: return 14;
      2'd1: return 8;
      default: return 5;
    endcase
  endfunction

  function automatic int epoch_of(input int symbol);
    int e;
    e = 0;
    while (e + 1 < epoch_total && epoch_start[e + 1] <= symbol) e++;
    return e;
  endfunction

  task automatic require_file(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) fatal($sformatf("case file %s is missing", path));
    $fclose(handle);
  endtask

  task automatic load_case(input string name);
    string folder;
    logic [31:0] mode;
    int pending;
    bit lower_filled;
    int w;

    case_name = name;
    folder = {"tests/cases/", name, "/"};
    require_file({folder, "counts.hex"});
    require_file({folder, "symbols.hex"});
    require_file({folder, "own.hex"});
    require_file({folder, "config.hex"});
    require_file({folder, "llr.hex"});
    require_file({folder, "history.hex"});

    // lines that $readmemh fills lose their marker bit
    foreach (count_file[i]) count_file[i] = {1'b1, 32'h0};
    foreach (symbol_file[i]) symbol_file[i] = {1'b1, 32'h0};
    foreach (own_file[i]) own_file[i] = {1'b1, 16'h0};
    foreach (config_file[i]) config_file[i] = {1'b1, 64'h0};
    foreach (word_file[i]) word_file[i] = {1'b1, 66'h0};
    foreach (history_file[i]) history_file[i] = {1'b1, 48'h0};
    $readmemh({folder, "counts.hex"}, count_file);
    for (int i = 0; i < 5; i++) begin
      if (count_file[i][32]) fatal($sformatf("%scounts.hex has fewer than five lines", folder));
    end
    symbol_count = int'(count_file[0][31:0]);
    own_count = int'(count_file[1][31:0]);
    config_count = int'(count_file[2][31:0]);
    word_count = int'(count_file[3][31:0]);
    history_count = int'(count_file[4][31:0]);
    if (symbol_count < 2 || symbol_count > SYMBOL_LIMIT || own_count > OWN_LIMIT || config_count > CONFIG_LIMIT
        || word_count < 1 || word_count > WORD_LIMIT || history_count > HISTORY_LIMIT)
      fatal($sformatf("%s: counts %0d %0d %0d %0d %0d exceed the bench's storage", name,
                      symbol_count, own_count, config_count, word_count, history_count));

    $readmemh({folder, "symbols.hex"}, symbol_file);
    if (own_count > 0) $readmemh({folder, "own.hex"}, own_file);
    if (config_count > 0) $readmemh({folder, "config.hex"}, config_file);
    $readmemh({folder, "llr.hex"}, word_file);
    if (history_count > 0) $readmemh({folder, "history.hex"}, history_file);
    for (int i = 0; i < SYMBOL_LIMIT; i++)
      if (symbol_file[i][32] != (i >= symbol_count)) fatal($sformatf("%ssymbols.hex does not hold %0d lines", folder, symbol_count));
    for (int i = 0; i < OWN_LIMIT; i++)
      if (own_file[i][16] != (i >= own_count)) fatal($sformatf("%sown.hex does not hold %0d lines", folder, own_count));
    for (int i = 0; i < CONFIG_LIMIT; i++)
      if (config_file[i][64] != (i >= config_count)) fatal($sformatf("%sconfig.hex does not hold %0d lines", folder, config_count));
    for (int i = 0; i < WORD_LIMIT; i++)
      if (word_file[i][66] != (i >= word_count)) fatal($sformatf("%sllr.hex does not hold %0d lines", folder, word_count));
    for (int i = 0; i < HISTORY_LIMIT; i++)
      if (history_file[i][48] != (i >= history_count)) fatal($sformatf("%shistory.hex does not hold %0d lines", folder, history_count));

    // set-up values
    mode = 32'h22;
    case_offset = 0;
    case_init_phase = 32'h0;
    case_init_gain = 32'h0200_0200;
    pending = config_count;
    for (int i = 0; i < config_count; i++) begin
      if (issue_point(i) != SETUP_POINT) begin
        if (pending == config_count) pending = i;
        if (i > 0 && issue_point(i - 1) != SETUP_POINT && issue_point(i) < issue_point(i - 1))
          fatal($sformatf("%sconfig.hex: issue points out of order at line %0d", folder, i + 1));
        if (int'(issue_point(i)) >= symbol_count)
          fatal($sformatf("%sconfig.hex: issue point %0d lies beyond the case", folder, issue_point(i)));
      end else if (pending != config_count) begin
        fatal($sformatf("%sconfig.hex: set-up write after an in-traffic write at line %0d", folder, i + 1));
      end else begin
        case (config_address(i))
          REG_MODE: mode = config_data(i);
          REG_OFFSET: case_offset = int'(stored_value(REG_OFFSET, config_data(i)));
          REG_INIT_PHASE: case_init_phase = config_data(i);
          REG_INIT_GAIN: case_init_gain = config_data(i) & field_mask(REG_INIT_GAIN);
          default: ;
        endcase
      end
    end

    // epochs, as the bank switches place them
    epoch_start[0] = 0;
    epoch_modcod[0] = mode[1:0];
    epoch_total = symbol_count / BLOCK + 1;
    for (int b = 0; b + 1 < epoch_total; b++) begin
      while (pending < config_count && int'(issue_point(pending)) / BLOCK <= b) begin
        if (config_address(pending) == REG_MODE) mode = config_data(pending);
        pending++;
      end
      epoch_start[b + 1] = BLOCK * (b + 1) + switch_lead(epoch_modcod[b]) - 1;
      epoch_modcod[b + 1] = mode[1:0];
    end
    final_epoch = epoch_of(symbol_count - 1);
    applied_epoch = 0;
    for (int i = 0; i < config_count; i++) begin
      if (issue_point(i) != SETUP_POINT && shadowed(config_address(i))) begin
        int e;
        e = int'(issue_point(i)) / BLOCK + 1;
        if (e <= final_epoch && e > applied_epoch) applied_epoch = e;
      end
    end
    mismatch_expected = 0;
    for (int n = 0; n < symbol_count; n++)
      if (symbol_file[n][25:24] != epoch_modcod[epoch_of(n)]) mismatch_expected = 1;

    // symbol that completes each word
    lower_filled = 0;
    w = 0;
    for (int n = 0; n < symbol_count; n++) begin
      if (symbol_file[n][31] && lower_filled) begin
        complete_symbol[w] = n;
        w++;
        lower_filled = 0;
      end
      if (!lower_filled) begin
        lower_filled = 1;
      end else begin
        complete_symbol[w] = n;
        w++;
        lower_filled = 0;
      end
    end
    if (lower_filled || w != word_count)
      fatal($sformatf("%s: the frame bits give %0d words%s, llr.hex holds %0d", name, w,
                      lower_filled ? " and a lone symbol" : "", word_count));
    if (history_count != symbol_count / BLOCK)
      fatal($sformatf("%s: history.hex holds %0d words for %0d closed blocks", name, history_count, symbol_count / BLOCK));

    $display("case %s: %0d symbols, %0d own transfers, %0d writes, %0d words, %0d history words, final epoch %0d",
             name, symbol_count, own_count, config_count, word_count, history_count, final_epoch);
  endtask

  // stream bookkeeping, written by the core-side process below
  bit checks_armed;
  bit expect_stopped;
  bit expect_llr_quiet;
  int symbols_accepted;
  int own_accepted;
  int words_received;
  int word_errors;
  longint accept_cycle [SYMBOL_LIMIT];
  bit latency_armed [SYMBOL_LIMIT];
  bit latency_window;
  int latency_longest;
  int latency_checked;
  longint last_ready_low_cycle;
  longint present_cycle;
  bit word_presented;
  bit llr_check_on;
  bit llr_previous_valid;
  bit llr_previous_ready;
  logic [65:0] llr_previous_word;
  int symbol_wait_cycles;
  bit start_watch;
  longint start_request_cycle;
  int ready_delay;

  // stream controls, written by the test sequence
  bit symbol_source_on;
  int symbol_source_mode;
  bit symbol_flush;
  bit own_source_on;
  int own_hold_at;
  bit own_flush;
  int sink_mode;
  int sink_ready_percent;
  longint last_offer_cycle;
  int burst_left;
  int gap_left;
  logic [31:0] burst_state;
  logic [31:0] sink_state;

  // core side: sources, sink and checks
  always @(posedge clk_core) begin
    bit symbol_taken;
    bit own_taken;
    bit word_taken;
    bit offer;
    logic [65:0] word;

    symbol_taken = s_sym_tvalid && s_sym_tready;
    own_taken = s_own_tvalid && s_own_tready;
    word_taken = m_llr_tvalid && m_llr_tready;
    word = {m_llr_tuser, m_llr_tdata};

    // reset and stop rules
    if (checks_armed) begin
      if ($isunknown({s_sym_tready, s_own_tready, m_llr_tvalid}))
        fail("s_sym_tready, s_own_tready or m_llr_tvalid is unknown");
      if (!rst_core_n && (s_sym_tready || s_own_tready || m_llr_tvalid))
        fail($sformatf("core reset: s_sym_tready %b s_own_tready %b m_llr_tvalid %b, all expected low",
                       s_sym_tready, s_own_tready, m_llr_tvalid));
      if (expect_stopped && (s_sym_tready || s_own_tready))
        fail($sformatf("datapath stopped: s_sym_tready %b s_own_tready %b, both expected low", s_sym_tready, s_own_tready));
      if (expect_llr_quiet && m_llr_tvalid)
        fail("m_llr_tvalid high after a core reset before any symbol was accepted");
    end

    // first ready after RUN = 1
    if (start_watch && cfg_req && start_request_cycle < 0) begin
      start_request_cycle = cycle;
      expect_stopped = 0;
    end
    if (start_watch && (s_sym_tready || s_own_tready)) begin
      ready_delay = int'(cycle - start_request_cycle);
      start_watch = 0;
    end

    // received symbols
    if (symbol_taken && checks_armed) begin
      if (symbols_accepted >= symbol_count) begin
        fail("a symbol was accepted beyond the end of the case");
      end else begin
        if (s_sym_tdata !== symbol_file[symbols_accepted][31:0])
          fail($sformatf("bench offered a wrong symbol at %0d", symbols_accepted));
        accept_cycle[symbols_accepted] = cycle;
        latency_armed[symbols_accepted] = latency_window;
        symbols_accepted++;
      end
    end
    if (s_sym_tvalid && !s_sym_tready) symbol_wait_cycles++;
    else symbol_wait_cycles = 0;

    offer = 0;
    case (symbol_source_mode)
      SOURCE_CHANNEL: offer = cycle >= last_offer_cycle + 8;
      SOURCE_BURST: begin
        if (symbol_taken && burst_left > 0) burst_left--;
        if (burst_left == 0 && gap_left == 0) begin
          gap_left = int'(shuffle(burst_state) % 40);
          burst_left = 1 + int'(shuffle(burst_state) % 24);
        end
        if (gap_left > 0) gap_left--;
        else offer = 1;
      end
      default: offer = 1;
    endcase
    if (symbol_flush) begin
      s_sym_tvalid <= 1'b0;
      symbol_flush = 0;
    end else if (!s_sym_tvalid || symbol_taken) begin
      if (symbol_source_on && symbols_accepted < symbol_count && offer) begin
        s_sym_tvalid <= 1'b1;
        s_sym_tdata <= symbol_file[symbols_accepted][31:0];
        last_offer_cycle = cycle;
      end else begin
        s_sym_tvalid <= 1'b0;
      end
    end

    // own symbols
    if (own_taken && checks_armed) begin
      own_accepted++;
      if (4 * own_accepted > symbols_accepted + 256)
        fail($sformatf("own window took label %0d with only %0d symbols accepted", 4 * own_accepted, symbols_accepted));
    end
    if (own_flush) begin
      s_own_tvalid <= 1'b0;
      own_flush = 0;
    end else if (!s_own_tvalid || own_taken) begin
      if (own_source_on && own_accepted < own_count && own_accepted != own_hold_at) begin
        s_own_tvalid <= 1'b1;
        s_own_tdata <= own_file[own_accepted][15:0];
      end else begin
        s_own_tvalid <= 1'b0;
      end
    end

    // LLR sink
    if (!m_llr_tready) last_ready_low_cycle = cycle;
    case (sink_mode)
      SINK_STALL: m_llr_tready <= 1'b0;
      SINK_RANDOM: m_llr_tready <= int'(shuffle(sink_state) % 100) < sink_ready_percent;
      default: m_llr_tready <= 1'b1;
    endcase

    // LLR words
    if (llr_check_on && rst_core_n && checks_armed) begin
      if (m_llr_tvalid && !word_presented) begin
        word_presented = 1;
        present_cycle = cycle;
      end
      if (llr_previous_valid && !llr_previous_ready) begin
        if (!m_llr_tvalid)
          fail($sformatf("m_llr_tvalid fell before word %0d was taken", words_received));
        else if (word !== llr_previous_word)
          fail($sformatf("word %0d changed from %h to %h while m_llr_tready was low", words_received, llr_previous_word, word));
      end
      if (word_taken) begin
        if (words_received >= word_count) begin
          fail($sformatf("unexpected word %h after the last of %0d", word, word_count));
        end else begin
          int completing;
          completing = complete_symbol[words_received];
          if (word !== word_file[words_received][65:0]) begin
            word_errors++;
            fail($sformatf("%s word %0d (completed by symbol %0d): expected tuser %b tdata %h, got tuser %b tdata %h",
                           case_name, words_received, completing, word_file[words_received][65:64],
                           word_file[words_received][63:0], m_llr_tuser, m_llr_tdata));
          end
          if (completing >= symbols_accepted) begin
            fail($sformatf("word %0d appeared before symbol %0d that completes it was accepted", words_received, completing));
          end else if (latency_armed[completing] && last_ready_low_cycle < accept_cycle[completing]) begin
            int latency;
            latency = int'(present_cycle - accept_cycle[completing]);
            latency_checked++;
            if (latency > latency_longest) latency_longest = latency;
            if (latency > WORD_LATENCY_LIMIT)
              fail($sformatf("word %0d presented %0d cycles after symbol %0d was accepted, limit %0d",
                             words_received, latency, completing, WORD_LATENCY_LIMIT));
          end
        end
        words_received++;
        word_presented = 0;
      end
      llr_previous_valid = m_llr_tvalid;
      llr_previous_ready = m_llr_tready;
      llr_previous_word = word;
    end else begin
      llr_previous_valid = 0;
      word_presented = 0;
    end
  end

  // register port monitor
  // cut_possible is set by the tests that place a reset under a request, the
  // only accesses that may be answered with cfg_err.
  bit cfg_monitor_on;
  bit cut_possible;
  int ack_rises;
  bit cfg_previous_ack;
  logic cfg_previous_error;
  // The monitor samples before the edge, so it sees an acknowledge one edge
  // after the edge that raised it. ack_edge and ack_time name that earlier edge.
  int cfg_edges;
  realtime cfg_edge_time;
  int ack_edge;
  realtime ack_time;
  logic [31:0] cfg_previous_rdata;
  int symbols_at_ack;

  always @(posedge clk_cfg) begin
    if (cfg_monitor_on && rst_cfg_n) begin
      if ($isunknown({cfg_ack, cfg_err})) fail($sformatf("cfg_ack %b or cfg_err %b is unknown", cfg_ack, cfg_err));
      if (cfg_ack && !cfg_previous_ack) begin
        ack_rises++;
        ack_edge = cfg_edges;
        ack_time = cfg_edge_time;
        symbols_at_ack = symbols_accepted;
        if (!cfg_req) fail("cfg_ack rose with cfg_req low");
        if (cfg_err && !cut_possible) fail("cfg_err high for an access that no reset could cut");
        if (cfg_err && cfg_rdata !== 32'h0) fail($sformatf("cfg_err high with cfg_rdata %h, expected 0", cfg_rdata));
      end
      if (!cfg_ack && cfg_err === 1'b1) fail("cfg_err high while cfg_ack is low");
      if (!cfg_ack && cfg_previous_ack && cfg_req) fail("cfg_ack fell while cfg_req was still high");
      if (cfg_ack && cfg_previous_ack && cfg_rdata !== cfg_previous_rdata)
        fail($sformatf("cfg_rdata changed from %h to %h while cfg_ack was high", cfg_previous_rdata, cfg_rdata));
      if (cfg_ack && cfg_previous_ack && cfg_err !== cfg_previous_error)
        fail($sformatf("cfg_err changed from %b to %b while cfg_ack was high", cfg_previous_error, cfg_err));
    end
    if (cfg_monitor_on && !rst_cfg_n && (cfg_ack !== 1'b0 || cfg_err !== 1'b0))
      fail($sformatf("register-port reset: cfg_ack %b cfg_err %b, both expected low", cfg_ack, cfg_err));
    cfg_previous_ack = rst_cfg_n ? cfg_ack : 1'b0;
    cfg_previous_error = cfg_err;
    cfg_previous_rdata = cfg_rdata;
    cfg_edges++;
    cfg_edge_time = $realtime;
  end

  function automatic string port_state();
    return $sformatf("sym valid %b ready %b, own valid %b ready %b (%0d taken), llr valid %b ready %b (%0d words)",
                     s_sym_tvalid, s_sym_tready, s_own_tvalid, s_own_tready, own_accepted, m_llr_tvalid, m_llr_tready,
                     words_received);
  endfunction

  // waits
  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic wait_cfg(input int cycles);
    repeat (cycles) @(posedge clk_cfg);
  endtask

  task automatic wait_symbols(input int target);
    int last;
    int idle;
    last = symbols_accepted;
    idle = 0;
    while (symbols_accepted < target) begin
      @(posedge clk_core);
      if (symbols_accepted != last) begin
        last = symbols_accepted;
        idle = 0;
      end else if (++idle > PROGRESS_LIMIT) begin
        fail($sformatf("%s: no symbol accepted for %0d cycles, %0d of %0d taken; %s", case_name, PROGRESS_LIMIT,
                       symbols_accepted, target, port_state()));
        return;
      end
    end
  endtask

  task automatic wait_words(input int target);
    int last;
    int idle;
    last = words_received;
    idle = 0;
    while (words_received < target) begin
      @(posedge clk_core);
      if (words_received != last) begin
        last = words_received;
        idle = 0;
      end else if (++idle > PROGRESS_LIMIT) begin
        fail($sformatf("%s: no LLR word for %0d cycles, %0d of %0d received; %s", case_name, PROGRESS_LIMIT,
                       words_received, target, port_state()));
        return;
      end
    end
  endtask

  task automatic wait_symbol_stall(input int cycles);
    int waited;
    waited = 0;
    while (symbol_wait_cycles < cycles) begin
      @(posedge clk_core);
      if (++waited > PROGRESS_LIMIT + 20000) begin
        fail("the symbol stream was never held back");
        return;
      end
    end
  endtask

  // register port host
  // The host drives 1 ns after the clk_cfg edge. Verilator runs a non-blocking
  // assignment in an initial block as a blocking one, which would race the port.
  task automatic cfg_raise(input logic write, input logic [11:0] address, input logic [31:0] data);
    #1.0;
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = write ? data : 32'h0;
    cfg_req = 1'b1;
  endtask

  task automatic cfg_lower();
    #1.0;
    cfg_req = 1'b0;
  endtask

  // ack_error holds cfg_err as sampled with the last acknowledge
  logic ack_error;

  task automatic cfg_wait_ack(input int limit, output logic [31:0] read_data, output bit answered);
    answered = 0;
    read_data = 32'h0;
    ack_error = 1'bx;
    for (int waited = 0; waited < limit; waited++) begin
      @(posedge clk_cfg);
      if (cfg_ack === 1'b1 && rst_cfg_n) begin
        read_data = cfg_rdata;
        ack_error = cfg_err;
        answered = 1;
        return;
      end
    end
  endtask

  task automatic expect_ack_error(input logic expected, input string what);
    if (ack_error !== expected) fail($sformatf("%s: cfg_err %b with cfg_ack, expected %b", what, ack_error, expected));
  endtask

  task automatic cfg_wait_release(input int limit, output bit released);
    released = 0;
    for (int waited = 0; waited < limit; waited++) begin
      @(posedge clk_cfg);
      if (cfg_ack === 1'b0) begin
        released = 1;
        return;
      end
    end
  endtask

  task automatic cfg_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, input int idle_cycles = 0);
    bit answered;
    bit released;
    @(posedge clk_cfg);
    if (cfg_ack !== 1'b0) begin
      cfg_wait_release(ACK_LIMIT, released);
      if (!released) fail("cfg_ack stuck high before a new request");
    end
    repeat (idle_cycles) @(posedge clk_cfg);
    cfg_raise(write, address, data);
    cfg_wait_ack(ACK_LIMIT, read_data, answered);
    cfg_lower();
    if (!answered) begin
      fail($sformatf("no cfg_ack within %0d cycles for the %s of 0x%03h", ACK_LIMIT, write ? "write" : "read", address));
      return;
    end
    expect_ack_error(1'b0, $sformatf("%s of 0x%03h", write ? "write" : "read", address));
    cfg_wait_release(ACK_LIMIT, released);
    if (!released) fail($sformatf("cfg_ack did not fall after the access to 0x%03h", address));
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data, input int idle_cycles = 0);
    logic [31:0] read_data;
    cfg_access(1'b1, address, data, read_data, idle_cycles);
    if (read_data !== 32'h0) fail($sformatf("cfg_rdata %h for a write to 0x%03h, expected 0", read_data, address));
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    cfg_access(1'b0, address, 32'h0, data);
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask,
                            input string what);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s: 0x%03h reads %h, expected %h under mask %h", what, address, data, expected, mask));
  endtask

  task automatic expect_no_ack(input int cycles, input string what);
    int acks_before;
    acks_before = ack_rises;
    wait_cfg(cycles);
    if (ack_rises != acks_before) fail($sformatf("%s: %0d more acknowledges without a request", what, ack_rises - acks_before));
  endtask

  // resets, placed between clock edges
  task automatic core_reset_assert();
    @(posedge clk_core);
    #(core_period * 0.3);
    rst_core_n = 1'b0;
    expect_stopped = 1;
    expect_llr_quiet = 1;
    #0.5;
    if (s_sym_tready !== 1'b0 || s_own_tready !== 1'b0 || m_llr_tvalid !== 1'b0)
      fail($sformatf("rst_core_n asserted: s_sym_tready %b s_own_tready %b m_llr_tvalid %b did not fall at once",
                     s_sym_tready, s_own_tready, m_llr_tvalid));
  endtask

  task automatic core_reset_release();
    @(posedge clk_core);
    #(core_period * 0.55);
    rst_core_n = 1'b1;
  endtask

  task automatic core_reset(input int cycles);
    core_reset_assert();
    wait_core(cycles);
    core_reset_release();
  endtask

  task automatic cfg_reset_assert();
    @(posedge clk_cfg);
    #6.0;
    rst_cfg_n = 1'b0;
    #0.5;
    if (cfg_ack !== 1'b0 || cfg_err !== 1'b0)
      fail($sformatf("rst_cfg_n asserted: cfg_ack %b cfg_err %b did not fall at once", cfg_ack, cfg_err));
  endtask

  task automatic cfg_reset_release();
    @(posedge clk_cfg);
    #7.0;
    rst_cfg_n = 1'b1;
  endtask

  // case run
  task automatic clear_streams();
    symbol_source_on = 0;
    own_source_on = 0;
    symbol_flush = 1;
    own_flush = 1;
    wait_core(2);
    llr_check_on = 0;
    symbols_accepted = 0;
    own_accepted = 0;
    words_received = 0;
    word_errors = 0;
    own_hold_at = -1;
    latency_longest = 0;
    latency_checked = 0;
    word_presented = 0;
    llr_previous_valid = 0;
  endtask

  // RUN = 1, and the cycles from its cfg_req to the first ready
  task automatic run_and_watch();
    start_request_cycle = -1;
    start_watch = 1;
    reg_write(REG_CTRL, 32'h1);
    for (int waited = 0; start_watch && waited < PROGRESS_LIMIT; waited++) @(posedge clk_core);
    if (start_watch) begin
      fail("neither s_sym_tready nor s_own_tready rose after RUN = 1");
      start_watch = 0;
    end
  endtask

  task automatic setup_case();
    for (int i = 0; i < config_count; i++)
      if (issue_point(i) == SETUP_POINT) reg_write(config_address(i), config_data(i));
  endtask

  task automatic start_case(input int mode, input bit latency);
    clear_streams();
    setup_case();
    latency_window = latency;
    llr_check_on = 1;
    run_and_watch();
    expect_llr_quiet = 0;
    own_source_on = 1;
    wait_core(80);
    symbol_source_mode = mode;
    last_offer_cycle = cycle - 8;
    burst_left = 0;
    gap_left = 0;
    symbol_source_on = 1;
  endtask

  task automatic traffic_writes(input int pass, input bit read_back);
    int writes;
    writes = 0;
    for (int i = 0; i < config_count; i++) begin
      int point;
      int closing;
      if (issue_point(i) == SETUP_POINT) continue;
      point = int'(issue_point(i));
      closing = (point / BLOCK) * BLOCK + BLOCK - 1;
      wait_symbols(point);
      if (pass > 0) cfg_stretch = core_period * ((3 * writes + pass) % 8) / 8.0 + 0.1;
      reg_write(config_address(i), config_data(i), (writes + pass) % 4);
      if (symbols_at_ack > closing)
        fail($sformatf("write to 0x%03h at issue point %0d was acknowledged after symbol %0d, too late for epoch %0d",
                       config_address(i), point, closing, point / BLOCK + 1));
      if (read_back && config_address(i) != REG_STATUS)
        reg_expect(config_address(i), stored_value(config_address(i), config_data(i)), field_mask(config_address(i)),
                   "read-back in traffic");
      writes++;
    end
  endtask

  task automatic check_history();
    logic [31:0] low;
    logic [31:0] high;
    for (int e = 1; e <= history_count; e++) begin
      reg_write(REG_MEM_CTRL, memory_command(MEMORY_HISTORY, e % 256, 0));
      reg_read(REG_MEM_RDATA_LO, low);
      reg_read(REG_MEM_RDATA_HI, high);
      if ({high, low} !== {16'h0, history_file[e - 1][47:0]})
        fail($sformatf("%s history of epoch %0d: expected %h, read %h", case_name, e, history_file[e - 1][47:0], {high, low}));
    end
  endtask

  task automatic check_estimates();
    logic [47:0] entry;
    if (final_epoch == 0) begin
      reg_expect(REG_EST_PHASE, case_init_phase, 32'hFFFF_FFFF, "estimates of epoch 0");
      reg_expect(REG_EST_GAIN, case_init_gain, field_mask(REG_EST_GAIN), "estimates of epoch 0");
    end else begin
      entry = history_file[final_epoch - 1][47:0];
      reg_expect(REG_EST_PHASE, {entry[23:12], 4'h0, entry[11:0], 4'h0}, 32'hFFF0_FFF0, "estimates against the history");
      reg_expect(REG_EST_GAIN, {4'h0, entry[46:35], 5'h0, entry[34:24]}, field_mask(REG_EST_GAIN),
                 "estimates against the history");
    end
  endtask

  task automatic finish_case();
    wait_symbols(symbol_count);
    wait_words(word_count);
    wait_core(64);
    $display("case %s done: %0d symbols, %0d words, %0d latencies checked, longest %0d cycles",
             case_name, symbols_accepted, words_received, latency_checked, latency_longest);
    reg_expect(REG_SYMBOLS, symbol_count, 32'hFFFF_FFFF, "SYMBOLS at the end of the case");
    reg_expect(REG_EPOCH, {16'(final_epoch), 16'(applied_epoch)}, 32'hFFFF_FFFF, "EPOCH at the end of the case");
    reg_expect(REG_STATUS, {31'h0, mismatch_expected}, 32'h3, "STATUS at the end of the case");
    check_estimates();
    reg_write(REG_CTRL, 32'h0);
    expect_stopped = 1;
    symbol_source_on = 0;
    own_source_on = 0;
    check_history();
  endtask

  function automatic int words_done_by(input int symbols);
    int w;
    w = 0;
    while (w < word_count && complete_symbol[w] < symbols) w++;
    return w;
  endfunction

  task automatic expect_run_checked(input int minimum);
    if (latency_checked < minimum)
      fail($sformatf("%s: only %0d word latencies checked, at least %0d expected", case_name, latency_checked, minimum));
  endtask

  // runs
  task automatic run_workload();
    real cycles_per_symbol;
    load_case("apsk16_workload");
    start_case(SOURCE_CHANNEL, 1);
    finish_case();
    expect_run_checked(word_count);
    cycles_per_symbol = real'(accept_cycle[symbol_count - 1] - accept_cycle[0]) / real'(symbol_count - 1);
    $display("FIGURE cycles_per_symbol %0.3f", cycles_per_symbol);
  endtask

  // With s_sym_tvalid held high the input takes a symbol every max(3, T)
  // cycles: s_sym_tready is registered, and the bypass around the empty FIFO
  // lets the next symbol in as soon as its predecessor starts its slot.
  function automatic int slot_cycles(input logic [1:0] modcod);
    case (modcod)
      2'd0: return 2;
      2'd1: return 4;
      default: return 8;
    endcase
  endfunction

  // Set-up writes made before RUN belong to epoch 0. llr.hex comes from the
  // model, which applies them from symbol 0, so the words of epoch 0 show
  // whether the block did too. Nothing here takes the switch from EPOCH.
  task automatic expect_start_settings();
    int first_switch;
    int epoch_words;
    first_switch = epoch_total > 1 ? epoch_start[1] : symbol_count;
    wait_symbols(16);
    reg_expect(REG_EPOCH, 32'h0, 32'hFFFF_FFFF, "EPOCH in epoch 0 after RUN");
    if (symbols_at_ack >= first_switch) fail($sformatf("EPOCH read after symbol %0d, too late for epoch 0", symbols_at_ack));
    for (int i = 0; i < config_count; i++)
      if (issue_point(i) == SETUP_POINT && shadowed(config_address(i)))
        reg_expect(config_address(i), stored_value(config_address(i), config_data(i)), field_mask(config_address(i)),
                   "set-up value in epoch 0");
    epoch_words = words_done_by(first_switch);
    wait_words(epoch_words);
    if (words_received < epoch_words || word_errors != 0)
      fail($sformatf("%s: %0d of the %0d words of epoch 0 received, %0d differ from the model's", case_name,
                     words_received, epoch_words, word_errors));
    else
      $display("%s: the %0d words of epoch 0 match the model with the set-up values from symbol 0", case_name, epoch_words);
  endtask

  task automatic run_full_rate(input string name);
    real cycles_per_symbol;
    int peak;
    load_case(name);
    start_case(SOURCE_FULL, 1);
    expect_start_settings();
    finish_case();
    expect_run_checked(word_count);
    for (int e = 1; e < epoch_total; e++)
      if (epoch_modcod[e] != epoch_modcod[0]) fatal($sformatf("%s changes its ModCod, so it has no single peak rate", name));
    peak = slot_cycles(epoch_modcod[0]) > 3 ? slot_cycles(epoch_modcod[0]) : 3;
    cycles_per_symbol = real'(accept_cycle[symbol_count - 1] - accept_cycle[0]) / real'(symbol_count - 1);
    $display("%s at full rate: %0.3f cycles per symbol, peak %0d", name, cycles_per_symbol, peak);
    if (cycles_per_symbol > real'(peak))
      fail($sformatf("%s at full rate took %0.3f cycles per symbol, the peak is %0d", name, cycles_per_symbol, peak));
  endtask

  task automatic run_bursts();
    load_case("apsk16_workload");
    start_case(SOURCE_BURST, 1);
    finish_case();
    expect_run_checked(word_count);
  endtask

  task automatic run_llr_stall();
    int stalled;
    longint stall_end;
    load_case("apsk16_workload");
    sink_mode = SINK_STALL;
    start_case(SOURCE_FULL, 0);
    stall_end = cycle + 2 * 512 * 8;
    while (cycle < stall_end) @(posedge clk_core);
    wait_symbol_stall(64);
    stalled = symbols_accepted;
    $display("LLR stall: %0d symbols accepted, %0d words taken", stalled, words_received);
    if (stalled < 2 * 512 - 16 + 256)
      fail($sformatf("only %0d symbols accepted behind a full LLR buffer and receive FIFO", stalled));
    if (stalled >= symbol_count - 256) fatal("apsk16_workload is too short to show the drain after the stall");
    latency_window = 1;
    sink_mode = SINK_READY;
    finish_case();
    expect_run_checked((symbol_count - stalled) / 2 - 8);
  endtask

  // core reset, each phase of one handshake
  task automatic core_cut_request(input logic write);
    logic [31:0] data;
    bit answered;
    int acks_before;
    @(posedge clk_cfg);
    acks_before = ack_rises;
    cut_possible = 1;
    cfg_raise(write, write ? REG_INIT_PHASE : REG_ID, 32'h1111_2222);
    wait_cfg(3);
    #10.0;
    core_reset_assert();
    if (ack_rises != acks_before) begin
      fail("core reset, request raised: the acknowledge came before the reset could cut it");
      cfg_lower();
      core_reset_release();
      return;
    end
    wait_core(16);
    if (ack_rises != acks_before) fail("core reset, request raised: cfg_ack rose while the core was in reset");
    core_reset_release();
    cfg_wait_ack(ACK_LIMIT, data, answered);
    cfg_lower();
    if (!answered) begin
      fail("core reset, request raised: the cut request was never answered");
      cut_possible = 0;
      return;
    end
    if (data !== 32'h0) fail($sformatf("core reset, request raised: cut answered with cfg_rdata %h, expected 0", data));
    expect_ack_error(1'b1, $sformatf("core reset, %s raised", write ? "write" : "read"));
    expect_no_ack(40, "core reset, request raised");
    cut_possible = 0;
    reg_expect(REG_PORT_STATUS, 32'h1, 32'h1, "PORT_STATUS.CUT after a cut request");

    // INIT_PHASE reads zero with cfg_err low, unlike the cut access
    reg_expect(REG_INIT_PHASE, 32'h0, 32'hFFFF_FFFF, "cut write must not be performed");
    reg_write(REG_PORT_STATUS, 32'h1);
    reg_expect(REG_PORT_STATUS, 32'h0, 32'h1, "PORT_STATUS.CUT cleared by writing 1");
  endtask

  task automatic core_reset_ack_high();
    logic [31:0] data;
    bit answered;
    bit released;
    @(posedge clk_cfg);
    cfg_raise(1'b1, REG_INIT_PHASE, 32'h2222_3333);
    cfg_wait_ack(ACK_LIMIT, data, answered);
    if (!answered) begin
      fail("core reset, acknowledged: no cfg_ack");
      cfg_lower();
      return;
    end
    expect_ack_error(1'b0, "core reset, acknowledged");
    wait_cfg(2);
    core_reset(16);
    wait_cfg(12);
    if (cfg_ack !== 1'b1) fail("core reset, acknowledged: cfg_ack fell before cfg_req");
    if (cfg_err !== 1'b0) fail("core reset, acknowledged: cfg_err rose under an answered access");
    @(posedge clk_cfg);
    cfg_lower();
    cfg_wait_release(ACK_LIMIT, released);
    if (!released) fail("core reset, acknowledged: cfg_ack did not fall after cfg_req");
    expect_no_ack(40, "core reset, acknowledged");
    reg_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "first read after a reset under an acknowledged write");
    reg_expect(REG_INIT_PHASE, 32'h0, 32'hFFFF_FFFF, "write acknowledged before a core reset must not be replayed");
    reg_expect(REG_PORT_STATUS, 32'h0, 32'h1, "PORT_STATUS after an acknowledged access");
  endtask

  task automatic core_reset_request_low();
    logic [31:0] data;
    bit answered;
    bit released;
    @(posedge clk_cfg);
    cfg_raise(1'b1, REG_INIT_PHASE, 32'h3333_4444);
    cfg_wait_ack(ACK_LIMIT, data, answered);
    cfg_lower();
    if (!answered) begin
      fail("core reset, request lowered: no cfg_ack");
      return;
    end
    core_reset_assert();
    if (cfg_ack !== 1'b1) fail("core reset, request lowered: cfg_ack fell too early to place the reset");
    wait_core(16);
    core_reset_release();
    cfg_wait_release(ACK_LIMIT, released);
    if (!released) fail("core reset, request lowered: cfg_ack never fell");
    expect_no_ack(40, "core reset, request lowered");
    reg_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "first read after a reset under a lowered request");
    reg_expect(REG_INIT_PHASE, 32'h0, 32'hFFFF_FFFF, "write finished before a core reset must not be replayed");
    reg_expect(REG_PORT_STATUS, 32'h0, 32'h1, "PORT_STATUS after a lowered request");
  endtask

  task automatic core_reset_ack_low();
    reg_write(REG_INIT_PHASE, 32'h4444_5555);
    core_reset(16);
    expect_no_ack(40, "core reset, acknowledge lowered");
    reg_expect(REG_INIT_PHASE, 32'h0, 32'hFFFF_FFFF, "register after a core reset");
    reg_expect(REG_PORT_STATUS, 32'h0, 32'h1, "PORT_STATUS after a completed access");
  endtask

  task automatic core_reset_request_waits();
    logic [31:0] data;
    bit answered;
    int acks_before;
    core_reset_assert();
    wait_cfg(4);
    acks_before = ack_rises;
    cfg_raise(1'b1, REG_INIT_PHASE, 32'h5555_6666);
    wait_cfg(10);
    if (ack_rises != acks_before) fail("request during a core reset was answered before the reset ended");
    core_reset_release();
    cfg_wait_ack(ACK_LIMIT, data, answered);
    cfg_lower();
    if (!answered) begin
      fail("request during a core reset was never answered");
      return;
    end
    expect_ack_error(1'b0, "request during a core reset");
    expect_no_ack(40, "request during a core reset");
    reg_expect(REG_PORT_STATUS, 32'h0, 32'h1, "request during a core reset must not count as cut");
    reg_expect(REG_INIT_PHASE, 32'h5555_6666, 32'hFFFF_FFFF, "request during a core reset is performed after it");
  endtask

  task automatic core_reset_first_cycle(input logic write);
    logic [31:0] data;
    bit answered;
    core_reset_assert();
    wait_core(16);
    core_reset_release();
    @(posedge clk_cfg);
    cfg_raise(write, write ? REG_INIT_PHASE : REG_ID, 32'h6666_7777);
    cfg_wait_ack(ACK_LIMIT, data, answered);
    cfg_lower();
    if (!answered) begin
      fail("access in the first cycle after a core reset was never answered");
      return;
    end
    expect_ack_error(1'b0, "access in the first cycle after a core reset");
    if (!write && data !== ID_VALUE) fail($sformatf("read of ID in the first cycle after a core reset gave %h", data));
    expect_no_ack(40, "access in the first cycle after a core reset");
    reg_expect(REG_PORT_STATUS, 32'h0, 32'h1, "access in the first cycle after a core reset");
    reg_expect(REG_INIT_PHASE, write ? 32'h6666_7777 : 32'h0, 32'hFFFF_FFFF, "access in the first cycle after a core reset");
  endtask

  // Core reset under a request
  // rst_core_n falls alone 9 to 18 clk_core cycles after the cycle in which
  // cfg_req rose, in half cycles, so it meets the request passed to the core,
  // the access in the core, and its acknowledge on the way to the port. Each
  // request is answered once. An answer with cfg_err = 0 that rises while the
  // core is in reset must come by the second clk_cfg edge after the fall.
  localparam int CORE_SWEEP_FIRST_CYCLE = 9;
  localparam int CORE_SWEEP_STEPS = 18;

  task automatic core_reset_under_request(input logic write, input int step, output int outcome);
    logic [31:0] data;
    logic [31:0] written;
    logic error;
    bit answered;
    int acks_before;
    int fall_edge;
    int rise_edge;
    realtime rise_time;
    realtime release_time;
    real delay;
    string what;
    delay = real'(CORE_SWEEP_FIRST_CYCLE) + real'(step) / 2.0 + 0.25;
    written = 32'h3C3C_0000 + step;
    what = $sformatf("rst_core_n %0.2f cycles into a %s", delay, write ? "write of INIT_PHASE" : "read of ID");
    outcome = -1;

    @(posedge clk_cfg);
    acks_before = ack_rises;
    cut_possible = 1;
    cfg_raise(write, write ? REG_INIT_PHASE : REG_ID, written);
    @(posedge clk_core);
    repeat (CORE_SWEEP_FIRST_CYCLE + step / 2) @(posedge clk_core);
    #(core_period * (0.25 + 0.5 * (step % 2)));
    rst_core_n = 1'b0;
    fall_edge = cfg_edges;
    expect_stopped = 1;
    expect_llr_quiet = 1;
    if (ack_rises != acks_before) fail($sformatf("%s: answered before the reset, so the sweep ends too late", what));
    wait_core(16);
    core_reset_release();
    release_time = $realtime;

    cfg_wait_ack(ACK_LIMIT, data, answered);
    cfg_lower();
    error = ack_error;
    rise_edge = ack_edge;
    rise_time = ack_time;
    if (!answered) begin
      fail($sformatf("%s: never answered", what));
      cut_possible = 0;
      return;
    end
    expect_no_ack(40, what);
    cut_possible = 0;

    // cut, acknowledged from before the reset, or held back and performed after it
    if (error === 1'b1) begin
      outcome = 0;
      if (data !== 32'h0) fail($sformatf("%s: cut answer with cfg_rdata %h", what, data));
      if (rise_time < release_time) fail($sformatf("%s: cut answered while the core was in reset", what));
      reg_expect(REG_PORT_STATUS, 32'h1, 32'h1, what);
      reg_write(REG_PORT_STATUS, 32'h1);
    end else if (rise_time < release_time) begin
      outcome = 1;
      if (rise_edge - fall_edge > 2)
        fail($sformatf("%s: acknowledge with cfg_err = 0 at clk_cfg edge %0d after the fall", what, rise_edge - fall_edge));
      reg_expect(REG_PORT_STATUS, 32'h0, 32'h1, what);
    end else begin
      outcome = 2;
      reg_expect(REG_PORT_STATUS, 32'h0, 32'h1, what);
    end
    if (!write && error === 1'b0 && data !== ID_VALUE) fail($sformatf("%s: read of ID gave %h", what, data));
    reg_expect(REG_INIT_PHASE, (write && outcome == 2) ? written : 32'h0, 32'hFFFF_FFFF, what);
  endtask

  task automatic core_reset_sweep();
    int outcome;
    int seen [3];
    seen = '{0, 0, 0};
    for (int i = 0; i < 2 * CORE_SWEEP_STEPS; i++) begin
      core_reset_under_request(i % 2 == 1, i / 2, outcome);
      if (outcome >= 0) seen[outcome]++;
    end
    $display("core reset under a request: %0d cut, %0d acknowledged during the reset, %0d performed after it",
             seen[0], seen[1], seen[2]);
    if (seen[0] == 0 || seen[1] == 0)
      fail("the core reset sweep did not cross the cycle in which the acknowledge leaves the core");
  endtask

  task automatic expect_reset_values(input string what);
    reg_expect(REG_CTRL, 32'h0, 32'hFFFF_FFFF, what);
    reg_expect(REG_MODE, 32'h22, 32'hFFFF_FFFF, what);
    reg_expect(REG_OFFSET, 32'h0, 32'hFFFF_FFFF, what);
    reg_expect(REG_STEP, 32'h1010_1010, 32'hFFFF_FFFF, what);
    reg_expect(REG_SPACING, 32'h100, 32'hFFFF_FFFF, what);
    reg_expect(REG_DES_AMP, 32'h400, 32'hFFFF_FFFF, what);
    reg_expect(REG_NOISE_TARGET, 32'h800, 32'hFFFF_FFFF, what);
    reg_expect(REG_INIT_GAIN, 32'h0200_0200, 32'hFFFF_FFFF, what);
    reg_expect(REG_STATUS, 32'h0, 32'hFFFF_FFFF, what);
    reg_expect(REG_EPOCH, 32'h0, 32'hFFFF_FFFF, what);
    reg_expect(REG_SYMBOLS, 32'h0, 32'hFFFF_FFFF, what);
    reg_expect(REG_EST_PHASE, 32'h0, 32'hFFFF_FFFF, what);
    reg_expect(REG_EST_GAIN, 32'h0, 32'hFFFF_FFFF, what);
  endtask

  // core reset around the first history write
  localparam logic [63:0] HISTORY_MARK [2] = '{64'h0000_A55A_3CC3_0FF0, 64'h0000_5AA5_C33C_F00F};
  localparam int HISTORY_CUT_LATEST = 96;

  task automatic history_cut(input int delay, output bit written);
    logic [63:0] word;
    memory_write(MEMORY_HISTORY, 0, HISTORY_MARK[0]);
    memory_write(MEMORY_HISTORY, 1, HISTORY_MARK[1]);
    start_case(SOURCE_FULL, 0);
    wait_symbols(BLOCK);
    wait_core(delay);
    core_reset_assert();
    wait_core(8);
    core_reset_release();
    llr_check_on = 0;
    symbol_source_on = 0;
    own_source_on = 0;
    memory_read(MEMORY_HISTORY, 1, word);
    written = word === {16'h0, history_file[0][47:0]};
    if (!written && word !== HISTORY_MARK[1])
      fail($sformatf("core reset %0d cycles after symbol %0d: history word 1 reads %h, neither kept nor the epoch 1 entry",
                     delay, BLOCK - 1, word));
    memory_expect(MEMORY_HISTORY, 0, HISTORY_MARK[0], $sformatf("core reset %0d cycles after symbol %0d", delay, BLOCK - 1));
  endtask

  // A reset cuts the history write of block 0 up to some delay and lets it
  // through after. The search ends with a reset in the last cycle before that
  // write, which must not turn into a write elsewhere.
  task automatic history_cut_search();
    int cut;
    int done;
    bit written;
    cut = 0;
    done = HISTORY_CUT_LATEST;
    history_cut(cut, written);
    if (written) fail("the history write of block 0 came before the earliest core reset of the search");
    history_cut(done, written);
    if (!written) fail($sformatf("the history write of block 0 was cut by a core reset %0d cycles after symbol %0d", done, BLOCK - 1));
    while (done - cut > 1) begin
      int middle;
      middle = (cut + done) / 2;
      history_cut(middle, written);
      if (written) done = middle;
      else cut = middle;
    end
    $display("history write of block 0 cut by a core reset up to %0d cycles after symbol %0d", cut, BLOCK - 1);
  endtask

  task automatic run_core_reset();
    logic [31:0] data;
    bit answered;
    load_case("restart");

    // mid-traffic
    start_case(SOURCE_FULL, 1);
    wait_symbols(symbol_count / 2);
    core_reset_assert();
    if (s_sym_tvalid !== 1'b1) fail("the bench could not hold s_sym_tvalid high into the core reset");
    wait_core(10);
    core_reset_release();
    @(posedge clk_cfg);
    cfg_raise(1'b1, REG_INIT_PHASE, 32'h1357_2468);
    cfg_wait_ack(ACK_LIMIT, data, answered);
    cfg_lower();
    if (!answered) fail("write in the first cycle after a core reset in traffic was never answered");
    else expect_ack_error(1'b0, "write in the first cycle after a core reset in traffic");
    $display("core reset in traffic after %0d symbols and %0d words", symbols_accepted, words_received);
    if (words_received == 0) fail("no word was checked before the core reset in traffic");
    llr_check_on = 0;
    symbol_source_on = 0;
    own_source_on = 0;
    wait_core(100);
    reg_expect(REG_INIT_PHASE, 32'h1357_2468, 32'hFFFF_FFFF, "write in the first cycle after a core reset");
    expect_reset_values("after a core reset in traffic");
    reg_expect(REG_PORT_STATUS, 32'h0, 32'h1, "after a core reset in traffic");

    // each phase of a handshake
    core_cut_request(1'b1);
    core_cut_request(1'b0);
    core_reset_ack_high();
    core_reset_request_low();
    core_reset_ack_low();
    core_reset_request_waits();
    core_reset_first_cycle(1'b1);
    core_reset_first_cycle(1'b0);
    core_reset_sweep();
    history_cut_search();

    // restart, bit-exact
    core_reset(16);
    start_case(SOURCE_FULL, 1);
    finish_case();
    expect_run_checked(word_count);
  endtask

  // register-port reset in traffic
  task automatic cfg_reset_pending(input bit hold_request);
    logic [31:0] data;
    logic [31:0] before_value;
    bit answered;
    int acks_before;
    reg_read(REG_INIT_PHASE, before_value);
    @(posedge clk_cfg);
    acks_before = ack_rises;
    cut_possible = 1;
    cfg_raise(1'b1, REG_INIT_PHASE, 32'hA1A1_0001);
    wait_cfg(3);
    cfg_reset_assert();
    if (ack_rises != acks_before) begin
      fail("register-port reset, request pending: the acknowledge came before the reset");
      cfg_lower();
      cfg_reset_release();
      cut_possible = 0;
      return;
    end
    wait_cfg(2);
    if (!hold_request) cfg_lower();
    wait_cfg(2);
    cfg_reset_release();
    if (hold_request) begin
      cfg_wait_ack(ACK_LIMIT, data, answered);
      cfg_lower();
      if (!answered) begin
        fail("register-port reset, request held: no cut answer");
        cut_possible = 0;
        return;
      end
      if (data !== 32'h0) fail($sformatf("register-port reset, request held: cut answered with %h", data));
      expect_ack_error(1'b1, "register-port reset, request held");
      expect_no_ack(40, "register-port reset, request held");
      reg_expect(REG_PORT_STATUS, 32'h1, 32'h1, "PORT_STATUS.CUT after a held request");
      reg_write(REG_PORT_STATUS, 32'h1);
    end else begin
      expect_no_ack(40, "register-port reset, request dropped");
      reg_expect(REG_PORT_STATUS, 32'h0, 32'h1, "PORT_STATUS after a dropped request");
    end
    cut_possible = 0;
    reg_read(REG_INIT_PHASE, data);
    if (data !== before_value && data !== 32'hA1A1_0001)
      fail($sformatf("register-port reset, request pending: INIT_PHASE reads %h", data));
    reg_write(REG_INIT_PHASE, 32'hA1A1_0002);
    wait_cfg(40);
    reg_expect(REG_INIT_PHASE, 32'hA1A1_0002, 32'hFFFF_FFFF, "cut write must never be replayed");
  endtask

  task automatic cfg_reset_ack_high();
    logic [31:0] data;
    bit answered;
    @(posedge clk_cfg);
    cfg_raise(1'b1, REG_INIT_PHASE, 32'hA2A2_0001);
    cfg_wait_ack(ACK_LIMIT, data, answered);
    if (!answered) begin
      fail("register-port reset, acknowledged: no cfg_ack");
      cfg_lower();
      return;
    end
    wait_cfg(1);
    cfg_reset_assert();
    wait_cfg(1);
    cfg_lower();
    wait_cfg(2);
    cfg_reset_release();
    expect_no_ack(40, "register-port reset, acknowledged");
    reg_expect(REG_PORT_STATUS, 32'h0, 32'h1, "PORT_STATUS after a reset under an acknowledged write");
    reg_expect(REG_INIT_PHASE, 32'hA2A2_0001, 32'hFFFF_FFFF, "acknowledged write stays performed");
  endtask

  task automatic cfg_reset_request_low();
    logic [31:0] data;
    bit answered;
    @(posedge clk_cfg);
    cfg_raise(1'b1, REG_INIT_PHASE, 32'hA3A3_0001);
    cfg_wait_ack(ACK_LIMIT, data, answered);
    cfg_lower();
    if (!answered) begin
      fail("register-port reset, request lowered: no cfg_ack");
      return;
    end
    #6.0;
    rst_cfg_n = 1'b0;
    #0.5;
    if (cfg_ack !== 1'b0) fail("rst_cfg_n asserted with cfg_req low: cfg_ack did not fall at once");
    wait_cfg(3);
    cfg_reset_release();
    expect_no_ack(40, "register-port reset, request lowered");
    reg_expect(REG_INIT_PHASE, 32'hA3A3_0001, 32'hFFFF_FFFF, "write answered before a register-port reset");
  endtask

  task automatic cfg_reset_first_edges(input int edge_count, input logic write);
    logic [31:0] data;
    logic [31:0] before_value;
    bit answered;
    bit cut;
    reg_read(REG_INIT_PHASE, before_value);
    cfg_reset_assert();
    wait_cfg(3);
    cfg_reset_release();
    wait_cfg(edge_count);
    cut = edge_count < 3;
    cut_possible = cut;
    cfg_raise(write, write ? REG_INIT_PHASE : REG_ID, 32'hA5A5_0000 + edge_count);
    cfg_wait_ack(ACK_LIMIT, data, answered);
    cfg_lower();
    if (!answered) begin
      fail($sformatf("request raised at clk_cfg edge %0d after a register-port reset was never answered", edge_count));
      cut_possible = 0;
      return;
    end
    expect_ack_error(cut, $sformatf("request raised at clk_cfg edge %0d after a register-port reset", edge_count));
    expect_no_ack(40, "request right after a register-port reset");
    cut_possible = 0;
    if (cut && data !== 32'h0) fail($sformatf("request high at the port's first active edge: answered with %h, expected a cut", data));
    if (!cut && !write && data !== ID_VALUE) fail($sformatf("read of ID raised after the port's first active edge gave %h", data));
    reg_expect(REG_PORT_STATUS, {31'h0, cut}, 32'h1, $sformatf("PORT_STATUS.CUT for a request raised at edge %0d", edge_count));
    if (cut) reg_write(REG_PORT_STATUS, 32'h1);
    reg_expect(REG_INIT_PHASE, (write && !cut) ? 32'hA5A5_0000 + edge_count : before_value, 32'hFFFF_FFFF,
               $sformatf("write raised at clk_cfg edge %0d after a register-port reset", edge_count));
  endtask

  // Register-port reset under a write that reaches the core
  // RTL simulation settles a reset that meets the write strobe within one time
  // step, so it can never show a register loaded in part. The reset-domain
  // check on the elaborated RTL shows that hazard; this sweep checks the
  // outcome at the port: the register holds the old or the new value, the
  // streams carry on, and the port answers as specified.
  localparam int SWEEP_FIRST_CYCLE = 6;
  localparam int SWEEP_CYCLES = 8;
  localparam int SWEEP_FRACTIONS = 4;
  localparam int SWEEP_STEPS = SWEEP_CYCLES * SWEEP_FRACTIONS;
  localparam int SWEEP_WINDOW_FIRST = 16;
  localparam int SWEEP_WINDOW_LAST = 200;
  localparam logic [31:0] OFFSET_PAIR [2] = '{32'h0FF, 32'h100};
  localparam logic [31:0] INIT_PHASE_PAIR [2] = '{32'h7FFF_FFFF, 32'h8000_0000};

  // Reset asserted `step` quarter cycles of clk_core after the cycle in which
  // the request rose, plus SWEEP_FIRST_CYCLE whole cycles. The request is
  // held through the reset in a checkerboard of the steps and dropped in the
  // others. Returns 0 or 1 for the value of the pair that the register holds.
  task automatic cfg_reset_under_write(input logic [11:0] address, input logic [31:0] old_value,
                                       input logic [31:0] new_value, input int step, output int held_value);
    logic [31:0] data;
    bit answered;
    bit hold_request;
    int acks_before;
    real fraction;
    string what;
    hold_request = (step + step / SWEEP_FRACTIONS) % 2 == 1;
    fraction = (real'(step % SWEEP_FRACTIONS) + 0.5) / real'(SWEEP_FRACTIONS);
    what = $sformatf("rst_cfg_n %0.3f cycles into a write of 0x%03h from %h to %h, request %s",
                     real'(SWEEP_FIRST_CYCLE + step / SWEEP_FRACTIONS) + fraction, address, old_value, new_value,
                     hold_request ? "held" : "dropped");
    held_value = -1;

    @(posedge clk_cfg);
    acks_before = ack_rises;
    cut_possible = hold_request;
    cfg_raise(1'b1, address, new_value);
    @(posedge clk_core);
    repeat (SWEEP_FIRST_CYCLE + step / SWEEP_FRACTIONS) @(posedge clk_core);
    #(core_period * fraction);
    rst_cfg_n = 1'b0;
    #0.5;
    if (cfg_ack !== 1'b0 || cfg_err !== 1'b0)
      fail($sformatf("%s: cfg_ack %b cfg_err %b did not fall at once", what, cfg_ack, cfg_err));
    if (ack_rises != acks_before) fail($sformatf("%s: acknowledged before the reset, so the sweep starts too late", what));
    wait_cfg(2);
    if (!hold_request) cfg_lower();
    cfg_reset_release();

    // A held request is answered as cut, whether or not the write was done
    if (hold_request) begin
      cfg_wait_ack(ACK_LIMIT, data, answered);
      cfg_lower();
      if (!answered) begin
        fail($sformatf("%s: never answered", what));
      end else begin
        if (data !== 32'h0) fail($sformatf("%s: answered with cfg_rdata %h, expected 0", what, data));
        expect_ack_error(1'b1, what);
      end
      expect_no_ack(16, what);
      reg_expect(REG_PORT_STATUS, 32'h1, 32'h1, what);
      reg_write(REG_PORT_STATUS, 32'h1);
    end else begin
      expect_no_ack(6, what);
    end
    cut_possible = 0;

    reg_read(address, data);
    if (data === stored_value(address, old_value)) held_value = 0;
    else if (data === stored_value(address, new_value)) held_value = 1;
    else fail($sformatf("%s: reads %h, neither the old nor the new value", what, data));
  endtask

  function automatic bit in_write_window();
    return symbols_accepted % BLOCK >= SWEEP_WINDOW_FIRST && symbols_accepted % BLOCK <= SWEEP_WINDOW_LAST;
  endfunction

  // OFFSET steps run while the block has room for a write and the case's own
  // value back before the block closes, INIT_PHASE steps in between. INIT_PHASE
  // is only loaded at a start, so it may be left at either value.
  task automatic cfg_reset_sweep();
    int offset_step;
    int phase_step;
    int offset_value;
    int phase_value;
    int outcome;
    int offset_seen [2];
    int phase_seen [2];
    bit offset_dirty;
    int dirty_block;
    logic [31:0] case_value;
    case_value = stored_value(REG_OFFSET, case_offset);
    offset_step = 0;
    phase_step = 0;
    offset_value = -1;
    offset_dirty = 0;
    dirty_block = 0;
    offset_seen = '{0, 0};
    phase_seen = '{0, 0};
    reg_write(REG_INIT_PHASE, INIT_PHASE_PAIR[0]);
    phase_value = 0;

    while (offset_step < SWEEP_STEPS || phase_step < SWEEP_STEPS || offset_dirty) begin
      if (offset_dirty && !(in_write_window() && symbols_accepted / BLOCK == dirty_block && offset_step < SWEEP_STEPS)) begin
        // case value back in the shadow before the capture
        reg_write(REG_OFFSET, case_value);
        if (symbols_at_ack / BLOCK != dirty_block)
          fail($sformatf("OFFSET restored after symbol %0d, too late for block %0d", symbols_at_ack, dirty_block));
        if (dirty_block + 1 <= final_epoch && dirty_block + 1 > applied_epoch) applied_epoch = dirty_block + 1;
        offset_dirty = 0;
        offset_value = -1;
      end else if (offset_step < SWEEP_STEPS && in_write_window()) begin
        if (!offset_dirty) begin
          offset_dirty = 1;
          dirty_block = symbols_accepted / BLOCK;
        end
        if (offset_value < 0) begin
          reg_write(REG_OFFSET, OFFSET_PAIR[0]);
          offset_value = 0;
        end
        cfg_reset_under_write(REG_OFFSET, OFFSET_PAIR[offset_value], OFFSET_PAIR[1 - offset_value], offset_step, outcome);
        if (outcome >= 0) begin
          offset_seen[outcome]++;
          if (outcome == 1) offset_value = 1 - offset_value;
        end
        offset_step++;
      end else if (phase_step < SWEEP_STEPS) begin
        cfg_reset_under_write(REG_INIT_PHASE, INIT_PHASE_PAIR[phase_value], INIT_PHASE_PAIR[1 - phase_value], phase_step,
                              outcome);
        if (outcome >= 0) begin
          phase_seen[outcome]++;
          if (outcome == 1) phase_value = 1 - phase_value;
        end
        phase_step++;
      end else begin
        @(posedge clk_core);
      end
    end

    $display("register-port reset under a write: OFFSET kept %0d times and written %0d, INIT_PHASE kept %0d and written %0d",
             offset_seen[0], offset_seen[1], phase_seen[0], phase_seen[1]);
    if (offset_seen[0] == 0 || offset_seen[1] == 0 || phase_seen[0] == 0 || phase_seen[1] == 0)
      fail("the reset sweep did not cross the cycle in which the write reaches the core");
  endtask

  task automatic run_cfg_reset();
    load_case("psk8_blocks");
    start_case(SOURCE_CHANNEL, 1);
    traffic_writes(0, 0);
    wait_symbols(64);

    // idle port, registers keep their values
    cfg_reset_assert();
    wait_cfg(3);
    cfg_reset_release();
    wait_cfg(3);
    for (int i = 0; i < config_count; i++)
      if (issue_point(i) == SETUP_POINT && config_address(i) != REG_CTRL)
        reg_expect(config_address(i), stored_value(config_address(i), config_data(i)), field_mask(config_address(i)),
                   "register after a register-port reset");

    cfg_reset_pending(1);
    cfg_reset_pending(0);
    cfg_reset_ack_high();
    cfg_reset_request_low();
    cfg_reset_first_edges(2, 1'b1);
    cfg_reset_first_edges(2, 1'b0);
    cfg_reset_first_edges(3, 1'b1);
    cfg_reset_first_edges(3, 1'b0);
    cfg_reset_sweep();
    $display("register-port resets done after %0d symbols", symbols_accepted);
    if (symbols_accepted >= symbol_count) fail("psk8_blocks ended before the register-port resets did");
    finish_case();
    expect_run_checked(word_count);
  endtask

  task automatic run_registers();
    int passes;
    if (!$value$plusargs("passes=%d", passes)) passes = 3;
    load_case("reg_traffic");
    for (int pass = 0; pass < passes; pass++) begin
      if (pass > 0) begin
        core_reset(12);
        cfg_stretch = core_period * pass / 3.0 + 0.37;
      end
      reg_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
      reg_expect(REG_STATUS, 32'h0, 32'h3, "STATUS after reset");
      start_case(SOURCE_FULL, 1);
      traffic_writes(pass, 1);
      if (!mismatch_expected) reg_expect(REG_STATUS, 32'h0, 32'h3, "STATUS in traffic");
      reg_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID in traffic");
      finish_case();
      expect_run_checked(word_count);
    end
  endtask

  // The case's 676 words wrap the 512-word LLR buffer and end 164 words into
  // it, and no symbol follows the last one. With stall set, m_llr_tready is
  // low from symbol TAIL_STALL_FROM on, so the tail of the frame waits in the
  // buffer when the input ends.
  localparam int TAIL_STALL_FROM = 400;

  task automatic frame_tail(input bit stall);
    longint input_end;
    int waiting;
    int waited;
    int limit;
    load_case("frame_tail");
    start_case(SOURCE_FULL, !stall);
    if (stall) begin
      wait_symbols(TAIL_STALL_FROM);
      sink_mode = SINK_STALL;
    end
    wait_symbols(symbol_count);
    input_end = cycle;
    waiting = word_count - words_done_by(TAIL_STALL_FROM);
    limit = WORD_LATENCY_LIMIT;
    if (stall) begin
      wait_core(4 * WORD_LATENCY_LIMIT);
      if (word_count - words_received < waiting)
        fail($sformatf("frame_tail: %0d words wait in the LLR buffer, at least %0d expected", word_count - words_received, waiting));
      waiting = word_count - words_received;
      sink_mode = SINK_READY;
      input_end = cycle;
      limit = 3 * waiting + WORD_LATENCY_LIMIT;
    end

    // every word without another symbol
    waited = 0;
    while (words_received < word_count && waited <= limit) begin
      @(posedge clk_core);
      waited++;
    end
    if (words_received < word_count)
      fail($sformatf("frame_tail: %0d of %0d words sent %0d cycles after the %s, with no further symbol", words_received,
                     word_count, limit, stall ? "stall ended" : "last symbol"));
    else
      $display("frame_tail: last of %0d words taken %0d cycles after the %s", stall ? waiting : word_count,
               int'(cycle - input_end), stall ? "stall ended" : "last symbol");
    if (symbols_accepted != symbol_count || s_sym_tvalid) fail("frame_tail: the bench offered a symbol after the case");
    finish_case();
    if (!stall) expect_run_checked(word_count);
  endtask

  task automatic run_frames();
    load_case("frame_odd");
    start_case(SOURCE_FULL, 1);
    wait_symbols(symbol_count / 2);
    latency_window = 0;
    sink_ready_percent = 40;
    sink_mode = SINK_RANDOM;
    wait_symbols(symbol_count);
    sink_mode = SINK_READY;
    finish_case();
    expect_run_checked(word_count / 3);
    if (mismatch_expected) begin
      reg_write(REG_STATUS, 32'h1);
      reg_expect(REG_STATUS, 32'h0, 32'h3, "STATUS.MODCOD_MISMATCH cleared by writing 1");
    end

    core_reset(12);
    frame_tail(0);
    core_reset(12);
    frame_tail(1);
  endtask

  // memory test window
  localparam int MEMORY_WIDTH [6] = '{32, 32, 32, 48, 64, 64};
  localparam int TEST_ADDRESS [12] = '{0, 1, 2, 4, 8, 16, 32, 64, 128, 255, 85, 170};

  function automatic logic [63:0] pattern(input int memory, input int address, input bit invert);
    logic [31:0] seed;
    logic [63:0] value;
    seed = 32'h9E37_79B9 * (memory * 256 + address + 1);
    value = {seed ^ 32'hA5C3_5A3C, seed};
    return invert ? ~value : value;
  endfunction

  function automatic logic [63:0] width_mask(input int memory);
    return MEMORY_WIDTH[memory] == 64 ? 64'hFFFF_FFFF_FFFF_FFFF : (64'h1 << MEMORY_WIDTH[memory]) - 64'h1;
  endfunction

  task automatic memory_write(input int memory, input int address, input logic [63:0] value);
    reg_write(REG_MEM_WDATA_LO, value[31:0]);
    reg_write(REG_MEM_WDATA_HI, value[63:32]);
    reg_write(REG_MEM_CTRL, memory_command(memory, address, 1));
  endtask

  task automatic memory_read(input int memory, input int address, output logic [63:0] value);
    reg_write(REG_MEM_CTRL, memory_command(memory, address, 0));
    reg_read(REG_MEM_RDATA_LO, value[31:0]);
    reg_read(REG_MEM_RDATA_HI, value[63:32]);
  endtask

  task automatic memory_expect(input int memory, input int address, input logic [63:0] expected, input string what);
    logic [63:0] value;
    memory_read(memory, address, value);
    if (value !== (expected & width_mask(memory)))
      fail($sformatf("%s: memory %0d word %0d reads %h, expected %h", what, memory, address, value,
                     expected & width_mask(memory)));
  endtask

  task automatic run_memtest();
    logic [63:0] value;
    logic [63:0] last_read;
    reg_expect(REG_CTRL, 32'h0, 32'h1, "RUN after reset");

    // patterns, then their inverses
    for (int pass = 0; pass < 2; pass++) begin
      for (int memory = 0; memory < 6; memory++)
        for (int i = 0; i < 12; i++) memory_write(memory, TEST_ADDRESS[i], pattern(memory, TEST_ADDRESS[i], pass[0]));
      for (int memory = 0; memory < 6; memory++)
        for (int i = 0; i < 12; i++)
          memory_expect(memory, TEST_ADDRESS[i], pattern(memory, TEST_ADDRESS[i], pass[0]), "memory test");
    end
    value = pattern(5, 170, 1);
    reg_expect(REG_MEM_WDATA_LO, value[31:0], 32'hFFFF_FFFF, "MEM_WDATA_LO read-back");
    reg_expect(REG_MEM_WDATA_HI, value[63:32], 32'hFFFF_FFFF, "MEM_WDATA_HI read-back");

    // codes 6 and 7 touch nothing
    memory_write(6, 0, 64'h0123_4567_89AB_CDEF);
    memory_write(7, 1, 64'h0123_4567_89AB_CDEF);
    for (int memory = 0; memory < 6; memory++) begin
      memory_expect(memory, 0, pattern(memory, 0, 1), "after codes 6 and 7");
      memory_expect(memory, 1, pattern(memory, 1, 1), "after codes 6 and 7");
    end
    memory_read(5, 1, last_read);
    reg_write(REG_MEM_CTRL, memory_command(7, 1, 0));
    reg_expect(REG_MEM_RDATA_LO, last_read[31:0], 32'hFFFF_FFFF, "MEM_RDATA after a read of code 7");
    reg_expect(REG_MEM_RDATA_HI, last_read[63:32], 32'hFFFF_FFFF, "MEM_RDATA after a read of code 7");

    // the window is shut while RUN is 1
    expect_stopped = 0;
    reg_write(REG_CTRL, 32'h1);
    memory_write(MEMORY_HISTORY, 128, 64'hFFFF_0000_FFFF_0000);
    reg_write(REG_MEM_CTRL, memory_command(4, 0, 0));
    reg_expect(REG_MEM_RDATA_LO, last_read[31:0], 32'hFFFF_FFFF, "MEM_RDATA after a read while RUN is 1");
    reg_expect(REG_STATUS, 32'h2, 32'h3, "STATUS.MEM_ERR after an access while RUN is 1");
    reg_write(REG_CTRL, 32'h0);
    expect_stopped = 1;
    memory_expect(MEMORY_HISTORY, 128, pattern(MEMORY_HISTORY, 128, 1), "write while RUN is 1 must not be performed");
    reg_write(REG_STATUS, 32'h2);
    reg_expect(REG_STATUS, 32'h0, 32'h3, "STATUS.MEM_ERR cleared by writing 1");

    // datapath after the test
    core_reset(12);
    load_case("restart");
    start_case(SOURCE_FULL, 1);
    finish_case();
    expect_run_checked(word_count);
  endtask

  task automatic own_lag(input int latency_end);
    int label;
    int held;
    label = 4 * (((symbol_count - case_offset) / 2) / 4);
    if (symbol_count - case_offset < 64) fatal($sformatf("%s is too short for an own stream that lags", case_name));
    own_hold_at = label / 4;
    wait_symbols(latency_end);
    latency_window = 0;
    wait_symbol_stall(200);
    held = symbols_accepted;
    $display("own stream held at label %0d, symbol stream held at %0d symbols", label, held);
    if (held != label + case_offset + 1)
      fail($sformatf("own stream held at label %0d with OFFSET %0d: %0d symbols accepted, expected %0d",
                     label, case_offset, held, label + case_offset + 1));
    own_hold_at = -1;
  endtask

  task automatic run_offsets();
    int label;
    load_case("offset_max");
    if (case_offset != OFFSET_LIMIT) fail($sformatf("offset_max sets OFFSET %0d, not the limit", case_offset));
    label = 4 * (((symbol_count - case_offset) / 2) / 4);
    start_case(SOURCE_FULL, 1);
    own_lag(label + case_offset - 4);
    finish_case();
    expect_run_checked(case_offset / 2);

    core_reset(12);
    load_case("offset_zero");
    label = 4 * (((symbol_count - case_offset) / 2) / 4);
    start_case(SOURCE_FULL, 1);
    own_lag(label + case_offset - 4);
    finish_case();
    expect_run_checked(label / 3);
  endtask

  // register map and RUN pauses
  localparam logic [11:0] UNLISTED [8] = '{12'h00A, 12'h00F, 12'h015, 12'h01F, 12'h025, 12'h100, 12'h800, 12'hFFE};

  task automatic pause_at(input int symbols, input int start_delay);
    int held;
    wait_symbols(symbols);
    reg_write(REG_CTRL, 32'h0);
    expect_stopped = 1;
    held = symbols_at_ack;
    wait_core(300);
    if (symbols_accepted != held) fail("a symbol was accepted after RUN = 0 was acknowledged");
    if (words_received != words_done_by(held))
      fail($sformatf("paused after %0d symbols: %0d words sent, expected %0d", held, words_received, words_done_by(held)));
    reg_expect(REG_SYMBOLS, held, 32'hFFFF_FFFF, "SYMBOLS while paused");

    // A resume writes no bank, so the start must take the bank's writes longer
    run_and_watch();
    if (start_delay < ready_delay + BANK_WRITE_CYCLES)
      fail($sformatf("ready rose %0d cycles after RUN = 1 at the start and %0d after a resume, so the start wrote no bank",
                     start_delay, ready_delay));
  endtask

  task automatic run_pause();
    int start_delay;
    reg_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
    expect_reset_values("after reset");
    reg_expect(REG_INIT_PHASE, 32'h0, 32'hFFFF_FFFF, "after reset");
    reg_expect(REG_MEM_WDATA_LO, 32'h0, 32'hFFFF_FFFF, "after reset");
    reg_expect(REG_MEM_WDATA_HI, 32'h0, 32'hFFFF_FFFF, "after reset");
    reg_expect(REG_MEM_RDATA_LO, 32'h0, 32'hFFFF_FFFF, "after reset");
    reg_expect(REG_MEM_RDATA_HI, 32'h0, 32'hFFFF_FFFF, "after reset");
    reg_expect(REG_PORT_STATUS, 32'h0, 32'hFFFF_FFFF, "after reset");

    // unlisted addresses and read-only registers
    for (int i = 0; i < 8; i++) reg_write(UNLISTED[i], 32'hFFFF_FFFF);
    for (int i = 0; i < 8; i++) reg_expect(UNLISTED[i], 32'h0, 32'hFFFF_FFFF, "unlisted address");
    reg_write(REG_ID, 32'h0);
    reg_write(REG_SYMBOLS, 32'h55);
    reg_write(REG_EPOCH, 32'h55);
    reg_write(REG_EST_PHASE, 32'h55);
    reg_write(REG_EST_GAIN, 32'h55);
    reg_write(REG_MEM_RDATA_LO, 32'h55);
    expect_reset_values("after writes to unlisted and read-only addresses");
    reg_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after a write");
    reg_expect(REG_MEM_RDATA_LO, 32'h0, 32'hFFFF_FFFF, "MEM_RDATA_LO after a write");

    // OFFSET limit
    reg_write(REG_OFFSET, 32'd4000);
    reg_expect(REG_OFFSET, OFFSET_LIMIT, 32'hFFF, "OFFSET written as 4000");
    reg_write(REG_OFFSET, OFFSET_LIMIT + 1);
    reg_expect(REG_OFFSET, OFFSET_LIMIT, 32'hFFF, "OFFSET written as 3841");
    reg_write(REG_OFFSET, OFFSET_LIMIT);
    reg_expect(REG_OFFSET, OFFSET_LIMIT, 32'hFFF, "OFFSET written as 3840");
    reg_write(REG_OFFSET, 32'h0);

    // pauses around the first block end
    load_case("frozen");
    start_case(SOURCE_FULL, 1);
    start_delay = ready_delay;
    pause_at(150, start_delay);
    reg_write(REG_CTRL, 32'h1);
    reg_expect(REG_CTRL, 32'h1, 32'h1, "RUN written twice");
    pause_at(250, start_delay);
    pause_at(509, start_delay);
    finish_case();
    expect_run_checked(word_count / 2);
  endtask

  // sequence
  initial begin
    int seed;
    checks_armed = 0;
    error_count = 0;
    cycle = 0;
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
    cfg_req = 1'b0;
    cfg_write = 1'b0;
    cfg_addr = 12'h0;
    cfg_wdata = 32'h0;
    cfg_monitor_on = 0;
    ack_rises = 0;
    cfg_edges = 0;
    cfg_edge_time = 0;
    ack_edge = 0;
    ack_time = 0;
    cut_possible = 0;
    ack_error = 1'b0;
    cfg_previous_error = 1'b0;
    symbols_at_ack = 0;
    expect_stopped = 1;
    expect_llr_quiet = 1;
    symbols_accepted = 0;
    own_accepted = 0;
    words_received = 0;
    word_errors = 0;
    latency_window = 0;
    latency_longest = 0;
    latency_checked = 0;
    last_ready_low_cycle = 0;
    present_cycle = 0;
    word_presented = 0;
    llr_check_on = 0;
    llr_previous_valid = 0;
    llr_previous_ready = 0;
    llr_previous_word = '0;
    symbol_wait_cycles = 0;
    start_watch = 0;
    start_request_cycle = -1;
    ready_delay = -1;
    symbol_source_on = 0;
    symbol_source_mode = SOURCE_FULL;
    symbol_flush = 1;
    own_source_on = 0;
    own_hold_at = -1;
    own_flush = 1;
    sink_mode = SINK_READY;
    sink_ready_percent = 100;
    last_offer_cycle = 0;
    burst_left = 0;
    gap_left = 0;
    symbol_count = 0;
    word_count = 0;
    case_name = "none";
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    burst_state = 32'h1234_5678 ^ seed;
    sink_state = 32'h8765_4321 ^ (seed << 8);
    // Power-on reset is applied twice. A reset synchronizer that starts low in
    // a two-state simulation gives the flops behind it no falling edge, and a
    // shut clock gate gives them no clock edge either, so the first pulse
    // alone may leave them unreset.
    #1.0;
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    $display("test %s, seed %0d, clk_core %0.3f ns, clk_cfg 20 ns from %0.2f ns", test_name, seed, core_period, cfg_offset);
    #200.0;
    cfg_reset_release();
    core_reset_release();
    wait_cfg(4);
    cfg_reset_assert();
    core_reset_assert();
    wait_cfg(4);
    cfg_reset_release();
    core_reset_release();
    checks_armed = 1;
    cfg_monitor_on = 1;
    wait_cfg(4);

    case (test_name)
      "workload": run_workload();
      "qpsk": begin
        run_full_rate("qpsk_blocks");
        core_reset(12);
        run_full_rate("phase_wrap");
        core_reset(12);
        run_full_rate("own_apsk16");
      end
      "psk8": begin
        run_full_rate("psk8_blocks");
        core_reset(12);
        run_full_rate("low_level");
      end
      "bursts": run_bursts();
      "llr_stall": run_llr_stall();
      "core_reset": run_core_reset();
      "cfg_reset": run_cfg_reset();
      "registers": run_registers();
      "frames": run_frames();
      "memtest": run_memtest();
      "offsets": run_offsets();
      "pause": run_pause();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors in %s", error_count, test_name);
    $finish;
  end

endmodule
