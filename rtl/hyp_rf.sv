// Hypothesis register file of 32 scaled points, entry = bank * 16 + label.
// Each row is a 24-bit register {Q, I} on its own gated clock, written from
// one of the two generator ports. Each read port has its address register
// here, so the read path is that register, the 32:1 multiplexer and the lane
// operand register, with nothing else in the cycle.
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
  logic [PORTS-1:0][4:0]  address_q;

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
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      address_q <= '0;
    end else if (read_enable) begin
      address_q <= read_address;
    end
  end

  // Read multiplexers
  for (genvar port = 0; port < PORTS; port++) begin : g_port
    assign read_data[port] = entry[address_q[port]];
  end

  // Write-port collision
  always_ff @(posedge clk) begin
    if (write_enable_a && write_enable_b) begin
      assert (write_address_a != write_address_b)
        else $error("hyp_rf: both write ports address entry %0d", write_address_a);
    end
  end

endmodule
