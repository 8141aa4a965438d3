// Complex product pt(P, c) of a 12-bit phasor and a 10-bit unit point, products registered
module point_multiplier (
  input  logic        clk,
  input  logic [23:0] phasor,
  input  logic [19:0] unit_point,
  output logic [23:0] product_point
);

  logic signed [11:0] phasor_i;
  logic signed [11:0] phasor_q;
  logic signed [9:0]  unit_i;
  logic signed [9:0]  unit_q;

  assign phasor_i = phasor[11:0];
  assign phasor_q = phasor[23:12];
  assign unit_i = unit_point[9:0];
  assign unit_q = unit_point[19:10];

  logic signed [21:0] product_ii;
  logic signed [21:0] product_qq;
  logic signed [21:0] product_iq;
  logic signed [21:0] product_qi;

  // Products, no reset
  always_ff @(posedge clk) begin
    product_ii <= phasor_i * unit_i;
    product_qq <= phasor_q * unit_q;
    product_iq <= phasor_i * unit_q;
    product_qi <= phasor_q * unit_i;
  end

  // Sum, round and saturate
  logic signed [22:0] sum_i;
  logic signed [22:0] sum_q;

  assign sum_i = 23'(product_ii) - 23'(product_qq) + 23'sd256;
  assign sum_q = 23'(product_iq) + 23'(product_qi) + 23'sd256;
  assign product_point = {saturate_12(sum_q[22:9]), saturate_12(sum_i[22:9])};

  function automatic logic [11:0] saturate_12(input logic signed [13:0] value);
    if (value > 14'sd2047) begin
      return 12'h7FF;
    end else if (value < -14'sd2048) begin
      return 12'h800;
    end else begin
      return value[11:0];
    end
  endfunction

endmodule
