// Unit bench of point_multiplier against the specification's pt(P, c) over the whole input range
//
// The system never drives a product into negative saturation (the largest
// component that the phasors and points can reach is 2043 in magnitude,
// Verification, Mutants and coverage), so the top-level bench cannot show
// that arm. Here the phasor takes every 12-bit value and the unit point every
// 10-bit value, both saturation arms included.
module point_multiplier_tb;

  logic        clk = 1'b0;
  logic [23:0] phasor;
  logic [19:0] unit_point;
  logic [23:0] product_point;

  point_multiplier dut (
    .clk          (clk),
    .phasor       (phasor),
    .unit_point   (unit_point),
    .product_point(product_point)
  );

  always #5 clk = ~clk;

  // sat_12(x): clamp to the range of a 12-bit signed number
  function automatic logic [11:0] sat_12(input longint value);
    if (value > 2047) return 12'h7FF;
    if (value < -2048) return 12'h800;
    return value[11:0];
  endfunction

  // The two components of pt(P, c) before sat_12:
  // (P_I c_I - P_Q c_Q + 256) >>> 9 and (P_I c_Q + P_Q c_I + 256) >>> 9
  function automatic void components(input logic [23:0] p, input logic [19:0] c, output longint re, output longint im);
    longint p_i = longint'($signed(p[11:0]));
    longint p_q = longint'($signed(p[23:12]));
    longint c_i = longint'($signed(c[9:0]));
    longint c_q = longint'($signed(c[19:10]));
    re = (p_i * c_i - p_q * c_q + 256) >>> 9;
    im = (p_i * c_q + p_q * c_i + 256) >>> 9;
  endfunction

  int unsigned checked = 0;
  int unsigned errors = 0;
  int unsigned high = 0;
  int unsigned low = 0;

  task automatic apply(input logic [23:0] p, input logic [19:0] c);
    logic [23:0] expected;
    longint re;
    longint im;
    phasor = p;
    unit_point = c;
    components(p, c, re, im);
    expected = {sat_12(im), sat_12(re)};
    @(posedge clk);
    #1;
    checked++;
    high += int'(re > 2047) + int'(im > 2047);
    low += int'(re < -2048) + int'(im < -2048);
    if (product_point !== expected) begin
      errors++;
      if (errors <= 10) begin
        $display("point_multiplier_tb: P = (%0d, %0d), c = (%0d, %0d): got %h, pt gives %h",
                 $signed(p[11:0]), $signed(p[23:12]), $signed(c[9:0]), $signed(c[19:10]), product_point, expected);
      end
    end
  endtask

  initial begin
    int seed = 1;
    logic [11:0] corners[6] = '{12'h800, 12'h801, 12'hFFF, 12'h000, 12'h7FE, 12'h7FF};
    logic [9:0] unit_corners[6] = '{10'h200, 10'h201, 10'h3FF, 10'h000, 10'h1FE, 10'h1FF};
    void'($urandom(seed));
    phasor = '0;
    unit_point = '0;
    @(posedge clk);
    // Every combination of extreme values
    foreach (corners[a]) foreach (corners[b]) foreach (unit_corners[x]) foreach (unit_corners[y]) begin
      apply({corners[b], corners[a]}, {unit_corners[y], unit_corners[x]});
    end
    // Random values over the whole range
    repeat (200000) begin
      apply(24'($urandom), 20'($urandom));
    end
    if (high == 0 || low == 0) begin
      $display("FAIL point_multiplier_tb: saturation arms reached %0d (high) and %0d (low) times", high, low);
      $fatal(1);
    end
    if (errors != 0) begin
      $display("FAIL point_multiplier_tb: %0d of %0d products differ from pt(P, c)", errors, checked);
      $fatal(1);
    end
    $display("PASS point_multiplier_tb: %0d products equal pt(P, c), %0d components saturated high and %0d low",
             checked, high, low);
    $finish;
  end

endmodule
