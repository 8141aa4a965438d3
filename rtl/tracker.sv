// Decision-directed tracker. Each slot winner gives three error terms and its
// metric, which pass a clock-gated product and term pipeline and are summed
// over the 256 symbols of a block in clock-gated accumulators. After the
// block's last symbol the desired phase, own phase, own amplitude and LLR
// scale are updated and written to the history SRAM, and they become the
// current estimates at the epoch switch. The history SRAM is also target 3 of
// the memory window.
module tracker (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        start_load,
  input  logic [15:0] init_phase_d,
  input  logic [15:0] init_phase_o,
  input  logic [10:0] init_amp,
  input  logic [11:0] init_scale,
  input  logic        epoch_switch,

  input  logic        winner_valid,
  input  logic        winner_block_end,
  input  logic [15:0] winner_metric,
  input  logic [21:0] winner_residual,
  input  logic [23:0] winner_point,
  input  logic [23:0] winner_replica,

  input  logic [7:0]  mu_d,
  input  logic [7:0]  mu_o,
  input  logic [7:0]  mu_a,
  input  logic [7:0]  mu_n,
  input  logic [15:0] noise_target,

  output logic        estimates_update,
  output logic        estimates_ready,
  output logic [15:0] phase_d,
  output logic [15:0] phase_o,
  output logic [10:0] amplitude,
  output logic [11:0] scale,

  output logic [15:0] est_phase_d,
  output logic [15:0] est_phase_o,
  output logic [10:0] est_amp,
  output logic [11:0] est_scale,

  input  logic        mem_request,
  input  logic        mem_write,
  input  logic [2:0]  mem_select,
  input  logic [7:0]  mem_address,
  input  logic [63:0] mem_write_data,
  output logic [63:0] mem_read_data
);

  // Error products
  // The six products r p and r o are split at bit 6 of the 12-bit factor,
  // and the halves are joined in the term stage, so that both stages of the
  // two-cycle budget stay short. Products 0 to 5 are r_Q p_I, r_I p_Q,
  // r_Q o_I, r_I o_Q, r_I o_I and r_Q o_Q.
  localparam int PRODUCTS = 6;

  logic [10:0] residual_i;
  logic [10:0] residual_q;

  assign residual_i = winner_residual[10:0];
  assign residual_q = winner_residual[21:11];

  logic [PRODUCTS-1:0][10:0] factor_residual;
  logic [PRODUCTS-1:0][11:0] factor_other;
  logic [PRODUCTS-1:0][16:0] factor_low;
  logic [PRODUCTS-1:0][16:0] factor_high;

  assign factor_residual = {residual_q, residual_i, residual_i, residual_q, residual_i, residual_q};
  assign factor_other = {winner_replica[23:12], winner_replica[11:0], winner_replica[23:12], winner_replica[11:0],
                         winner_point[23:12], winner_point[11:0]};

  for (genvar k = 0; k < PRODUCTS; k++) begin : g_product
    assign factor_low[k] = $signed(factor_residual[k]) * $signed({1'b0, factor_other[k][5:0]});
    assign factor_high[k] = $signed(factor_residual[k]) * $signed(factor_other[k][11:6]);
  end

  logic                      product_valid;
  logic                      product_block_end;
  logic [PRODUCTS-1:0][16:0] product_low;
  logic [PRODUCTS-1:0][16:0] product_high;
  logic [15:0]               product_metric;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_block_end <= 1'b0;
    end else begin
      product_valid <= winner_valid;
      product_block_end <= winner_valid && winner_block_end;
    end
  end

  logic product_clk;

  clock_gate u_product_gate (
    .clk         (clk),
    .enable      (winner_valid),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  // Products, no reset
  always_ff @(posedge product_clk) begin
    product_low <= factor_low;
    product_high <= factor_high;
    product_metric <= winner_metric;
  end

  // Error terms
  logic                      term_valid;
  logic                      term_block_end;
  logic signed [23:0]        term_d;
  logic signed [23:0]        term_o;
  logic signed [23:0]        term_r;
  logic [15:0]               term_metric;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      term_valid <= 1'b0;
      term_block_end <= 1'b0;
    end else begin
      term_valid <= product_valid;
      term_block_end <= product_block_end;
    end
  end

  logic term_clk;

  clock_gate u_term_gate (
    .clk         (clk),
    .enable      (product_valid),
    .test_enable (scan_en),
    .gated_clk   (term_clk)
  );

  // Terms, no reset
  always_ff @(posedge term_clk) begin
    term_d <= joined(product_high[0], product_high[1], product_low[0], product_low[1], 1'b1);
    term_o <= joined(product_high[2], product_high[3], product_low[2], product_low[3], 1'b1);
    term_r <= joined(product_high[4], product_high[5], product_low[4], product_low[5], 1'b0);
    term_metric <= product_metric;
  end

  // Block accumulators
  logic               accumulator_clk;
  logic               accumulator_clear;
  logic               close_valid;
  logic signed [31:0] sum_d;
  logic signed [31:0] sum_o;
  logic signed [31:0] sum_r;
  logic [23:0]        sum_n;
  logic signed [31:0] next_d;
  logic signed [31:0] next_o;
  logic signed [31:0] next_r;
  logic [23:0]        next_n;

  // The first term of a block loads instead of adding, so no clear cycle is
  // needed between back-to-back QPSK winners.
  assign next_d = (accumulator_clear ? 32'sd0 : sum_d) + 32'(term_d);
  assign next_o = (accumulator_clear ? 32'sd0 : sum_o) + 32'(term_o);
  assign next_r = (accumulator_clear ? 32'sd0 : sum_r) + 32'(term_r);
  assign next_n = (accumulator_clear ? 24'd0 : sum_n) + 24'(term_metric);

  clock_gate u_accumulator_gate (
    .clk         (clk),
    .enable      (term_valid),
    .test_enable (scan_en),
    .gated_clk   (accumulator_clk)
  );

  // Accumulators, no reset
  always_ff @(posedge accumulator_clk) begin
    sum_d <= next_d;
    sum_o <= next_o;
    sum_r <= next_r;
    sum_n <= next_n;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulator_clear <= 1'b1;
      close_valid <= 1'b0;
    end else begin
      close_valid <= term_valid && term_block_end;
      if (start_load) begin
        accumulator_clear <= 1'b1;
      end else if (term_valid) begin
        accumulator_clear <= term_block_end;
      end
    end
  end

  // Block results, no reset
  // The corrections c16 = sat_16(sum >>> 14) are taken from the adders in the
  // closing cycle, so the step multipliers start from registers.
  logic signed [15:0] correction_d;
  logic signed [15:0] correction_o;
  logic signed [15:0] correction_r;
  logic [15:0]        noise_sum;

  // Loaded every cycle and read only in the cycle after the closing term.
  always_ff @(posedge clk) begin
    correction_d <= correction(next_d[31:14]);
    correction_o <= correction(next_o[31:14]);
    correction_r <= correction(next_r[31:14]);
    noise_sum <= next_n[23:8];
  end

  // Steps
  logic               update_valid;
  logic signed [23:0] scaled_d;
  logic signed [23:0] scaled_o;
  logic signed [23:0] scaled_r;
  logic [3:0][15:0]   noise_partial;
  logic [15:0]        step_d;
  logic [15:0]        step_o;
  logic signed [15:0] step_a;
  logic [3:1][15:0]   noise_part;
  logic [15:4]        noise_part_low;
  logic [7:0]         block_mu_n;
  logic [15:0]        block_noise_target;
  logic               block_clk;

  assign scaled_d = correction_d * $signed({1'b0, mu_d});
  assign scaled_o = correction_o * $signed({1'b0, mu_o});
  assign scaled_r = correction_r * $signed({1'b0, mu_a});
  for (genvar k = 0; k < 4; k++) begin : g_noise
    assign noise_partial[k] = scale * noise_sum[4*k +: 4];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
    end else begin
      update_valid <= close_valid;
    end
  end

  assign estimates_update = update_valid;

  // Steps, no reset
  // Bits 3 to 0 of the lowest noise part are alone in their column of the sum
  // and never reach noise_full[27:8], so they are not registered.
  always_ff @(posedge clk) begin
    step_d <= scaled_d[23:8];
    step_o <= scaled_o[23:8];
    step_a <= scaled_r[23:8];
    noise_part <= noise_partial[3:1];
    noise_part_low <= noise_partial[0][15:4];
  end

  clock_gate u_block_gate (
    .clk         (clk),
    .enable      (close_valid),
    .test_enable (scan_en),
    .gated_clk   (block_clk)
  );

  // Noise settings of the block, no reset
  // MU_N and NOISE_TARGET are kept here because the capture that follows
  // replaces them before the noise loop reaches them.
  always_ff @(posedge block_clk) begin
    block_mu_n <= mu_n;
    block_noise_target <= noise_target;
  end

  // Estimate update and LLR scale loop
  logic signed [16:0] amplitude_sum;
  logic [27:0]        noise_full;
  logic [19:0]        noise_product;
  logic signed [20:0] noise_difference;
  logic signed [15:0] noise_error;
  logic signed [23:0] scaled_noise;
  logic signed [15:0] noise_step;
  logic signed [16:0] scale_sum;
  logic               noise_product_valid;
  logic               noise_error_valid;
  logic               noise_step_valid;
  logic               scale_valid;
  logic               update_clk;
  logic               scale_clk;

  assign amplitude_sum = $signed({6'd0, amplitude}) + step_a;
  assign noise_full = {noise_part[3], 12'd0} + {4'd0, noise_part[2], 8'd0} + {8'd0, noise_part[1], 4'd0}
                    + {12'd0, noise_part_low, 4'd0};
  assign noise_difference = $signed({5'd0, block_noise_target}) - $signed({1'b0, noise_product});
  assign scaled_noise = noise_error * $signed({1'b0, block_mu_n});
  assign scale_sum = $signed({5'd0, scale}) + noise_step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      estimates_ready <= 1'b0;
      noise_product_valid <= 1'b0;
      noise_error_valid <= 1'b0;
      noise_step_valid <= 1'b0;
      scale_valid <= 1'b0;
    end else begin
      estimates_ready <= update_valid || start_load;
      noise_product_valid <= update_valid;
      noise_error_valid <= noise_product_valid;
      noise_step_valid <= noise_error_valid;
      scale_valid <= noise_step_valid;
    end
  end

  clock_gate u_update_gate (
    .clk         (clk),
    .enable      (start_load || update_valid),
    .test_enable (scan_en),
    .gated_clk   (update_clk)
  );

  clock_gate u_scale_gate (
    .clk         (clk),
    .enable      (start_load || noise_step_valid),
    .test_enable (scan_en),
    .gated_clk   (scale_clk)
  );

  always_ff @(posedge update_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_d <= '0;
      phase_o <= '0;
      amplitude <= '0;
    end else if (start_load) begin
      phase_d <= init_phase_d;
      phase_o <= init_phase_o;
      amplitude <= init_amp;
    end else begin
      phase_d <= phase_d + step_d;
      phase_o <= phase_o + step_o;
      amplitude <= clamp_amplitude(amplitude_sum);
    end
  end

  always_ff @(posedge scale_clk or negedge rst_n) begin
    if (!rst_n) begin
      scale <= '0;
    end else if (start_load) begin
      scale <= init_scale;
    end else begin
      scale <= clamp_scale(scale_sum);
    end
  end

  // Noise loop, no reset
  always_ff @(posedge clk) begin
    noise_product <= noise_full[27:8];
    noise_error <= saturate_16(noise_difference);
    noise_step <= scaled_noise[23:8];
  end

  // Current-epoch estimates
  logic estimate_clk;

  clock_gate u_estimate_gate (
    .clk         (clk),
    .enable      (start_load || epoch_switch),
    .test_enable (scan_en),
    .gated_clk   (estimate_clk)
  );

  always_ff @(posedge estimate_clk or negedge rst_n) begin
    if (!rst_n) begin
      est_phase_d <= '0;
      est_phase_o <= '0;
      est_amp <= '0;
      est_scale <= '0;
    end else if (start_load) begin
      est_phase_d <= init_phase_d;
      est_phase_o <= init_phase_o;
      est_amp <= init_amp;
      est_scale <= init_scale;
    end else begin
      est_phase_d <= phase_d;
      est_phase_o <= phase_o;
      est_amp <= amplitude;
      est_scale <= scale;
    end
  end

  // History entry
  logic        history_pending;
  logic [7:0]  history_epoch;
  logic        history_access;
  logic        window_access;
  logic        window_write;
  logic        window_read_done;
  logic        history_enable;
  logic        history_write;
  logic [7:0]  history_address;
  logic [47:0] history_data;
  logic [47:0] history_read_data;
  logic [47:0] window_read_data;
  logic        window_read_clk;

  assign history_access = history_pending && !window_access;

  // The history epoch counts block updates, so it shares the update gate.
  always_ff @(posedge update_clk or negedge rst_n) begin
    if (!rst_n) begin
      history_epoch <= '0;
    end else if (start_load) begin
      history_epoch <= '0;
    end else begin
      history_epoch <= history_epoch + 8'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history_pending <= 1'b0;
      window_access <= 1'b0;
      window_write <= 1'b0;
      window_read_done <= 1'b0;
    end else begin
      if (scale_valid) begin
        history_pending <= 1'b1;
      end else if (history_access) begin
        history_pending <= 1'b0;
      end

      window_access <= mem_request && (mem_select == 3'd3);
      window_write <= mem_write;
      window_read_done <= window_access && !window_write;
    end
  end

  clock_gate u_window_read_gate (
    .clk         (clk),
    .enable      (window_read_done),
    .test_enable (scan_en),
    .gated_clk   (window_read_clk)
  );

  always_ff @(posedge window_read_clk or negedge rst_n) begin
    if (!rst_n) begin
      window_read_data <= '0;
    end else begin
      window_read_data <= history_read_data;
    end
  end

  // The window wins the SRAM, and a history write waits for the next free
  // cycle. Window requests come at most once per register access.
  assign history_enable = window_access || history_access;
  assign history_write = window_access ? window_write : 1'b1;
  assign history_address = window_access ? mem_address : history_epoch;
  assign history_data = window_access ? mem_write_data[47:0]
                      : {1'b0, scale, amplitude, phase_o[15:4], phase_d[15:4]};

  sram_256x48 u_hist_ram (
    .clk        (clk),
    .enable     (history_enable),
    .write      (history_write),
    .address    (history_address),
    .write_data (history_data),
    .bit_mask   ({48{1'b1}}),
    .read_data  (history_read_data)
  );

  assign mem_read_data = (mem_select == 3'd3) ? {16'd0, window_read_data} : 64'd0;

  // a +- b from the halves of both products, high and low parts combined first
  function automatic logic signed [23:0] joined(input logic signed [16:0] high_a, input logic signed [16:0] high_b,
                                                input logic signed [16:0] low_a, input logic signed [16:0] low_b,
                                                input logic subtract);
    logic signed [17:0] high;
    logic signed [17:0] low;
    high = subtract ? 18'(high_a) - 18'(high_b) : 18'(high_a) + 18'(high_b);
    low = subtract ? 18'(low_a) - 18'(low_b) : 18'(low_a) + 18'(low_b);
    return 24'($signed({high, 6'd0})) + 24'(low);
  endfunction

  function automatic logic signed [15:0] correction(input logic signed [17:0] shifted);
    return saturate_16(21'(shifted));
  endfunction

  function automatic logic signed [15:0] saturate_16(input logic signed [20:0] value);
    if (value > 21'sd32767) begin
      return 16'sh7FFF;
    end else if (value < -21'sd32768) begin
      return 16'sh8000;
    end else begin
      return value[15:0];
    end
  endfunction

  function automatic logic [10:0] clamp_amplitude(input logic signed [16:0] value);
    if (value < 17'sd0) begin
      return 11'd0;
    end else if (value > 17'sd2047) begin
      return 11'd2047;
    end else begin
      return value[10:0];
    end
  endfunction

  function automatic logic [11:0] clamp_scale(input logic signed [16:0] value);
    if (value < 17'sd1) begin
      return 12'd1;
    end else if (value > 17'sd4095) begin
      return 12'd4095;
    end else begin
      return value[11:0];
    end
  endfunction

endmodule
