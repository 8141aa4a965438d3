// llr_out unit bench with a slot-driven producer and an AXI sink
`timescale 1ns / 1ps

module llr_out_tb;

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

  logic llr_valid = 1'b0;
  logic [31:0] llr_data = '0;
  logic llr_frame = 1'b0;
  logic llr_room;
  logic [63:0] m_llr_tdata;
  logic [1:0] m_llr_tuser;
  logic m_llr_tvalid;
  logic m_llr_tready = 1'b0;
  logic mem_request = 1'b0;
  logic mem_write = 1'b0;
  logic [2:0] mem_select = '0;
  logic [7:0] mem_address = '0;
  logic [63:0] mem_write_data = '0;
  logic [63:0] mem_read_data;

  llr_out u_llr (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .llr_valid      (llr_valid),
    .llr_data       (llr_data),
    .llr_frame      (llr_frame),
    .llr_room       (llr_room),
    .m_llr_tdata    (m_llr_tdata),
    .m_llr_tuser    (m_llr_tuser),
    .m_llr_tvalid   (m_llr_tvalid),
    .m_llr_tready   (m_llr_tready),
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

  // ---------------------------------------------------------------------------
  // Producer: a slot starts every slot_length cycles while llr_room is high,
  // and its half word arrives pipeline_length cycles later.

  int cycle = 0;
  logic running = 1'b0;
  int slot_length = 8;
  int pipeline_length = 19;
  int frame_percent = 0;
  int frame_period = 0;
  int ready_percent = 100;
  int slot_timer = 0;
  int started = 0;
  int arrival [$];
  int last_arrival = 0;
  logic frame_of_next = 1'b1;
  int symbols_in_frame = 0;

  // Expected words and the cycle in which each was completed
  logic [65:0] expected [$];
  int completed [$];
  logic lower_valid = 1'b0;
  logic [31:0] lower_data;
  logic lower_frame;
  int halves_used = 0;
  int frames_unsent = 0;
  int frames_in_word [$];

  function automatic logic [31:0] data_of(input int n);
    return 32'(n * 32'h2545_F491) ^ 32'(n << 7);
  endfunction

  task automatic reset_model();
    arrival.delete();
    expected.delete();
    completed.delete();
    frames_in_word.delete();
    lower_valid = 1'b0;
    halves_used = 0;
    frames_unsent = 0;
    started = 0;
    slot_timer = 0;
    frame_of_next = 1'b1;
    symbols_in_frame = 0;
  endtask

  // The packing rules of the interface, written out on their own
  task automatic model_symbol(input logic [31:0] data, input logic frame);
    if (frame) begin
      frames_unsent++;
    end
    if (frame && lower_valid) begin
      expected.push_back({1'b1, lower_frame, 32'd0, lower_data});
      completed.push_back(cycle);
      frames_in_word.push_back(int'(lower_frame));
      halves_used++;
      lower_valid = 1'b0;
    end
    if (!lower_valid) begin
      lower_valid = 1'b1;
      lower_data = data;
      lower_frame = frame;
    end else begin
      expected.push_back({1'b0, lower_frame, data, lower_data});
      completed.push_back(cycle);
      frames_in_word.push_back(int'(lower_frame));
      lower_valid = 1'b0;
    end
    halves_used++;
  endtask

  // AXI sink state
  logic valid_before = 1'b0;
  logic ready_before = 1'b0;
  logic [65:0] word_before;
  int words_received = 0;
  int presented_since = -1;
  logic latency_checked = 1'b0;
  int worst_latency = 0;
  int odd_frame_starts = 0;
  int closed_words = 0;
  int markers_before = 0;
  int most_markers = 0;
  int most_halves = 0;

  always @(posedge clk) begin
    logic fire;
    logic [65:0] front;
    logic [66:0] outputs_before;
    #1;
    cycle++;
    outputs_before = {m_llr_tvalid, m_llr_tuser, m_llr_tdata};
    llr_valid = 1'b0;
    llr_frame = 1'b0;

    if (running && rst_n) begin
      // AXI rules and word contents
      if (valid_before && !ready_before) begin
        if (!m_llr_tvalid) begin
          fail("m_llr_tvalid dropped without a handshake");
        end else if ({m_llr_tuser, m_llr_tdata} !== word_before) begin
          fail("word changed while waiting for m_llr_tready");
        end
      end
      if (m_llr_tvalid) begin
        if (expected.size() == 0) begin
          fail("word presented that was never completed");
        end else begin
          front = expected[0];
          if ({m_llr_tuser, m_llr_tdata} !== front) begin
            fail($sformatf("word %0d is %01h_%016h, expected %01h_%016h", words_received, m_llr_tuser, m_llr_tdata, front[65:64], front[63:0]));
          end
          if (latency_checked && cycle - completed[0] > worst_latency) begin
            worst_latency = cycle - completed[0];
          end
        end
      end else if (latency_checked && completed.size() > 0 && cycle - completed[0] > 5) begin
        fail($sformatf("word %0d not presented five cycles after its last symbol", words_received));
      end

      // A read register takes a bus read only once its word has moved on
      for (int k = 0; k < 2; k++) begin
        if (u_llr.bus_read_returning[k] && u_llr.word_valid[k]) begin
          fail($sformatf("read register %0d overwritten before its word moved on", k));
        end
      end

      // Room: 16 free half words and no more than four frame starts waiting
      if (llr_room && 1024 - halves_used < 16) begin
        fail($sformatf("llr_room high with %0d free half words", 1024 - halves_used));
      end
      if (llr_room && markers_before > 4) begin
        fail($sformatf("llr_room high with %0d frame markers", markers_before));
      end
      if (halves_used > 1024 || u_llr.marker_count > 5'd16) begin
        fail("LLR buffer overrun by the producer");
      end
      if (halves_used > most_halves) begin
        most_halves = halves_used;
      end
      if (u_llr.marker_count > 5'(most_markers)) begin
        most_markers = int'(u_llr.marker_count);
      end
      if (!llr_room && halves_used < 64 && frames_unsent == 0) begin
        fail("llr_room low with an empty buffer");
      end
    end

    // Producer
    if (running && rst_n) begin
      slot_timer++;
      if (slot_timer >= slot_length && llr_room) begin
        slot_timer = 0;
        last_arrival = (cycle + pipeline_length > last_arrival + 1) ? cycle + pipeline_length : last_arrival + 2;
        arrival.push_back(last_arrival);
      end
      if (arrival.size() > 0 && arrival[0] <= cycle) begin
        void'(arrival.pop_front());
        if (frame_period > 0) begin
          llr_frame = (symbols_in_frame % frame_period) == 0;
        end else begin
          llr_frame = frame_of_next || ($urandom_range(99) < frame_percent);
        end
        frame_of_next = 1'b0;
        symbols_in_frame++;
        if (llr_frame && lower_valid) begin
          odd_frame_starts++;
        end
        llr_valid = 1'b1;
        llr_data = data_of(started);
        model_symbol(llr_data, llr_frame);
        started++;
      end
    end

    // Sink
    m_llr_tready = running && ($urandom_range(99) < ready_percent);
    fire = m_llr_tvalid && m_llr_tready;
    if (fire && expected.size() > 0) begin
      front = expected[0];
      closed_words += int'(front[65]);
      halves_used -= 2;
      frames_unsent -= frames_in_word[0];
      void'(expected.pop_front());
      void'(completed.pop_front());
      void'(frames_in_word.pop_front());
      words_received++;
    end
    // The inputs of this cycle are set, so the outputs must not have moved
    #0.1;
    if ({m_llr_tvalid, m_llr_tuser, m_llr_tdata} !== outputs_before) begin
      fail("AXI outputs changed with an input inside a cycle");
    end
    valid_before = m_llr_tvalid;
    ready_before = m_llr_tready;
    markers_before = int'(u_llr.marker_count);
    word_before = {m_llr_tuser, m_llr_tdata};
  end

  task automatic run_cycles(input int cycles);
    int start;
    start = cycle;
    while (cycle < start + cycles) begin
      @(posedge clk);
      #2;
    end
  endtask

  task automatic traffic(input int length, input int pipeline, input int frames, input int period, input int ready, input logic check_latency, input int cycles);
    slot_length = length;
    pipeline_length = pipeline;
    frame_percent = frames;
    frame_period = period;
    ready_percent = ready;
    latency_checked = check_latency;
    running = 1'b1;
    run_cycles(cycles);
  endtask

  // Let the producer finish its started symbols and close the last word with
  // a frame start, then empty the buffer.
  task automatic settle();
    slot_length = 1000000;
    while (arrival.size() > 0) begin
      run_cycles(1);
    end
    if (lower_valid) begin
      frame_of_next = 1'b1;
      frame_period = 0;
      arrival.push_back(cycle + 2);
      run_cycles(4);
    end
    ready_percent = 100;
    run_cycles(40);
    if (expected.size() != 0) begin
      fail($sformatf("%0d words left in the buffer", expected.size()));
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
    for (int k = 0; k < 2; k++) begin
      for (int address = 0; address < 256; address += 37) begin
        window_access(1'b1, 3'(k + 4), 8'(address), {32'hBEEF_0000 + 32'(k), 32'h3000_0000 + 32'(k * 256 + address)}, data);
      end
    end
    for (int k = 0; k < 2; k++) begin
      for (int address = 0; address < 256; address += 37) begin
        window_access(1'b0, 3'(k + 4), 8'(address), 64'd0, data);
        if (data !== {32'hBEEF_0000 + 32'(k), 32'h3000_0000 + 32'(k * 256 + address)}) begin
          fail($sformatf("window read of LLR memory %0d word %0d gave %016h", k, address, data));
        end
      end
    end
    for (int k = 0; k < 8; k++) begin
      if (k == 4 || k == 5) begin
        continue;
      end
      window_access(1'b0, 3'(k), 8'd0, 64'd0, data);
      if (data !== 64'd0) begin
        fail($sformatf("read data %016h for memory %0d", data, k));
      end
    end
  endtask

  task automatic core_reset();
    @(posedge clk);
    #3.1;
    rst_core_n = 1'b0;
    #0.1;
    if (m_llr_tvalid) begin
      fail("m_llr_tvalid high during the core reset");
    end
    running = 1'b0;
    #30.0;
    rst_core_n = 1'b1;
    @(posedge rst_n);
    reset_model();
    repeat (2) @(posedge clk);
    #2;
    if (m_llr_tvalid) begin
      fail("m_llr_tvalid high after the core reset");
    end
  endtask

  initial begin
    #30.0;
    rst_core_n = 1'b0;
    #30.0;
    rst_core_n = 1'b1;
    @(posedge rst_n);
    repeat (2) @(posedge clk);
    #2;

    test_window();
    core_reset();

    $display("16APSK, sink always ready, random frames");
    traffic(8, 19, 10, 0, 100, 1'b1, 5000);
    $display("QPSK, sink always ready, frame starts on odd symbols");
    traffic(2, 13, 0, 7, 100, 1'b1, 4000);
    $display("QPSK, every symbol a frame start");
    traffic(2, 13, 0, 1, 100, 1'b1, 1000);
    $display("QPSK, random backpressure");
    traffic(2, 13, 20, 0, 40, 1'b0, 8000);
    $display("8PSK, long stall of the sink");
    traffic(4, 15, 0, 0, 0, 1'b0, 5000);
    traffic(4, 15, 5, 0, 100, 1'b0, 2000);
    $display("QPSK, stall with every symbol a frame start");
    traffic(2, 13, 0, 1, 0, 1'b0, 400);
    traffic(2, 13, 0, 1, 30, 1'b0, 3000);
    settle();

    $display("window after traffic");
    running = 1'b0;
    test_window();

    $display("core reset with a word on the bus");
    traffic(2, 13, 20, 0, 0, 1'b0, 300);
    core_reset();
    traffic(8, 19, 10, 0, 100, 1'b1, 2000);
    settle();

    $display("%0d words, %0d closed by a frame start on an odd symbol, worst latency %0d cycles, at most %0d half words and %0d markers held", words_received, closed_words, worst_latency, most_halves, most_markers);
    if (closed_words == 0 || odd_frame_starts == 0 || most_halves < 1008 || most_markers < 5) begin
      fail("a case was not reached");
    end

    if (errors == 0) begin
      $display("PASS llr_out_tb, %0d words", words_received);
      $finish;
    end else begin
      $fatal(1, "FAIL llr_out_tb, %0d errors", errors);
    end
  end

  initial begin
    #10ms;
    $fatal(1, "FAIL llr_out_tb, time-out");
  end

endmodule
