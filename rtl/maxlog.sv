// Max-log reduction of the eight lane metrics over one slot. Each cycle the
// metrics, seen rotated back by the slot cycle t so that position j holds
// label bits [2:0] = j, give per-bit group minima that update running minima;
// label bit 3 of 16APSK follows t[2]. The winner is the smallest key m * 64 + d * 4 + k and
// carries its residual, point and replica for the tracker. After the slot the
// minima differences are scaled by the epoch's LLR scale, rounded half up and
// saturated to 8 bits.
module maxlog #(
  parameter int LANES = 8,
  parameter int LANE_DEPTH = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // Slot context in the read cycle
  input  logic                   read_valid,
  input  logic [2:0]             read_cycle,
  input  logic                   read_last,
  input  logic [1:0]             read_modcod,
  input  logic                   read_frame,
  input  logic                   read_block_end,
  input  logic                   read_epoch_start,
  input  logic [1:0][1:0]        read_replica,

  input  logic [23:0]            slot_symbol,
  input  logic [3:0][25:0]       replica_symbol,

  input  logic [LANES-1:0][15:0] metric,
  input  logic [LANES-1:0][21:0] residual,
  input  logic [LANES-1:0][23:0] point,

  input  logic [11:0]            scale_next,

  output logic                   winner_valid,
  output logic                   winner_block_end,
  output logic [15:0]            winner_metric,
  output logic [21:0]            winner_residual,
  output logic [23:0]            winner_point,
  output logic [23:0]            winner_replica,

  output logic                   llr_valid,
  output logic [31:0]            llr_data,
  output logic                   llr_frame
);

  localparam int CONTEXT_BITS = 10;

  typedef struct packed {
    logic [21:0] key;
    logic [21:0] residual;
    logic [23:0] point;
  } candidate_t;

  // Key bits 5 (label bit 3) and 0 (replica bit 0) are the same in every lane
  // of a cycle, so a group winner is registered without them and they are
  // taken from the registered cycle and ModCod.
  typedef struct packed {
    logic [15:0] metric;
    logic [2:0]  label;
    logic        replica;
    logic [21:0] residual;
    logic [23:0] point;
  } group_t;

  // Context delay to the metric cycle
  logic [LANE_DEPTH-1:0][CONTEXT_BITS-1:0] context_pipe;
  logic [1:0][1:0]                         operand_replica;
  logic [CONTEXT_BITS-1:0]                 context_metric;

  logic        metric_valid;
  logic [2:0]  metric_cycle;
  logic        metric_last;
  logic [1:0]  metric_modcod;
  logic        metric_frame;
  logic        metric_block_end;
  logic        metric_epoch_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      context_pipe <= '0;
      operand_replica <= '0;
    end else begin
      context_pipe[0] <= {read_valid, read_cycle, read_last, read_modcod, read_frame, read_block_end,
                          read_epoch_start};
      operand_replica <= read_replica;
      for (int stage = 1; stage < LANE_DEPTH; stage++) begin
        context_pipe[stage] <= context_pipe[stage-1];
      end
    end
  end

  assign context_metric = context_pipe[LANE_DEPTH-1];
  assign {metric_valid, metric_cycle, metric_last, metric_modcod, metric_frame, metric_block_end,
          metric_epoch_start} = context_metric;

  // Replica of each lane group
  // o = y - z_k is exact, so the replica is recovered from the held z_k in the
  // residual cycle instead of holding a second copy of the cloud.
  logic [1:0][23:0]                 group_replica;
  logic [LANE_DEPTH-1:1][1:0][23:0] replica_delay;

  for (genvar group = 0; group < 2; group++) begin : g_group_replica
    logic [25:0] held;
    logic [11:0] replica_i;
    logic [11:0] replica_q;

    assign held = replica_symbol[operand_replica[group]];
    assign replica_i = slot_symbol[11:0] - held[11:0];
    assign replica_q = slot_symbol[23:12] - held[24:13];
    assign group_replica[group] = {replica_q, replica_i};
  end

  // Replica delay, no reset
  always_ff @(posedge clk) begin
    replica_delay[1] <= group_replica;
    for (int stage = 2; stage < LANE_DEPTH; stage++) begin
      replica_delay[stage] <= replica_delay[stage-1];
    end
  end

  // Group minima
  // Position j holds lane (j - t) mod 8, so every group of four positions is
  // a fixed pattern of lanes turned by t. The minima of adjacent and of
  // alternate lanes are formed first and only their results are selected by
  // t, which keeps the cycle at two comparator levels and one selection.
  logic [7:0][15:0] adjacent;
  logic [7:0][15:0] window;
  logic [3:0][15:0] split;
  logic [15:0]      even_lanes;
  logic [15:0]      odd_lanes;
  logic [2:0][15:0] group_zero;
  logic [2:0][15:0] group_one;

  for (genvar lane = 0; lane < 8; lane++) begin : g_adjacent
    assign adjacent[lane] = minimum(metric[lane], metric[(lane + 1) % 8]);
  end

  for (genvar lane = 0; lane < 8; lane++) begin : g_window
    assign window[lane] = minimum(adjacent[lane], adjacent[(lane + 2) % 8]);
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_split
    assign split[lane] = minimum(adjacent[lane], adjacent[lane + 4]);
  end

  assign even_lanes = minimum(minimum(metric[0], metric[2]), minimum(metric[4], metric[6]));
  assign odd_lanes = minimum(minimum(metric[1], metric[3]), minimum(metric[5], metric[7]));

  assign group_zero[0] = metric_cycle[0] ? odd_lanes : even_lanes;
  assign group_one[0] = metric_cycle[0] ? even_lanes : odd_lanes;
  assign group_zero[1] = split[2'(3'd0 - metric_cycle)];
  assign group_one[1] = split[2'(3'd2 - metric_cycle)];
  assign group_zero[2] = window[3'd0 - metric_cycle];
  assign group_one[2] = window[3'd4 - metric_cycle];

  // Lane keys
  candidate_t [LANES-1:0] lane_candidate;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_key
    logic [2:0] rotated;
    logic [3:0] label;
    logic [1:0] replica;

    assign rotated = 3'(lane) + metric_cycle;
    assign label = metric_modcod[1] ? {metric_cycle[2], rotated}
                 : metric_modcod[0] ? {1'b0, rotated}
                 : {2'b00, rotated[1:0]};
    assign replica = (metric_modcod == 2'd0) ? {1'(lane / 4), metric_cycle[0]} : metric_cycle[1:0];
    assign lane_candidate[lane] = {metric[lane], label, replica, residual[lane], point[lane]};
  end

  // Group winners
  candidate_t [1:0] group_winner;

  for (genvar group = 0; group < 2; group++) begin : g_winner
    candidate_t low;
    candidate_t high;

    assign low = smaller(lane_candidate[4*group], lane_candidate[4*group+1]);
    assign high = smaller(lane_candidate[4*group+2], lane_candidate[4*group+3]);
    assign group_winner[group] = smaller(low, high);
  end

  // Stage A registers
  logic             reduce_valid;
  logic [2:0]       reduce_cycle;
  logic             reduce_last;
  logic [1:0]       reduce_modcod;
  logic             reduce_frame;
  logic             reduce_block_end;
  logic             reduce_epoch_start;
  logic [2:0][15:0] reduce_zero;
  logic [2:0][15:0] reduce_one;
  group_t [1:0]     reduce_winner;
  logic [1:0][23:0] reduce_replica;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reduce_valid <= 1'b0;
      reduce_cycle <= '0;
      reduce_last <= 1'b0;
      reduce_modcod <= '0;
      reduce_frame <= 1'b0;
      reduce_block_end <= 1'b0;
      reduce_epoch_start <= 1'b0;
    end else begin
      reduce_valid <= metric_valid;
      reduce_cycle <= metric_cycle;
      reduce_last <= metric_last;
      reduce_modcod <= metric_modcod;
      reduce_frame <= metric_frame;
      reduce_block_end <= metric_block_end;
      reduce_epoch_start <= metric_epoch_start;
    end
  end

  // Stage A data, no reset
  // Loaded every cycle, since the gated lanes hold their outputs while idle.
  always_ff @(posedge clk) begin
    reduce_zero <= group_zero;
    reduce_one <= group_one;
    for (int group = 0; group < 2; group++) begin
      reduce_winner[group] <= {group_winner[group].key[21:6], group_winner[group].key[4:1], group_winner[group].residual,
                               group_winner[group].point};
    end
    reduce_replica <= replica_delay[LANE_DEPTH-1];
  end

  // Group winners with their full keys
  candidate_t [1:0] reduce_candidate;
  logic             key_label;
  logic             key_replica;

  assign key_label = reduce_modcod[1] && reduce_cycle[2];
  assign key_replica = reduce_cycle[0];

  for (genvar group = 0; group < 2; group++) begin : g_reduce
    assign reduce_candidate[group] = {reduce_winner[group].metric, key_label, reduce_winner[group].label,
                                      reduce_winner[group].replica, key_replica, reduce_winner[group].residual,
                                      reduce_winner[group].point};
  end

  // Running minima and winner
  logic [3:0][15:0] running_zero;
  logic [3:0][15:0] running_one;
  candidate_t       running_winner;
  logic [23:0]      running_replica;
  logic [15:0]      all_positions;
  logic             first_cycle;
  logic             candidate_high;
  candidate_t       cycle_winner;
  logic [23:0]      cycle_replica;
  logic             keep_running;

  assign all_positions = minimum(reduce_zero[2], reduce_one[2]);
  assign first_cycle = (reduce_cycle == 3'd0);
  assign candidate_high = reduce_candidate[1].key < reduce_candidate[0].key;
  assign cycle_winner = candidate_high ? reduce_candidate[1] : reduce_candidate[0];
  assign cycle_replica = candidate_high ? reduce_replica[1] : reduce_replica[0];
  assign keep_running = !first_cycle && (running_winner.key < cycle_winner.key);

  // Running registers, no reset
  always_ff @(posedge clk) begin
    if (reduce_valid) begin
      for (int b = 0; b < 3; b++) begin
        running_zero[b] <= first_cycle ? reduce_zero[b] : minimum(running_zero[b], reduce_zero[b]);
        running_one[b] <= first_cycle ? reduce_one[b] : minimum(running_one[b], reduce_one[b]);
      end

      if (!reduce_cycle[2]) begin
        running_zero[3] <= first_cycle ? all_positions : minimum(running_zero[3], all_positions);
      end else begin
        running_one[3] <= (reduce_cycle == 3'd4) ? all_positions : minimum(running_one[3], all_positions);
      end

      if (!keep_running) begin
        running_winner <= cycle_winner;
        running_replica <= cycle_replica;
      end
    end
  end

  // Slot result flags
  logic       final_valid;
  logic [1:0] final_modcod;
  logic       final_frame;
  logic       final_block_end;
  logic       final_epoch_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      final_valid <= 1'b0;
      final_modcod <= '0;
      final_frame <= 1'b0;
      final_block_end <= 1'b0;
      final_epoch_start <= 1'b0;
    end else begin
      final_valid <= reduce_valid && reduce_last;
      if (reduce_valid && reduce_last) begin
        final_modcod <= reduce_modcod;
        final_frame <= reduce_frame;
        final_block_end <= reduce_block_end;
        final_epoch_start <= reduce_epoch_start;
      end
    end
  end

  assign winner_valid = final_valid;
  assign winner_block_end = final_block_end;
  assign winner_metric = running_winner.key[21:6];
  assign winner_residual = running_winner.residual;
  assign winner_point = running_winner.point;
  assign winner_replica = running_replica;

  // LLR difference
  logic        scale_valid;
  logic [1:0]  scale_modcod;
  logic        scale_frame;
  logic [11:0] scale;
  logic [3:0][16:0] difference;
  logic        difference_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scale_valid <= 1'b0;
    end else begin
      scale_valid <= final_valid;
    end
  end

  clock_gate u_difference_gate (
    .clk         (clk),
    .enable      (final_valid),
    .test_enable (scan_en),
    .gated_clk   (difference_clk)
  );

  always_ff @(posedge difference_clk or negedge rst_n) begin
    if (!rst_n) begin
      scale_modcod <= '0;
      scale_frame <= 1'b0;
      scale <= '0;
    end else begin
      scale_modcod <= final_modcod;
      scale_frame <= final_frame;
      if (final_epoch_start) begin
        scale <= scale_next;
      end
    end
  end

  // Differences, no reset
  always_ff @(posedge difference_clk) begin
    for (int b = 0; b < 4; b++) begin
      difference[b] <= {1'b0, running_one[b]} - {1'b0, running_zero[b]};
    end
  end

  // Scaling
  // The 17 x 12 product is split at scale bit 6 and the two halves are added
  // in the rounding stage, which keeps both stages well inside the cycle.
  logic             round_valid;
  logic [1:0]       round_modcod;
  logic             round_frame;
  logic [3:0][22:6] product_low;
  logic [3:0][22:0] product_high;
  logic [3:0][22:0] scaled_low;
  logic [3:0][22:0] scaled_high;
  logic             product_clk;

  for (genvar b = 0; b < 4; b++) begin : g_scale
    assign scaled_low[b] = $signed(difference[b]) * $signed({1'b0, scale[5:0]});
    assign scaled_high[b] = $signed(difference[b]) * $signed({1'b0, scale[11:6]});
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      round_valid <= 1'b0;
    end else begin
      round_valid <= scale_valid;
    end
  end

  clock_gate u_product_gate (
    .clk         (clk),
    .enable      (scale_valid),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk or negedge rst_n) begin
    if (!rst_n) begin
      round_modcod <= '0;
      round_frame <= 1'b0;
    end else begin
      round_modcod <= scale_modcod;
      round_frame <= scale_frame;
    end
  end

  // Partial products, no reset
  // Bits 5 to 0 of the low product are alone in their columns of the rounding
  // sum and never reach the LLR, so they are not registered.
  always_ff @(posedge product_clk) begin
    product_low <= {scaled_low[3][22:6], scaled_low[2][22:6], scaled_low[1][22:6], scaled_low[0][22:6]};
    product_high <= scaled_high;
  end

  // Round half up and saturate
  logic [3:0][7:0] llr;
  logic [31:0]     half_word;

  for (genvar b = 0; b < 4; b++) begin : g_round
    logic signed [29:0] rounded;

    assign rounded = 30'($signed({product_high[b], 6'd0})) + 30'($signed({product_low[b], 6'd0})) + 30'sd2048;
    assign llr[b] = saturate_8(rounded[29:12]);
  end

  always_comb begin
    case (round_modcod)
      2'd0:    half_word = {16'd0, llr[0], llr[1]};
      2'd1:    half_word = {8'd0, llr[0], llr[1], llr[2]};
      default: half_word = {llr[0], llr[1], llr[2], llr[3]};
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      llr_valid <= 1'b0;
      llr_frame <= 1'b0;
    end else begin
      llr_valid <= round_valid;
      llr_frame <= round_valid && round_frame;
    end
  end

  // LLR word
  logic llr_clk;

  clock_gate u_llr_gate (
    .clk         (clk),
    .enable      (round_valid),
    .test_enable (scan_en),
    .gated_clk   (llr_clk)
  );

  always_ff @(posedge llr_clk or negedge rst_n) begin
    if (!rst_n) begin
      llr_data <= '0;
    end else begin
      llr_data <= half_word;
    end
  end

  function automatic logic [15:0] minimum(input logic [15:0] a, input logic [15:0] b);
    return (b < a) ? b : a;
  endfunction

  function automatic candidate_t smaller(input candidate_t a, input candidate_t b);
    return (b.key < a.key) ? b : a;
  endfunction

  function automatic logic [7:0] saturate_8(input logic signed [17:0] value);
    if (value > 18'sd127) begin
      return 8'h7F;
    end else if (value < -18'sd128) begin
      return 8'h80;
    end else begin
      return value[7:0];
    end
  endfunction

endmodule
