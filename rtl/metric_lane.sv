// Metric lane: takes one register-file point a cycle, subtracts it from the
// replica-subtracted symbol z_k chosen by the replica index, saturates the
// residual to 11 bits and forms (r_I^2 + r_Q^2) >> 6. The residual and the
// point are carried along with the metric because the reduction keeps the
// winner's values for the tracker. Every stage has its own clock gate.
module metric_lane (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             read_valid,
  input  logic [1:0]       read_replica,
  input  logic [23:0]      read_point,
  input  logic [3:0][25:0] replica_symbol,

  output logic [15:0]      metric,
  output logic [21:0]      residual,
  output logic [23:0]      point
);

  logic              operand_valid;
  logic              residual_valid;
  logic              square_valid;

  logic              operand_clk;
  logic              residual_clk;
  logic              square_clk;
  logic              metric_clk;

  logic [23:0]       operand_point;
  logic [1:0]        operand_replica;

  logic [21:0]       residual_value;
  logic [23:0]       residual_point;

  logic [20:0]       squared_i;
  logic [20:0]       squared_q;
  logic [20:2]       square_i;
  logic [20:2]       square_q;
  logic [21:0]       square_residual;
  logic [23:0]       square_point;

  logic [25:0]       symbol;
  logic signed [13:0] difference_i;
  logic signed [13:0] difference_q;
  logic signed [10:0] saturated_i;
  logic signed [10:0] saturated_q;
  logic [19:0]       distance;

  // Stage valids
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      residual_valid <= 1'b0;
      square_valid <= 1'b0;
    end else begin
      operand_valid <= read_valid;
      residual_valid <= operand_valid;
      square_valid <= residual_valid;
    end
  end

  // Clock gates
  clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (read_valid),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  clock_gate u_residual_gate (
    .clk         (clk),
    .enable      (operand_valid),
    .test_enable (scan_en),
    .gated_clk   (residual_clk)
  );

  clock_gate u_square_gate (
    .clk         (clk),
    .enable      (residual_valid),
    .test_enable (scan_en),
    .gated_clk   (square_clk)
  );

  clock_gate u_metric_gate (
    .clk         (clk),
    .enable      (square_valid),
    .test_enable (scan_en),
    .gated_clk   (metric_clk)
  );

  // Operand register, no reset
  always_ff @(posedge operand_clk) begin
    operand_point <= read_point;
    operand_replica <= read_replica;
  end

  // Residual stage, no reset
  assign symbol = replica_symbol[operand_replica];
  assign difference_i = $signed({symbol[12], symbol[12:0]}) - $signed({{2{operand_point[11]}}, operand_point[11:0]});
  assign difference_q = $signed({symbol[25], symbol[25:13]}) - $signed({{2{operand_point[23]}}, operand_point[23:12]});
  assign saturated_i = saturate_11(difference_i);
  assign saturated_q = saturate_11(difference_q);

  always_ff @(posedge residual_clk) begin
    residual_value <= {saturated_q, saturated_i};
    residual_point <= operand_point;
  end

  // Square stage, no reset
  // Bit 1 of a square is always 0 and bit 0 cannot carry past it, so the two
  // low bits never reach the metric and are not registered.
  assign squared_i = square(residual_value[10:0]);
  assign squared_q = square(residual_value[21:11]);

  always_ff @(posedge square_clk) begin
    square_i <= squared_i[20:2];
    square_q <= squared_q[20:2];
    square_residual <= residual_value;
    square_point <= residual_point;
  end

  // Sum stage, no reset
  assign distance = {1'b0, square_i} + {1'b0, square_q};

  always_ff @(posedge metric_clk) begin
    metric <= distance[19:4];
    residual <= square_residual;
    point <= square_point;
  end

  // Folded squarer: with s the sign and m the one's complement magnitude,
  // r^2 = m^2 + 2sm + s, and each cross product m_i m_j enters once at twice
  // its weight. That is about half the partial products of a multiplier.
  function automatic logic [20:0] square(input logic [10:0] value);
    logic       negative;
    logic [9:0] magnitude;
    logic [20:0] total;
    negative = value[10];
    magnitude = value[9:0] ^ {10{negative}};
    total = 21'(negative);
    for (int i = 0; i < 10; i++) begin
      total = total + (21'(magnitude[i]) << (2 * i)) + (21'(magnitude[i] && negative) << (i + 1));
      for (int j = i + 1; j < 10; j++) begin
        total = total + (21'(magnitude[i] && magnitude[j]) << (i + j + 1));
      end
    end
    return total;
  endfunction

  function automatic logic signed [10:0] saturate_11(input logic signed [13:0] value);
    if (value > 14'sd1023) begin
      return 11'sd1023;
    end else if (value < -14'sd1024) begin
      return -11'sd1024;
    end else begin
      return value[10:0];
    end
  endfunction

endmodule
