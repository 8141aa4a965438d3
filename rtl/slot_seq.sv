// Slot sequencer. A slot starts when a symbol waits, the previous slot has
// issued its last cycle, the symbol's replica cloud is ready and the LLR
// buffer has room, and at an epoch's first symbol the refreshed bank must be
// written as well. Each slot cycle drives the eight read addresses and the
// lane context. Ahead of the slots a fetcher reads the own label of every
// symbol in order into a six-entry queue of own points, from which the
// generator forms the next cloud.
module slot_seq #(
  parameter int LANES = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // Configuration
  input  logic                  run,
  input  logic [1:0]            modcod,
  input  logic [1:0]            own_mod,
  input  logic [11:0]           offset,
  output logic                  capture,
  output logic [15:0]           capture_epoch,
  output logic                  mismatch_event,
  output logic [15:0]           epoch_current,

  // Alignment
  output logic                  accept_enable,
  output logic                  slots_stopped,
  input  logic                  head_valid,
  input  logic [31:0]           head_data,
  output logic                  head_pop,
  output logic                  own_read,
  output logic [11:0]           own_position,
  input  logic [3:0]            own_label,
  input  logic [31:0]           own_count,
  input  logic                  llr_room,

  // Tracker
  output logic                  start_load,
  input  logic                  estimates_update,
  output logic                  epoch_switch,

  // Generator
  output logic                  bank_active,
  output logic                  bank_taken,
  input  logic                  bank_ready,
  input  logic                  phasors_ready,
  output logic                  replica_switch,
  output logic                  cloud_launch,
  output logic [19:0]           cloud_point,
  input  logic [3:0][23:0]      cloud,

  // Register file, lanes and reduction
  output logic                  read_enable,
  output logic [LANES-1:0][4:0] read_address,
  output logic                  read_valid,
  output logic [2:0]            read_cycle,
  output logic                  read_last,
  output logic [1:0]            read_modcod,
  output logic                  read_frame,
  output logic                  read_block_end,
  output logic                  read_epoch_start,
  output logic [1:0][1:0]       read_replica,
  output logic [23:0]           slot_symbol,
  output logic [3:0][25:0]      replica_symbol
);

  localparam int QUEUE_DEPTH = 6;

  // Start
  // The first RUN after reset loads the initial estimates and captures epoch
  // 0 in the same cycle, and the generator writes the first bank. Input opens
  // once that bank is written.
  typedef enum logic [1:0] {
    STOPPED,
    STARTING,
    RUNNING
  } start_state_t;

  start_state_t start_state;
  logic         started;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_state <= STOPPED;
    end else begin
      if (start_state == STOPPED && run) begin
        start_state <= STARTING;
      end else if (start_state == STARTING && bank_ready) begin
        start_state <= RUNNING;
      end
    end
  end

  assign start_load = (start_state == STOPPED) && run;
  assign started = (start_state == RUNNING);
  assign accept_enable = started && run;
  assign slots_stopped = accept_enable && !llr_room;

  // Capture and the next epoch's settings
  logic        capture_taken;
  logic [1:0]  modcod_next;
  logic [1:0]  own_mod_next;
  logic [11:0] offset_next;
  logic        next_for_fetch;
  logic        next_for_slot;
  logic        fetch_crossing;
  logic        slot_crossing;
  logic        capture_clk;
  logic        next_clk;

  // A block capture comes with the estimate update, after the step sizes
  // were read and one cycle before the generator reads DES_AMP and SPACING.
  assign capture = start_load || estimates_update;

  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  clock_gate u_next_gate (
    .clk         (clk),
    .enable      (capture_taken),
    .test_enable (scan_en),
    .gated_clk   (next_clk)
  );

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_epoch <= '0;
    end else begin
      capture_epoch <= capture_epoch + 16'd1;
    end
  end

  always_ff @(posedge next_clk or negedge rst_n) begin
    if (!rst_n) begin
      modcod_next <= '0;
      own_mod_next <= '0;
      offset_next <= '0;
    end else begin
      modcod_next <= modcod;
      own_mod_next <= own_mod;
      offset_next <= offset;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_taken <= 1'b0;
      next_for_fetch <= 1'b0;
      next_for_slot <= 1'b0;
    end else begin
      capture_taken <= capture;
      next_for_fetch <= capture_taken || (next_for_fetch && !fetch_crossing);
      next_for_slot <= capture_taken || (next_for_slot && !slot_crossing);
    end
  end

  // Own-label fetch
  // The fetcher walks the symbol numbers n in order and keeps m = n - OFFSET
  // in a register. The check m < own_count is registered, so it is one cycle
  // old and m may have moved by one since: after a fetch the fetcher asks for
  // own_count - m >= 2 of the old m. At an epoch's first symbol it waits for
  // the capture and spends one cycle taking the new OFFSET and OWN_MOD, and
  // one more for the check to follow the new m. own_read is registered, so a
  // label decided in cycle c is valid in cycle c + 4.
  logic [11:0] fetch_symbol;
  logic [31:0] fetch_own_symbol;
  logic        fetch_zero;
  logic        fetch_epoch_start;
  logic        fetch_switched;
  logic        fetch_settled;
  logic        fetch_block_pending;
  logic        fetch_past_window;
  logic [1:0]  fetch_modcod;
  logic [1:0]  fetch_own_mod;
  logic [11:0] fetch_offset;
  logic [11:0] fetch_offset_last;
  logic [31:0] own_lead;
  logic        own_ahead_one;
  logic        own_ahead_two;
  logic        fetched_last;
  logic        fetch_available;
  logic        fetch_room;
  logic        fetch;
  logic [2:0]  queue_count;
  logic [2:0]  flight_count;
  logic        fetch_clk;
  logic        fetch_crossing_clk;

  assign own_lead = own_count - fetch_own_symbol;
  assign fetch_available = fetch_zero || (fetched_last ? own_ahead_two : own_ahead_one);
  assign fetch_room = ({1'b0, queue_count} + {1'b0, flight_count}) < 4'(QUEUE_DEPTH);
  assign fetch_crossing = fetch_epoch_start && !fetch_switched && next_for_fetch;
  assign fetch = fetch_room && fetch_available && fetch_settled && (!fetch_epoch_start || fetch_switched);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_settled <= 1'b0;
      own_ahead_one <= 1'b0;
      own_ahead_two <= 1'b0;
      own_read <= 1'b0;
      own_position <= '0;
    end else begin
      own_ahead_one <= !own_lead[31] && (own_lead != 32'd0);
      own_ahead_two <= !own_lead[31] && (own_lead[30:1] != 30'd0);
      fetch_settled <= !fetch_crossing;
      own_read <= fetch && !fetch_zero;
      own_position <= fetch_own_symbol[11:0];
    end
  end

  clock_gate u_fetch_gate (
    .clk         (clk),
    .enable      (fetch || fetch_crossing),
    .test_enable (scan_en),
    .gated_clk   (fetch_clk)
  );

  clock_gate u_fetch_crossing_gate (
    .clk         (clk),
    .enable      (fetch_crossing),
    .test_enable (scan_en),
    .gated_clk   (fetch_crossing_clk)
  );

  always_ff @(posedge fetch_clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_symbol <= '0;
      fetch_own_symbol <= '0;
      fetch_zero <= 1'b0;
      fetch_epoch_start <= 1'b1;
      fetch_switched <= 1'b0;
      fetch_block_pending <= 1'b0;
      fetch_past_window <= 1'b0;
    end else if (fetch_crossing) begin
      fetch_switched <= 1'b1;
      fetch_zero <= !fetch_past_window && (fetch_symbol < offset_next);
      fetch_own_symbol <= fetch_own_symbol + 32'($signed({1'b0, fetch_offset}) - $signed({1'b0, offset_next}));
    end else begin
      fetch_symbol <= fetch_symbol + 12'd1;
      fetch_own_symbol <= fetch_own_symbol + 32'd1;
      fetch_switched <= 1'b0;
      fetch_zero <= fetch_zero && (fetch_symbol != fetch_offset_last);
      fetch_epoch_start <= fetch_block_pending && !fetch_epoch_start
                        && (fetch_symbol[7:0] == switch_index(fetch_modcod) - 8'd1);
      if (fetch_symbol[7:0] == 8'd255) begin
        fetch_block_pending <= 1'b1;
      end else if (fetch_epoch_start) begin
        fetch_block_pending <= 1'b0;
      end
      if (fetch_symbol == 12'd4095) begin
        fetch_past_window <= 1'b1;
      end
    end
  end

  // Settings of the new epoch
  always_ff @(posedge fetch_crossing_clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_modcod <= '0;
      fetch_own_mod <= '0;
      fetch_offset <= '0;
      fetch_offset_last <= '0;
    end else begin
      fetch_modcod <= modcod_next;
      fetch_own_mod <= own_mod_next;
      fetch_offset <= offset_next;
      fetch_offset_last <= offset_next - 12'd1;
    end
  end

  // Labels in flight
  logic [3:0]      flight_valid;
  logic [3:0]      flight_zero;
  logic [3:0]      flight_first;
  logic [3:0][1:0] flight_own_mod;
  logic            push;
  logic [9:0]      own_point_i;
  logic [9:0]      own_point_q;
  logic [20:0]     push_entry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flight_valid <= '0;
      flight_zero <= '0;
      flight_first <= '0;
      flight_own_mod <= '0;
    end else begin
      flight_valid <= {flight_valid[2:0], fetch};
      flight_zero <= {flight_zero[2:0], fetch_zero};
      flight_first <= {flight_first[2:0], fetch_epoch_start};
      flight_own_mod <= {flight_own_mod[2:0], fetch_own_mod};
    end
  end

  // Last cycle's fetch is the first label in flight
  assign fetched_last = flight_valid[0];

  assign flight_count = 3'(flight_valid[0]) + 3'(flight_valid[1]) + 3'(flight_valid[2]) + 3'(flight_valid[3]);
  assign push = flight_valid[3];

  const_rom u_own_rom (
    .constellation (flight_own_mod[3]),
    .label         (own_label),
    .point_i       (own_point_i),
    .point_q       (own_point_q)
  );

  assign push_entry = {flight_first[3], flight_zero[3] ? 20'd0 : {own_point_q, own_point_i}};

  // Own-point queue
  // Entry 0 is the head, so the generator's operands come straight from a
  // register. Six entries let the fetcher run far enough ahead in QPSK that
  // its two-cycle stop at an epoch's first symbol costs no slot.
  logic [QUEUE_DEPTH-1:0][20:0] queue_entry;
  logic             queue_head_first;
  logic             pop;
  logic             queue_clk;

  assign {queue_head_first, cloud_point} = queue_entry[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= '0;
    end else begin
      queue_count <= queue_count + 3'(push) - 3'(pop);
    end
  end

  clock_gate u_queue_gate (
    .clk         (clk),
    .enable      (push || pop),
    .test_enable (scan_en),
    .gated_clk   (queue_clk)
  );

  // Queue entries, no reset
  always_ff @(posedge queue_clk) begin
    for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
      if (push && entry == int'(queue_count) - int'(pop)) begin
        queue_entry[entry] <= push_entry;
      end else if (pop && entry < QUEUE_DEPTH - 1) begin
        queue_entry[entry] <= queue_entry[entry+1];
      end
    end
  end

  // Cloud launch
  // A launch in cycle X writes k = 0, 1 at the end of X + 1 and k = 2, 3 at
  // the end of X + 2, so the cloud is complete for a slot starting at X + 2,
  // whose z_k are registered at the end of X + 3. Launching in the previous
  // slot's start cycle keeps that slot's cloud until its own z_k capture.
  // The head leaves the queue after the second launch cycle. Before the first
  // cloud of an epoch the generator takes the new replica phasors. That may
  // happen at the end of the second cycle of the last launch of the old epoch,
  // when k = 2, 3 have just used the old ones, so QPSK keeps its full rate.
  logic cloud_full;
  logic cloud_recent;
  logic cloud_ready;
  logic replica_switched;
  logic switch_due;

  assign switch_due = pop ? (queue_count >= 3'd2) && queue_entry[1][20]
                    : (queue_count != 3'd0) && queue_head_first;
  assign replica_switch = switch_due && phasors_ready && !replica_switched;
  assign cloud_launch = (queue_count != 3'd0) && (!cloud_full || head_pop) && !cloud_recent
                     && (!queue_head_first || replica_switched);
  assign pop = cloud_recent;
  assign cloud_ready = cloud_full && !cloud_recent;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cloud_full <= 1'b0;
      cloud_recent <= 1'b0;
      replica_switched <= 1'b0;
    end else begin
      cloud_recent <= cloud_launch;
      if (cloud_launch) begin
        cloud_full <= 1'b1;
      end else if (head_pop) begin
        cloud_full <= 1'b0;
      end
      if (replica_switch) begin
        replica_switched <= 1'b1;
      end else if (pop && queue_head_first) begin
        replica_switched <= 1'b0;
      end
    end
  end

  // Slot start
  logic [7:0]  slot_symbol_count;
  logic        slot_block_pending;
  logic        slot_first;
  logic [1:0]  slot_modcod;
  logic        slot_epoch_start;
  logic [1:0]  slot_modcod_used;
  logic        slot_bank;
  logic        slot_busy;
  logic        head_clk;
  logic        slot_crossing_clk;

  assign slot_epoch_start = slot_first
                         || (slot_block_pending && slot_symbol_count == switch_index(slot_modcod));
  assign slot_modcod_used = slot_epoch_start ? modcod_next : slot_modcod;
  assign slot_bank = slot_epoch_start ? !bank_active : bank_active;
  assign head_pop = started && head_valid && !slot_busy && cloud_ready && llr_room
                 && (!slot_epoch_start || (bank_ready && next_for_slot));
  assign slot_crossing = head_pop && slot_epoch_start;
  assign bank_taken = slot_crossing;
  assign epoch_switch = slot_crossing;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mismatch_event <= 1'b0;
    end else begin
      mismatch_event <= head_pop && (head_data[25:24] != slot_modcod_used);
    end
  end

  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_pop),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  clock_gate u_slot_crossing_gate (
    .clk         (clk),
    .enable      (slot_crossing),
    .test_enable (scan_en),
    .gated_clk   (slot_crossing_clk)
  );

  always_ff @(posedge head_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_symbol_count <= '0;
      slot_block_pending <= 1'b0;
      slot_first <= 1'b1;
    end else begin
      slot_symbol_count <= slot_symbol_count + 8'd1;
      slot_first <= 1'b0;
      if (slot_symbol_count == 8'd255) begin
        slot_block_pending <= 1'b1;
      end else if (slot_epoch_start) begin
        slot_block_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge slot_crossing_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_modcod <= '0;
      bank_active <= 1'b0;
      epoch_current <= '0;
    end else begin
      slot_modcod <= modcod_next;
      bank_active <= !bank_active;
      if (!slot_first) begin
        epoch_current <= epoch_current + 16'd1;
      end
    end
  end

  // Slot issue
  logic [2:0] issue_cycle;
  logic [2:0] next_cycle;
  logic [1:0] issue_modcod;
  logic       issue_last;
  logic       issue;
  logic       issue_bank;
  logic       slot_frame;
  logic       slot_block_end;
  logic       slot_switch;
  logic [1:0] current_modcod;

  assign issue = head_pop || slot_busy;
  assign issue_cycle = head_pop ? 3'd0 : next_cycle;
  assign issue_modcod = head_pop ? slot_modcod_used : current_modcod;
  assign issue_last = (issue_cycle == last_cycle(issue_modcod));
  assign issue_bank = head_pop ? slot_bank : bank_active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_busy <= 1'b0;
      next_cycle <= '0;
    end else if (issue) begin
      slot_busy <= !issue_last;
      next_cycle <= issue_cycle + 3'd1;
    end
  end

  always_ff @(posedge head_clk or negedge rst_n) begin
    if (!rst_n) begin
      current_modcod <= '0;
      slot_frame <= 1'b0;
      slot_block_end <= 1'b0;
      slot_switch <= 1'b0;
    end else begin
      current_modcod <= slot_modcod_used;
      slot_frame <= head_data[31];
      slot_block_end <= (slot_symbol_count == 8'd255);
      slot_switch <= slot_epoch_start;
    end
  end

  // Read addresses
  assign read_enable = issue;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_address
    logic [2:0] rotated;

    assign rotated = 3'(lane) + issue_cycle;
    always_comb begin
      case (issue_modcod)
        2'd0:    read_address[lane] = {issue_bank, 2'b00, rotated[1:0]};
        2'd1:    read_address[lane] = {issue_bank, 1'b0, rotated};
        default: read_address[lane] = {issue_bank, issue_cycle[2], rotated};
      endcase
    end
  end

  // Read-cycle context
  // Replica bit 0 of both lane groups is the slot cycle's bit 0, so only bit
  // 1 of each group has a register of its own.
  logic [1:0] read_replica_high;

  assign read_replica = {read_replica_high[1], read_cycle[0], read_replica_high[0], read_cycle[0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_cycle <= '0;
      read_last <= 1'b0;
      read_modcod <= '0;
      read_frame <= 1'b0;
      read_block_end <= 1'b0;
      read_epoch_start <= 1'b0;
      read_replica_high <= '0;
    end else begin
      read_valid <= issue;
      if (issue) begin
        read_cycle <= issue_cycle;
        read_last <= issue_last;
        read_modcod <= issue_modcod;
        read_frame <= head_pop ? head_data[31] : slot_frame;
        read_block_end <= head_pop ? (slot_symbol_count == 8'd255) : slot_block_end;
        read_epoch_start <= head_pop ? slot_epoch_start : slot_switch;
        if (issue_modcod == 2'd0) begin
          read_replica_high <= 2'b10;
        end else begin
          read_replica_high <= {2{issue_cycle[1]}};
        end
      end
    end
  end

  // Symbol and replica-subtracted symbols
  // z_k are registered in the slot's first read cycle and held for the slot,
  // so the lanes of the previous slot never see the next symbol's values.
  logic [23:0]      symbol;
  logic [3:0][25:0] subtracted;
  logic             slot_symbol_clk;

  for (genvar k = 0; k < 4; k++) begin : g_subtract
    assign subtracted[k][12:0] = 13'($signed(symbol[11:0])) - 13'($signed(cloud[k][11:0]));
    assign subtracted[k][25:13] = 13'($signed(symbol[23:12])) - 13'($signed(cloud[k][23:12]));
  end

  clock_gate u_slot_symbol_gate (
    .clk         (clk),
    .enable      (read_valid && read_cycle == 3'd0),
    .test_enable (scan_en),
    .gated_clk   (slot_symbol_clk)
  );

  // Symbol registers, no reset
  always_ff @(posedge head_clk) begin
    symbol <= head_data[23:0];
  end

  always_ff @(posedge slot_symbol_clk) begin
    slot_symbol <= symbol;
    replica_symbol <= subtracted;
  end

  function automatic logic [7:0] switch_index(input logic [1:0] code);
    case (code)
      2'd0:    return 8'd13;
      2'd1:    return 8'd7;
      default: return 8'd4;
    endcase
  endfunction

  function automatic logic [2:0] last_cycle(input logic [1:0] code);
    case (code)
      2'd0:    return 3'd1;
      2'd1:    return 3'd3;
      default: return 3'd7;
    endcase
  endfunction

endmodule
