// Bad input of the reset-domain check: request_seen is cleared asynchronously
// from a clk_core synchronizer of rst_cfg_n, while request_held does it right.
module reset_domains_bad (
  input  logic clk_core,
  input  logic clk_cfg,
  input  logic rst_core_n,
  input  logic rst_cfg_n,
  input  logic test_mode,
  input  logic request,
  output logic request_seen,
  output logic request_held,
  output logic answer
);

  // Own reset synchronizers
  logic core_stage1;
  logic core_stage2;
  logic core_reset_n;
  logic cfg_stage1;
  logic cfg_stage2;
  logic cfg_reset_n;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      core_stage1 <= 1'b0;
      core_stage2 <= 1'b0;
    end else begin
      core_stage1 <= 1'b1;
      core_stage2 <= core_stage1;
    end
  end

  assign core_reset_n = test_mode ? rst_core_n : core_stage2;

  always_ff @(posedge clk_cfg or negedge rst_cfg_n) begin
    if (!rst_cfg_n) begin
      cfg_stage1 <= 1'b0;
      cfg_stage2 <= 1'b0;
    end else begin
      cfg_stage1 <= 1'b1;
      cfg_stage2 <= cfg_stage1;
    end
  end

  assign cfg_reset_n = test_mode ? rst_cfg_n : cfg_stage2;

  // Register-port reset seen from clk_core
  logic view_stage1;
  logic cfg_running_n;

  always_ff @(posedge clk_core or negedge rst_cfg_n) begin
    if (!rst_cfg_n) begin
      view_stage1 <= 1'b0;
      cfg_running_n <= 1'b0;
    end else begin
      view_stage1 <= 1'b1;
      cfg_running_n <= view_stage1;
    end
  end

  // Faulty: asynchronous clear from the other domain's reset
  logic handshake_reset_n;

  assign handshake_reset_n = core_reset_n & cfg_running_n;

  always_ff @(posedge clk_core or negedge handshake_reset_n) begin
    if (!handshake_reset_n) begin
      request_seen <= 1'b0;
    end else begin
      request_seen <= request;
    end
  end

  // Correct: two more flops, then a synchronous clear
  logic [1:0] cfg_running_seen;

  always_ff @(posedge clk_core or negedge core_reset_n) begin
    if (!core_reset_n) begin
      cfg_running_seen <= 2'b00;
    end else begin
      cfg_running_seen <= {cfg_running_seen[0], cfg_running_n};
    end
  end

  always_ff @(posedge clk_core or negedge core_reset_n) begin
    if (!core_reset_n) begin
      request_held <= 1'b0;
    end else if (!cfg_running_seen[1]) begin
      request_held <= 1'b0;
    end else begin
      request_held <= request;
    end
  end

  always_ff @(posedge clk_cfg or negedge cfg_reset_n) begin
    if (!cfg_reset_n) begin
      answer <= 1'b0;
    end else begin
      answer <= request_held;
    end
  end

endmodule
