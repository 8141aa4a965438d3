// Received symbols pass through a 256-entry FIFO in u_rx_ram, or around it when
// it is empty, to the head register that the sequencer takes at a slot start.
// Own labels are written four at a time into a 4096-label window over
// u_own_ram0 and u_own_ram1 and read back one at a time, three cycles after the
// request. Both ready signals come from flops that carry the acceptance rules.
module align (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [31:0] s_sym_tdata,
  input  logic        s_sym_tvalid,
  output logic        s_sym_tready,
  input  logic [15:0] s_own_tdata,
  input  logic        s_own_tvalid,
  output logic        s_own_tready,
  input  logic        accept_enable,
  input  logic        slots_stopped,
  output logic        head_valid,
  output logic [31:0] head_data,
  input  logic        head_pop,
  input  logic        own_read,
  input  logic [11:0] own_position,
  output logic [3:0]  own_label,
  output logic [31:0] own_count,
  output logic [31:0] symbol_count,
  input  logic        mem_request,
  input  logic        mem_write,
  input  logic [2:0]  mem_select,
  input  logic [7:0]  mem_address,
  input  logic [63:0] mem_write_data,
  output logic [63:0] mem_read_data
);

  localparam logic [2:0] SELECT_RX = 3'd0;
  localparam logic [2:0] SELECT_OWN0 = 3'd1;
  localparam logic [2:0] SELECT_OWN1 = 3'd2;
  localparam logic [8:0] FIFO_DEPTH = 9'd256;
  localparam logic signed [12:0] OWN_LEAD_LIMIT = 13'sd252;

  typedef enum logic [1:0] {
    SOURCE_NONE,
    SOURCE_RX,
    SOURCE_OWN0,
    SOURCE_OWN1
  } source_t;

  logic symbol_accept;
  logic own_accept;
  logic head_taken;
  logic window_rx;
  logic [1:0] window_own;

  assign symbol_accept = s_sym_tvalid && s_sym_tready;
  assign own_accept = s_own_tvalid && s_own_tready;
  assign head_taken = head_pop && head_valid;
  assign window_rx = mem_request && (mem_select == SELECT_RX);
  assign window_own[0] = mem_request && (mem_select == SELECT_OWN0);
  assign window_own[1] = mem_request && (mem_select == SELECT_OWN1);

  // Received symbols

  logic input_valid;
  logic [31:0] input_data;
  logic [8:0] backlog;
  logic [8:0] backlog_after_pop;
  logic ready_if_accepted;
  logic ready_if_idle;
  logic symbol_count_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= symbol_accept;
    end
  end

  // Input register, no reset
  // The input registers have no clock gate. Their enables come straight from
  // s_sym_tvalid and s_own_tvalid, and a gate there would end a port path at
  // a cell that sits earlier in the tree than the port registers.
  always_ff @(posedge clk) begin
    if (symbol_accept) begin
      input_data <= s_sym_tdata;
    end
  end

  clock_gate u_symbol_count_gate (
    .clk         (clk),
    .enable      (input_valid),
    .test_enable (scan_en),
    .gated_clk   (symbol_count_clk)
  );

  // Counted from the input register, off the s_sym_tvalid path
  always_ff @(posedge symbol_count_clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_count <= '0;
    end else begin
      symbol_count <= symbol_count + 32'd1;
    end
  end

  // The backlog counts symbols accepted whose slots have not started, with an
  // acceptance counted one cycle late from the input register. Both outcomes
  // of this cycle's handshake are prepared, so that s_sym_tvalid only drives
  // the final select in front of the ready flop.
  assign backlog_after_pop = backlog + {8'd0, input_valid} - {8'd0, head_taken};
  assign ready_if_accepted = accept_enable && slots_stopped && (backlog_after_pop < FIFO_DEPTH - 9'd1);
  assign ready_if_idle = accept_enable && ((backlog_after_pop == 9'd0) || (slots_stopped && (backlog_after_pop < FIFO_DEPTH)));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      backlog <= '0;
      s_sym_tready <= 1'b0;
    end else begin
      backlog <= backlog_after_pop;
      s_sym_tready <= symbol_accept ? ready_if_accepted : ready_if_idle;
    end
  end

  // FIFO order: head register, return register, reads in flight, SRAM, input
  logic [7:0] write_pointer;
  logic [7:0] read_pointer;
  logic [8:0] stored;
  logic rx_enable;
  logic rx_write;
  logic [7:0] rx_address;
  logic [31:0] rx_write_data;
  logic [31:0] rx_read_data;
  logic fifo_read_issued;
  logic fifo_read_returning;
  logic rx_window_read_issued;
  logic rx_window_read_returning;
  logic return_valid;
  logic [31:0] return_data;
  logic head_register_valid;
  logic [31:0] head_register;
  logic pop_head_register;
  logic pop_return;
  logic refill_head;
  logic fifo_empty;
  logic bypass;
  logic fifo_write;
  logic [2:0] occupancy;
  logic fifo_read;
  logic rx_access_clk;
  logic return_clk;
  logic head_clk;

  assign pop_head_register = head_taken && head_register_valid;
  assign pop_return = head_taken && !head_register_valid;
  assign refill_head = return_valid && !pop_return && (!head_register_valid || pop_head_register);

  assign fifo_empty = (stored == 9'd0) && !fifo_read_issued && !fifo_read_returning && !return_valid;
  assign bypass = input_valid && fifo_empty && (!head_register_valid || pop_head_register);
  assign fifo_write = input_valid && !bypass;

  // At most two symbols may be on their way out of the SRAM, so that a
  // returning read always finds the return register free.
  assign occupancy = {2'd0, fifo_read_issued} + {2'd0, fifo_read_returning} + {2'd0, return_valid} + {2'd0, head_register_valid} - {2'd0, head_taken};
  assign fifo_read = (stored != 9'd0) && (occupancy <= 3'd1) && !fifo_write && !window_rx;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      stored <= '0;
    end else begin
      if (fifo_write) begin
        write_pointer <= write_pointer + 8'd1;
      end
      if (fifo_read) begin
        read_pointer <= read_pointer + 8'd1;
      end
      stored <= stored + {8'd0, fifo_write} - {8'd0, fifo_read};
    end
  end

  // RX SRAM access. A FIFO write cannot wait, so it wins over the test window;
  // a FIFO read waits for both.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_enable <= 1'b0;
      rx_write <= 1'b0;
      fifo_read_issued <= 1'b0;
      rx_window_read_issued <= 1'b0;
      fifo_read_returning <= 1'b0;
      rx_window_read_returning <= 1'b0;
    end else begin
      rx_enable <= fifo_write || window_rx || fifo_read;
      rx_write <= fifo_write || (window_rx && mem_write);
      fifo_read_issued <= fifo_read;
      rx_window_read_issued <= window_rx && !mem_write && !fifo_write;
      fifo_read_returning <= fifo_read_issued;
      rx_window_read_returning <= rx_window_read_issued;
    end
  end

  clock_gate u_rx_access_gate (
    .clk         (clk),
    .enable      (fifo_write || window_rx || fifo_read),
    .test_enable (scan_en),
    .gated_clk   (rx_access_clk)
  );

  // SRAM address and data, no reset
  always_ff @(posedge rx_access_clk) begin
    if (fifo_write) begin
      rx_address <= write_pointer;
      rx_write_data <= input_data;
    end else if (window_rx) begin
      rx_address <= mem_address;
      rx_write_data <= mem_write_data[31:0];
    end else begin
      rx_address <= read_pointer;
    end
  end

  sram_256x32 u_rx_ram (
    .clk        (clk),
    .enable     (rx_enable),
    .write      (rx_write),
    .address    (rx_address),
    .write_data (rx_write_data),
    .bit_mask   ('1),
    .read_data  (rx_read_data)
  );

  clock_gate u_return_gate (
    .clk         (clk),
    .enable      (fifo_read_returning || (rx_window_read_returning && !return_valid)),
    .test_enable (scan_en),
    .gated_clk   (return_clk)
  );

  // Returned word, no reset. A test read lands here only while the register
  // holds no FIFO entry.
  always_ff @(posedge return_clk) begin
    return_data <= rx_read_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_valid <= 1'b0;
    end else if (fifo_read_returning) begin
      return_valid <= 1'b1;
    end else if (refill_head || pop_return) begin
      return_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_register_valid <= 1'b0;
    end else if (bypass || refill_head) begin
      head_register_valid <= 1'b1;
    end else if (pop_head_register) begin
      head_register_valid <= 1'b0;
    end
  end

  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (bypass || refill_head),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  // Head register, no reset
  always_ff @(posedge head_clk) begin
    if (bypass) begin
      head_register <= input_data;
    end else begin
      head_register <= return_data;
    end
  end

  assign head_valid = head_register_valid || return_valid;
  assign head_data = head_register_valid ? head_register : return_data;

  // Own labels

  logic own_input_valid;
  logic [15:0] own_input_data;
  logic [9:0] own_input_slot;
  logic own_pending_valid;
  logic own_pending_next;
  logic [15:0] own_pending_data;
  logic [9:0] own_pending_slot;
  logic [9:0] own_accept_slot;
  logic candidate_valid;
  logic [15:0] candidate_data;
  logic [9:0] candidate_slot;
  logic candidate_sram;
  logic [1:0] replica_read;
  logic own_write_blocked;
  logic own_write;
  logic own_pending_clk;
  logic own_count_clk;

  // A transfer is numbered by its first label m as m[11:2]. Label m lives in
  // word m[11:3], which is in u_own_ram1 when m[3] is set, at address m[11:4],
  // and its half is m[2]. The number counts acceptances a cycle late, which
  // keeps s_own_tvalid out of the adder.
  logic own_accepted_last;
  logic [9:0] own_next_slot;

  assign own_next_slot = own_accept_slot + {9'd0, own_accepted_last};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      own_accepted_last <= 1'b0;
      own_accept_slot <= '0;
    end else begin
      own_accepted_last <= own_accept;
      own_accept_slot <= own_next_slot;
    end
  end

  // Write candidate: the pending transfer if any, else the input register
  assign candidate_valid = own_pending_valid || own_input_valid;
  assign candidate_data = own_pending_valid ? own_pending_data : own_input_data;
  assign candidate_slot = own_pending_valid ? own_pending_slot : own_input_slot;
  assign candidate_sram = candidate_slot[1];

  assign replica_read[0] = own_read && !own_position[3];
  assign replica_read[1] = own_read && own_position[3];

  // Replica reads and the test window take an SRAM first and the stream write
  // waits. The write data register is shared, so a test write to either SRAM
  // also holds the stream write back.
  assign own_write_blocked = replica_read[candidate_sram] || window_own[candidate_sram] || ((window_own[0] || window_own[1]) && mem_write);
  assign own_write = candidate_valid && !own_write_blocked;

  // A blocked input moves to the pending register. While that register is
  // full the ready flop is low, so the input register is never overwritten.
  assign own_pending_next = own_pending_valid ? (own_write_blocked || own_input_valid) : (own_input_valid && own_write_blocked);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      own_input_valid <= 1'b0;
      own_pending_valid <= 1'b0;
    end else begin
      own_input_valid <= own_accept || (own_pending_valid && own_write_blocked && own_input_valid);
      own_pending_valid <= own_pending_next;
    end
  end

  clock_gate u_own_pending_gate (
    .clk         (clk),
    .enable      (own_input_valid && (!own_pending_valid || !own_write_blocked)),
    .test_enable (scan_en),
    .gated_clk   (own_pending_clk)
  );

  // Own input and pending registers, no reset
  always_ff @(posedge clk) begin
    if (own_accept) begin
      own_input_data <= s_own_tdata;
      own_input_slot <= own_next_slot;
    end
  end

  always_ff @(posedge own_pending_clk) begin
    own_pending_data <= own_input_data;
    own_pending_slot <= own_input_slot;
  end

  // Own count advances at the SRAM write of a transfer, so that no label is
  // read before it is stored.
  logic own_write_issued;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      own_write_issued <= 1'b0;
    end else begin
      own_write_issued <= own_write;
    end
  end

  clock_gate u_own_count_gate (
    .clk         (clk),
    .enable      (own_write_issued),
    .test_enable (scan_en),
    .gated_clk   (own_count_clk)
  );

  always_ff @(posedge own_count_clk or negedge rst_n) begin
    if (!rst_n) begin
      own_count <= '0;
    end else begin
      own_count <= own_count + 32'd4;
    end
  end

  // Own stream flow control. The lead is own labels accepted less slots
  // started, and may go negative by up to the largest OFFSET. As for the
  // symbols, an acceptance enters the lead a cycle late and s_own_tvalid only
  // drives the final select.
  logic signed [12:0] own_lead;
  logic signed [12:0] own_lead_next;
  logic own_ready_if_accepted;
  logic own_ready_if_idle;

  assign own_lead_next = own_lead + (own_accepted_last ? 13'sd4 : 13'sd0) - (head_taken ? 13'sd1 : 13'sd0);
  assign own_ready_if_accepted = accept_enable && !own_pending_next && (own_lead_next <= OWN_LEAD_LIMIT - 13'sd4);
  assign own_ready_if_idle = accept_enable && !own_pending_next && (own_lead_next <= OWN_LEAD_LIMIT);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      own_lead <= '0;
      s_own_tready <= 1'b0;
    end else begin
      own_lead <= own_lead_next;
      s_own_tready <= own_accept ? own_ready_if_accepted : own_ready_if_idle;
    end
  end

  // Own SRAM access
  logic [1:0] own_enable;
  logic [1:0] own_sram_write;
  logic [7:0] own_address [2];
  logic [31:0] own_write_data;
  logic own_mask_low;
  logic own_mask_high;
  logic [31:0] own_bit_mask;
  logic [31:0] own_read_data [2];
  logic [1:0] replica_issued;
  logic [1:0] replica_returning;
  logic [1:0] own_window_issued;
  logic [1:0] own_window_returning;
  logic [2:0] field_issued;
  logic [2:0] field_returning;
  logic [1:0] own_stream_write;
  logic own_address_clk;
  logic own_write_data_clk;

  assign own_stream_write[0] = own_write && !candidate_sram;
  assign own_stream_write[1] = own_write && candidate_sram;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      own_enable <= '0;
      own_sram_write <= '0;
      replica_issued <= '0;
      own_window_issued <= '0;
      replica_returning <= '0;
      own_window_returning <= '0;
      own_mask_low <= 1'b0;
      own_mask_high <= 1'b0;
    end else begin
      own_enable <= replica_read | window_own | own_stream_write;
      own_sram_write <= ~replica_read & ((window_own & {2{mem_write}}) | own_stream_write);
      replica_issued <= replica_read;
      own_window_issued <= ~replica_read & window_own & {2{!mem_write}};
      replica_returning <= replica_issued;
      own_window_returning <= own_window_issued;
      if (own_write) begin
        own_mask_low <= !candidate_slot[0];
        own_mask_high <= candidate_slot[0];
      end else begin
        own_mask_low <= 1'b1;
        own_mask_high <= 1'b1;
      end
    end
  end

  // The two address registers share a gate, because Verilator takes two
  // clocks on parts of one variable as a multiple driver.
  clock_gate u_own_address_gate (
    .clk         (clk),
    .enable      (own_read || window_own != 2'b00 || own_write),
    .test_enable (scan_en),
    .gated_clk   (own_address_clk)
  );

  clock_gate u_own_write_data_gate (
    .clk         (clk),
    .enable      (own_write || window_own != 2'b00),
    .test_enable (scan_en),
    .gated_clk   (own_write_data_clk)
  );

  // SRAM address and data, no reset
  always_ff @(posedge own_address_clk) begin
    for (int k = 0; k < 2; k++) begin
      if (replica_read[k]) begin
        own_address[k] <= own_position[11:4];
      end else if (window_own[k]) begin
        own_address[k] <= mem_address;
      end else if (own_stream_write[k]) begin
        own_address[k] <= candidate_slot[9:2];
      end
    end
  end

  always_ff @(posedge own_write_data_clk) begin
    if (own_write) begin
      own_write_data <= {candidate_data, candidate_data};
    end else begin
      own_write_data <= mem_write_data[31:0];
    end
  end

  // Label field delay, no reset
  always_ff @(posedge clk) begin
    field_issued <= own_position[2:0];
    field_returning <= field_issued;
  end

  assign own_bit_mask = {{16{own_mask_high}}, {16{own_mask_low}}};

  sram_256x32 u_own_ram0 (
    .clk        (clk),
    .enable     (own_enable[0]),
    .write      (own_sram_write[0]),
    .address    (own_address[0]),
    .write_data (own_write_data),
    .bit_mask   (own_bit_mask),
    .read_data  (own_read_data[0])
  );

  sram_256x32 u_own_ram1 (
    .clk        (clk),
    .enable     (own_enable[1]),
    .write      (own_sram_write[1]),
    .address    (own_address[1]),
    .write_data (own_write_data),
    .bit_mask   (own_bit_mask),
    .read_data  (own_read_data[1])
  );

  // Returned words, no reset
  logic [31:0] own_word [2];
  logic own_word_clk;

  clock_gate u_own_word_gate (
    .clk         (clk),
    .enable      (replica_returning != 2'b00 || own_window_returning != 2'b00),
    .test_enable (scan_en),
    .gated_clk   (own_word_clk)
  );

  always_ff @(posedge own_word_clk) begin
    for (int k = 0; k < 2; k++) begin
      if (replica_returning[k] || own_window_returning[k]) begin
        own_word[k] <= own_read_data[k];
      end
    end
  end

  logic label_sram;
  logic [2:0] label_field;
  logic [31:0] label_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      label_sram <= 1'b0;
      label_field <= '0;
    end else if (replica_returning != 2'b00) begin
      label_sram <= replica_returning[1];
      label_field <= field_returning;
    end
  end

  assign label_word = label_sram ? own_word[1] : own_word[0];
  assign own_label = label_word[4 * label_field +: 4];

  // Test window read data

  source_t window_source;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_source <= SOURCE_NONE;
    end else if (mem_request) begin
      if (mem_write) begin
        window_source <= SOURCE_NONE;
      end else if (mem_select == SELECT_RX) begin
        window_source <= SOURCE_RX;
      end else if (mem_select == SELECT_OWN0) begin
        window_source <= SOURCE_OWN0;
      end else if (mem_select == SELECT_OWN1) begin
        window_source <= SOURCE_OWN1;
      end else begin
        window_source <= SOURCE_NONE;
      end
    end
  end

  always_comb begin
    case (window_source)
      SOURCE_RX:   mem_read_data = {32'd0, return_data};
      SOURCE_OWN0: mem_read_data = {32'd0, own_word[0]};
      SOURCE_OWN1: mem_read_data = {32'd0, own_word[1]};
      default:     mem_read_data = '0;
    endcase
  end

endmodule
