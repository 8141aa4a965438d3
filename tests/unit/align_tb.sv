// align unit bench with a stub sequencer
`timescale 1ns / 1ps

module align_tb;

  logic clk = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_n;

  always #3.7035 clk = !clk;

  reset_sync u_core_reset (
    .clk         (clk),
    .reset_pin_n (rst_core_n),
    .test_mode   (1'b0),
    .reset_n     (rst_n)
  );

  logic [31:0] s_sym_tdata = '0;
  logic s_sym_tvalid = 1'b0;
  logic s_sym_tready;
  logic [15:0] s_own_tdata = '0;
  logic s_own_tvalid = 1'b0;
  logic s_own_tready;
  logic accept_enable = 1'b0;
  logic slots_stopped = 1'b0;
  logic head_valid;
  logic [31:0] head_data;
  logic head_pop = 1'b0;
  logic own_read = 1'b0;
  logic [11:0] own_position = '0;
  logic [3:0] own_label;
  logic [31:0] own_count;
  logic [31:0] symbol_count;
  logic mem_request = 1'b0;
  logic mem_write = 1'b0;
  logic [2:0] mem_select = '0;
  logic [7:0] mem_address = '0;
  logic [63:0] mem_write_data = '0;
  logic [63:0] mem_read_data;

  align u_align (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .s_sym_tdata    (s_sym_tdata),
    .s_sym_tvalid   (s_sym_tvalid),
    .s_sym_tready   (s_sym_tready),
    .s_own_tdata    (s_own_tdata),
    .s_own_tvalid   (s_own_tvalid),
    .s_own_tready   (s_own_tready),
    .accept_enable  (accept_enable),
    .slots_stopped  (slots_stopped),
    .head_valid     (head_valid),
    .head_data      (head_data),
    .head_pop       (head_pop),
    .own_read       (own_read),
    .own_position   (own_position),
    .own_label      (own_label),
    .own_count      (own_count),
    .symbol_count   (symbol_count),
    .mem_request    (mem_request),
    .mem_write      (mem_write),
    .mem_select     (mem_select),
    .mem_address    (mem_address),
    .mem_write_data (mem_write_data),
    .mem_read_data  (mem_read_data)
  );

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors < 30) begin
      $display("FAIL %0t: %s", $time, message);
    end
  endtask

  function automatic logic [3:0] label_of(input int m);
    return 4'((m * 13) ^ (m >> 4) ^ (m >> 9) ^ 5);
  endfunction

  function automatic logic [31:0] symbol_of(input int n);
    return 32'(n * 32'h9E37_79B9) ^ 32'(n);
  endfunction

  // ---------------------------------------------------------------------------
  // Cycle model. Every cycle the bench reads the outputs 1 ns after the edge,
  // checks them and sets the inputs of the same cycle.

  int cycle = 0;
  int slot_length = 8;
  int replica_offset = 0;
  int send_percent = 100;
  int own_percent = 100;
  int probe_percent = 0;
  logic running = 1'b0;

  int accepted = 0;
  int popped = 0;
  int own_accepted = 0;
  int slot_timer = 0;
  int label_state = 0;
  int label_due = 0;
  int result_due [$];
  logic [3:0] result_label [$];
  logic [3:0] held_label = 'x;
  logic held_label_valid = 1'b0;
  int bypass_deadline = -1;
  logic accept_enable_before = 1'b0;
  logic slots_stopped_before = 1'b0;
  int last_progress = 0;
  int max_waiting = 0;

  logic symbol_fire = 1'b0;
  logic own_fire = 1'b0;
  logic pop_fire = 1'b0;
  int fire_cycle = 0;

  task automatic reset_model();
    accepted = 0;
    popped = 0;
    own_accepted = 0;
    slot_timer = 0;
    label_state = 0;
    result_due.delete();
    result_label.delete();
    held_label_valid = 1'b0;
    bypass_deadline = -1;
    symbol_fire = 1'b0;
    own_fire = 1'b0;
    pop_fire = 1'b0;
  endtask

  always @(posedge clk) begin
    int waiting;
    int m;
    #1;
    cycle++;
    accept_enable_before = accept_enable;
    slots_stopped_before = slots_stopped;

    // Handshakes and slot start of the cycle that just ended
    if (symbol_fire) begin
      if (accepted == popped && !pop_fire) begin
        bypass_deadline = fire_cycle + 3;
      end
      accepted++;
      s_sym_tvalid = 1'b0;
      last_progress = cycle;
    end
    if (own_fire) begin
      if (own_accepted + 4 > popped + 256) begin
        fail($sformatf("own transfer accepted with %0d labels and %0d slots", own_accepted, popped));
      end
      own_accepted += 4;
      s_own_tvalid = 1'b0;
    end
    if (pop_fire) begin
      popped++;
      slot_timer = 0;
      label_state = 0;
      last_progress = cycle;
    end
    head_pop = 1'b0;
    own_read = 1'b0;
    waiting = accepted - popped;

    if (running && rst_n) begin
      // Acceptance rule of the symbol stream
      if (s_sym_tready) begin
        if (!accept_enable_before) begin
          fail("s_sym_tready high without accept_enable");
        end
        if (waiting != 0 && !(slots_stopped_before && waiting < 256)) begin
          fail($sformatf("s_sym_tready high with %0d symbols waiting", waiting));
        end
      end else if (accept_enable_before && !slots_stopped_before && waiting == 0 && slot_timer > 0) begin
        fail("s_sym_tready low with nothing waiting");
      end
      if (waiting > max_waiting) begin
        max_waiting = waiting;
      end

      // The head follows within three cycles of an acceptance into an empty FIFO
      if (bypass_deadline >= 0 && head_valid) begin
        bypass_deadline = -1;
      end else if (bypass_deadline >= 0 && cycle >= bypass_deadline) begin
        fail("head not valid three cycles after acceptance");
        bypass_deadline = -1;
      end

      // symbol_count follows the input register, one cycle after acceptance
      if (symbol_count != 32'(accepted - int'(symbol_fire))) begin
        fail($sformatf("symbol_count %0d, accepted %0d", symbol_count, accepted));
      end
      if (own_count > 32'(own_accepted) || own_count[1:0] != 2'd0) begin
        fail($sformatf("own_count %0d, accepted %0d", own_count, own_accepted));
      end

      // Own label results, held until the next one
      if (result_due.size() > 0 && result_due[0] == cycle) begin
        held_label = result_label[0];
        held_label_valid = 1'b1;
        void'(result_due.pop_front());
        void'(result_label.pop_front());
      end
      if (held_label_valid && own_label !== held_label) begin
        fail($sformatf("own label %0h, expected %0h", own_label, held_label));
      end
    end

    // Sequencer stub: start a slot when the head, its label and the slot are ready
    if (running && rst_n) begin
      slot_timer++;
      m = popped - replica_offset;
      if (m < 0) begin
        label_state = 2;
      end else if (label_state == 0 && own_count > 32'(m)) begin
        own_read = 1'b1;
        own_position = 12'(m);
        result_due.push_back(cycle + 3);
        result_label.push_back(label_of(m));
        label_state = 1;
        label_due = cycle + 3;
      end else if (label_state == 1 && cycle >= label_due) begin
        label_state = 2;
      end
      if (!own_read && own_count > 32'd0 && $urandom_range(99) < probe_percent) begin
        m = int'(own_count) - 1 - int'($urandom_range(own_count > 32'd4000 ? 3999 : int'(own_count) - 1));
        own_read = 1'b1;
        own_position = 12'(m);
        result_due.push_back(cycle + 3);
        result_label.push_back(label_of(m));
      end
      if (head_valid && label_state == 2 && slot_timer >= slot_length && !slots_stopped) begin
        head_pop = 1'b1;
        if (head_data !== symbol_of(popped)) begin
          fail($sformatf("head %08h for symbol %0d, expected %08h", head_data, popped, symbol_of(popped)));
        end
      end
    end

    // Senders keep valid and data until the handshake.
    if (!s_sym_tvalid && running && $urandom_range(99) < send_percent) begin
      s_sym_tvalid = 1'b1;
    end
    s_sym_tdata = symbol_of(accepted);
    if (!s_own_tvalid && running && $urandom_range(99) < own_percent) begin
      s_own_tvalid = 1'b1;
    end
    s_own_tdata = {label_of(own_accepted + 3), label_of(own_accepted + 2), label_of(own_accepted + 1), label_of(own_accepted)};

    symbol_fire = s_sym_tvalid && s_sym_tready;
    own_fire = s_own_tvalid && s_own_tready;
    pop_fire = head_pop;
    fire_cycle = cycle;
  end

  // Cases the runs must reach
  int total_symbols = 0;
  int bypasses = 0;
  int fifo_reads = 0;
  int blocked_writes = 0;
  int pending_cycles = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      total_symbols += int'(s_sym_tvalid && s_sym_tready);
      bypasses += int'(u_align.bypass);
      fifo_reads += int'(u_align.fifo_read);
      blocked_writes += int'(u_align.candidate_valid && u_align.own_write_blocked);
      pending_cycles += int'(u_align.own_pending_valid && u_align.own_input_valid);
    end
  end

  task automatic run_cycles(input int cycles);
    int start;
    start = cycle;
    while (cycle < start + cycles) begin
      @(posedge clk);
      #2;
      if (running && accept_enable && !slots_stopped && cycle - last_progress > 200) begin
        fail("no progress for 200 cycles");
        last_progress = cycle;
      end
    end
  endtask

  // Wait until every accepted symbol has started its slot.
  task automatic drain();
    int start;
    start = cycle;
    while (popped != accepted && cycle < start + 20000) begin
      @(posedge clk);
      #2;
    end
    if (popped != accepted) begin
      fail("FIFO did not drain");
    end
  endtask

  // ---------------------------------------------------------------------------
  // Memory test window

  task automatic window_access(input logic write, input logic [2:0] select, input logic [7:0] address, input logic [63:0] data, output logic [63:0] read_data);
    @(posedge clk);
    #2;
    mem_request = 1'b1;
    mem_write = write;
    mem_select = select;
    mem_address = address;
    mem_write_data = data;
    @(posedge clk);
    #2;
    mem_request = 1'b0;
    repeat (3) @(posedge clk);
    #2;
    read_data = mem_read_data;
    repeat (2) @(posedge clk);
    #2;
  endtask

  task automatic test_window();
    logic [63:0] data;
    $display("memory window");
    for (int k = 0; k < 3; k++) begin
      for (int address = 0; address < 256; address += 51) begin
        window_access(1'b1, 3'(k), 8'(address), {32'hDEAD_0000 + 32'(k), 32'h1000_0000 + 32'(k * 256 + address)}, data);
        if (data !== 64'd0) begin
          fail("read data not zero after a window write");
        end
      end
    end
    for (int k = 0; k < 3; k++) begin
      for (int address = 0; address < 256; address += 51) begin
        window_access(1'b0, 3'(k), 8'(address), 64'd0, data);
        if (data !== {32'd0, 32'h1000_0000 + 32'(k * 256 + address)}) begin
          fail($sformatf("window read of memory %0d word %0d gave %016h", k, address, data));
        end
      end
    end
    for (int k = 3; k < 8; k++) begin
      window_access(1'b0, 3'(k), 8'd0, 64'd0, data);
      if (data !== 64'd0) begin
        fail($sformatf("read data %016h for memory %0d", data, k));
      end
    end
  endtask

  task automatic core_reset();
    @(posedge clk);
    #2.5;
    rst_core_n = 1'b0;
    #0.1;
    if (s_sym_tready || s_own_tready || head_valid) begin
      fail("ready or head valid during the core reset");
    end
    running = 1'b0;
    accept_enable = 1'b0;
    slots_stopped = 1'b0;
    s_sym_tvalid = 1'b0;
    s_own_tvalid = 1'b0;
    #30.0;
    rst_core_n = 1'b1;
    @(posedge rst_n);
    reset_model();
    repeat (2) @(posedge clk);
    #2;
  endtask

  task automatic traffic(input int length, input int offset, input int send, input int own, input int probe, input int cycles);
    slot_length = length;
    replica_offset = offset;
    send_percent = send;
    own_percent = own;
    probe_percent = probe;
    last_progress = cycle;
    running = 1'b1;
    accept_enable = 1'b1;
    run_cycles(cycles);
  endtask

  initial begin
    #30.0;
    rst_core_n = 1'b0;
    #30.0;
    rst_core_n = 1'b1;
    @(posedge rst_n);
    repeat (2) @(posedge clk);
    #1;
    if (s_sym_tready || s_own_tready) begin
      fail("ready while stopped");
    end

    test_window();
    core_reset();

    $display("16APSK slots, random gaps, offset 5");
    traffic(8, 5, 30, 50, 0, 6000);
    $display("16APSK slots, continuous, replica probes");
    traffic(8, 5, 100, 100, 60, 6000);
    $display("QPSK slots, continuous, offset 0, replica probes");
    traffic(2, 5, 100, 100, 60, 6000);
    $display("8PSK slots, bursts");
    for (int burst = 0; burst < 30; burst++) begin
      traffic(4, 5, 100, 80, 20, 40);
      traffic(4, 5, 0, 80, 20, 60);
    end

    $display("LLR stall with a continuous sender");
    slots_stopped = 1'b1;
    traffic(4, 5, 100, 100, 20, 600);
    if (accepted - popped != 256 || s_sym_tready) begin
      fail($sformatf("FIFO holds %0d symbols after a long stall", accepted - popped));
    end
    slots_stopped = 1'b0;
    drain();
    run_cycles(400);
    $display("short stalls, QPSK");
    slot_length = 2;
    for (int stall = 0; stall < 40; stall++) begin
      slots_stopped = 1'b1;
      run_cycles(5 + stall * 3);
      slots_stopped = 1'b0;
      run_cycles(30);
    end
    drain();

    $display("RUN = 0 and back");
    accept_enable = 1'b0;
    run_cycles(3);
    if (s_sym_tready || s_own_tready) begin
      fail("ready while accept_enable is low");
    end
    drain();
    accept_enable = 1'b1;
    run_cycles(500);

    $display("offset 3840");
    core_reset();
    traffic(2, 3840, 100, 100, 40, 14000);
    if (popped < 3900) begin
      fail($sformatf("only %0d slots with offset 3840", popped));
    end

    $display("core reset in traffic");
    core_reset();
    traffic(8, 0, 100, 100, 0, 300);
    if (popped < 30) begin
      fail("no traffic after the core reset");
    end

    $display("%0d symbols, %0d bypasses, %0d FIFO reads, %0d blocked own writes, %0d cycles with two own transfers waiting, largest backlog %0d", total_symbols, bypasses, fifo_reads, blocked_writes, pending_cycles, max_waiting);
    if (bypasses == 0 || fifo_reads == 0 || blocked_writes == 0 || pending_cycles == 0 || max_waiting != 256) begin
      fail("a case was not reached");
    end

    if (errors == 0) begin
      $display("PASS align_tb, %0d symbols", total_symbols);
      $finish;
    end else begin
      $fatal(1, "FAIL align_tb, %0d errors", errors);
    end
  end

  initial begin
    #10ms;
    $fatal(1, "FAIL align_tb, time-out");
  end

endmodule
