// Unit bench of cfg_port and cfg_regs: register-port reset under a write
`timescale 1ns / 1ps

module cfg_reset_tb;

  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_OFFSET = 12'h003;
  localparam logic [11:0] ADDRESS_STEP = 12'h004;
  localparam logic [11:0] ADDRESS_INIT_PHASE = 12'h008;
  localparam logic [11:0] ADDRESS_INIT_GAIN = 12'h009;
  localparam logic [11:0] ADDRESS_MEM_CTRL = 12'h020;
  localparam logic [11:0] ADDRESS_MEM_WDATA_LO = 12'h021;
  localparam logic [11:0] ADDRESS_MEM_WDATA_HI = 12'h022;
  localparam logic [11:0] ADDRESS_PORT_STATUS = 12'hFFF;

  localparam logic [31:0] BLOCK_ID = 32'h444D_0100;
  localparam int ACK_TIMEOUT = 100;
  localparam real CORE_PERIOD = 7.407;
  localparam int PHASES = 4;

  // What the host drives while rst_cfg_n is low
  localparam int BUS_DATA_ZERO = 0;
  localparam int BUS_ALL_ZERO = 1;
  localparam int BUS_OTHER_DATA = 2;
  localparam int BUS_OTHER_ACCESS = 3;
  localparam int BUS_NOISE = 4;

  // Clocks and resets
  logic clk_core = 1'b0;
  logic clk_cfg = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_cfg_n = 1'b1;
  logic core_reset_n;
  logic cfg_reset_n;

  always #3.7035 clk_core = !clk_core;
  always #10.0 clk_cfg = !clk_cfg;

  reset_sync u_core_reset (
    .clk         (clk_core),
    .reset_pin_n (rst_core_n),
    .test_mode   (1'b0),
    .reset_n     (core_reset_n)
  );

  reset_sync u_cfg_reset (
    .clk         (clk_cfg),
    .reset_pin_n (rst_cfg_n),
    .test_mode   (1'b0),
    .reset_n     (cfg_reset_n)
  );

  // Host side
  logic cfg_req = 1'b0;
  logic cfg_write = 1'b0;
  logic [11:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic cfg_ack;
  logic cfg_err;
  logic [31:0] cfg_rdata;

  // Crossing
  logic xfer_request;
  logic xfer_write;
  logic [11:0] xfer_address;
  logic [31:0] xfer_write_data;
  logic xfer_ack;
  logic [31:0] xfer_read_data;

  // Core side
  logic run;
  logic [1:0] modcod;
  logic [1:0] own_mod;
  logic [11:0] offset;
  logic [7:0] mu_d;
  logic [7:0] mu_o;
  logic [7:0] mu_a;
  logic [7:0] mu_n;
  logic [11:0] spacing;
  logic [10:0] des_amp;
  logic [15:0] noise_target;
  logic [15:0] init_phase_d;
  logic [15:0] init_phase_o;
  logic [10:0] init_amp;
  logic [11:0] init_scale;
  logic mem_request;
  logic mem_write;
  logic [2:0] mem_select;
  logic [7:0] mem_address;
  logic [63:0] mem_write_data;
  logic [63:0] mem_read_data;

  cfg_port u_cfg_port (
    .clk              (clk_cfg),
    .rst_n            (cfg_reset_n),
    .core_reset_pin_n (rst_core_n),
    .test_mode        (1'b0),
    .cfg_req          (cfg_req),
    .cfg_write        (cfg_write),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_ack          (cfg_ack),
    .cfg_err          (cfg_err),
    .cfg_rdata        (cfg_rdata),
    .xfer_request     (xfer_request),
    .xfer_write       (xfer_write),
    .xfer_address     (xfer_address),
    .xfer_write_data  (xfer_write_data),
    .xfer_ack         (xfer_ack),
    .xfer_read_data   (xfer_read_data)
  );

  cfg_regs u_cfg_regs (
    .clk             (clk_core),
    .rst_n           (core_reset_n),
    .cfg_reset_pin_n (rst_cfg_n),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .xfer_request    (xfer_request),
    .xfer_write      (xfer_write),
    .xfer_address    (xfer_address),
    .xfer_write_data (xfer_write_data),
    .xfer_ack        (xfer_ack),
    .xfer_read_data  (xfer_read_data),
    .run             (run),
    .modcod          (modcod),
    .own_mod         (own_mod),
    .offset          (offset),
    .mu_d            (mu_d),
    .mu_o            (mu_o),
    .mu_a            (mu_a),
    .mu_n            (mu_n),
    .spacing         (spacing),
    .des_amp         (des_amp),
    .noise_target    (noise_target),
    .init_phase_d    (init_phase_d),
    .init_phase_o    (init_phase_o),
    .init_amp        (init_amp),
    .init_scale      (init_scale),
    .capture         (1'b0),
    .capture_epoch   (16'd0),
    .mismatch_event  (1'b0),
    .epoch_current   (16'd0),
    .est_phase_d     (16'd0),
    .est_phase_o     (16'd0),
    .est_amp         (11'd0),
    .est_scale       (12'd0),
    .symbol_count    (32'd0),
    .mem_request     (mem_request),
    .mem_write       (mem_write),
    .mem_select      (mem_select),
    .mem_address     (mem_address),
    .mem_write_data  (mem_write_data),
    .mem_read_data   (mem_read_data)
  );

  // Fixed stimulus pattern, the same in every simulator
  function automatic logic [31:0] scramble(input int index);
    logic [31:0] value;
    value = 32'(index) * 32'h9E37_79B9 + 32'h7F4A_7C15;
    value = value ^ (value >> 16);
    value = value * 32'h85EB_CA6B;
    value = value ^ (value >> 13);
    value = value * 32'hC2B2_AE35;
    return value ^ (value >> 16);
  endfunction

  // SRAM stub behind the memory test window, with a reference copy that the
  // bench updates only for the word that a case names
  logic [63:0] memory [6][256];
  logic [63:0] reference [6][256];
  logic [63:0] stub_word = '0;

  initial begin
    for (int select = 0; select < 6; select++) begin
      for (int word = 0; word < 256; word++) begin
        memory[select][word] = {scramble(2 * (256 * select + word)), scramble(2 * (256 * select + word) + 1)};
        reference[select][word] = memory[select][word];
      end
    end
  end

  // Every window access is compared with the one that the case allows
  logic [75:0] window_allowed = '1;
  logic [75:0] window_stray;
  int window_accesses = 0;
  int window_strays = 0;

  always @(posedge clk_core) begin
    if (core_reset_n && mem_request) begin
      window_accesses++;
      if ({mem_write, mem_select, mem_address, mem_write_data} !== window_allowed) begin
        window_strays++;
        window_stray = {mem_write, mem_select, mem_address, mem_write_data};
      end
      if (mem_select <= 3'd5) begin
        if (mem_write) begin
          memory[mem_select][mem_address] <= mem_write_data;
        end
        stub_word <= memory[mem_select][mem_address];
      end
    end
  end

  assign mem_read_data = stub_word;

  // The crossing fields are qualified by xfer_request, so they must hold from
  // its rise until the core can no longer take it. Through its synchronizer
  // the core can still start an access a few clk_core edges after the request
  // falls, so the window closes only at the fifth edge.
  logic monitoring = 1'b0;
  realtime request_rise = 0.0;
  realtime request_fall = 0.0;
  logic [4:0] request_samples = '0;
  int crossing_changes = 0;
  realtime crossing_change_time = 0.0;

  always @(posedge xfer_request) begin
    request_rise = $realtime;
  end

  always @(negedge xfer_request) begin
    request_fall = $realtime;
  end

  always @(posedge clk_core) begin
    request_samples <= {request_samples[3:0], xfer_request};
  end

  // The check waits 1 ps, so that a fall of the request in the same time
  // step has been seen whatever order the simulator runs these blocks in.
  realtime field_change;
  logic [4:0] samples_at_change;

  always @(xfer_write or xfer_address or xfer_write_data) begin
    field_change = $realtime;
    samples_at_change = request_samples;
    #0.001;
    if (monitoring && request_rise < field_change
        && (xfer_request === 1'b1 || request_fall == field_change || samples_at_change != '0)) begin
      crossing_change_time = field_change;
      crossing_changes++;
    end
  end

  // Acknowledges without a request, and clk_core phase at each clk_cfg edge
  int stray_acks = 0;
  realtime last_core_edge = 0.0;

  always @(posedge cfg_ack) begin
    if (!cfg_req) begin
      stray_acks++;
    end
  end

  always @(posedge clk_core) begin
    last_core_edge = $realtime;
  end

  // Case bookkeeping
  int cases = 0;
  int failed_cases = 0;
  int value_faults = 0;
  int window_faults = 0;
  int crossing_faults = 0;
  int sweep_faults = 0;
  string problems;
  logic value_fault;
  logic window_fault;
  logic crossing_fault;

  task automatic note(input string message);
    if (problems.len() != 0) begin
      problems = {problems, "; "};
    end
    problems = {problems, message};
  endtask

  // Host accesses
  logic answered;
  logic [31:0] answer_data;
  logic answer_error;

  task automatic handshake(input logic write, input logic [11:0] address, input logic [31:0] data);
    int cycles;
    cfg_req = 1'b1;
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = data;
    answered = 1'b0;
    answer_error = 1'b0;
    answer_data = '0;
    cycles = 0;
    while (!cfg_ack && cycles < ACK_TIMEOUT) begin
      @(posedge clk_cfg);
      #1;
      cycles++;
    end
    if (cfg_ack) begin
      answered = 1'b1;
      answer_data = cfg_rdata;
      answer_error = cfg_err;
    end
    cfg_req = 1'b0;
    cycles = 0;
    while (cfg_ack && cycles < ACK_TIMEOUT) begin
      @(posedge clk_cfg);
      #1;
      cycles++;
    end
    if (cfg_ack) begin
      note("acknowledge stuck high");
    end
  endtask

  task automatic access(input logic write, input logic [11:0] address, input logic [31:0] data);
    string kind;
    kind = "read";
    if (write) begin
      kind = "write";
    end
    @(posedge clk_cfg);
    #1;
    handshake(write, address, data);
    if (!answered) begin
      note($sformatf("no acknowledge for a %s of %03h", kind, address));
    end else if (answer_error) begin
      note($sformatf("%s of %03h answered as cut", kind, address));
    end
  endtask

  // A cut answer carries no register value, so the host clears
  // PORT_STATUS.CUT and reads again. Such an answer is a fault of its own
  // here, since every request that these reads make is raised after the
  // port's first active edge.
  task automatic host_read(input logic [11:0] address, output logic [31:0] value, output logic valid);
    handshake(1'b0, address, 32'd0);
    if (answered && answer_error) begin
      note($sformatf("read of %03h after the reset answered as cut", address));
      access(1'b1, ADDRESS_PORT_STATUS, 32'd1);
      access(1'b0, address, 32'd0);
    end else if (!answered) begin
      note($sformatf("no acknowledge for a read of %03h", address));
    end
    valid = answered && !answer_error;
    value = answer_data;
  endtask

  task automatic check_port_status();
    access(1'b0, ADDRESS_PORT_STATUS, 32'd0);
    if (answered && answer_data !== 32'd0) begin
      note($sformatf("PORT_STATUS reads %08h", answer_data));
      access(1'b1, ADDRESS_PORT_STATUS, 32'd1);
    end
  endtask

  // Wait for a clk_cfg edge at which clk_core is in the given phase bin
  task automatic align_phase(input int bin);
    realtime phase;
    logic found;
    found = 1'b0;
    for (int edges = 0; edges < 100 && !found; edges++) begin
      @(posedge clk_cfg);
      phase = $realtime - last_core_edge;
      found = phase >= bin * CORE_PERIOD / PHASES && phase < (bin + 1) * CORE_PERIOD / PHASES;
    end
    if (!found) begin
      note($sformatf("clk_core phase bin %0d not found", bin));
    end
  endtask

  // The host is reset with the port. It drops the request as the reset falls
  // and may drive anything on the bus until the reset ends.
  int noise_index = 0;

  task automatic request_and_reset(input logic [11:0] address, input logic [31:0] data,
                                   input real reset_delay, input int bin, input int style,
                                   input logic [11:0] other_address, input logic [31:0] other_data,
                                   input int width, output realtime request_time,
                                   output realtime phase);
    logic [31:0] noise;
    align_phase(bin);
    #1;
    cfg_req = 1'b1;
    cfg_write = 1'b1;
    cfg_addr = address;
    cfg_wdata = data;
    request_time = $realtime;
    phase = $realtime - last_core_edge;
    #(reset_delay);
    rst_cfg_n = 1'b0;
    cfg_req = 1'b0;
    case (style)
      BUS_DATA_ZERO: begin
        cfg_wdata = '0;
      end
      BUS_ALL_ZERO: begin
        cfg_write = 1'b0;
        cfg_addr = '0;
        cfg_wdata = '0;
      end
      BUS_OTHER_DATA: begin
        cfg_wdata = other_data;
      end
      BUS_OTHER_ACCESS: begin
        cfg_addr = other_address;
        cfg_wdata = other_data;
      end
      default: begin
      end
    endcase
    if (style == BUS_NOISE) begin
      repeat (width) begin
        noise = scramble(noise_index);
        cfg_write = noise[31];
        cfg_addr = noise[11:0];
        cfg_wdata = scramble(noise_index + 1);
        noise_index += 2;
        #1;
      end
    end else begin
      #(width);
    end
    rst_cfg_n = 1'b1;

    // the port samples first at the third clk_cfg edge after the release
    repeat (3) @(posedge clk_cfg);
    #1;
  endtask

  task automatic start_case();
    problems = "";
    value_fault = 1'b0;
    window_fault = 1'b0;
    crossing_fault = 1'b0;
    window_allowed = '1;
  endtask

  task automatic check_case_common(input int crossings_before, input int strays_before,
                                   input int window_strays_before);
    if (crossing_changes != crossings_before) begin
      crossing_fault = 1'b1;
      note($sformatf("crossing fields changed while the core could take the request (%0d times, last at %.3f ns)",
                     crossing_changes - crossings_before, crossing_change_time));
    end
    if (stray_acks != strays_before) begin
      note("acknowledge without a request");
    end
    if (window_strays != window_strays_before) begin
      window_fault = 1'b1;
      if (window_stray[75]) begin
        note($sformatf("window write that no request named: memory %0d word %0d data %016h",
                       window_stray[74:72], window_stray[71:64], window_stray[63:0]));
      end else begin
        note($sformatf("window read that no request named: memory %0d word %0d", window_stray[74:72],
                       window_stray[71:64]));
      end
    end
  endtask

  task automatic end_case(input string label);
    cases++;
    if (problems.len() != 0) begin
      failed_cases++;
      if (value_fault) begin
        value_faults++;
      end
      if (window_fault) begin
        window_faults++;
      end
      if (crossing_fault) begin
        crossing_faults++;
      end
      $display("FAIL %s: %s", label, problems);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Register write under a register-port reset

  task automatic register_case(input string name, input logic [11:0] address, input logic [31:0] mask,
                               input logic [31:0] old_value, input logic [31:0] new_value,
                               input int style, input logic [11:0] other_address,
                               input logic [31:0] other_old, input logic [31:0] other_data,
                               input int width, input real reset_delay, input int bin,
                               inout int kept, inout int written);
    realtime request_time;
    realtime phase;
    logic [31:0] value;
    logic valid;
    int crossings_before;
    int strays_before;
    int window_strays_before;
    string label;
    start_case();

    // old value
    access(1'b1, address, old_value);
    if (style == BUS_OTHER_ACCESS) begin
      access(1'b1, other_address, other_old);
    end

    crossings_before = crossing_changes;
    strays_before = stray_acks;
    window_strays_before = window_strays;
    request_and_reset(address, new_value, reset_delay, bin, style, other_address, other_data, width,
                      request_time, phase);
    label = $sformatf("%s, cfg_req at %.3f ns (%.3f ns after a clk_core edge), reset %.0f ns later",
                      name, request_time, phase, reset_delay);

    // read back as the host would
    host_read(address, value, valid);
    if (valid) begin
      if (value === (old_value & mask)) begin
        kept++;
      end else if (value === (new_value & mask)) begin
        written++;
      end else begin
        value_fault = 1'b1;
        note($sformatf("%03h reads %08h, expected %08h (kept) or %08h (written)", address, value,
                       old_value & mask, new_value & mask));
      end
    end
    if (style == BUS_OTHER_ACCESS) begin
      @(posedge clk_cfg);
      #1;
      host_read(other_address, value, valid);
      if (valid && value !== other_old) begin
        value_fault = 1'b1;
        note($sformatf("%03h, which no request wrote, reads %08h, expected %08h", other_address, value,
                       other_old));
      end
    end
    check_port_status();
    check_case_common(crossings_before, strays_before, window_strays_before);
    end_case(label);
  endtask

  task automatic register_sweep(input string name, input logic [11:0] address, input logic [31:0] mask,
                                input logic [31:0] old_value, input logic [31:0] new_value,
                                input int style, input logic [11:0] other_address,
                                input logic [31:0] other_old, input logic [31:0] other_data,
                                input int width);
    int kept;
    int written;
    kept = 0;
    written = 0;
    for (int bin = 0; bin < PHASES; bin++) begin
      for (int step = 30; step <= 130; step++) begin
        register_case(name, address, mask, old_value, new_value, style, other_address, other_old,
                      other_data, width, real'(step), bin, kept, written);
      end
    end
    $display("%s: %0d kept, %0d written", name, kept, written);
    if (kept == 0 || written == 0) begin
      sweep_faults++;
      $display("FAIL %s: the sweep did not cross the write", name);
    end
  endtask

  // ---------------------------------------------------------------------------
  // MEM_CTRL write under a register-port reset

  int memory_case_index = 0;

  task automatic memory_case(input string name, input logic [2:0] select, input logic [7:0] word,
                             input int style, input logic [31:0] other_command, input int width,
                             input real reset_delay, input int bin, inout int kept, inout int written);
    realtime request_time;
    realtime phase;
    logic [63:0] pattern;
    logic [63:0] old_word;
    logic [31:0] value;
    logic valid;
    int crossings_before;
    int strays_before;
    int window_strays_before;
    int accesses_before;
    int mismatches;
    string label;
    start_case();

    // a fresh MEM_WDATA for every case
    pattern = {scramble(1000003 + 2 * memory_case_index), scramble(1000004 + 2 * memory_case_index)};
    memory_case_index++;
    if (pattern == reference[select][word]) begin
      pattern = ~pattern;
    end
    old_word = reference[select][word];
    access(1'b1, ADDRESS_MEM_WDATA_LO, pattern[31:0]);
    access(1'b1, ADDRESS_MEM_WDATA_HI, pattern[63:32]);

    crossings_before = crossing_changes;
    strays_before = stray_acks;
    window_strays_before = window_strays;
    accesses_before = window_accesses;
    window_allowed = {1'b1, select, word, pattern};
    request_and_reset(ADDRESS_MEM_CTRL, {15'd0, 1'b1, word, 5'd0, select}, reset_delay, bin, style,
                      ADDRESS_MEM_CTRL, other_command, width, request_time, phase);
    label = $sformatf("%s, cfg_req at %.3f ns (%.3f ns after a clk_core edge), reset %.0f ns later",
                      name, request_time, phase, reset_delay);

    // first access after the reset goes through the core
    host_read(ADDRESS_ID, value, valid);
    if (valid && value !== BLOCK_ID) begin
      note($sformatf("ID reads %08h", value));
    end
    window_allowed = '1;

    // named word
    if (memory[select][word] === pattern) begin
      written++;
    end else if (memory[select][word] === old_word) begin
      kept++;
    end else begin
      value_fault = 1'b1;
      note($sformatf("memory %0d word %0d holds %016h, expected %016h (kept) or %016h (written)",
                     select, word, memory[select][word], old_word, pattern));
    end
    reference[select][word] = memory[select][word];
    if (window_accesses - accesses_before > 1) begin
      window_fault = 1'b1;
      note($sformatf("%0d window accesses for one request", window_accesses - accesses_before));
    end

    // every other word
    mismatches = 0;
    for (int other_select = 0; other_select < 6; other_select++) begin
      for (int other_word = 0; other_word < 256; other_word++) begin
        if (memory[other_select][other_word] !== reference[other_select][other_word]) begin
          if (mismatches < 2) begin
            note($sformatf("memory %0d word %0d, which no request named, holds %016h, expected %016h",
                           other_select, other_word, memory[other_select][other_word],
                           reference[other_select][other_word]));
          end
          mismatches++;
          value_fault = 1'b1;
          reference[other_select][other_word] = memory[other_select][other_word];
        end
      end
    end
    check_port_status();
    check_case_common(crossings_before, strays_before, window_strays_before);
    end_case(label);
  endtask

  task automatic memory_sweep(input string name, input logic [2:0] select, input logic [7:0] word,
                              input int style, input logic [31:0] other_command, input int width);
    int kept;
    int written;
    kept = 0;
    written = 0;
    for (int bin = 0; bin < PHASES; bin++) begin
      for (int step = 50; step <= 110; step++) begin
        memory_case(name, select, word, style, other_command, width, real'(step), bin, kept, written);
      end
    end
    $display("%s: %0d kept, %0d written", name, kept, written);
    if (kept == 0 || written == 0) begin
      sweep_faults++;
      $display("FAIL %s: the sweep did not cross the write", name);
    end
  endtask

  // ---------------------------------------------------------------------------

  // The resets are first released and then asserted, so that every flop
  // behind a clock gate sees the edge of its asynchronous reset.
  initial begin
    #61.0;
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    #56.0;
    rst_core_n = 1'b1;
    #13.0;
    rst_cfg_n = 1'b1;
    repeat (4) @(posedge clk_cfg);
    #1;
    monitoring = 1'b1;

    // register writes, CTRL.RUN = 0 throughout
    register_sweep("INIT_PHASE write, data zero in reset", ADDRESS_INIT_PHASE, 32'hFFFF_FFFF,
                   32'hC6B3_0947, 32'h91A6_7EB6, BUS_DATA_ZERO, 12'h000, 32'd0, 32'd0, 20);
    register_sweep("INIT_PHASE write, bus noise in reset", ADDRESS_INIT_PHASE, 32'hFFFF_FFFF,
                   32'hC6B3_0947, 32'h91A6_7EB6, BUS_NOISE, 12'h000, 32'd0, 32'd0, 20);
    register_sweep("INIT_PHASE write, INIT_GAIN on the bus in reset", ADDRESS_INIT_PHASE, 32'hFFFF_FFFF,
                   32'h0000_0000, 32'hFFFF_FFFF, BUS_OTHER_ACCESS, ADDRESS_INIT_GAIN, 32'h0200_0200,
                   32'h0A5A_05A5, 20);
    register_sweep("STEP write, bus zero in reset", ADDRESS_STEP, 32'hFFFF_FFFF,
                   32'h1010_1010, 32'hEF5A_3C81, BUS_ALL_ZERO, 12'h000, 32'd0, 32'd0, 7);
    register_sweep("INIT_GAIN write, INIT_PHASE on the bus in reset", ADDRESS_INIT_GAIN, 32'h0FFF_07FF,
                   32'h0200_0200, 32'h0DB5_04CA, BUS_OTHER_ACCESS, ADDRESS_INIT_PHASE, 32'h5A5A_A5A5,
                   32'h1234_5678, 33);
    register_sweep("OFFSET write, bus noise in reset", ADDRESS_OFFSET, 32'h0000_0FFF,
                   32'h0000_00FF, 32'h0000_0100, BUS_NOISE, 12'h000, 32'd0, 32'd0, 12);
    register_sweep("MEM_WDATA_HI write, data ones in reset", ADDRESS_MEM_WDATA_HI, 32'hFFFF_FFFF,
                   32'h3CA5_96E1, 32'hC35A_691E, BUS_OTHER_DATA, 12'h000, 32'd0,
                   32'hFFFF_FFFF, 20);

    // MEM_CTRL writes: bit 16 write, bits 15:8 word, bits 2:0 memory
    memory_sweep("history word 89 write, word 235 on the bus in reset", 3'd3, 8'd89, BUS_OTHER_DATA,
                 32'h0001_EB03, 20);
    memory_sweep("history word 89 write, bus zero in reset", 3'd3, 8'd89, BUS_ALL_ZERO, 32'd0, 20);
    memory_sweep("LLR buffer 0 word 17 write, LLR buffer 1 on the bus in reset", 3'd4, 8'd17, BUS_OTHER_DATA,
                 32'h0001_1105, 11);
    memory_sweep("own window 0 word 200 write, bus noise in reset", 3'd1, 8'd200, BUS_NOISE, 32'd0, 20);

    if (failed_cases == 0 && sweep_faults == 0) begin
      $display("PASS cfg_reset_tb, %0d cases", cases);
      $finish;
    end else begin
      $fatal(1, "FAIL cfg_reset_tb, %0d of %0d cases failed (%0d torn or misdirected writes, %0d stray window accesses, %0d crossing changes), %0d sweeps incomplete",
             failed_cases, cases, value_faults, window_faults, crossing_faults, sweep_faults);
    end
  end

  initial begin
    #20ms;
    $fatal(1, "FAIL cfg_reset_tb, time-out");
  end

endmodule
