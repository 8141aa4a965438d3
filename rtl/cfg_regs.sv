// The core half of the register handshake holds the register bank on clk_core.
// A synchronized request captures the address, performs the access and raises
// the acknowledge with the read data held. Shadowed registers reach the
// datapath only through the captured set, and MEM_CTRL drives the memory test
// window with its fixed four-cycle read timing.
module cfg_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_reset_pin_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        xfer_request,
  input  logic        xfer_write,
  input  logic [11:0] xfer_address,
  input  logic [31:0] xfer_write_data,
  output logic        xfer_ack,
  output logic [31:0] xfer_read_data,
  output logic        run,
  output logic [1:0]  modcod,
  output logic [1:0]  own_mod,
  output logic [11:0] offset,
  output logic [7:0]  mu_d,
  output logic [7:0]  mu_o,
  output logic [7:0]  mu_a,
  output logic [7:0]  mu_n,
  output logic [11:0] spacing,
  output logic [10:0] des_amp,
  output logic [15:0] noise_target,
  output logic [15:0] init_phase_d,
  output logic [15:0] init_phase_o,
  output logic [10:0] init_amp,
  output logic [11:0] init_scale,
  input  logic        capture,
  input  logic [15:0] capture_epoch,
  input  logic        mismatch_event,
  input  logic [15:0] epoch_current,
  input  logic [15:0] est_phase_d,
  input  logic [15:0] est_phase_o,
  input  logic [10:0] est_amp,
  input  logic [11:0] est_scale,
  input  logic [31:0] symbol_count,
  output logic        mem_request,
  output logic        mem_write,
  output logic [2:0]  mem_select,
  output logic [7:0]  mem_address,
  output logic [63:0] mem_write_data,
  input  logic [63:0] mem_read_data
);

  // Register map
  localparam logic [11:0] ADDRESS_ID           = 12'h000;
  localparam logic [11:0] ADDRESS_CTRL         = 12'h001;
  localparam logic [11:0] ADDRESS_MODE         = 12'h002;
  localparam logic [11:0] ADDRESS_OFFSET       = 12'h003;
  localparam logic [11:0] ADDRESS_STEP         = 12'h004;
  localparam logic [11:0] ADDRESS_SPACING      = 12'h005;
  localparam logic [11:0] ADDRESS_DES_AMP      = 12'h006;
  localparam logic [11:0] ADDRESS_NOISE_TARGET = 12'h007;
  localparam logic [11:0] ADDRESS_INIT_PHASE   = 12'h008;
  localparam logic [11:0] ADDRESS_INIT_GAIN    = 12'h009;
  localparam logic [11:0] ADDRESS_STATUS       = 12'h010;
  localparam logic [11:0] ADDRESS_EPOCH        = 12'h011;
  localparam logic [11:0] ADDRESS_SYMBOLS      = 12'h012;
  localparam logic [11:0] ADDRESS_EST_PHASE    = 12'h013;
  localparam logic [11:0] ADDRESS_EST_GAIN     = 12'h014;
  localparam logic [11:0] ADDRESS_MEM_CTRL     = 12'h020;
  localparam logic [11:0] ADDRESS_MEM_WDATA_LO = 12'h021;
  localparam logic [11:0] ADDRESS_MEM_WDATA_HI = 12'h022;
  localparam logic [11:0] ADDRESS_MEM_RDATA_LO = 12'h023;
  localparam logic [11:0] ADDRESS_MEM_RDATA_HI = 12'h024;

  localparam logic [31:0] BLOCK_ID = 32'h444D_0100;
  localparam logic [11:0] OFFSET_LIMIT = 12'd3840;
  localparam logic [2:0] LAST_MEMORY = 3'd5;
  localparam logic [2:0] READ_DATA_CYCLE = 3'd4;

  typedef enum logic [1:0] {
    IDLE,
    DECODE,
    MEMORY,
    RELEASE
  } state_t;

  state_t state;
  logic cfg_reset_view_n;
  logic cfg_running;
  logic request_seen;
  logic [11:0] access_address;
  logic access_write;
  logic [31:0] access_write_data;
  logic [2:0] memory_cycle;

  logic [1:0] shadow_modcod;
  logic [1:0] shadow_own_mod;
  logic [11:0] shadow_offset;
  logic [31:0] shadow_step;
  logic [11:0] shadow_spacing;
  logic [10:0] shadow_des_amp;
  logic [15:0] shadow_noise_target;
  logic shadow_written;
  logic [15:0] epoch_applied;
  logic modcod_mismatch;
  logic mem_err;
  logic [31:0] mem_wdata_low;
  logic [31:0] mem_wdata_high;
  logic [63:0] mem_rdata;

  // Register-port reset seen from clk_core
  reset_sync u_cfg_reset_view (
    .clk         (clk),
    .reset_pin_n (cfg_reset_pin_n),
    .test_mode   (test_mode),
    .reset_n     (cfg_reset_view_n)
  );

  // The view falls asynchronously, so it passes two more flops and then acts
  // only as a synchronous clear. A write strobe is never cut in mid-cycle.
  sync_2ff u_cfg_running_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (cfg_reset_view_n),
    .q     (cfg_running)
  );

  // The request reads as high until a real sample has come through, so the
  // machine cannot mistake the reset value for a request that has fallen.
  sync_2ff #(
    .RESET_VALUE (1'b1)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (xfer_request),
    .q     (request_seen)
  );

  // Access sequence
  logic access_start;
  logic register_write;
  logic memory_access;
  logic memory_done;
  logic access_clk;

  assign access_start = (state == IDLE) && cfg_running && request_seen;
  assign register_write = (state == DECODE) && access_write;
  assign memory_access = register_write && (access_address == ADDRESS_MEM_CTRL) && !run && (access_write_data[2:0] <= LAST_MEMORY);
  assign memory_done = (state == MEMORY) && (memory_cycle == READ_DATA_CYCLE);

  // A reset leaves the machine in RELEASE, which waits for the request to be
  // seen low. A request still high from before a core reset may already have
  // been performed, so it is never taken again. While the register port is
  // seen in reset the machine also goes to RELEASE with the acknowledge low,
  // but an access in DECODE or MEMORY finishes first.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= RELEASE;
      memory_cycle <= '0;
      mem_request <= 1'b0;
      xfer_ack <= 1'b0;
    end else begin
      mem_request <= 1'b0;
      case (state)
        IDLE: begin
          if (!cfg_running) begin
            state <= RELEASE;
          end else if (request_seen) begin
            state <= DECODE;
          end
        end

        DECODE: begin
          if (memory_access) begin
            mem_request <= 1'b1;
            memory_cycle <= '0;
            state <= MEMORY;
          end else begin
            xfer_ack <= cfg_running;
            state <= RELEASE;
          end
        end

        MEMORY: begin
          memory_cycle <= memory_cycle + 3'd1;
          if (memory_done) begin
            xfer_ack <= cfg_running;
            state <= RELEASE;
          end
        end

        RELEASE: begin
          if (!cfg_running) begin
            xfer_ack <= 1'b0;
          end else if (!request_seen) begin
            xfer_ack <= 1'b0;
            state <= IDLE;
          end
        end

        default: begin
          state <= RELEASE;
        end
      endcase
    end
  end

  clock_gate u_access_gate (
    .clk         (clk),
    .enable      (access_start),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  // The whole access is taken here, so that nothing later reads the crossing
  // registers, whatever the register port does meanwhile
  always_ff @(posedge access_clk or negedge rst_n) begin
    if (!rst_n) begin
      access_address <= '0;
      access_write <= 1'b0;
      access_write_data <= '0;
    end else begin
      access_address <= xfer_address;
      access_write <= xfer_write;
      access_write_data <= xfer_write_data;
    end
  end

  // Read data, no reset
  logic read_data_clk;

  clock_gate u_read_data_gate (
    .clk         (clk),
    .enable      (state == DECODE),
    .test_enable (scan_en),
    .gated_clk   (read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    xfer_read_data <= '0;
    if (!access_write) begin
      case (access_address)
        ADDRESS_ID:           xfer_read_data <= BLOCK_ID;
        ADDRESS_CTRL:         xfer_read_data <= {31'd0, run};
        ADDRESS_MODE:         xfer_read_data <= {26'd0, shadow_own_mod, 2'd0, shadow_modcod};
        ADDRESS_OFFSET:       xfer_read_data <= {20'd0, shadow_offset};
        ADDRESS_STEP:         xfer_read_data <= shadow_step;
        ADDRESS_SPACING:      xfer_read_data <= {20'd0, shadow_spacing};
        ADDRESS_DES_AMP:      xfer_read_data <= {21'd0, shadow_des_amp};
        ADDRESS_NOISE_TARGET: xfer_read_data <= {16'd0, shadow_noise_target};
        ADDRESS_INIT_PHASE:   xfer_read_data <= {init_phase_o, init_phase_d};
        ADDRESS_INIT_GAIN:    xfer_read_data <= {4'd0, init_scale, 5'd0, init_amp};
        ADDRESS_STATUS:       xfer_read_data <= {30'd0, mem_err, modcod_mismatch};
        ADDRESS_EPOCH:        xfer_read_data <= {epoch_current, epoch_applied};
        ADDRESS_SYMBOLS:      xfer_read_data <= symbol_count;
        ADDRESS_EST_PHASE:    xfer_read_data <= {est_phase_o, est_phase_d};
        ADDRESS_EST_GAIN:     xfer_read_data <= {4'd0, est_scale, 5'd0, est_amp};
        ADDRESS_MEM_WDATA_LO: xfer_read_data <= mem_wdata_low;
        ADDRESS_MEM_WDATA_HI: xfer_read_data <= mem_wdata_high;
        ADDRESS_MEM_RDATA_LO: xfer_read_data <= mem_rdata[31:0];
        ADDRESS_MEM_RDATA_HI: xfer_read_data <= mem_rdata[63:32];
        default:              xfer_read_data <= '0;
      endcase
    end
  end

  // Write strobes
  logic write_ctrl;
  logic write_mode;
  logic write_offset;
  logic write_step;
  logic write_spacing;
  logic write_des_amp;
  logic write_noise_target;
  logic write_init_phase;
  logic write_init_gain;
  logic write_status;
  logic write_mem_ctrl;
  logic write_mem_wdata_low;
  logic write_mem_wdata_high;
  logic write_shadow;

  assign write_ctrl = register_write && (access_address == ADDRESS_CTRL);
  assign write_mode = register_write && (access_address == ADDRESS_MODE);
  assign write_offset = register_write && (access_address == ADDRESS_OFFSET);
  assign write_step = register_write && (access_address == ADDRESS_STEP);
  assign write_spacing = register_write && (access_address == ADDRESS_SPACING);
  assign write_des_amp = register_write && (access_address == ADDRESS_DES_AMP);
  assign write_noise_target = register_write && (access_address == ADDRESS_NOISE_TARGET);
  assign write_init_phase = register_write && (access_address == ADDRESS_INIT_PHASE);
  assign write_init_gain = register_write && (access_address == ADDRESS_INIT_GAIN);
  assign write_status = register_write && (access_address == ADDRESS_STATUS);
  assign write_mem_ctrl = register_write && (access_address == ADDRESS_MEM_CTRL);
  assign write_mem_wdata_low = register_write && (access_address == ADDRESS_MEM_WDATA_LO);
  assign write_mem_wdata_high = register_write && (access_address == ADDRESS_MEM_WDATA_HI);

  assign write_shadow = write_mode || write_offset || write_step || write_spacing || write_des_amp || write_noise_target;

  // Control and status
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run <= 1'b0;
    end else if (write_ctrl) begin
      run <= access_write_data[0];
    end
  end

  // A status event in the same cycle as a clearing write keeps its bit set.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      modcod_mismatch <= 1'b0;
      mem_err <= 1'b0;
    end else begin
      modcod_mismatch <= mismatch_event || (modcod_mismatch && !(write_status && access_write_data[0]));
      mem_err <= (write_mem_ctrl && run) || (mem_err && !(write_status && access_write_data[1]));
    end
  end

  // Shadow registers
  logic mode_clk;
  logic offset_clk;
  logic step_clk;
  logic spacing_clk;
  logic des_amp_clk;
  logic noise_target_clk;

  clock_gate u_mode_gate (
    .clk         (clk),
    .enable      (write_mode),
    .test_enable (scan_en),
    .gated_clk   (mode_clk)
  );

  clock_gate u_offset_gate (
    .clk         (clk),
    .enable      (write_offset),
    .test_enable (scan_en),
    .gated_clk   (offset_clk)
  );

  clock_gate u_step_gate (
    .clk         (clk),
    .enable      (write_step),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  clock_gate u_spacing_gate (
    .clk         (clk),
    .enable      (write_spacing),
    .test_enable (scan_en),
    .gated_clk   (spacing_clk)
  );

  clock_gate u_des_amp_gate (
    .clk         (clk),
    .enable      (write_des_amp),
    .test_enable (scan_en),
    .gated_clk   (des_amp_clk)
  );

  clock_gate u_noise_target_gate (
    .clk         (clk),
    .enable      (write_noise_target),
    .test_enable (scan_en),
    .gated_clk   (noise_target_clk)
  );

  always_ff @(posedge mode_clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_modcod <= 2'd2;
      shadow_own_mod <= 2'd2;
    end else begin
      shadow_modcod <= access_write_data[1:0];
      shadow_own_mod <= access_write_data[5:4];
    end
  end

  always_ff @(posedge offset_clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_offset <= '0;
    end else if (access_write_data[11:0] > OFFSET_LIMIT) begin
      shadow_offset <= OFFSET_LIMIT;
    end else begin
      shadow_offset <= access_write_data[11:0];
    end
  end

  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_step <= 32'h1010_1010;
    end else begin
      shadow_step <= access_write_data;
    end
  end

  always_ff @(posedge spacing_clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_spacing <= 12'h100;
    end else begin
      shadow_spacing <= access_write_data[11:0];
    end
  end

  always_ff @(posedge des_amp_clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_des_amp <= 11'h400;
    end else begin
      shadow_des_amp <= access_write_data[10:0];
    end
  end

  always_ff @(posedge noise_target_clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_noise_target <= 16'h0800;
    end else begin
      shadow_noise_target <= access_write_data[15:0];
    end
  end

  // Capture into the set in use
  logic captured_clk;

  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (captured_clk)
  );

  always_ff @(posedge captured_clk or negedge rst_n) begin
    if (!rst_n) begin
      modcod <= 2'd2;
      own_mod <= 2'd2;
      offset <= '0;
      mu_d <= 8'h10;
      mu_o <= 8'h10;
      mu_a <= 8'h10;
      mu_n <= 8'h10;
      spacing <= 12'h100;
      des_amp <= 11'h400;
      noise_target <= 16'h0800;
    end else begin
      modcod <= shadow_modcod;
      own_mod <= shadow_own_mod;
      offset <= shadow_offset;
      mu_d <= shadow_step[7:0];
      mu_o <= shadow_step[15:8];
      mu_a <= shadow_step[23:16];
      mu_n <= shadow_step[31:24];
      spacing <= shadow_spacing;
      des_amp <= shadow_des_amp;
      noise_target <= shadow_noise_target;
    end
  end

  // A write in the capture cycle is not taken, so its flag stays set for the
  // next capture.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_written <= 1'b0;
    end else if (write_shadow) begin
      shadow_written <= 1'b1;
    end else if (capture) begin
      shadow_written <= 1'b0;
    end
  end

  logic epoch_applied_clk;

  clock_gate u_epoch_applied_gate (
    .clk         (clk),
    .enable      (capture && shadow_written),
    .test_enable (scan_en),
    .gated_clk   (epoch_applied_clk)
  );

  always_ff @(posedge epoch_applied_clk or negedge rst_n) begin
    if (!rst_n) begin
      epoch_applied <= '0;
    end else begin
      epoch_applied <= capture_epoch;
    end
  end

  // Start values
  logic init_phase_clk;
  logic init_gain_clk;

  clock_gate u_init_phase_gate (
    .clk         (clk),
    .enable      (write_init_phase),
    .test_enable (scan_en),
    .gated_clk   (init_phase_clk)
  );

  clock_gate u_init_gain_gate (
    .clk         (clk),
    .enable      (write_init_gain),
    .test_enable (scan_en),
    .gated_clk   (init_gain_clk)
  );

  always_ff @(posedge init_phase_clk or negedge rst_n) begin
    if (!rst_n) begin
      init_phase_d <= '0;
      init_phase_o <= '0;
    end else begin
      init_phase_d <= access_write_data[15:0];
      init_phase_o <= access_write_data[31:16];
    end
  end

  always_ff @(posedge init_gain_clk or negedge rst_n) begin
    if (!rst_n) begin
      init_amp <= 11'h200;
      init_scale <= 12'h200;
    end else begin
      init_amp <= access_write_data[10:0];
      init_scale <= access_write_data[27:16];
    end
  end

  // Memory test window
  logic wdata_low_clk;
  logic wdata_high_clk;
  logic rdata_clk;

  clock_gate u_wdata_low_gate (
    .clk         (clk),
    .enable      (write_mem_wdata_low),
    .test_enable (scan_en),
    .gated_clk   (wdata_low_clk)
  );

  clock_gate u_wdata_high_gate (
    .clk         (clk),
    .enable      (write_mem_wdata_high),
    .test_enable (scan_en),
    .gated_clk   (wdata_high_clk)
  );

  clock_gate u_rdata_gate (
    .clk         (clk),
    .enable      (memory_done && !mem_write),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge wdata_low_clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_wdata_low <= '0;
    end else begin
      mem_wdata_low <= access_write_data;
    end
  end

  always_ff @(posedge wdata_high_clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_wdata_high <= '0;
    end else begin
      mem_wdata_high <= access_write_data;
    end
  end

  always_ff @(posedge rdata_clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_rdata <= '0;
    end else begin
      mem_rdata <= mem_read_data;
    end
  end

  assign mem_write_data = {mem_wdata_high, mem_wdata_low};

  logic mem_ctrl_clk;

  clock_gate u_mem_ctrl_gate (
    .clk         (clk),
    .enable      (memory_access),
    .test_enable (scan_en),
    .gated_clk   (mem_ctrl_clk)
  );

  always_ff @(posedge mem_ctrl_clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_write <= 1'b0;
      mem_select <= '0;
      mem_address <= '0;
    end else begin
      mem_write <= access_write_data[16];
      mem_select <= access_write_data[2:0];
      mem_address <= access_write_data[15:8];
    end
  end

endmodule
