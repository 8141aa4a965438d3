// Each symbol's half word is written on its own into a 512-word LLR buffer,
// interleaved by word address over u_llr_ram0 and u_llr_ram1, and complete
// words leave in order on the AXI master. A frame start always opens a word,
// closing a half-filled one, and is kept as a marker of its word address and
// closing flag for m_llr_tuser. Consecutive words sit in different SRAMs, each
// with a read register under its pins, and an output register at the LLR pins
// takes the words from the two read registers in turn.
module llr_out (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        llr_valid,
  input  logic [31:0] llr_data,
  input  logic        llr_frame,
  output logic        llr_room,
  output logic [63:0] m_llr_tdata,
  output logic [1:0]  m_llr_tuser,
  output logic        m_llr_tvalid,
  input  logic        m_llr_tready,
  input  logic        mem_request,
  input  logic        mem_write,
  input  logic [2:0]  mem_select,
  input  logic [7:0]  mem_address,
  input  logic [63:0] mem_write_data,
  output logic [63:0] mem_read_data
);

  localparam logic [2:0] SELECT_LLR0 = 3'd4;
  localparam logic [2:0] SELECT_LLR1 = 3'd5;
  localparam logic [9:0] ROOM_WORDS = 10'd504;
  localparam logic [4:0] ROOM_MARKERS = 5'd4;

  logic [1:0] window;
  logic sent;
  logic moved;

  assign window[0] = mem_request && (mem_select == SELECT_LLR0);
  assign window[1] = mem_request && (mem_select == SELECT_LLR1);
  assign sent = m_llr_tvalid && m_llr_tready;

  // Fill side

  // Word pointers carry one bit above the 512-word address so that a full
  // buffer differs from an empty one. Words below fill_word are complete.
  logic [9:0] fill_word;
  logic fill_upper;
  logic frame_close;
  logic upper_write;
  logic [8:0] target_word;

  assign frame_close = llr_valid && llr_frame && fill_upper;
  assign upper_write = llr_valid && !llr_frame && fill_upper;
  assign target_word = frame_close ? fill_word[8:0] + 9'd1 : fill_word[8:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_word <= '0;
      fill_upper <= 1'b0;
    end else if (llr_valid) begin
      if (frame_close || upper_write) begin
        fill_word <= fill_word + 10'd1;
      end
      fill_upper <= !upper_write;
    end
  end

  // Frame markers, one per frame start: the word that it opens and whether it
  // closed the word before.
  localparam int MARKERS = 16;

  logic [8:0] marker_word [MARKERS];
  logic marker_closed [MARKERS];
  logic [3:0] marker_head;
  logic [3:0] marker_tail;
  logic [4:0] marker_count;
  logic marker_push;
  logic marker_pop;
  logic marker_clk;

  assign marker_push = llr_valid && llr_frame;

  clock_gate u_marker_gate (
    .clk         (clk),
    .enable      (marker_push),
    .test_enable (scan_en),
    .gated_clk   (marker_clk)
  );

  // Marker entries, no reset
  always_ff @(posedge marker_clk) begin
    marker_word[marker_tail] <= target_word;
    marker_closed[marker_tail] <= frame_close;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      marker_head <= '0;
      marker_tail <= '0;
      marker_count <= '0;
    end else begin
      if (marker_push) begin
        marker_tail <= marker_tail + 4'd1;
      end
      if (marker_pop) begin
        marker_head <= marker_head + 4'd1;
      end
      marker_count <= marker_count + {4'd0, marker_push} - {4'd0, marker_pop};
    end
  end

  // Read side

  logic [9:0] send_word;
  logic [9:0] move_word;
  logic [9:0] read_word;
  logic [9:0] read_lead;
  logic read_sram;
  logic [1:0] llr_write;
  logic bus_read;
  logic [3:0] marker_second;
  logic head_opens_word;
  logic head_closes_word;
  logic second_closes_word;
  logic [1:0] read_tuser;

  assign llr_write[0] = llr_valid && !target_word[0];
  assign llr_write[1] = llr_valid && target_word[0];

  // A word is read once it is complete and its read register is free, that
  // is, from the cycle after the word two ahead of it moved on to the output
  // register. A buffer write in either SRAM or a test access to the same SRAM
  // holds the read back for a cycle. Writes come at most every other cycle,
  // so this costs no latency, and it keeps llr_valid and m_llr_tready out of
  // the logic behind the read.
  assign read_lead = read_word - move_word;
  assign read_sram = read_word[0];
  assign bus_read = (read_word != fill_word) && (read_lead <= 10'd1) && !llr_valid && !window[read_sram];

  // The word being read carries bit 0 if the oldest marker opens it, and bit
  // 1 if the marker of the next word closed it. That marker is the oldest one
  // or, when the oldest opens this word, the one after it.
  assign marker_second = marker_head + 4'd1;
  assign head_opens_word = (marker_count != 5'd0) && (marker_word[marker_head] == read_word[8:0]);
  assign head_closes_word = (marker_count != 5'd0) && marker_closed[marker_head] && (marker_word[marker_head] == read_word[8:0] + 9'd1);
  assign second_closes_word = (marker_count > 5'd1) && marker_closed[marker_second] && (marker_word[marker_second] == read_word[8:0] + 9'd1);
  assign read_tuser[0] = head_opens_word;
  assign read_tuser[1] = head_opens_word ? second_closes_word : head_closes_word;
  assign marker_pop = bus_read && head_opens_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      send_word <= '0;
      move_word <= '0;
      read_word <= '0;
    end else begin
      if (sent) begin
        send_word <= send_word + 10'd1;
      end
      if (moved) begin
        move_word <= move_word + 10'd1;
      end
      if (bus_read) begin
        read_word <= read_word + 10'd1;
      end
    end
  end

  // LLR SRAM access

  logic [1:0] bus_read_sram;
  logic [1:0] window_read;
  logic [1:0] window_write;
  logic [1:0] llr_enable;
  logic [1:0] llr_sram_write;
  logic [7:0] llr_address [2];
  logic [63:0] llr_write_data;
  logic llr_mask_low;
  logic [63:0] llr_bit_mask;
  logic [63:0] llr_read_data [2];
  logic [1:0] bus_read_issued;
  logic [1:0] bus_read_returning;
  logic [1:0] window_read_issued;
  logic [1:0] window_read_returning;
  logic address_clk;
  logic write_data_clk;

  // The write data register is shared, so a test write is dropped when the
  // buffer writes in the same cycle. A test read gives way to a buffer write
  // on its own SRAM only.
  assign bus_read_sram[0] = bus_read && !read_sram;
  assign bus_read_sram[1] = bus_read && read_sram;
  assign window_read = window & ~llr_write & {2{!mem_write}};
  assign window_write = window & {2{mem_write && !llr_valid}};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      llr_enable <= '0;
      llr_sram_write <= '0;
      bus_read_issued <= '0;
      window_read_issued <= '0;
      bus_read_returning <= '0;
      window_read_returning <= '0;
      llr_mask_low <= 1'b0;
    end else begin
      llr_enable <= llr_write | window_read | window_write | bus_read_sram;
      llr_sram_write <= llr_write | window_write;
      bus_read_issued <= bus_read_sram;
      window_read_issued <= window_read;
      bus_read_returning <= bus_read_issued;
      window_read_returning <= window_read_issued;
      llr_mask_low <= !upper_write;
    end
  end

  // The two address registers share a gate, because Verilator takes two
  // clocks on parts of one variable as a multiple driver.
  clock_gate u_address_gate (
    .clk         (clk),
    .enable      (llr_valid || window != 2'b00 || bus_read),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  clock_gate u_write_data_gate (
    .clk         (clk),
    .enable      (llr_valid || window_write != 2'b00),
    .test_enable (scan_en),
    .gated_clk   (write_data_clk)
  );

  // SRAM address and data, no reset
  always_ff @(posedge address_clk) begin
    for (int k = 0; k < 2; k++) begin
      if (llr_write[k]) begin
        llr_address[k] <= target_word[8:1];
      end else if (window_read[k] || window_write[k]) begin
        llr_address[k] <= mem_address;
      end else if (bus_read_sram[k]) begin
        llr_address[k] <= read_word[8:1];
      end
    end
  end

  // A lower half is written together with a zero upper half, so a word that a
  // frame start closes needs no second write.
  always_ff @(posedge write_data_clk) begin
    if (llr_valid) begin
      llr_write_data <= {upper_write ? llr_data : 32'd0, llr_data};
    end else begin
      llr_write_data <= mem_write_data;
    end
  end

  assign llr_bit_mask = {{32{1'b1}}, {32{llr_mask_low}}};

  sram_256x64 u_llr_ram0 (
    .clk        (clk),
    .enable     (llr_enable[0]),
    .write      (llr_sram_write[0]),
    .address    (llr_address[0]),
    .write_data (llr_write_data),
    .bit_mask   (llr_bit_mask),
    .read_data  (llr_read_data[0])
  );

  sram_256x64 u_llr_ram1 (
    .clk        (clk),
    .enable     (llr_enable[1]),
    .write      (llr_sram_write[1]),
    .address    (llr_address[1]),
    .write_data (llr_write_data),
    .bit_mask   (llr_bit_mask),
    .read_data  (llr_read_data[1])
  );

  // Read registers

  logic [63:0] word_data [2];
  logic [1:0] word_tuser [2];
  logic [1:0] word_valid;
  logic move_sram;
  logic word_clk;

  assign move_sram = move_word[0];

  clock_gate u_word_gate (
    .clk         (clk),
    .enable      (bus_read_returning != 2'b00 || window_read_returning != 2'b00),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  // Read registers, no reset. A test read lands only in a register that holds
  // no word for the bus.
  always_ff @(posedge word_clk) begin
    for (int k = 0; k < 2; k++) begin
      if (bus_read_returning[k] || (window_read_returning[k] && !word_valid[k])) begin
        word_data[k] <= llr_read_data[k];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= '0;
      word_tuser[0] <= '0;
      word_tuser[1] <= '0;
    end else begin
      for (int k = 0; k < 2; k++) begin
        if (bus_read_sram[k]) begin
          word_tuser[k] <= read_tuser;
        end
        if (bus_read_returning[k]) begin
          word_valid[k] <= 1'b1;
        end else if (moved && (move_sram == k[0])) begin
          word_valid[k] <= 1'b0;
        end
      end
    end
  end

  // Read register overwrite check
  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      if (bus_read_returning[k]) begin
        assert (!word_valid[k])
          else $error("llr_out: bus read into read register %0d before its word moved on", k);
      end
    end
  end

  // AXI output register

  // The register takes the next word whenever it is empty or its word is
  // being taken. No skid register is needed, because m_llr_tready only
  // enables these flip-flops and the register refills in the cycle that its
  // word is taken, while 16APSK at full rate needs one word every 16 cycles.
  logic [63:0] output_data;
  logic [1:0] output_tuser;
  logic output_valid;
  logic output_free;
  logic output_clk;

  assign output_free = !output_valid || m_llr_tready;
  assign moved = word_valid[move_sram] && output_free;

  // The gate opens on a waiting word alone and m_llr_tready stays on the
  // registers' own select, so that no port path ends at the gate.
  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (word_valid[move_sram]),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  // Output data, no reset
  always_ff @(posedge output_clk) begin
    if (output_free) begin
      output_data <= word_data[move_sram];
    end
  end

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      output_tuser <= '0;
    end else if (output_free) begin
      output_tuser <= word_tuser[move_sram];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      output_valid <= 1'b0;
    end else if (output_free) begin
      output_valid <= word_valid[move_sram];
    end
  end

  assign m_llr_tvalid = output_valid;
  assign m_llr_tdata = output_data;
  assign m_llr_tuser = output_tuser;

  // Room and test read data

  // The flop reflects the buffer after this cycle's write and send, with
  // both outcomes of m_llr_tready prepared ahead of the final select. At most
  // 504 words in use, the half-filled one included, leave 16 free half words.
  // A word counts as in use until it is sent, also while it waits in a read
  // register or the output register, and a marker popped in this cycle is
  // left out, both of which err on the safe side.
  logic [9:0] words_in_use_next;
  logic [4:0] markers_next;
  logic markers_fit;
  logic room_if_sent;
  logic room_if_idle;

  assign words_in_use_next = fill_word + {9'd0, frame_close || upper_write} - send_word + {9'd0, llr_valid ? !upper_write : fill_upper};
  assign markers_next = marker_count + {4'd0, marker_push};
  assign markers_fit = markers_next <= ROOM_MARKERS;
  assign room_if_sent = markers_fit && (words_in_use_next <= ROOM_WORDS + 10'd1);
  assign room_if_idle = markers_fit && (words_in_use_next <= ROOM_WORDS);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      llr_room <= 1'b0;
    end else begin
      llr_room <= sent ? room_if_sent : room_if_idle;
    end
  end

  logic window_source_valid;
  logic window_source;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_source_valid <= 1'b0;
      window_source <= 1'b0;
    end else if (mem_request) begin
      window_source_valid <= (window != 2'b00) && !mem_write;
      window_source <= window[1];
    end
  end

  assign mem_read_data = window_source_valid ? word_data[window_source] : '0;

endmodule
