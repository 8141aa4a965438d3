// Hypothesis register file of 32 scaled points, entry = bank * 16 + label.
// Each row is a 24-bit register {Q, I} on its own gated clock, written from
// one of the two generator ports. Each read port keeps its address here as a
// one-hot row select, so the read path is that register, an AND-OR selector
// and the lane operand register, with nothing else in the cycle.
module hyp_rf #(
  parameter int PORTS = 8
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   write_enable_a,
  input  logic [4:0]             write_address_a,
  input  logic [23:0]            write_data_a,
  input  logic                   write_enable_b,
  input  logic [4:0]             write_address_b,
  input  logic [23:0]            write_data_b,

  input  logic                   read_enable,
  input  logic [PORTS-1:0][4:0]  read_address,
  output logic [PORTS-1:0][23:0] read_data
);

  logic [31:0][23:0]      entry;
  logic [PORTS-1:0][31:0] select_q;

  // Rows
  for (genvar row = 0; row < 32; row++) begin : g_row
    logic        hit_a;
    logic        hit_b;
    logic        row_clk;
    logic [23:0] value;

    assign hit_a = write_enable_a && (write_address_a == 5'(row));
    assign hit_b = write_enable_b && (write_address_b == 5'(row));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (hit_a || hit_b),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    // Row data, no reset
    always_ff @(posedge row_clk) begin
      value <= hit_a ? write_data_a : write_data_b;
    end

    assign entry[row] = value;
  end

  // Read-address registers
  // The address is decoded before its register. A binary address bit fans out
  // to 384 multiplexer inputs, and its buffer chain took 4.5 ns after global
  // routing, while each one-hot select drives only its row's 24 AND gates.
  for (genvar port = 0; port < PORTS; port++) begin : g_port
    logic [31:0] select;
    logic [23:0] selected [32];

    always_comb begin
      select = '0;
      select[read_address[port]] = 1'b1;
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        select_q[port] <= 32'd1;
      end else if (read_enable) begin
        select_q[port] <= select;
      end
    end

    // Read selector
    for (genvar row = 0; row < 32; row++) begin : g_term
      assign selected[row] = entry[row] & {24{select_q[port][row]}};
    end

    always_comb begin
      read_data[port] = '0;
      for (int row = 0; row < 32; row++) begin
        read_data[port] = read_data[port] | selected[row];
      end
    end
  end

  // Write-port collision
  always_ff @(posedge clk) begin
    if (write_enable_a && write_enable_b) begin
      assert (write_address_a != write_address_b)
        else $error("hyp_rf: both write ports address entry %0d", write_address_a);
    end
  end

endmodule
