// Paired-carrier soft demodulator, top level
module demod #(
  parameter int LANES = 8
) (
  input  logic        clk_core,
  input  logic        clk_cfg,
  input  logic        rst_core_n,
  input  logic        rst_cfg_n,

  input  logic [31:0] s_sym_tdata,
  input  logic        s_sym_tvalid,
  output logic        s_sym_tready,

  input  logic [15:0] s_own_tdata,
  input  logic        s_own_tvalid,
  output logic        s_own_tready,

  output logic [63:0] m_llr_tdata,
  output logic [1:0]  m_llr_tuser,
  output logic        m_llr_tvalid,
  input  logic        m_llr_tready,

  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [11:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic        cfg_err,
  output logic [31:0] cfg_rdata,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Chains are stitched after synthesis
  assign scan_out = 8'd0;

  // Resets
  logic core_reset_n;
  logic cfg_reset_n;

  reset_sync u_core_reset (
    .clk         (clk_core),
    .reset_pin_n (rst_core_n),
    .test_mode   (test_mode),
    .reset_n     (core_reset_n)
  );

  reset_sync u_cfg_reset (
    .clk         (clk_cfg),
    .reset_pin_n (rst_cfg_n),
    .test_mode   (test_mode),
    .reset_n     (cfg_reset_n)
  );

  // Register port
  logic        xfer_request;
  logic        xfer_write;
  logic [11:0] xfer_address;
  logic [31:0] xfer_write_data;
  logic        xfer_ack;
  logic [31:0] xfer_read_data;

  cfg_port u_cfg_port (
    .clk              (clk_cfg),
    .rst_n            (cfg_reset_n),
    .core_reset_pin_n (rst_core_n),
    .test_mode        (test_mode),
    .cfg_req          (cfg_req),
    .cfg_write        (cfg_write),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_ack          (cfg_ack),
    .cfg_err          (cfg_err),
    .cfg_rdata        (cfg_rdata),
    .xfer_request     (xfer_request),
    .xfer_write       (xfer_write),
    .xfer_address     (xfer_address),
    .xfer_write_data  (xfer_write_data),
    .xfer_ack         (xfer_ack),
    .xfer_read_data   (xfer_read_data)
  );

  // Configuration registers
  logic        run;
  logic [1:0]  modcod;
  logic [1:0]  own_mod;
  logic [11:0] offset;
  logic [7:0]  mu_d;
  logic [7:0]  mu_o;
  logic [7:0]  mu_a;
  logic [7:0]  mu_n;
  logic [11:0] spacing;
  logic [10:0] des_amp;
  logic [15:0] noise_target;
  logic [15:0] init_phase_d;
  logic [15:0] init_phase_o;
  logic [10:0] init_amp;
  logic [11:0] init_scale;
  logic        capture;
  logic [15:0] capture_epoch;
  logic        mismatch_event;
  logic [15:0] epoch_current;
  logic [15:0] est_phase_d;
  logic [15:0] est_phase_o;
  logic [10:0] est_amp;
  logic [11:0] est_scale;
  logic [31:0] symbol_count;

  logic        mem_request;
  logic        mem_write;
  logic [2:0]  mem_select;
  logic [7:0]  mem_address;
  logic [63:0] mem_write_data;
  logic [63:0] align_read_data;
  logic [63:0] tracker_read_data;
  logic [63:0] llr_read_data;

  cfg_regs u_cfg_regs (
    .clk             (clk_core),
    .rst_n           (core_reset_n),
    .cfg_reset_pin_n (rst_cfg_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .xfer_request    (xfer_request),
    .xfer_write      (xfer_write),
    .xfer_address    (xfer_address),
    .xfer_write_data (xfer_write_data),
    .xfer_ack        (xfer_ack),
    .xfer_read_data  (xfer_read_data),
    .run             (run),
    .modcod          (modcod),
    .own_mod         (own_mod),
    .offset          (offset),
    .mu_d            (mu_d),
    .mu_o            (mu_o),
    .mu_a            (mu_a),
    .mu_n            (mu_n),
    .spacing         (spacing),
    .des_amp         (des_amp),
    .noise_target    (noise_target),
    .init_phase_d    (init_phase_d),
    .init_phase_o    (init_phase_o),
    .init_amp        (init_amp),
    .init_scale      (init_scale),
    .capture         (capture),
    .capture_epoch   (capture_epoch),
    .mismatch_event  (mismatch_event),
    .epoch_current   (epoch_current),
    .est_phase_d     (est_phase_d),
    .est_phase_o     (est_phase_o),
    .est_amp         (est_amp),
    .est_scale       (est_scale),
    .symbol_count    (symbol_count),
    .mem_request     (mem_request),
    .mem_write       (mem_write),
    .mem_select      (mem_select),
    .mem_address     (mem_address),
    .mem_write_data  (mem_write_data),
    .mem_read_data   (align_read_data | tracker_read_data | llr_read_data)
  );

  // Input alignment
  logic        accept_enable;
  logic        slots_stopped;
  logic        head_valid;
  logic [31:0] head_data;
  logic        head_pop;
  logic        own_read;
  logic [11:0] own_position;
  logic [3:0]  own_label;
  logic [31:0] own_count;

  align u_align (
    .clk            (clk_core),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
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
    .mem_read_data  (align_read_data)
  );

  // Slot sequencer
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

  slot_seq #(
    .LANES (LANES)
  ) u_seq (
    .clk               (clk_core),
    .rst_n             (core_reset_n),
    .scan_en           (scan_en),
    .run               (run),
    .modcod            (modcod),
    .own_mod           (own_mod),
    .offset            (offset),
    .capture           (capture),
    .capture_epoch     (capture_epoch),
    .mismatch_event    (mismatch_event),
    .epoch_current     (epoch_current),
    .accept_enable     (accept_enable),
    .slots_stopped     (slots_stopped),
    .head_valid        (head_valid),
    .head_data         (head_data),
    .head_pop          (head_pop),
    .own_read          (own_read),
    .own_position      (own_position),
    .own_label         (own_label),
    .own_count         (own_count),
    .llr_room          (llr_room),
    .start_load        (start_load),
    .estimates_update  (estimates_update),
    .epoch_switch      (epoch_switch),
    .bank_active       (bank_active),
    .bank_taken        (bank_taken),
    .bank_ready        (bank_ready),
    .phasors_ready     (phasors_ready),
    .cloud_launch      (cloud_launch),
    .replica_switch    (replica_switch),
    .cloud_point       (cloud_point),
    .cloud             (cloud),
    .read_enable       (read_enable),
    .read_address      (read_address),
    .read_valid        (read_valid),
    .read_cycle        (read_cycle),
    .read_last         (read_last),
    .read_modcod       (read_modcod),
    .read_frame        (read_frame),
    .read_block_end    (read_block_end),
    .read_epoch_start  (read_epoch_start),
    .read_replica      (read_replica),
    .slot_symbol       (slot_symbol),
    .replica_symbol    (replica_symbol)
  );

  // Hypothesis generator
  logic [15:0] phase_d;
  logic [15:0] phase_o;
  logic [10:0] amplitude;
  logic [11:0] scale;
  logic        write_enable_a;
  logic [4:0]  write_address_a;
  logic [23:0] write_data_a;
  logic        write_enable_b;
  logic [4:0]  write_address_b;
  logic [23:0] write_data_b;

  hyp_gen u_gen (
    .clk               (clk_core),
    .rst_n             (core_reset_n),
    .scan_en           (scan_en),
    .refresh_start     (estimates_ready),
    .phase_d           (phase_d),
    .phase_o           (phase_o),
    .amplitude         (amplitude),
    .modcod            (modcod),
    .des_amp           (des_amp),
    .spacing           (spacing),
    .bank_active       (bank_active),
    .bank_taken        (bank_taken),
    .bank_ready        (bank_ready),
    .phasors_ready     (phasors_ready),
    .write_enable_a    (write_enable_a),
    .write_address_a   (write_address_a),
    .write_data_a      (write_data_a),
    .write_enable_b    (write_enable_b),
    .write_address_b   (write_address_b),
    .write_data_b      (write_data_b),
    .cloud_launch      (cloud_launch),
    .replica_switch    (replica_switch),
    .cloud_point       (cloud_point),
    .cloud             (cloud)
  );

  // Register file
  logic [LANES-1:0][23:0] read_data;

  hyp_rf #(
    .PORTS (LANES)
  ) u_rf (
    .clk             (clk_core),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .write_enable_a  (write_enable_a),
    .write_address_a (write_address_a),
    .write_data_a    (write_data_a),
    .write_enable_b  (write_enable_b),
    .write_address_b (write_address_b),
    .write_data_b    (write_data_b),
    .read_enable     (read_enable),
    .read_address    (read_address),
    .read_data       (read_data)
  );

  // Metric lanes
  logic [LANES-1:0][15:0] metric;
  logic [LANES-1:0][21:0] residual;
  logic [LANES-1:0][23:0] point;

  metric_lane u_lane [LANES-1:0] (
    .clk            (clk_core),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .read_valid     (read_valid),
    .read_replica   (lane_replica(read_replica)),
    .read_point     (read_data),
    .replica_symbol (replica_symbol),
    .metric         (metric),
    .residual       (residual),
    .point          (point)
  );

  // Reduction
  logic        winner_valid;
  logic        winner_block_end;
  logic [15:0] winner_metric;
  logic [21:0] winner_residual;
  logic [23:0] winner_point;
  logic [23:0] winner_replica;
  logic        llr_valid;
  logic [31:0] llr_data;
  logic        llr_frame;

  maxlog #(
    .LANES (LANES)
  ) u_maxlog (
    .clk              (clk_core),
    .rst_n            (core_reset_n),
    .scan_en          (scan_en),
    .read_valid       (read_valid),
    .read_cycle       (read_cycle),
    .read_last        (read_last),
    .read_modcod      (read_modcod),
    .read_frame       (read_frame),
    .read_block_end   (read_block_end),
    .read_epoch_start (read_epoch_start),
    .read_replica     (read_replica),
    .slot_symbol      (slot_symbol),
    .replica_symbol   (replica_symbol),
    .metric           (metric),
    .residual         (residual),
    .point            (point),
    .scale_next       (scale),
    .winner_valid     (winner_valid),
    .winner_block_end (winner_block_end),
    .winner_metric    (winner_metric),
    .winner_residual  (winner_residual),
    .winner_point     (winner_point),
    .winner_replica   (winner_replica),
    .llr_valid        (llr_valid),
    .llr_data         (llr_data),
    .llr_frame        (llr_frame)
  );

  // Tracker
  tracker u_tracker (
    .clk              (clk_core),
    .rst_n            (core_reset_n),
    .scan_en          (scan_en),
    .start_load       (start_load),
    .init_phase_d     (init_phase_d),
    .init_phase_o     (init_phase_o),
    .init_amp         (init_amp),
    .init_scale       (init_scale),
    .epoch_switch     (epoch_switch),
    .winner_valid     (winner_valid),
    .winner_block_end (winner_block_end),
    .winner_metric    (winner_metric),
    .winner_residual  (winner_residual),
    .winner_point     (winner_point),
    .winner_replica   (winner_replica),
    .mu_d             (mu_d),
    .mu_o             (mu_o),
    .mu_a             (mu_a),
    .mu_n             (mu_n),
    .noise_target     (noise_target),
    .estimates_update (estimates_update),
    .estimates_ready  (estimates_ready),
    .phase_d          (phase_d),
    .phase_o          (phase_o),
    .amplitude        (amplitude),
    .scale            (scale),
    .est_phase_d      (est_phase_d),
    .est_phase_o      (est_phase_o),
    .est_amp          (est_amp),
    .est_scale        (est_scale),
    .mem_request      (mem_request),
    .mem_write        (mem_write),
    .mem_select       (mem_select),
    .mem_address      (mem_address),
    .mem_write_data   (mem_write_data),
    .mem_read_data    (tracker_read_data)
  );

  // LLR output
  llr_out u_llr (
    .clk            (clk_core),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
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
    .mem_read_data  (llr_read_data)
  );

  // Lanes 0 to 3 take replica group 0, lanes 4 to 7 group 1
  function automatic logic [LANES-1:0][1:0] lane_replica(input logic [1:0][1:0] group);
    for (int lane = 0; lane < LANES; lane++) begin
      lane_replica[lane] = group[lane / 4];
    end
  endfunction

endmodule
