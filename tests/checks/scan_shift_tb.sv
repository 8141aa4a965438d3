// Scan shift through every chain of the gate netlist
module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int CONFIG_CHAIN = 7;
  localparam int MARGIN = 8;
  localparam int SEGMENTS = 5;
  localparam int REPORTED_ERRORS = 10;

  logic        clk_core = 0;
  logic        clk_cfg = 0;
  logic        rst_core_n = 0;
  logic        rst_cfg_n = 0;
  logic [31:0] s_sym_tdata = '0;
  logic        s_sym_tvalid = 0;
  logic        s_sym_tready;
  logic [15:0] s_own_tdata = '0;
  logic        s_own_tvalid = 0;
  logic        s_own_tready;
  logic [63:0] m_llr_tdata;
  logic [1:0]  m_llr_tuser;
  logic        m_llr_tvalid;
  logic        m_llr_tready = 0;
  logic        cfg_req = 0;
  logic        cfg_write = 0;
  logic [11:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic        cfg_ack;
  logic        cfg_err;
  logic [31:0] cfg_rdata;
  logic        scan_en = 1;
  logic        test_mode = 1;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  demod dut (.*);

  // Shift clocks
  // clk_cfg runs a quarter period behind clk_core, so a chain that caught a
  // flop of the other clock would show it.
  always #20ns clk_core = !clk_core;

  initial begin
    #10ns;
    forever #20ns clk_cfg = !clk_cfg;
  end

  // Chain table from the database
  int length [CHAINS];
  bit inverting [CHAINS];
  int total_cycles [CHAINS];
  bit shifting = 0;
  bit finished [CHAINS];
  int errors [CHAINS];
  int arrival [CHAINS];

  initial begin
    for (int i = 0; i < CHAINS; i++) begin
      int value;
      if (!$value$plusargs($sformatf("length%0d=%%d", i), length[i]) || length[i] < 1) begin
        $display("CHECK FAIL chain %0d: no length given", i);
        $fatal(1);
      end
      if (!$value$plusargs($sformatf("inverting%0d=%%d", i), value)) begin
        $display("CHECK FAIL chain %0d: no polarity given", i);
        $fatal(1);
      end
      inverting[i] = value[0];
      total_cycles[i] = SEGMENTS * (length[i] + MARGIN) + length[i];
      arrival[i] = -1;
    end
  end

  // Reset pulse in test mode
  initial begin
    #95ns;
    rst_core_n = 1;
    rst_cfg_n = 1;
    #200ns;
    shifting = 1;
  end

  // Shift pattern
  // The bit entering at clock n. Segments of length + MARGIN bits each:
  // a zero flush, a walking one, a walking zero, alternating bits and a
  // pseudo-random sequence that no shifted or inverted copy matches.
  function automatic bit pattern(int chain, int n, logic [15:0] lfsr);
    int segment = n / (length[chain] + MARGIN);
    int offset = n % (length[chain] + MARGIN);
    case (segment)
      0: return 0;
      1: return offset == 0;
      2: return offset != 0;
      3: return offset[0];
      default: return lfsr[0];
    endcase
  endfunction

  function automatic string segment_name(int chain, int n);
    case (n / (length[chain] + MARGIN))
      0: return "zero flush";
      1: return "walking one";
      2: return "walking zero";
      3: return "alternating";
      default: return "pseudo-random";
    endcase
  endfunction

  // Drive and compare at the falling edge of each chain's clock
  for (genvar i = 0; i < CHAINS; i++) begin : chain
    wire clock = i == CONFIG_CHAIN ? clk_cfg : clk_core;
    bit driven [$];
    logic [15:0] lfsr = 16'hace1 ^ 16'(i);
    int cycle = 0;

    always @(negedge clock) begin
      if (shifting && !finished[i]) begin
        automatic bit observed = scan_out[i] ^ inverting[i];

        if (cycle >= length[i]) begin
          automatic bit expected = driven[cycle - length[i]];
          if (observed !== expected) begin
            errors[i]++;
            if (errors[i] <= REPORTED_ERRORS) begin
              $display("CHECK FAIL chain %0d cycle %0d: scan_out[%0d] is %0b, expected %0b (bit %0d of the %s)",
                       i, cycle, i, scan_out[i], expected ^ inverting[i], cycle - length[i],
                       segment_name(i, cycle - length[i]));
            end
          end
        end

        // The first one after the flush gives the measured length.
        if (arrival[i] < 0 && observed && cycle > length[i] + MARGIN && cycle < 2 * (length[i] + MARGIN) + length[i]) begin
          arrival[i] = cycle - (length[i] + MARGIN);
        end

        if (cycle == total_cycles[i]) begin
          finished[i] = 1;
        end else begin
          automatic bit next = pattern(i, cycle, lfsr);
          lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
          driven.push_back(next);
          scan_in[i] = next ^ inverting[i];
          cycle++;
        end
      end
    end
  end

  // Verdict
  initial begin
    int failed;
    wait (shifting);
    for (int i = 0; i < CHAINS; i++) begin
      wait (finished[i]);
    end
    failed = 0;
    for (int i = 0; i < CHAINS; i++) begin
      $display("chain %0d on %0s: %0d flops, %0d bits compared, %0d wrong, walking one %0s",
               i, i == CONFIG_CHAIN ? "clk_cfg" : "clk_core", length[i], total_cycles[i] - length[i] + 1,
               errors[i], arrival[i] < 0 ? "never seen" : $sformatf("after %0d clocks", arrival[i]));
      if (errors[i] || arrival[i] != length[i]) begin
        failed++;
      end
    end
    if (failed) begin
      $display("CHECK FAIL scan shift: %0d of %0d chains", failed, CHAINS);
      $fatal(1);
    end
    $display("CHECK PASS scan shift: %0d chains", CHAINS);
    $finish;
  end

  // Time limit
  initial begin
    #2ms;
    $display("CHECK FAIL scan shift: time limit reached");
    $fatal(1);
  end

endmodule
