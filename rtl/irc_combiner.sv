module irc_combiner #(
  parameter int RLS_MULTIPLIERS = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        axi_clk,
  input  logic        axi_rst_n,

  input  logic        smp_valid,
  input  logic [1:0]  smp_carrier,
  input  logic        smp_antenna,
  input  logic [15:0] smp_i,
  input  logic [15:0] smp_q,
  input  logic        smp_slot,

  output logic        sb_valid,
  output logic [5:0]  sb_soft,
  output logic [1:0]  sb_carrier,
  output logic [2:0]  sb_burst,

  input  logic [7:0]  s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [7:0]  s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  logic        rst_n_core;
  logic        rst_n_axi;

  logic        strobe_rise;
  logic        strobe_accepted;
  logic        strobe_early;
  logic        overrun;
  logic        ts_load_taken;
  logic        receiving;
  logic        rls_update;
  logic        rls_seed;
  logic        rx_parity;
  logic        proc_parity;
  logic        proc_active;
  logic [1:0]  seq_carrier;
  logic [7:0]  seq_slot;
  logic [6:0]  seq_cycle;
  logic [2:0]  seq_phase;
  logic [7:0]  seq_symbol;
  logic [2:0]  ts_count;
  logic [2:0]  proc_burst_tag;

  logic        cfg_enable;
  logic [15:0] cfg_lambda;
  logic [8:0]  cfg_tsc;
  logic        ts_load_valid;
  logic [2:0]  ts_load_value;
  logic        status_clear_toggle;
  logic [3:0]  status_clear_mask;
  logic [3:0]  status_flags;
  logic        ts_load_taken_late;
  logic        core_reset_active;
  logic        proc_enable;
  logic [15:0] proc_lambda;
  logic [8:0]  proc_tsc;
  logic [2:0]  carrier_tsc;

  logic        rd_issue_valid;
  logic [3:0]  rd_issue_tag;
  logic        rd_valid;
  logic [3:0]  rd_tag;
  logic [15:0] rd_i;
  logic [15:0] rd_q;
  logic        bad_carrier;
  logic        stream_overflow;

  logic [3:0]  level_shift;
  logic [1:0]  x_shift;
  logic        level_shift_valid;
  logic [11:0] level_status;
  logic [63:0] h;
  logic        h_valid;

  logic [287:0] w;
  logic [191:0] x_lag;
  logic [15:0]  y;
  logic         y_valid;

  logic        dec_valid;
  logic        dec_bit;
  logic        soft_valid;
  logic [5:0]  soft_value;

  logic [17:0] d;
  logic        d_valid;
  logic [17:0] e_out;
  logic        e_valid;
  logic [31:0] residual0;
  logic [31:0] residual1;
  logic [31:0] residual2;

  // chains are stitched by the flow
  assign scan_out = 8'h00;

  // resets
  irc_reset_sync u_core_reset (
    .clk          (clk),
    .reset_n      (rst_n),
    .test_mode    (test_mode),
    .reset_n_sync (rst_n_core)
  );

  irc_reset_sync u_axi_reset (
    .clk          (axi_clk),
    .reset_n      (axi_rst_n),
    .test_mode    (test_mode),
    .reset_n_sync (rst_n_axi)
  );

  // register file
  irc_axi_regs u_axi_regs (
    .axi_clk             (axi_clk),
    .axi_rst_n_sync      (rst_n_axi),
    .s_axi_awaddr        (s_axi_awaddr),
    .s_axi_awvalid       (s_axi_awvalid),
    .s_axi_awready       (s_axi_awready),
    .s_axi_wdata         (s_axi_wdata),
    .s_axi_wstrb         (s_axi_wstrb),
    .s_axi_wvalid        (s_axi_wvalid),
    .s_axi_wready        (s_axi_wready),
    .s_axi_bresp         (s_axi_bresp),
    .s_axi_bvalid        (s_axi_bvalid),
    .s_axi_bready        (s_axi_bready),
    .s_axi_araddr        (s_axi_araddr),
    .s_axi_arvalid       (s_axi_arvalid),
    .s_axi_arready       (s_axi_arready),
    .s_axi_rdata         (s_axi_rdata),
    .s_axi_rresp         (s_axi_rresp),
    .s_axi_rvalid        (s_axi_rvalid),
    .s_axi_rready        (s_axi_rready),
    .cfg_enable          (cfg_enable),
    .cfg_lambda          (cfg_lambda),
    .cfg_tsc             (cfg_tsc),
    .ts_load_valid       (ts_load_valid),
    .ts_load_value       (ts_load_value),
    .status_clear_toggle (status_clear_toggle),
    .status_clear_mask   (status_clear_mask),
    .core_reset_active   (core_reset_active),
    .ts_load_taken       (ts_load_taken),
    .ts_load_taken_late  (ts_load_taken_late),
    .ts_count            (ts_count),
    .status_flags        (status_flags),
    .level               (level_status),
    .residual0           (residual0),
    .residual1           (residual1),
    .residual2           (residual2)
  );

  irc_status_flags u_status_flags (
    .clk                (clk),
    .rst_n              (rst_n_core),
    .flag_set           ({stream_overflow, bad_carrier, strobe_early, overrun}),
    .clear_toggle       (status_clear_toggle),
    .clear_mask         (status_clear_mask),
    .ts_load_taken      (ts_load_taken),
    .flags              (status_flags),
    .ts_load_taken_late (ts_load_taken_late),
    .core_reset_active  (core_reset_active)
  );

  irc_config_shadow u_config_shadow (
    .clk             (clk),
    .rst_n           (rst_n_core),
    .strobe_accepted (strobe_accepted),
    .cfg_enable      (cfg_enable),
    .cfg_lambda      (cfg_lambda),
    .cfg_tsc         (cfg_tsc),
    .proc_enable     (proc_enable),
    .proc_lambda     (proc_lambda),
    .proc_tsc        (proc_tsc)
  );

  // code of the carrier in process
  assign carrier_tsc = proc_tsc[3 * seq_carrier +: 3];

  // timeslot and slot counters
  irc_sequencer u_sequencer (
    .clk               (clk),
    .rst_n             (rst_n_core),
    .strobe_rise       (strobe_rise),
    .proc_enable       (proc_enable),
    .cfg_ts_load_valid (ts_load_valid),
    .cfg_ts_load_value (ts_load_value),
    .rx_parity         (rx_parity),
    .proc_parity       (proc_parity),
    .proc_active       (proc_active),
    .seq_carrier       (seq_carrier),
    .seq_slot          (seq_slot),
    .seq_cycle         (seq_cycle),
    .seq_phase         (seq_phase),
    .seq_symbol        (seq_symbol),
    .ts_count          (ts_count),
    .proc_burst_tag    (proc_burst_tag),
    .strobe_accepted   (strobe_accepted),
    .strobe_early      (strobe_early),
    .overrun           (overrun),
    .ts_load_taken     (ts_load_taken),
    .rls_update        (rls_update),
    .rls_seed          (rls_seed),
    .receiving         (receiving)
  );

  // sample store
  irc_burst_buffer u_buffer (
    .clk               (clk),
    .rst_n             (rst_n_core),
    .smp_valid         (smp_valid),
    .smp_carrier       (smp_carrier),
    .smp_antenna       (smp_antenna),
    .smp_i             (smp_i),
    .smp_q             (smp_q),
    .smp_slot          (smp_slot),
    .strobe_rise       (strobe_rise),
    .strobe_accepted   (strobe_accepted),
    .receiving         (receiving),
    .rx_parity         (rx_parity),
    .proc_parity       (proc_parity),
    .seq_carrier       (seq_carrier),
    .seq_cycle         (seq_cycle),
    .seq_phase         (seq_phase),
    .seq_symbol        (seq_symbol),
    .level_shift       (level_shift),
    .level_shift_valid (level_shift_valid),
    .rd_issue_valid    (rd_issue_valid),
    .rd_issue_tag      (rd_issue_tag),
    .rd_valid          (rd_valid),
    .rd_tag            (rd_tag),
    .rd_i              (rd_i),
    .rd_q              (rd_q),
    .bad_carrier       (bad_carrier),
    .stream_overflow   (stream_overflow)
  );

  // channel estimate
  irc_training u_training (
    .clk               (clk),
    .rst_n             (rst_n_core),
    .seq_phase         (seq_phase),
    .seq_cycle         (seq_cycle),
    .seq_carrier       (seq_carrier),
    .tsc               (carrier_tsc),
    .rd_valid          (rd_valid),
    .rd_tag            (rd_tag),
    .rd_i              (rd_i),
    .rd_q              (rd_q),
    .level_shift       (level_shift),
    .level_shift_valid (level_shift_valid),
    .x_shift           (x_shift),
    .level_status      (level_status),
    .h                 (h),
    .h_valid           (h_valid)
  );

  // space-time filter
  irc_st_filter u_filter (
    .clk            (clk),
    .rst_n          (rst_n_core),
    .seq_phase      (seq_phase),
    .seq_cycle      (seq_cycle),
    .rd_issue_valid (rd_issue_valid),
    .rd_issue_tag   (rd_issue_tag),
    .rd_valid       (rd_valid),
    .rd_tag         (rd_tag),
    .rd_i           (rd_i),
    .rd_q           (rd_q),
    .x_shift        (x_shift),
    .w              (w),
    .x_lag          (x_lag),
    .y              (y),
    .y_valid        (y_valid)
  );

  // equalizer
  irc_trellis u_trellis (
    .clk        (clk),
    .rst_n      (rst_n_core),
    .seq_phase  (seq_phase),
    .seq_cycle  (seq_cycle),
    .seq_symbol (seq_symbol),
    .tsc        (carrier_tsc),
    .h          (h),
    .h_valid    (h_valid),
    .y          (y),
    .y_valid    (y_valid),
    .dec_valid  (dec_valid),
    .dec_bit    (dec_bit),
    .soft_valid (soft_valid),
    .soft_value (soft_value)
  );

  irc_regenerator #(
    .E_WIDTH (18)
  ) u_regenerator (
    .clk         (clk),
    .rst_n       (rst_n_core),
    .seq_phase   (seq_phase),
    .seq_slot    (seq_slot),
    .seq_cycle   (seq_cycle),
    .seq_symbol  (seq_symbol),
    .seq_carrier (seq_carrier),
    .tsc         (carrier_tsc),
    .h           (h),
    .h_valid     (h_valid),
    .dec_valid   (dec_valid),
    .dec_bit     (dec_bit),
    .e_out       (e_out),
    .e_valid     (e_valid),
    .d           (d),
    .d_valid     (d_valid),
    .residual0   (residual0),
    .residual1   (residual1),
    .residual2   (residual2)
  );

  // weight update
  irc_rls #(
    .RLS_MULTIPLIERS (RLS_MULTIPLIERS)
  ) u_rls (
    .clk           (clk),
    .rst_n         (rst_n_core),
    .scan_en       (scan_en),
    .seq_phase     (seq_phase),
    .seq_slot      (seq_slot),
    .seq_cycle     (seq_cycle),
    .seq_symbol    (seq_symbol),
    .update_enable (rls_update),
    .seed          (rls_seed),
    .abandon       (overrun),
    .lambda        (proc_lambda),
    .x_lag         (x_lag),
    .d             (d),
    .d_valid       (d_valid),
    .w             (w),
    .e_out         (e_out),
    .e_valid       (e_valid),
    .update_busy   (),
    .update_done   ()
  );

  // east edge
  irc_softbit_out u_output (
    .clk            (clk),
    .rst_n          (rst_n_core),
    .proc_active    (proc_active),
    .seq_cycle      (seq_cycle),
    .seq_carrier    (seq_carrier),
    .proc_burst_tag (proc_burst_tag),
    .soft_valid     (soft_valid),
    .soft_value     (soft_value),
    .sb_valid       (sb_valid),
    .sb_soft        (sb_soft),
    .sb_carrier     (sb_carrier),
    .sb_burst       (sb_burst)
  );

endmodule
