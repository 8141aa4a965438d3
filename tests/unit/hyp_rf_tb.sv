// Register file: random writes on both ports, eight reads a cycle, and the collision assertion
`timescale 1ns/1ps

module hyp_rf_tb;

  localparam int PORTS = 8;
  localparam int CYCLES = 20000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;

  always #3.7035 clk = !clk;

  logic                   write_enable_a;
  logic [4:0]             write_address_a;
  logic [23:0]            write_data_a;
  logic                   write_enable_b;
  logic [4:0]             write_address_b;
  logic [23:0]            write_data_b;
  logic                   read_enable;
  logic [PORTS-1:0][4:0]  read_address;
  logic [PORTS-1:0][23:0] read_data;

  hyp_rf #(.PORTS(PORTS)) u_rf (.*);

  logic [23:0]           shadow [32];
  logic [31:0]           written;
  logic [PORTS-1:0][4:0] address_held;
  int                    errors = 0;
  int                    checked = 0;
  bit                    collide;

  // Shadow copy and read check, one cycle behind the address registers
  always @(posedge clk) begin
    if (rst_n) begin
      for (int port = 0; port < PORTS; port++) begin
        if (written[address_held[port]]) begin
          checked++;
          if (read_data[port] !== shadow[address_held[port]]) begin
            errors++;
            if (errors < 10) begin
              $display("hyp_rf_tb: port %0d entry %0d read %06h, expected %06h", port, address_held[port],
                       read_data[port], shadow[address_held[port]]);
            end
          end
        end
      end
      if (read_enable) address_held <= read_address;
      if (write_enable_a) begin
        shadow[write_address_a] <= write_data_a;
        written[write_address_a] <= 1'b1;
      end
      if (write_enable_b) begin
        shadow[write_address_b] <= write_data_b;
        written[write_address_b] <= 1'b1;
      end
    end
  end

  initial begin
    collide = $test$plusargs("collide");
    written = '0;
    address_held = '0;
    {write_enable_a, write_enable_b, read_enable} = '0;
    {write_address_a, write_address_b, write_data_a, write_data_b, read_address} = '0;

    repeat (3) @(posedge clk);
    rst_n <= 1'b1;

    for (int i = 0; i < CYCLES; i++) begin
      @(negedge clk);
      write_enable_a = ($urandom_range(0, 2) == 0);
      write_enable_b = ($urandom_range(0, 2) == 0);
      write_address_a = 5'($urandom);
      write_address_b = 5'($urandom);
      if (write_enable_a && write_enable_b && write_address_a == write_address_b && !collide) begin
        write_address_b = write_address_a + 5'd1;
      end
      write_data_a = 24'($urandom);
      write_data_b = 24'($urandom);
      read_enable = ($urandom_range(0, 3) != 0);
      for (int port = 0; port < PORTS; port++) read_address[port] = 5'($urandom);
    end

    @(negedge clk);
    {write_enable_a, write_enable_b, read_enable} = '0;
    repeat (2) @(posedge clk);

    if (errors == 0 && checked > CYCLES) begin
      $display("PASS hyp_rf_tb: %0d reads checked", checked);
    end else begin
      $display("FAIL hyp_rf_tb: %0d errors in %0d reads", errors, checked);
    end
    $finish;
  end

endmodule
