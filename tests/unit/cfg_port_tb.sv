// Unit bench of cfg_port and cfg_regs across the two clocks
`timescale 1ns / 1ps

module cfg_port_tb;

  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_CTRL = 12'h001;
  localparam logic [11:0] ADDRESS_MODE = 12'h002;
  localparam logic [11:0] ADDRESS_OFFSET = 12'h003;
  localparam logic [11:0] ADDRESS_STEP = 12'h004;
  localparam logic [11:0] ADDRESS_SPACING = 12'h005;
  localparam logic [11:0] ADDRESS_DES_AMP = 12'h006;
  localparam logic [11:0] ADDRESS_NOISE_TARGET = 12'h007;
  localparam logic [11:0] ADDRESS_INIT_PHASE = 12'h008;
  localparam logic [11:0] ADDRESS_INIT_GAIN = 12'h009;
  localparam logic [11:0] ADDRESS_STATUS = 12'h010;
  localparam logic [11:0] ADDRESS_EPOCH = 12'h011;
  localparam logic [11:0] ADDRESS_SYMBOLS = 12'h012;
  localparam logic [11:0] ADDRESS_EST_PHASE = 12'h013;
  localparam logic [11:0] ADDRESS_EST_GAIN = 12'h014;
  localparam logic [11:0] ADDRESS_MEM_CTRL = 12'h020;
  localparam logic [11:0] ADDRESS_MEM_WDATA_LO = 12'h021;
  localparam logic [11:0] ADDRESS_MEM_WDATA_HI = 12'h022;
  localparam logic [11:0] ADDRESS_MEM_RDATA_LO = 12'h023;
  localparam logic [11:0] ADDRESS_MEM_RDATA_HI = 12'h024;
  localparam logic [11:0] ADDRESS_PORT_STATUS = 12'hFFF;

  localparam int ACK_TIMEOUT = 200;
  localparam real CORE_RESET_WIDTH = 40.0;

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
  logic capture = 1'b0;
  logic [15:0] capture_epoch = '0;
  logic mismatch_event = 1'b0;
  logic [15:0] epoch_current = 16'h1234;
  logic [15:0] est_phase_d = 16'hA5A5;
  logic [15:0] est_phase_o = 16'h5A5A;
  logic [10:0] est_amp = 11'h3C3;
  logic [11:0] est_scale = 12'h9E7;
  logic [31:0] symbol_count = 32'hCAFE_F00D;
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
    .capture         (capture),
    .capture_epoch   (capture_epoch),
    .mismatch_event  (mismatch_event),
    .epoch_current   (epoch_current),
    .est_phase_d     (est_phase_d),
    .est_phase_o     (est_phase_o),
    .est_amp         (est_amp),
    .est_scale       (est_scale),
    .symbol_count    (symbol_count),
    .mem_request     (mem_request),
    .mem_write       (mem_write),
    .mem_select      (mem_select),
    .mem_address     (mem_address),
    .mem_write_data  (mem_write_data),
    .mem_read_data   (mem_read_data)
  );

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("FAIL %0t: %s", $time, message);
  endtask

  // Memory window stub. Read data is valid from the fourth cycle after the
  // request and deliberately wrong before, so that an early capture fails.
  logic [63:0] memory [6][256];
  logic [2:0] stub_cycle = 3'd7;
  logic [63:0] stub_word = '0;
  int memory_pulses = 0;

  always @(posedge clk_core) begin
    if (!core_reset_n) begin
      stub_cycle <= 3'd7;
    end else if (mem_request) begin
      memory_pulses <= memory_pulses + 1;
      stub_cycle <= 3'd1;
      if (mem_select <= 3'd5) begin
        if (mem_write) begin
          memory[mem_select][mem_address] <= mem_write_data;
        end
        stub_word <= mem_write ? 64'd0 : memory[mem_select][mem_address];
      end else begin
        fail("memory request with select 6 or 7");
      end
    end else if (stub_cycle != 3'd7) begin
      stub_cycle <= stub_cycle + 3'd1;
    end
  end

  assign mem_read_data = (stub_cycle >= 3'd4) ? stub_word : ~stub_word;

  // The request is a single-cycle pulse and the rest is held for the window.
  logic [12:0] held_fields;

  always @(posedge clk_core) begin
    if (mem_request) begin
      held_fields <= {mem_write, mem_select, mem_address, 1'b1};
    end
    if (stub_cycle >= 3'd1 && stub_cycle <= 3'd4 && core_reset_n) begin
      if (mem_request) begin
        fail("memory request longer than one cycle");
      end
      if ({mem_write, mem_select, mem_address, 1'b1} != held_fields) begin
        fail("memory window fields not held");
      end
    end
  end

  // Handshake monitor: an acknowledge only answers a raised request, and a
  // request sees at most one acknowledge unless a register-port reset cuts it.
  int acks = 0;
  int acks_this_request = 0;
  logic request_previous = 1'b0;
  logic cfg_reset_during_request = 1'b0;

  always @(negedge rst_cfg_n) begin
    if (cfg_req) begin
      cfg_reset_during_request = 1'b1;
    end
  end

  always @(posedge clk_cfg) begin
    if (cfg_req && !request_previous) begin
      acks_this_request = 0;
      cfg_reset_during_request = !rst_cfg_n;
    end
    if (!rst_cfg_n && cfg_ack) begin
      fail("acknowledge high during a register-port reset");
    end
    request_previous = cfg_req;
  end

  // cfg_err changes only with cfg_ack, so it is sampled between the edges
  logic powered = 1'b0;
  logic ack_previous = 1'b0;
  logic err_previous = 1'b0;

  always @(negedge clk_cfg) begin
    if (cfg_err && !cfg_ack) begin
      fail("cfg_err high while the acknowledge is low");
    end
    if (cfg_err && cfg_rdata !== 32'd0) begin
      fail($sformatf("cfg_err with read data %08h", cfg_rdata));
    end
    if (cfg_ack && ack_previous && cfg_err !== err_previous) begin
      fail("cfg_err changed while the acknowledge is high");
    end
    if (powered && $isunknown(cfg_err)) begin
      fail("cfg_err unknown");
    end
    ack_previous = cfg_ack;
    err_previous = cfg_err;
  end

  always @(negedge rst_cfg_n) begin
    #0.5;
    if (cfg_ack !== 1'b0 || cfg_err !== 1'b0) begin
      fail("acknowledge or cfg_err not low 0.5 ns into a register-port reset");
    end
  end

  // An acknowledge that had left the core before a core reset may still
  // reach the host up to the second clk_cfg edge into that reset.
  logic ack_left_core = 1'b0;
  logic ack_before_reset = 1'b0;
  int core_reset_edges = 0;
  int late_acks = 0;

  always @(xfer_ack) begin
    if (rst_core_n) begin
      ack_before_reset = xfer_ack;
    end
  end

  always @(negedge rst_core_n) begin
    ack_left_core = ack_before_reset;
    core_reset_edges = 0;
  end

  always @(posedge clk_cfg) begin
    core_reset_edges++;
  end

  always @(posedge cfg_ack) begin
    acks++;
    acks_this_request++;
    if (!cfg_req) begin
      fail("acknowledge without a request");
    end
    if (!rst_core_n && cfg_addr != ADDRESS_PORT_STATUS) begin
      if (ack_left_core && core_reset_edges <= 2) begin
        late_acks++;
      end else begin
        fail("acknowledge while the core is in reset");
      end
    end
    if (acks_this_request > 1 && !cfg_reset_during_request) begin
      fail("second acknowledge for one request");
    end
  end

  always @(negedge cfg_ack) begin
    if (cfg_req && rst_cfg_n) begin
      fail("acknowledge fell while the request is high");
    end
  end

  // Phase of the access at a reset: 0 not raised, 1 waiting for the
  // acknowledge, 2 acknowledged, 3 finished
  int access_phase = 3;

  always @(posedge cfg_req) begin
    access_phase = 1;
  end

  always @(posedge cfg_ack) begin
    access_phase = 2;
  end

  always @(negedge cfg_req) begin
    if (access_phase == 2) begin
      access_phase = 3;
    end
  end

  // Host accesses
  logic [31:0] last_rdata;
  logic last_err;
  logic last_answered;

  task automatic raise(input logic write, input logic [11:0] address, input logic [31:0] data);
    cfg_req = 1'b1;
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = data;
  endtask

  // Wait for the acknowledge, keep the request for host_hold cycles, lower it
  // and wait for the end.
  int host_hold = 0;

  task automatic finish_access();
    int cycles;
    cycles = 0;
    last_answered = 1'b0;
    last_err = 1'b0;
    while (!cfg_ack && cycles < ACK_TIMEOUT) begin
      @(posedge clk_cfg);
      #1;
      cycles++;
    end
    if (cfg_ack) begin
      last_answered = 1'b1;
      last_rdata = cfg_rdata;
      last_err = cfg_err;
    end
    repeat (host_hold) begin
      @(posedge clk_cfg);
      #1;
      if (last_answered && cfg_rdata !== last_rdata && cfg_ack) begin
        fail("read data changed while the acknowledge is high");
      end
    end
    cfg_req = 1'b0;
    cycles = 0;
    while (cfg_ack && cycles < ACK_TIMEOUT) begin
      @(posedge clk_cfg);
      #1;
      cycles++;
    end
    if (cfg_ack) begin
      fail("acknowledge stuck high");
    end
  endtask

  task automatic access(input logic write, input logic [11:0] address, input logic [31:0] data);
    @(posedge clk_cfg);
    #1;
    raise(write, address, data);
    finish_access();
    if (!last_answered) begin
      fail($sformatf("no acknowledge for address %03h", address));
    end else if (last_err) begin
      fail($sformatf("access to %03h answered with cfg_err", address));
    end
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected);
    access(1'b0, address, 32'd0);
    if (last_rdata !== expected) begin
      fail($sformatf("read %03h gave %08h, expected %08h", address, last_rdata, expected));
    end
  endtask

  task automatic expect_write(input logic [11:0] address, input logic [31:0] data);
    access(1'b1, address, data);
    if (last_rdata !== 32'd0) begin
      fail($sformatf("write %03h returned %08h", address, last_rdata));
    end
  endtask

  task automatic clear_cut();
    access(1'b1, ADDRESS_PORT_STATUS, 32'd1);
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge clk_core);
    #1;
  endtask

  task automatic wait_cfg(input int cycles);
    repeat (cycles) @(posedge clk_cfg);
    #1;
  endtask

  // ---------------------------------------------------------------------------
  // Reset values, read and write

  task automatic test_registers();
    $display("registers");
    expect_read(ADDRESS_ID, 32'h444D_0100);
    expect_read(ADDRESS_CTRL, 32'd0);
    expect_read(ADDRESS_MODE, 32'h22);
    expect_read(ADDRESS_OFFSET, 32'd0);
    expect_read(ADDRESS_STEP, 32'h1010_1010);
    expect_read(ADDRESS_SPACING, 32'h100);
    expect_read(ADDRESS_DES_AMP, 32'h400);
    expect_read(ADDRESS_NOISE_TARGET, 32'h800);
    expect_read(ADDRESS_INIT_PHASE, 32'd0);
    expect_read(ADDRESS_INIT_GAIN, 32'h0200_0200);
    expect_read(ADDRESS_STATUS, 32'd0);
    expect_read(ADDRESS_EPOCH, 32'h1234_0000);
    expect_read(ADDRESS_SYMBOLS, 32'hCAFE_F00D);
    expect_read(ADDRESS_EST_PHASE, 32'h5A5A_A5A5);
    expect_read(ADDRESS_EST_GAIN, 32'h09E7_03C3);
    expect_read(ADDRESS_MEM_CTRL, 32'd0);
    expect_read(ADDRESS_MEM_WDATA_LO, 32'd0);
    expect_read(ADDRESS_MEM_WDATA_HI, 32'd0);
    expect_read(ADDRESS_MEM_RDATA_LO, 32'd0);
    expect_read(ADDRESS_MEM_RDATA_HI, 32'd0);
    expect_read(ADDRESS_PORT_STATUS, 32'd0);
    expect_read(12'h00A, 32'd0);
    expect_read(12'h7FF, 32'd0);

    if (modcod !== 2'd2 || own_mod !== 2'd2 || offset !== 12'd0 || mu_d !== 8'h10 || mu_o !== 8'h10 || mu_a !== 8'h10 || mu_n !== 8'h10 || spacing !== 12'h100 || des_amp !== 11'h400 || noise_target !== 16'h800) begin
      fail("captured set not at reset values");
    end
    if (init_phase_d !== 16'd0 || init_phase_o !== 16'd0 || init_amp !== 11'h200 || init_scale !== 12'h200 || run !== 1'b0) begin
      fail("start values not at reset values");
    end

    expect_write(ADDRESS_MODE, 32'hFFFF_FF31);
    expect_read(ADDRESS_MODE, 32'h31);
    expect_write(ADDRESS_STEP, 32'h0403_0201);
    expect_read(ADDRESS_STEP, 32'h0403_0201);
    expect_write(ADDRESS_SPACING, 32'hFFFF_F123);
    expect_read(ADDRESS_SPACING, 32'h123);
    expect_write(ADDRESS_DES_AMP, 32'hFFFF_F7FF);
    expect_read(ADDRESS_DES_AMP, 32'h7FF);
    expect_write(ADDRESS_NOISE_TARGET, 32'h1234_5678);
    expect_read(ADDRESS_NOISE_TARGET, 32'h5678);
    expect_write(ADDRESS_INIT_PHASE, 32'h8765_4321);
    expect_read(ADDRESS_INIT_PHASE, 32'h8765_4321);
    expect_write(ADDRESS_INIT_GAIN, 32'hFFFF_FFFF);
    expect_read(ADDRESS_INIT_GAIN, 32'h0FFF_07FF);
    if (init_phase_d !== 16'h4321 || init_phase_o !== 16'h8765 || init_amp !== 11'h7FF || init_scale !== 12'hFFF) begin
      fail("start values not taken at once");
    end

    // OFFSET is clamped at 3840
    expect_write(ADDRESS_OFFSET, 32'd3840);
    expect_read(ADDRESS_OFFSET, 32'd3840);
    expect_write(ADDRESS_OFFSET, 32'd3841);
    expect_read(ADDRESS_OFFSET, 32'd3840);
    expect_write(ADDRESS_OFFSET, 32'hFFFF_F005);
    expect_read(ADDRESS_OFFSET, 32'd5);
    expect_write(ADDRESS_OFFSET, 32'h0000_0FFF);
    expect_read(ADDRESS_OFFSET, 32'd3840);

    // read-only and unlisted addresses ignore writes
    expect_write(ADDRESS_ID, 32'd0);
    expect_read(ADDRESS_ID, 32'h444D_0100);
    expect_write(ADDRESS_EPOCH, 32'hFFFF_FFFF);
    expect_read(ADDRESS_EPOCH, 32'h1234_0000);
    expect_write(12'h00A, 32'hFFFF_FFFF);
    expect_read(12'h00A, 32'd0);

    if (modcod !== 2'd2 || offset !== 12'd0 || mu_d !== 8'h10 || spacing !== 12'h100) begin
      fail("shadow write reached the captured set before a capture");
    end

    expect_write(ADDRESS_CTRL, 32'hFFFF_FFFF);
    expect_read(ADDRESS_CTRL, 32'd1);
    if (run !== 1'b1) begin
      fail("RUN not set");
    end
    expect_write(ADDRESS_CTRL, 32'd1);
    expect_read(ADDRESS_CTRL, 32'd1);
    expect_write(ADDRESS_CTRL, 32'd0);
    if (run !== 1'b0) begin
      fail("RUN not cleared");
    end
  endtask

  // ---------------------------------------------------------------------------
  // Shadow capture

  task automatic pulse_capture(input logic [15:0] epoch);
    @(posedge clk_core);
    #1;
    capture = 1'b1;
    capture_epoch = epoch;
    @(posedge clk_core);
    #1;
    capture = 1'b0;
  endtask

  task automatic test_capture();
    $display("capture");
    pulse_capture(16'd7);
    if (modcod !== 2'd1 || own_mod !== 2'd3 || offset !== 12'd3840 || mu_d !== 8'h01 || mu_o !== 8'h02 || mu_a !== 8'h03 || mu_n !== 8'h04 || spacing !== 12'h123 || des_amp !== 11'h7FF || noise_target !== 16'h5678) begin
      fail("capture did not take the shadow registers");
    end
    expect_read(ADDRESS_EPOCH, 32'h1234_0007);

    // no shadow write since the last capture: EPOCH keeps its value
    pulse_capture(16'd8);
    expect_read(ADDRESS_EPOCH, 32'h1234_0007);

    // the later of two writes is taken
    expect_write(ADDRESS_SPACING, 32'h222);
    expect_write(ADDRESS_SPACING, 32'h333);
    pulse_capture(16'd9);
    if (spacing !== 12'h333) begin
      fail("capture did not take the later write");
    end
    expect_read(ADDRESS_EPOCH, 32'h1234_0009);

    // a write in the capture cycle is taken at the next capture
    fork
      access(1'b1, ADDRESS_SPACING, 32'h444);
      begin
        do begin
          @(posedge clk_core);
          #1;
        end while (u_cfg_regs.state != u_cfg_regs.DECODE);
        capture = 1'b1;
        capture_epoch = 16'd10;
        @(posedge clk_core);
        #1;
        capture = 1'b0;
      end
    join
    if (spacing !== 12'h333) begin
      fail("capture took a write of the same cycle");
    end
    expect_read(ADDRESS_EPOCH, 32'h1234_0009);
    pulse_capture(16'd11);
    if (spacing !== 12'h444) begin
      fail("write of the capture cycle lost");
    end
    expect_read(ADDRESS_EPOCH, 32'h1234_000B);
  endtask

  // ---------------------------------------------------------------------------
  // STATUS

  task automatic test_status();
    $display("status");
    @(posedge clk_core);
    #1;
    mismatch_event = 1'b1;
    @(posedge clk_core);
    #1;
    mismatch_event = 1'b0;
    expect_read(ADDRESS_STATUS, 32'd1);
    expect_write(ADDRESS_STATUS, 32'd2);
    expect_read(ADDRESS_STATUS, 32'd1);
    expect_write(ADDRESS_STATUS, 32'd1);
    expect_read(ADDRESS_STATUS, 32'd0);

    // set wins over a clearing write in the same cycle
    mismatch_event = 1'b1;
    expect_write(ADDRESS_STATUS, 32'd1);
    @(posedge clk_core);
    #1;
    mismatch_event = 1'b0;
    expect_read(ADDRESS_STATUS, 32'd1);
    fork
      access(1'b1, ADDRESS_STATUS, 32'd1);
      begin
        do begin
          @(posedge clk_core);
          #1;
        end while (u_cfg_regs.state != u_cfg_regs.DECODE);
        mismatch_event = 1'b1;
        @(posedge clk_core);
        #1;
        mismatch_event = 1'b0;
      end
    join
    expect_read(ADDRESS_STATUS, 32'd1);
    expect_write(ADDRESS_STATUS, 32'd3);
    expect_read(ADDRESS_STATUS, 32'd0);
  endtask

  // ---------------------------------------------------------------------------
  // Memory test window

  task automatic memory_access(input logic write, input logic [2:0] select, input logic [7:0] address);
    expect_write(ADDRESS_MEM_CTRL, {15'd0, write, address, 5'd0, select});
  endtask

  task automatic test_memory();
    int pulses;
    $display("memory window");
    for (int select = 0; select < 6; select++) begin
      expect_write(ADDRESS_MEM_WDATA_LO, 32'h1000_0000 + select);
      expect_write(ADDRESS_MEM_WDATA_HI, 32'h2000_0000 + select);
      memory_access(1'b1, select[2:0], 8'(select * 17));
      if (memory[select][select * 17] !== {32'h2000_0000 + select, 32'h1000_0000 + select}) begin
        fail($sformatf("window write to memory %0d", select));
      end
    end
    expect_read(ADDRESS_MEM_WDATA_LO, 32'h1000_0005);
    expect_read(ADDRESS_MEM_WDATA_HI, 32'h2000_0005);
    for (int select = 0; select < 6; select++) begin
      memory_access(1'b0, select[2:0], 8'(select * 17));
      expect_read(ADDRESS_MEM_RDATA_LO, 32'h1000_0000 + select);
      expect_read(ADDRESS_MEM_RDATA_HI, 32'h2000_0000 + select);
    end

    // codes 6 and 7 do nothing
    pulses = memory_pulses;
    memory_access(1'b0, 3'd6, 8'd1);
    memory_access(1'b1, 3'd7, 8'd1);
    if (memory_pulses != pulses) begin
      fail("codes 6 and 7 made an access");
    end
    expect_read(ADDRESS_STATUS, 32'd0);
    expect_read(ADDRESS_MEM_RDATA_LO, 32'h1000_0005);

    // while RUN is 1 the window does nothing and sets MEM_ERR
    expect_write(ADDRESS_CTRL, 32'd1);
    memory_access(1'b0, 3'd2, 8'd34);
    memory_access(1'b1, 3'd2, 8'd0);
    if (memory_pulses != pulses) begin
      fail("window access while RUN is 1");
    end
    expect_read(ADDRESS_STATUS, 32'd2);
    expect_write(ADDRESS_CTRL, 32'd0);
    expect_write(ADDRESS_STATUS, 32'd2);
    expect_read(ADDRESS_STATUS, 32'd0);
  endtask

  // ---------------------------------------------------------------------------
  // PORT_STATUS

  task automatic test_port_status();
    $display("port status");
    expect_read(ADDRESS_PORT_STATUS, 32'd0);
    expect_write(ADDRESS_PORT_STATUS, 32'd1);
    expect_read(ADDRESS_PORT_STATUS, 32'd0);
  endtask

  // ---------------------------------------------------------------------------
  // Core reset at every phase of an access. The reset starts at a sweep of
  // points from before the request to after the acknowledge falls.

  task automatic core_reset_sweep(input logic [11:0] address, input logic write, input logic [31:0] data, input logic [31:0] expected);
    int pulses_at_release;
    int pulses_before;
    logic [31:0] answer_data;
    logic answer_err;
    logic cut_flag;
    int cut_answers;
    int phase_at_reset;
    int phases [4];
    cut_answers = 0;
    phases = '{0, 0, 0, 0};
    for (int step = -12; step < 150; step++) begin
      clear_cut();
      if (write && address == ADDRESS_INIT_PHASE) begin
        expect_write(ADDRESS_INIT_PHASE, 32'd0);
      end
      wait_cfg(2);
      pulses_before = memory_pulses;
      pulses_at_release = -1;
      access_phase = 0;
      fork
        begin
          @(posedge clk_cfg);
          #1;
          if (step < 0) begin
            #(-step * 1.7);
          end
          raise(write, address, data);
          finish_access();
        end
        begin
          @(posedge clk_cfg);
          #1;
          if (step > 0) begin
            #(step * 1.7);
          end
          phase_at_reset = access_phase;
          rst_core_n = 1'b0;
          #(CORE_RESET_WIDTH + ((step + 70) % 7) * 5.3);
          rst_core_n = 1'b1;
          wait_core(3);
          pulses_at_release = memory_pulses;
        end
      join
      wait_cfg(8);
      if (!last_answered) begin
        fail($sformatf("step %0d: request not answered", step));
      end
      answer_data = last_rdata;
      answer_err = last_err;
      access(1'b0, ADDRESS_PORT_STATUS, 32'd0);
      cut_flag = last_rdata[0];
      if (answer_err !== cut_flag) begin
        fail($sformatf("step %0d: cfg_err %b but PORT_STATUS.CUT %b", step, answer_err, cut_flag));
      end
      cut_answers += int'(cut_flag);
      phases[phase_at_reset]++;
      if (cut_flag) begin
        if (phase_at_reset != 1) begin
          fail($sformatf("step %0d: cut in phase %0d", step, phase_at_reset));
        end
        if (answer_data !== 32'd0) begin
          fail($sformatf("step %0d: cut answer with data %08h", step, answer_data));
        end
        if (memory_pulses != pulses_at_release) begin
          fail($sformatf("step %0d: cut access performed after the reset", step));
        end
        if (write && address == ADDRESS_INIT_PHASE && init_phase_d !== 16'd0) begin
          fail($sformatf("step %0d: cut write replayed", step));
        end
      end else begin
        if (answer_data !== expected) begin
          fail($sformatf("step %0d: data %08h, expected %08h", step, answer_data, expected));
        end
        if (address == ADDRESS_MEM_CTRL && memory_pulses - pulses_before != 1) begin
          fail($sformatf("step %0d: %0d accesses for one request", step, memory_pulses - pulses_before));
        end
      end
      if (memory_pulses - pulses_before > 1) begin
        fail($sformatf("step %0d: access performed twice", step));
      end
      expect_read(ADDRESS_ID, 32'h444D_0100);
    end
    $display("core reset sweep, address %03h: resets in phases %0d %0d %0d %0d, %0d cut", address, phases[0], phases[1], phases[2], phases[3], cut_answers);
    if (phases[0] == 0 || phases[1] == 0 || phases[2] == 0 || phases[3] == 0 || cut_answers == 0) begin
      fail("core reset sweep missed a phase");
    end
  endtask

  // ---------------------------------------------------------------------------
  // Register-port reset at every phase of an access, with the host either
  // holding its request through the reset or dropping it.

  task automatic cfg_reset_sweep(input logic hold_request);
    int pulses_at_release;
    int pulses_before;
    int acks_at_release;
    int answers;
    logic request_at_release;
    logic [31:0] answer_data;
    logic answer_err;
    int cut_answers;
    int phase_at_reset;
    int phases [4];
    cut_answers = 0;
    phases = '{0, 0, 0, 0};
    for (int step = 0; step < 200; step++) begin
      wait_cfg(2);
      pulses_before = memory_pulses;
      access_phase = 0;
      fork
        begin
          @(posedge clk_cfg);
          #1;
          raise(1'b1, ADDRESS_MEM_CTRL, {15'd0, 1'b1, 8'(step), 5'd0, 3'd1});
          finish_access();
        end
        begin
          @(posedge clk_cfg);
          #1;
          #(step * 1.3);
          phase_at_reset = access_phase;
          rst_cfg_n = 1'b0;
          if (!hold_request) begin
            cfg_req = 1'b0;
          end
          #(31.0 + (step % 5) * 7.1);
          rst_cfg_n = 1'b1;
          @(posedge cfg_reset_n);
          @(posedge clk_cfg);
          #0.5;
          request_at_release = cfg_req;
          acks_at_release = acks;
          pulses_at_release = memory_pulses;
        end
      join
      wait_cfg(8);
      if (memory_pulses != pulses_at_release) begin
        fail($sformatf("step %0d: access performed after the register-port reset", step));
      end
      if (memory_pulses - pulses_before > 1) begin
        fail($sformatf("step %0d: access performed twice", step));
      end
      answer_data = last_rdata;
      answer_err = last_err;
      answers = acks - acks_at_release;
      access(1'b0, ADDRESS_PORT_STATUS, 32'd0);
      phases[phase_at_reset]++;
      if (request_at_release) begin
        cut_answers++;
        if (answers != 1 || answer_data !== 32'd0 || answer_err !== 1'b1 || last_rdata !== 32'd1) begin
          fail($sformatf("step %0d: request held through the reset not answered once as cut", step));
        end
      end else if (answers != 0) begin
        fail($sformatf("step %0d: acknowledge after the reset without a request", step));
      end
      clear_cut();
      expect_read(ADDRESS_ID, 32'h444D_0100);
    end
    $display("register-port reset sweep, host %s its request: resets in phases %0d %0d %0d %0d, %0d cut", hold_request ? "holds" : "drops", phases[0], phases[1], phases[2], phases[3], cut_answers);
    if (phases[1] == 0 || phases[2] == 0 || phases[3] == 0 || (hold_request && cut_answers == 0)) begin
      fail("register-port reset sweep missed a phase");
    end
  endtask

  // ---------------------------------------------------------------------------
  // First access after each reset

  task automatic test_first_access();
    $display("first access after each reset");

    // core reset: a request in the first cycle after it is performed
    for (int step = 0; step < 12; step++) begin
      expect_write(ADDRESS_INIT_PHASE, 32'd0);
      @(posedge clk_cfg);
      #1;
      rst_core_n = 1'b0;
      #(40.0 + step * 2.9);
      rst_core_n = 1'b1;
      #0.1;
      raise(1'b1, ADDRESS_INIT_PHASE, 32'h1111 * (step + 1));
      finish_access();
      if (!last_answered || last_err || init_phase_d !== 16'(32'h1111 * (step + 1))) begin
        fail($sformatf("step %0d: access right after a core reset not performed", step));
      end
      expect_read(ADDRESS_PORT_STATUS, 32'd0);
    end

    // register-port reset: raised before the port leaves reset means cut
    for (int step = 0; step < 6; step++) begin
      int pulses;
      pulses = memory_pulses;
      @(posedge clk_cfg);
      #1;
      rst_cfg_n = 1'b0;
      #(40.0 + step * 3.3);
      rst_cfg_n = 1'b1;
      #(0.1 + step * 2.5);
      raise(1'b1, ADDRESS_MEM_CTRL, {15'd0, 1'b0, 8'd3, 5'd0, 3'd4});
      finish_access();
      if (!last_answered || last_rdata !== 32'd0 || !last_err) begin
        fail($sformatf("step %0d: request raised before the port left reset not answered as cut", step));
      end
      expect_read(ADDRESS_PORT_STATUS, 32'd1);
      if (memory_pulses != pulses) begin
        fail($sformatf("step %0d: cut request performed", step));
      end
      clear_cut();
    end

    // raised after the port's first edge out of reset means performed
    for (int step = 0; step < 6; step++) begin
      @(posedge clk_cfg);
      #1;
      rst_cfg_n = 1'b0;
      #(40.0 + step * 3.3);
      rst_cfg_n = 1'b1;
      @(posedge cfg_reset_n);
      @(posedge clk_cfg);
      #(0.1 + step * 3.1);
      raise(1'b0, ADDRESS_ID, 32'd0);
      finish_access();
      if (!last_answered || last_rdata !== 32'h444D_0100 || last_err) begin
        fail($sformatf("step %0d: request after the port left reset not performed", step));
      end
      expect_read(ADDRESS_PORT_STATUS, 32'd0);
    end
  endtask

  // PORT_STATUS survives a core reset and is served while the core is in reset
  task automatic test_port_status_reset();
    $display("port status across a core reset");
    @(posedge clk_cfg);
    #1;
    rst_cfg_n = 1'b0;
    #45.0;
    rst_cfg_n = 1'b1;
    #0.1;
    raise(1'b0, ADDRESS_ID, 32'd0);
    finish_access();
    if (!last_err) begin
      fail("request held through a register-port reset answered without cfg_err");
    end
    rst_core_n = 1'b0;
    expect_read(ADDRESS_PORT_STATUS, 32'd1);
    rst_core_n = 1'b1;
    wait_cfg(4);
    expect_read(ADDRESS_PORT_STATUS, 32'd1);
    clear_cut();
    expect_read(ADDRESS_PORT_STATUS, 32'd0);
  endtask

  // A request raised while the core is in reset waits and is performed after it
  task automatic test_request_during_core_reset();
    int edges;
    $display("request during a core reset");
    expect_write(ADDRESS_INIT_PHASE, 32'd0);
    rst_core_n = 1'b0;
    wait_cfg(3);
    raise(1'b1, ADDRESS_INIT_PHASE, 32'h0000_ABCD);
    wait_cfg(30);
    if (cfg_ack || xfer_request) begin
      fail("request passed on or acknowledged while the core is in reset");
    end
    rst_core_n = 1'b1;
    edges = 0;
    while (!xfer_request) begin
      @(posedge clk_cfg);
      #0.1;
      edges++;
    end
    if (edges != 5) begin
      fail($sformatf("waiting request passed on at clk_cfg edge %0d after the core reset, expected 5", edges));
    end
    finish_access();
    if (!last_answered || last_err || init_phase_d !== 16'hABCD) begin
      fail("request raised during a core reset not performed after it");
    end
    expect_read(ADDRESS_PORT_STATUS, 32'd0);
  endtask

  // A cut read of a register that reads zero differs from a performed one only
  // in cfg_err. The core reset starts just after the request reaches the core
  // and is short, so the core runs again before the port has cleared the
  // request and must not take it a second time.
  task automatic test_cut_error();
    logic write;
    int clear_edges;
    int answer_edges;
    $display("cut answer and cfg_err");
    for (int step = 0; step < 16; step++) begin
      write = step[0];
      @(posedge clk_cfg);
      #1;
      raise(write, write ? ADDRESS_INIT_PHASE : 12'h00A, 32'h0000_5A5A);
      @(posedge xfer_request);
      #(0.5 + step * 0.45);
      fork
        begin
          rst_core_n = 1'b0;
          #(CORE_RESET_WIDTH + step * 0.35);
          rst_core_n = 1'b1;
          answer_edges = 0;
          while (!cfg_ack) begin
            @(posedge clk_cfg);
            #0.1;
            answer_edges++;
          end
        end
        begin
          clear_edges = 0;
          while (xfer_request) begin
            @(posedge clk_cfg);
            #0.1;
            clear_edges++;
          end
        end
      join
      if (clear_edges != 3 || answer_edges != 5) begin
        fail($sformatf("step %0d: request cleared at clk_cfg edge %0d of the core reset and answered at edge %0d after it, expected 3 and 5", step, clear_edges, answer_edges));
      end
      finish_access();
      if (!last_answered || last_rdata !== 32'd0 || !last_err) begin
        fail($sformatf("step %0d: request cut by a core reset not answered as cut", step));
      end
      expect_read(ADDRESS_PORT_STATUS, 32'd1);
      clear_cut();
      if (write) begin
        expect_read(ADDRESS_INIT_PHASE, 32'd0);
      end else begin
        expect_read(12'h00A, 32'd0);
      end
    end
  endtask

  // Register-port reset while the core performs an access. A register write
  // or memory read that the core has started is finished, never split.
  localparam logic [63:0] PATTERN_KEPT = 64'h0123_4567_89AB_CDEF;
  localparam logic [63:0] PATTERN_READ = 64'hFEDC_BA98_7654_3210;

  task automatic cfg_reset_during_access(input logic memory);
    int pulses_before;
    int finished;
    int dropped;
    int cleared_in_memory;
    int edges;
    realtime asserted;
    logic [31:0] value;
    finished = 0;
    dropped = 0;
    cleared_in_memory = 0;
    if (memory) begin
      expect_write(ADDRESS_MEM_WDATA_LO, PATTERN_READ[31:0]);
      expect_write(ADDRESS_MEM_WDATA_HI, PATTERN_READ[63:32]);
      memory_access(1'b1, 3'd2, 8'd5);
      expect_write(ADDRESS_MEM_WDATA_LO, PATTERN_KEPT[31:0]);
      expect_write(ADDRESS_MEM_WDATA_HI, PATTERN_KEPT[63:32]);
      memory_access(1'b1, 3'd2, 8'd6);
    end
    for (int step = 0; step < 48; step++) begin
      if (memory) begin
        memory_access(1'b0, 3'd2, 8'd6);
      end else begin
        expect_write(ADDRESS_OFFSET, 32'h0FF);
      end
      wait_cfg(2);
      pulses_before = memory_pulses;
      @(posedge clk_cfg);
      #1;
      if (memory) begin
        raise(1'b1, ADDRESS_MEM_CTRL, {15'd0, 1'b0, 8'd5, 5'd0, 3'd2});
      end else begin
        raise(1'b1, ADDRESS_OFFSET, 32'h100);
      end
      @(posedge xfer_request);
      #(step * 1.3);
      rst_cfg_n = 1'b0;
      cfg_req = 1'b0;
      asserted = $realtime;
      edges = 0;
      while (u_cfg_regs.cfg_running) begin
        @(posedge clk_core);
        #0.1;
        edges++;
      end
      if (u_cfg_regs.state == u_cfg_regs.MEMORY) begin
        cleared_in_memory++;
      end
      if (edges != 2) begin
        fail($sformatf("step %0d: core half sees the register-port reset at clk_core edge %0d, expected 2", step, edges));
      end
      #(40.0 - ($realtime - asserted));
      rst_cfg_n = 1'b1;
      edges = 0;
      while (!u_cfg_regs.cfg_running) begin
        @(posedge clk_core);
        #0.1;
        edges++;
      end
      if (edges != 4) begin
        fail($sformatf("step %0d: core half released at clk_core edge %0d after the register-port reset, expected 4", step, edges));
      end
      wait (cfg_reset_n);
      wait_cfg(8);
      if (memory) begin
        if (memory_pulses - pulses_before == 1) begin
          finished++;
          expect_read(ADDRESS_MEM_RDATA_LO, PATTERN_READ[31:0]);
          expect_read(ADDRESS_MEM_RDATA_HI, PATTERN_READ[63:32]);
        end else if (memory_pulses == pulses_before) begin
          dropped++;
          expect_read(ADDRESS_MEM_RDATA_LO, PATTERN_KEPT[31:0]);
          expect_read(ADDRESS_MEM_RDATA_HI, PATTERN_KEPT[63:32]);
        end else begin
          fail($sformatf("step %0d: %0d memory accesses for one request", step, memory_pulses - pulses_before));
        end
      end else begin
        access(1'b0, ADDRESS_OFFSET, 32'd0);
        value = last_rdata;
        if (value == 32'h100) begin
          finished++;
        end else if (value == 32'h0FF) begin
          dropped++;
        end else begin
          fail($sformatf("step %0d: OFFSET reads %03h after a register-port reset in its write", step, value));
        end
      end
      expect_read(ADDRESS_PORT_STATUS, 32'd0);
    end
    if (memory) begin
      $display("register-port reset in a memory read: %0d finished, %0d not started, %0d cleared in MEMORY", finished, dropped, cleared_in_memory);
    end else begin
      $display("register-port reset in a register write: %0d finished, %0d not started", finished, dropped);
    end
    if (finished == 0 || dropped == 0 || (memory && cleared_in_memory == 0)) begin
      fail("register-port reset during an access missed a phase");
    end
  endtask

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
    wait_cfg(4);
    powered = 1'b1;

    test_registers();
    test_capture();
    test_status();
    test_memory();
    test_port_status();
    test_request_during_core_reset();
    test_cut_error();
    host_hold = 3;
    core_reset_sweep(ADDRESS_ID, 1'b0, 32'd0, 32'h444D_0100);
    core_reset_sweep(ADDRESS_INIT_PHASE, 1'b1, 32'h0000_5555, 32'd0);
    core_reset_sweep(ADDRESS_MEM_CTRL, 1'b1, {15'd0, 1'b0, 8'd17, 5'd0, 3'd1}, 32'd0);
    cfg_reset_sweep(1'b1);
    cfg_reset_sweep(1'b0);
    cfg_reset_during_access(1'b0);
    cfg_reset_during_access(1'b1);
    host_hold = 0;
    test_first_access();
    test_port_status_reset();

    if (errors == 0) begin
      $display("PASS cfg_port_tb, %0d acknowledges, %0d of them in the first edges of a core reset", acks, late_acks);
      $finish;
    end else begin
      $fatal(1, "FAIL cfg_port_tb, %0d errors", errors);
    end
  end

  initial begin
    #20ms;
    $fatal(1, "FAIL cfg_port_tb, time-out");
  end

endmodule
