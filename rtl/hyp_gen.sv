// Hypothesis generator. After each block, and once at start, it turns the new
// estimates into the desired phasor G and the four replica phasors R_k through
// one pipelined sine-table and amplitude unit, then writes the 16 points
// pt(G, c(d)) of the idle bank, two a cycle from one complex multiplier. For
// every symbol it also forms the replica cloud pt(R_k, c_own) of the next one
// with two complex multipliers, k = 0, 1 first and then k = 2, 3.
module hyp_gen (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // Refresh
  input  logic             refresh_start,
  input  logic [15:0]      phase_d,
  input  logic [15:0]      phase_o,
  input  logic [10:0]      amplitude,
  input  logic [1:0]       modcod,
  input  logic [10:0]      des_amp,
  input  logic [11:0]      spacing,
  input  logic             bank_active,
  input  logic             bank_taken,
  output logic             bank_ready,
  output logic             phasors_ready,

  // Register-file write ports
  output logic             write_enable_a,
  output logic [4:0]       write_address_a,
  output logic [23:0]      write_data_a,
  output logic             write_enable_b,
  output logic [4:0]       write_address_b,
  output logic [23:0]      write_data_b,

  // Replica cloud
  input  logic             replica_switch,
  input  logic             cloud_launch,
  input  logic [19:0]      cloud_point,
  output logic [3:0][23:0] cloud
);

  // Phase sequence
  // The capture takes effect in the cycle of refresh_start, so DES_AMP and
  // SPACING of the new epoch are read from then on. Step 0 looks up the
  // desired phase, steps 1 to 4 the four replica phases.
  logic        sequence_busy;
  logic [2:0]  sequence_step;
  logic [15:1] replica_phase;
  logic [15:0] lookup_phase;
  logic        lookup_enable;
  logic [2:0]  lookup_tag;
  logic        replica_phase_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sequence_busy <= 1'b0;
      sequence_step <= '0;
    end else if (refresh_start) begin
      sequence_busy <= 1'b1;
      sequence_step <= 3'd1;
    end else if (sequence_busy) begin
      sequence_busy <= (sequence_step != 3'd4);
      sequence_step <= sequence_step + 3'd1;
    end
  end

  assign lookup_enable = refresh_start || sequence_busy;
  assign lookup_phase = refresh_start ? phase_d : {replica_phase, 1'b0};
  assign lookup_tag = refresh_start ? 3'd0 : sequence_step;

  clock_gate u_replica_phase_gate (
    .clk         (clk),
    .enable      (lookup_enable),
    .test_enable (scan_en),
    .gated_clk   (replica_phase_clk)
  );

  // Replica phase accumulator, no reset
  // The steps are even, so bit 0 keeps its first value, and the table never
  // reads it. The accumulator holds bits 15 to 1 only.
  always_ff @(posedge replica_phase_clk) begin
    if (refresh_start) begin
      replica_phase <= 15'((phase_o - 16'(3 * spacing)) >> 1);
    end else begin
      replica_phase <= replica_phase + {3'd0, spacing};
    end
  end

  // Quarter-wave table
  logic [6:0] table_index;
  logic [9:0] rising;
  logic [9:0] falling;
  logic signed [10:0] cosine;
  logic signed [10:0] sine;

  assign table_index = lookup_phase[13:7];

  sine_rom u_rising (
    .index (table_index),
    .value (rising)
  );

  sine_rom u_falling (
    .index (~table_index),
    .value (falling)
  );

  always_comb begin
    case (lookup_phase[15:14])
      2'd0: begin
        cosine = $signed({1'b0, falling});
        sine = $signed({1'b0, rising});
      end
      2'd1: begin
        cosine = -$signed({1'b0, rising});
        sine = $signed({1'b0, falling});
      end
      2'd2: begin
        cosine = -$signed({1'b0, falling});
        sine = -$signed({1'b0, rising});
      end
      default: begin
        cosine = $signed({1'b0, rising});
        sine = -$signed({1'b0, falling});
      end
    endcase
  end

  // Lookup stage
  logic               scale_valid;
  logic [2:0]         scale_tag;
  logic [10:0]        scale_amplitude;
  logic signed [10:0] scale_cosine;
  logic signed [10:0] scale_sine;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scale_valid <= 1'b0;
      scale_tag <= '0;
    end else begin
      scale_valid <= lookup_enable;
      scale_tag <= lookup_tag;
    end
  end

  // Lookup registers, no reset
  always_ff @(posedge clk) begin
    scale_cosine <= cosine;
    scale_sine <= sine;
    scale_amplitude <= refresh_start ? des_amp : amplitude;
  end

  // Amplitude stage
  logic signed [21:0] scaled_cosine;
  logic signed [21:0] scaled_sine;
  logic               round_valid;
  logic [2:0]         round_tag;
  logic signed [21:9] round_cosine;
  logic signed [21:9] round_sine;

  assign scaled_cosine = $signed({1'b0, scale_amplitude}) * scale_cosine;
  assign scaled_sine = $signed({1'b0, scale_amplitude}) * scale_sine;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      round_valid <= 1'b0;
      round_tag <= '0;
    end else begin
      round_valid <= scale_valid;
      round_tag <= scale_tag;
    end
  end

  // Amplitude products, no reset
  // The rounding adds 512 and keeps bits 21 to 10, so bits 8 to 0 of the
  // products can never reach the phasor and are not registered.
  always_ff @(posedge clk) begin
    round_cosine <= scaled_cosine[21:9];
    round_sine <= scaled_sine[21:9];
  end

  // Phasor rounding
  logic signed [12:0] rounded_cosine;
  logic signed [12:0] rounded_sine;
  logic [23:0]        phasor;
  logic [23:0]        desired_phasor;
  logic [3:0][23:0]   replica_next;
  logic [3:0][23:0]   replica_current;

  assign rounded_cosine = round_cosine + 13'sd1;
  assign rounded_sine = round_sine + 13'sd1;
  assign phasor = {rounded_sine[12:1], rounded_cosine[12:1]};

  // Phasors, no reset
  logic phasor_clk;
  logic replica_current_clk;

  clock_gate u_phasor_gate (
    .clk         (clk),
    .enable      (round_valid),
    .test_enable (scan_en),
    .gated_clk   (phasor_clk)
  );

  clock_gate u_replica_current_gate (
    .clk         (clk),
    .enable      (replica_switch),
    .test_enable (scan_en),
    .gated_clk   (replica_current_clk)
  );

  always_ff @(posedge phasor_clk) begin
    if (round_tag == 3'd0) begin
      desired_phasor <= phasor;
    end
    for (int k = 0; k < 4; k++) begin
      if (round_tag == 3'(k + 1)) begin
        replica_next[k] <= phasor;
      end
    end
  end

  always_ff @(posedge replica_current_clk) begin
    replica_current <= replica_next;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phasors_ready <= 1'b0;
    end else if (round_valid && round_tag == 3'd4) begin
      phasors_ready <= 1'b1;
    end else if (replica_switch) begin
      phasors_ready <= 1'b0;
    end
  end

  // Bank sequence
  // Every constellation is symmetric about the I axis and the origin, so the
  // four products of one base point c give pt(G, c), pt(G, conj c),
  // pt(G, -conj c) and pt(G, -c) exactly, with only signs changed before the
  // rounding. One complex multiplier therefore writes two entries a cycle.
  // The base point is looked up a cycle ahead of the multiplier.
  logic       bank_start;
  logic       plan_busy;
  logic [2:0] plan_count;
  logic       plan_enable;
  logic [2:0] plan_step;
  logic [3:0] plan_base;
  logic [9:0] base_i;
  logic [9:0] base_q;

  assign bank_start = round_valid && round_tag == 3'd0;
  assign plan_enable = bank_start || plan_busy;
  assign plan_step = bank_start ? 3'd0 : plan_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      plan_busy <= 1'b0;
      plan_count <= '0;
    end else if (plan_enable) begin
      plan_busy <= (plan_step != 3'd7);
      plan_count <= plan_step + 3'd1;
    end
  end

  always_comb begin
    plan_base = {plan_step[2:1], 2'b00};
    if (modcod == 2'd1) begin
      plan_base = (plan_step[1:0] == 2'd2) ? 4'd1 : (plan_step[1:0] == 2'd3) ? 4'd4 : 4'd0;
    end
  end

  const_rom u_base_rom (
    .constellation (modcod),
    .label         (plan_base),
    .point_i       (base_i),
    .point_q       (base_q)
  );

  // Base point and write plan
  // Both ports write into the same half of the bank, so label bit 3 is port
  // A's alone. Port A writes pt(G, c) or pt(G, -conj c), so one bit sets both
  // of its form bits, and both ports write zeros together.
  typedef struct packed {
    logic [2:0] label_b;
    logic [3:0] label_a;
    logic [1:0] form_b;
    logic       form_a;
    logic       zero;
  } write_plan_t;

  logic        multiply_valid;
  logic [19:0] multiply_point;
  write_plan_t multiply_plan;
  logic        plan_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      multiply_valid <= 1'b0;
    end else begin
      multiply_valid <= plan_enable;
    end
  end

  clock_gate u_plan_gate (
    .clk         (clk),
    .enable      (plan_enable),
    .test_enable (scan_en),
    .gated_clk   (plan_clk)
  );

  always_ff @(posedge plan_clk or negedge rst_n) begin
    if (!rst_n) begin
      multiply_plan <= '0;
    end else begin
      multiply_plan <= write_plan(modcod, plan_step);
    end
  end

  // Base point, no reset
  always_ff @(posedge plan_clk) begin
    multiply_point <= {base_q, base_i};
  end

  // Bank products
  logic signed [11:0] desired_i;
  logic signed [11:0] desired_q;
  logic signed [9:0]  unit_i;
  logic signed [9:0]  unit_q;
  logic signed [21:0] bank_ii;
  logic signed [21:0] bank_qq;
  logic signed [21:0] bank_iq;
  logic signed [21:0] bank_qi;
  logic               derive_valid;
  write_plan_t        derive_plan;
  logic               multiply_clk;

  assign desired_i = desired_phasor[11:0];
  assign desired_q = desired_phasor[23:12];
  assign unit_i = multiply_point[9:0];
  assign unit_q = multiply_point[19:10];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      derive_valid <= 1'b0;
    end else begin
      derive_valid <= multiply_valid;
    end
  end

  clock_gate u_multiply_gate (
    .clk         (clk),
    .enable      (multiply_valid),
    .test_enable (scan_en),
    .gated_clk   (multiply_clk)
  );

  always_ff @(posedge multiply_clk or negedge rst_n) begin
    if (!rst_n) begin
      derive_plan <= '0;
    end else begin
      derive_plan <= multiply_plan;
    end
  end

  // Products, no reset
  always_ff @(posedge multiply_clk) begin
    bank_ii <= desired_i * unit_i;
    bank_qq <= desired_q * unit_q;
    bank_iq <= desired_i * unit_q;
    bank_qi <= desired_q * unit_i;
  end

  // Derived points
  // Each component is +-a +-b + 256 of two products, with the signs set by
  // the form, so one three-operand addition forms it before the shift.
  logic [1:0][23:0] bank_point;
  logic [1:0]       conjugate;
  logic [1:0]       negate;
  logic             write_last;

  assign conjugate = {derive_plan.form_b[0], derive_plan.form_a};
  assign negate = {derive_plan.form_b[1], derive_plan.form_a};

  for (genvar port = 0; port < 2; port++) begin : g_derive
    assign bank_point[port] = {round_point(bank_iq, bank_qi, conjugate[port] ^ negate[port], negate[port]),
                               round_point(bank_ii, bank_qq, negate[port], !(conjugate[port] ^ negate[port]))};
  end

  // Write ports
  // The ports share the enable and the address bits of bank and half.
  logic       write_enable;
  logic [2:0] write_label_b;
  logic       derive_clk;

  assign write_enable_a = write_enable;
  assign write_enable_b = write_enable;
  assign write_address_b = {write_address_a[4:3], write_label_b};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
      write_last <= 1'b0;
      bank_ready <= 1'b0;
    end else begin
      write_enable <= derive_valid;
      write_last <= derive_valid && !multiply_valid;
      if (write_enable && write_last) begin
        bank_ready <= 1'b1;
      end else if (bank_taken) begin
        bank_ready <= 1'b0;
      end
    end
  end

  clock_gate u_derive_gate (
    .clk         (clk),
    .enable      (derive_valid),
    .test_enable (scan_en),
    .gated_clk   (derive_clk)
  );

  always_ff @(posedge derive_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_address_a <= '0;
      write_label_b <= '0;
      write_data_a <= '0;
      write_data_b <= '0;
    end else begin
      write_address_a <= {~bank_active, derive_plan.label_a};
      write_label_b <= derive_plan.label_b;
      write_data_a <= derive_plan.zero ? 24'd0 : bank_point[0];
      write_data_b <= derive_plan.zero ? 24'd0 : bank_point[1];
    end
  end

  // Cloud sequence
  // The own point stays at the head of the sequencer's queue for both cycles
  // of a launch, k = 0, 1 in the launch cycle and k = 2, 3 in the next.
  logic             cloud_high;
  logic             cloud_sum_valid;
  logic             cloud_sum_high;
  logic [1:0][23:0] cloud_phasor;
  logic [1:0][23:0] cloud_product;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cloud_high <= 1'b0;
      cloud_sum_valid <= 1'b0;
      cloud_sum_high <= 1'b0;
    end else begin
      cloud_high <= cloud_launch;
      cloud_sum_valid <= cloud_launch || cloud_high;
      cloud_sum_high <= cloud_high;
    end
  end

  // Phasor selection, registered, no reset
  // The selection is made one cycle ahead from the next state of cloud_high
  // (cloud_launch) and of replica_current (replica_next on a switch), so
  // cloud_phasor holds in each cycle what a select on cloud_high and
  // replica_current would give, and the 12 x 10 products start from a
  // register. Changed after the RTL freeze: run 8's global-route report had
  // the select and the products in one cycle, at -1.176 ns.
  logic [3:0][23:0] replica_following;

  assign replica_following = replica_switch ? replica_next : replica_current;

  always_ff @(posedge clk) begin
    cloud_phasor <= cloud_launch ? {replica_following[3], replica_following[2]}
                                 : {replica_following[1], replica_following[0]};
  end

  for (genvar port = 0; port < 2; port++) begin : g_cloud
    point_multiplier u_multiplier (
      .clk           (clk),
      .phasor        (cloud_phasor[port]),
      .unit_point    (cloud_point),
      .product_point (cloud_product[port])
    );
  end

  // Cloud, no reset
  // Both halves share one gate, because Verilator takes two clocks on parts
  // of one variable as a multiple driver.
  logic cloud_clk;

  clock_gate u_cloud_gate (
    .clk         (clk),
    .enable      (cloud_sum_valid),
    .test_enable (scan_en),
    .gated_clk   (cloud_clk)
  );

  always_ff @(posedge cloud_clk) begin
    if (!cloud_sum_high) begin
      cloud[0] <= cloud_product[0];
      cloud[1] <= cloud_product[1];
    end else begin
      cloud[2] <= cloud_product[0];
      cloud[3] <= cloud_product[1];
    end
  end

  // Labels, forms (bit 0 conjugates, bit 1 negates) and zero flag of ports
  // A and B in each of the eight write cycles
  function automatic write_plan_t write_plan(input logic [1:0] code, input logic [2:0] step);
    logic [3:0] base;
    base = {step[2:1], 2'b00};
    if (code == 2'd1) begin
      case (step)
        3'd0:    return {3'd5, 4'd0, 2'd1, 1'b0, 1'b0};
        3'd1:    return {3'd3, 4'd6, 2'd2, 1'b1, 1'b0};
        3'd2:    return {3'd2, 4'd1, 2'd2, 1'b0, 1'b0};
        3'd3:    return {3'd7, 4'd4, 2'd1, 1'b0, 1'b0};
        default: return {step[1:0], 1'b1, step, 1'b0, 2'd0, 1'b0, 1'b1};
      endcase
    end else if (code == 2'd0 && step >= 3'd2) begin
      return {step[1:0], 1'b1, step, 1'b0, 2'd0, 1'b0, 1'b1};
    end else if (step[0]) begin
      return {base[2:0] | 3'd3, base | 4'd2, 2'd2, 1'b1, 1'b0};
    end else begin
      return {base[2:0] | 3'd1, base, 2'd1, 1'b0, 1'b0};
    end
  endfunction

  // Round half up and saturate +-a +-b, using -x = ~x + 1
  function automatic logic [11:0] round_point(input logic signed [21:0] a, input logic signed [21:0] b,
                                              input logic negate_a, input logic negate_b);
    logic signed [21:0] term_a;
    logic signed [21:0] term_b;
    logic signed [22:0] rounded;
    term_a = negate_a ? ~a : a;
    term_b = negate_b ? ~b : b;
    rounded = 23'(term_a) + 23'(term_b) + 23'sd256 + 23'(negate_a) + 23'(negate_b);
    if ($signed(rounded[22:9]) > 14'sd2047) begin
      return 12'h7FF;
    end else if ($signed(rounded[22:9]) < -14'sd2048) begin
      return 12'h800;
    end else begin
      return rounded[20:9];
    end
  endfunction

endmodule
