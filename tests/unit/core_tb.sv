// Datapath core against the reference model, with the periphery replaced by bench models
`timescale 1ns/1ps

module core_tb;

  localparam int LANES = 8;
  localparam int SYMBOL_LIMIT = 16384;
  localparam int LABEL_LIMIT = 16384;
  localparam int EPOCH_LIMIT = 80;
  localparam int LOOP_LIMIT = 20;
  localparam int ERROR_LIMIT = 10;

  // Stimulus modes
  localparam int MODE_FULL = 0;
  localparam int MODE_RANDOM = 1;
  localparam int MODE_OWN_LAG = 2;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  int   cycle = 0;

  always #3.7035 clk = !clk;

  always @(posedge clk) cycle <= cycle + 1;

  // Case data
  logic [31:0] counts [4];
  logic [31:0] symbols [SYMBOL_LIMIT];
  logic [3:0]  labels [LABEL_LIMIT];
  logic [15:0] init_values [4];
  logic [87:0] settings [EPOCH_LIMIT];
  logic [34:0] expected [SYMBOL_LIMIT];
  logic [43:0] winners [SYMBOL_LIMIT];
  logic [47:0] history [EPOCH_LIMIT];

  int symbol_total;
  int label_total;
  int epoch_total;
  int history_total;
  int mode;
  string case_dir;
  string case_name;
  int seed;

  // Core signals
  logic                  run;
  logic [1:0]            modcod;
  logic [1:0]            own_mod;
  logic [11:0]           offset;
  logic [7:0]            mu_d;
  logic [7:0]            mu_o;
  logic [7:0]            mu_a;
  logic [7:0]            mu_n;
  logic [11:0]           spacing;
  logic [10:0]           des_amp;
  logic [15:0]           noise_target;
  logic                  capture;
  logic [15:0]           capture_epoch;
  logic                  mismatch_event;
  logic [15:0]           epoch_current;
  logic                  accept_enable;
  logic                  slots_stopped;
  logic                  head_valid;
  logic [31:0]           head_data;
  logic                  head_pop;
  logic                  own_read;
  logic [11:0]           own_position;
  logic [3:0]            own_label;
  logic [31:0]           own_count;
  logic                  llr_room;
  logic                  start_load;
  logic                  estimates_ready;
  logic                  epoch_switch;
  logic                  bank_active;
  logic                  bank_taken;
  logic                  bank_ready;
  logic                  phasors_ready;
  logic                  cloud_launch;
  logic                  replica_switch;
  logic                  estimates_update;
  logic [19:0]           cloud_point;
  logic [3:0][23:0]      cloud;
  logic                  read_enable;
  logic [LANES-1:0][4:0] read_address;
  logic                  read_valid;
  logic [2:0]            read_cycle;
  logic                  read_last;
  logic [1:0]            read_modcod;
  logic                  read_frame;
  logic                  read_block_end;
  logic                  read_epoch_start;
  logic [1:0][1:0]       read_replica;
  logic [23:0]           slot_symbol;
  logic [3:0][25:0]      replica_symbol;
  logic [15:0]           phase_d;
  logic [15:0]           phase_o;
  logic [10:0]           amplitude;
  logic [11:0]           scale;
  logic                  write_enable_a;
  logic [4:0]            write_address_a;
  logic [23:0]           write_data_a;
  logic                  write_enable_b;
  logic [4:0]            write_address_b;
  logic [23:0]           write_data_b;
  logic [LANES-1:0][23:0] read_data;
  logic [LANES-1:0][15:0] metric;
  logic [LANES-1:0][21:0] residual;
  logic [LANES-1:0][23:0] point;
  logic                  winner_valid;
  logic                  winner_block_end;
  logic [15:0]           winner_metric;
  logic [21:0]           winner_residual;
  logic [23:0]           winner_point;
  logic [23:0]           winner_replica;
  logic                  llr_valid;
  logic [31:0]           llr_data;
  logic                  llr_frame;
  logic [15:0]           est_phase_d;
  logic [15:0]           est_phase_o;
  logic [10:0]           est_amp;
  logic [11:0]           est_scale;
  logic [63:0]           tracker_read_data;

  // Core, connected as in demod
  slot_seq #(.LANES(LANES)) u_seq (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en), .run(run), .modcod(modcod), .own_mod(own_mod), .offset(offset),
    .capture(capture), .capture_epoch(capture_epoch), .mismatch_event(mismatch_event),
    .epoch_current(epoch_current), .accept_enable(accept_enable), .slots_stopped(slots_stopped),
    .head_valid(head_valid), .head_data(head_data), .head_pop(head_pop), .own_read(own_read),
    .own_position(own_position), .own_label(own_label), .own_count(own_count), .llr_room(llr_room),
    .start_load(start_load), .estimates_update(estimates_update), .epoch_switch(epoch_switch),
    .bank_active(bank_active), .bank_taken(bank_taken), .bank_ready(bank_ready),
    .phasors_ready(phasors_ready), .cloud_launch(cloud_launch), .replica_switch(replica_switch),
    .cloud_point(cloud_point), .cloud(cloud), .read_enable(read_enable), .read_address(read_address),
    .read_valid(read_valid), .read_cycle(read_cycle), .read_last(read_last), .read_modcod(read_modcod),
    .read_frame(read_frame), .read_block_end(read_block_end), .read_epoch_start(read_epoch_start),
    .read_replica(read_replica), .slot_symbol(slot_symbol), .replica_symbol(replica_symbol));

  hyp_gen u_gen (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en), .refresh_start(estimates_ready), .phase_d(phase_d), .phase_o(phase_o),
    .amplitude(amplitude), .modcod(modcod), .des_amp(des_amp), .spacing(spacing),
    .bank_active(bank_active), .bank_taken(bank_taken), .bank_ready(bank_ready),
    .phasors_ready(phasors_ready), .write_enable_a(write_enable_a), .write_address_a(write_address_a),
    .write_data_a(write_data_a), .write_enable_b(write_enable_b), .write_address_b(write_address_b),
    .write_data_b(write_data_b), .cloud_launch(cloud_launch), .replica_switch(replica_switch),
    .cloud_point(cloud_point), .cloud(cloud));

  hyp_rf #(.PORTS(LANES)) u_rf (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en), .write_enable_a(write_enable_a),
    .write_address_a(write_address_a), .write_data_a(write_data_a), .write_enable_b(write_enable_b),
    .write_address_b(write_address_b), .write_data_b(write_data_b), .read_enable(read_enable),
    .read_address(read_address), .read_data(read_data));

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    metric_lane u_lane (
      .clk(clk), .rst_n(rst_n), .scan_en(scan_en), .read_valid(read_valid),
      .read_replica(read_replica[lane / 4]), .read_point(read_data[lane]),
      .replica_symbol(replica_symbol), .metric(metric[lane]), .residual(residual[lane]),
      .point(point[lane]));
  end

  maxlog #(.LANES(LANES)) u_maxlog (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en), .read_valid(read_valid), .read_cycle(read_cycle), .read_last(read_last),
    .read_modcod(read_modcod), .read_frame(read_frame), .read_block_end(read_block_end),
    .read_epoch_start(read_epoch_start), .read_replica(read_replica), .slot_symbol(slot_symbol),
    .replica_symbol(replica_symbol), .metric(metric), .residual(residual), .point(point),
    .scale_next(scale), .winner_valid(winner_valid), .winner_block_end(winner_block_end),
    .winner_metric(winner_metric), .winner_residual(winner_residual), .winner_point(winner_point),
    .winner_replica(winner_replica), .llr_valid(llr_valid), .llr_data(llr_data), .llr_frame(llr_frame));

  tracker u_tracker (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en), .start_load(start_load),
    .init_phase_d(init_values[0]), .init_phase_o(init_values[1]), .init_amp(init_values[2][10:0]),
    .init_scale(init_values[3][11:0]), .epoch_switch(epoch_switch), .winner_valid(winner_valid),
    .winner_block_end(winner_block_end), .winner_metric(winner_metric),
    .winner_residual(winner_residual), .winner_point(winner_point), .winner_replica(winner_replica),
    .mu_d(mu_d), .mu_o(mu_o), .mu_a(mu_a), .mu_n(mu_n), .noise_target(noise_target),
    .estimates_update(estimates_update), .estimates_ready(estimates_ready), .phase_d(phase_d), .phase_o(phase_o), .amplitude(amplitude),
    .scale(scale), .est_phase_d(est_phase_d), .est_phase_o(est_phase_o), .est_amp(est_amp),
    .est_scale(est_scale), .mem_request(1'b0), .mem_write(1'b0), .mem_select(3'd0),
    .mem_address(8'd0), .mem_write_data(64'd0), .mem_read_data(tracker_read_data));

  // Verdict
  int error_count = 0;

  task automatic fail(input string message);
    error_count++;
    $display("core_tb %s: cycle %0d: %s", case_name, cycle, message);
    if (error_count >= ERROR_LIMIT) begin
      $display("FAIL core_tb %s: stopped after %0d errors", case_name, error_count);
      $finish;
    end
  endtask

  // Captured settings, as cfg_regs applies them at the edge that ends the capture cycle
  int capture_count = 0;

  always @(posedge clk) begin
    if (rst_n && capture) begin
      if (capture_count >= epoch_total) begin
        fail($sformatf("capture %0d beyond the %0d epochs of the case", capture_count, epoch_total));
      end else begin
        if (capture_epoch != 16'(capture_count)) begin
          fail($sformatf("capture_epoch %0d, expected %0d", capture_epoch, capture_count));
        end
        {noise_target, des_amp, spacing, mu_n, mu_a, mu_o, mu_d, offset, own_mod, modcod} <= settings[capture_count];
      end
      capture_count <= capture_count + 1;
    end
  end

  // Symbol source
  int   popped = 0;
  int   head_wait = 0;
  logic head_present = 1'b0;

  assign head_valid = head_present;
  assign head_data = symbols[popped];

  always @(posedge clk) begin
    if (rst_n) begin
      if (head_pop) begin
        if (!head_present) fail("head_pop without head_valid");
        popped <= popped + 1;
        head_present <= 1'b0;
        head_wait <= (mode == MODE_RANDOM) ? $urandom_range(0, 12) : 0;
      end else if (!head_present && accept_enable && popped < symbol_total) begin
        if (head_wait == 0) head_present <= 1'b1;
        else head_wait <= head_wait - 1;
      end
    end
  end

  // Own labels, readable three cycles after own_read
  int own_available = 0;
  logic [3:0] label_pipe [3];

  assign own_count = 32'(own_available);
  assign own_label = label_pipe[2];

  always @(posedge clk) begin
    if (rst_n && accept_enable && own_available < label_total) begin
      if (mode == MODE_OWN_LAG) begin
        if ($urandom_range(0, 15) == 0) own_available <= (own_available + 4 > label_total) ? label_total : own_available + 4;
      end else begin
        own_available <= label_total;
      end
    end
  end

  always @(posedge clk) begin
    label_pipe[1] <= label_pipe[0];
    label_pipe[2] <= label_pipe[1];
    label_pipe[0] <= 4'hx;
    if (rst_n && own_read) begin
      int m;
      m = own_available - 1 - int'((12'(own_available - 1) - own_position) & 12'hFFF);
      if (m < 0 || m >= own_available) begin
        fail($sformatf("own label at position %0d read before it arrived", own_position));
      end else begin
        label_pipe[0] <= labels[m];
      end
    end
  end

  // LLR room
  always @(posedge clk) begin
    if (mode == MODE_RANDOM) llr_room <= ($urandom_range(0, 9) != 0);
    else llr_room <= 1'b1;
  end

  // Results
  int llr_count = 0;
  int winner_count = 0;
  int switch_count = 0;
  int history_count = 0;
  int mismatch_count = 0;
  int pop_cycle [SYMBOL_LIMIT];
  int slot_latency = 0;

  always @(posedge clk) begin
    if (rst_n && head_pop) begin
      pop_cycle[popped] <= cycle;
      if (epoch_switch != expected[popped][32]) begin
        fail($sformatf("symbol %0d: epoch_switch %0d, expected %0d", popped, epoch_switch, expected[popped][32]));
      end
    end

    if (rst_n && mismatch_event) begin
      if (!expected[popped - 1][33]) fail($sformatf("symbol %0d: unexpected MODCOD mismatch", popped - 1));
      mismatch_count <= mismatch_count + 1;
    end

    if (rst_n && winner_valid) begin
      logic [43:0] got;
      got = {winner_metric, winner_residual, 4'(0), 2'(0)};
      if (got[43:6] != winners[winner_count][43:6]) begin
        fail($sformatf("symbol %0d: winner metric %0d residual %06h, expected metric %0d residual %06h",
                       winner_count, winner_metric, winner_residual, winners[winner_count][43:28],
                       winners[winner_count][27:6]));
      end
      winner_count <= winner_count + 1;
    end

    if (rst_n && llr_valid) begin
      if (llr_count >= symbol_total) begin
        fail("LLR half word beyond the last symbol");
      end else begin
        if (llr_data != expected[llr_count][31:0] || llr_frame != expected[llr_count][34]) begin
          fail($sformatf("symbol %0d: LLR %08h frame %0d, expected %08h frame %0d", llr_count, llr_data,
                         llr_frame, expected[llr_count][31:0], expected[llr_count][34]));
        end
        if (cycle - pop_cycle[llr_count] > slot_latency) slot_latency <= cycle - pop_cycle[llr_count];
      end
      llr_count <= llr_count + 1;
    end

    if (rst_n && u_tracker.history_enable && u_tracker.history_write && !u_tracker.window_access) begin
      int epoch;
      epoch = int'(u_tracker.history_address);
      if (epoch < 1 || epoch > history_total) begin
        fail($sformatf("history write to epoch %0d", epoch));
      end else if (u_tracker.history_data != history[epoch - 1]) begin
        fail($sformatf("history of epoch %0d: %012h, expected %012h", epoch, u_tracker.history_data,
                       history[epoch - 1]));
      end
      history_count <= history_count + 1;
    end
  end

  // Tracker loop, from the last decision of a block to the last bank write
  int decision_cycle = -1;
  int loop_longest = 0;
  int loop_count = 0;

  always @(posedge clk) begin
    if (rst_n && winner_valid && winner_block_end) decision_cycle <= cycle;
    if (rst_n && write_enable_a && write_address_a[3:1] == 3'd7 && decision_cycle >= 0) begin
      int loop_cycles;
      loop_cycles = cycle - decision_cycle + 1;
      if (loop_cycles > LOOP_LIMIT) fail($sformatf("tracker loop of %0d cycles", loop_cycles));
      if (loop_cycles > loop_longest) loop_longest <= loop_cycles;
      loop_count <= loop_count + 1;
      decision_cycle <= -1;
    end
  end

  // Slot rate at full load: every slot starts T cycles after the one before
  int previous_pop = -1;
  int previous_length = 0;
  int slot_gaps = 0;

  always @(posedge clk) begin
    if (rst_n && head_pop) begin
      int length;
      length = (u_seq.slot_modcod_used == 2'd0) ? 2 : (u_seq.slot_modcod_used == 2'd1) ? 4 : 8;
      if (mode == MODE_FULL && previous_pop >= 0 && cycle - previous_pop != previous_length) begin
        slot_gaps <= slot_gaps + 1;
        if (slot_gaps < 3) begin
          $display("core_tb %s: symbol %0d starts %0d cycles after the previous slot of %0d", case_name,
                   popped, cycle - previous_pop, previous_length);
        end
      end
      previous_pop <= cycle;
      previous_length <= length;
    end
  end

  initial begin
    if (!$value$plusargs("case=%s", case_dir)) begin
      $display("FAIL core_tb: no +case=");
      $finish;
    end
    if (!$value$plusargs("mode=%d", mode)) mode = MODE_FULL;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    case_name = case_dir;

    $readmemh({case_dir, "/counts.hex"}, counts);
    symbol_total = int'(counts[0]);
    label_total = int'(counts[1]);
    epoch_total = int'(counts[2]);
    history_total = int'(counts[3]);
    if (symbol_total == 0 || symbol_total > SYMBOL_LIMIT || label_total > LABEL_LIMIT
        || epoch_total > EPOCH_LIMIT) begin
      $display("FAIL core_tb %s: case sizes %0d %0d %0d out of range", case_name, symbol_total, label_total,
               epoch_total);
      $finish;
    end
    $readmemh({case_dir, "/symbols.hex"}, symbols, 0, symbol_total - 1);
    if (label_total > 0) $readmemh({case_dir, "/labels.hex"}, labels, 0, label_total - 1);
    $readmemh({case_dir, "/init.hex"}, init_values);
    $readmemh({case_dir, "/settings.hex"}, settings, 0, epoch_total - 1);
    $readmemh({case_dir, "/expected.hex"}, expected, 0, symbol_total - 1);
    $readmemh({case_dir, "/winners.hex"}, winners, 0, symbol_total - 1);
    if (history_total > 0) $readmemh({case_dir, "/history.hex"}, history, 0, history_total - 1);

    run = 1'b0;
    llr_room = 1'b1;
    {noise_target, des_amp, spacing, mu_n, mu_a, mu_o, mu_d, offset, own_mod, modcod} = '0;

    // Reset is applied twice. A reset that is low from the start gives no
    // falling edge, so a gated register with an asynchronous reset would
    // keep its start value until its gate first opens.
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    repeat (2) @(posedge clk);
    rst_n <= 1'b0;
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    // RUN rises 1 ns after the edge. Verilator runs a non-blocking assignment
    // in an initial block as a blocking one, so the flip-flops would see it at
    // this edge and the clock gates, whose latches are closed, only at the next.
    repeat (4) @(posedge clk);
    #1.0;
    run = 1'b1;

    fork
      wait (llr_count == symbol_total && history_count == history_total);
      begin
        repeat (symbol_total * 40 + 2000) @(posedge clk);
        fail($sformatf("timeout with %0d of %0d symbols and %0d of %0d history words", llr_count,
                       symbol_total, history_count, history_total));
      end
    join_any
    repeat (40) @(posedge clk);

    if (winner_count != symbol_total) fail($sformatf("%0d winners for %0d symbols", winner_count, symbol_total));
    if (mode == MODE_FULL && slot_gaps != 0) fail($sformatf("%0d slots started late at full load", slot_gaps));

    if (error_count == 0) begin
      $display("PASS core_tb %s mode %0d: %0d symbols, %0d history words, %0d mismatches, slot to LLR %0d cycles, tracker loop %0d cycles over %0d blocks",
               case_name, mode, llr_count, history_count, mismatch_count, slot_latency, loop_longest, loop_count);
    end else begin
      $display("FAIL core_tb %s: %0d errors", case_name, error_count);
    end
    $finish;
  end

endmodule
