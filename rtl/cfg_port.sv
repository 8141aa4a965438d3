// The host's four-phase handshake is taken on clk_cfg and passed to cfg_regs as
// a held request level, which the core answers with a held acknowledge level.
// PORT_STATUS is answered here without crossing. A request that a reset cuts is
// answered once with zero data, cfg_err and PORT_STATUS.CUT set, and is never
// passed on again.
module cfg_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_reset_pin_n,
  input  logic        test_mode,
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [11:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic        cfg_err,
  output logic [31:0] cfg_rdata,
  output logic        xfer_request,
  output logic        xfer_write,
  output logic [11:0] xfer_address,
  output logic [31:0] xfer_write_data,
  input  logic        xfer_ack,
  input  logic [31:0] xfer_read_data
);

  localparam logic [11:0] PORT_STATUS_ADDRESS = 12'hFFF;

  typedef enum logic [1:0] {
    IDLE,
    ISSUE,
    ANSWER
  } state_t;

  state_t state;
  logic core_reset_view_n;
  logic core_running;
  logic ack_seen;
  logic host_request;
  logic host_sampled;
  logic request_low_seen;
  logic launched;
  logic cut;
  logic host_write;
  logic [11:0] host_address;
  logic [31:0] host_write_data;
  logic launch;

  // Core reset seen from clk_cfg
  reset_sync u_core_reset_view (
    .clk         (clk),
    .reset_pin_n (core_reset_pin_n),
    .test_mode   (test_mode),
    .reset_n     (core_reset_view_n)
  );

  // The view falls asynchronously, so it passes two more flops before any
  // logic here reads it. It then acts only as a synchronous clear, and the
  // port takes the core to be in reset during its own reset.
  sync_2ff u_core_running_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (core_reset_view_n),
    .q     (core_running)
  );

  // No clear from the core reset here. An acknowledge that gets through
  // always answers an access that the core has performed.
  sync_2ff u_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (xfer_ack),
    .q     (ack_seen)
  );

  // Host inputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_request <= 1'b0;
      host_sampled <= 1'b0;
    end else begin
      host_request <= cfg_req;
      host_sampled <= 1'b1;
    end
  end

  // Host's direction, address and data, taken while idle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_write <= 1'b0;
      host_address <= '0;
    end else if (state == IDLE) begin
      host_write <= cfg_write;
      host_address <= cfg_addr;
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      host_write_data <= cfg_wdata;
    end
  end

  // The registers that cross with the request load only as an access is
  // launched and have no reset. A port reset can meet an access that the
  // core has already started, which then still reads them.
  assign launch = (state == IDLE) && host_sampled && host_request && request_low_seen
                  && (host_address != PORT_STATUS_ADDRESS);

  always_ff @(posedge clk) begin
    if (launch) begin
      xfer_write <= host_write;
      xfer_address <= host_address;
      xfer_write_data <= host_write_data;
    end
  end

  // A request that was already high when the port left reset may have been
  // served before the reset, so it is answered as cut. Only a request that
  // rises after the port has seen cfg_req low is performed.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_low_seen <= 1'b0;
    end else if (host_sampled && !host_request) begin
      request_low_seen <= 1'b1;
    end
  end

  // Access sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      launched <= 1'b0;
      cfg_ack <= 1'b0;
      cfg_err <= 1'b0;
      cfg_rdata <= '0;
      cut <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (host_sampled && host_request) begin
            if (!request_low_seen) begin
              cut <= 1'b1;
              cfg_rdata <= '0;
              cfg_err <= 1'b1;
              cfg_ack <= 1'b1;
              state <= ANSWER;
            end else if (host_address == PORT_STATUS_ADDRESS) begin
              if (host_write && host_write_data[0]) begin
                cut <= 1'b0;
              end
              cfg_rdata <= host_write ? '0 : {31'd0, cut};
              cfg_ack <= 1'b1;
              state <= ANSWER;
            end else begin
              state <= ISSUE;
            end
          end
        end

        ISSUE: begin
          if (ack_seen) begin
            cfg_rdata <= xfer_read_data;
            cfg_ack <= 1'b1;
            launched <= 1'b0;
            state <= ANSWER;
          end else if (launched && !xfer_request) begin
            // cleared by a core reset after launch: answer once the core runs
            if (core_running) begin
              cut <= 1'b1;
              cfg_rdata <= '0;
              cfg_err <= 1'b1;
              cfg_ack <= 1'b1;
              launched <= 1'b0;
              state <= ANSWER;
            end
          end else if (core_running) begin
            launched <= 1'b1;
          end
        end

        ANSWER: begin
          if (!host_request && !ack_seen) begin
            cfg_ack <= 1'b0;
            cfg_err <= 1'b0;
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Request level to the core. It rises together with launched and is never
  // raised again for the same access once a core reset has cleared it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      xfer_request <= 1'b0;
    end else if (!core_running) begin
      xfer_request <= 1'b0;
    end else begin
      xfer_request <= (state == ISSUE) && !ack_seen && (xfer_request || !launched);
    end
  end

endmodule
