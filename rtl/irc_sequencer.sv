module irc_sequencer (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       strobe_rise,
  input  logic       proc_enable,
  input  logic       cfg_ts_load_valid,
  input  logic [2:0] cfg_ts_load_value,
  output logic       rx_parity,
  output logic       proc_parity,
  output logic       proc_active,
  output logic [1:0] seq_carrier,
  output logic [7:0] seq_slot,
  output logic [6:0] seq_cycle,
  output logic [2:0] seq_phase,
  output logic [7:0] seq_symbol,
  output logic [2:0] ts_count,
  output logic [2:0] proc_burst_tag,
  output logic       strobe_accepted,
  output logic       strobe_early,
  output logic       overrun,
  output logic       ts_load_taken,
  output logic       rls_update,
  output logic       rls_seed,
  output logic       receiving
);

  localparam int STROBE_GUARD = 23075;
  localparam int S0 = 8;
  localparam int LAST_CYCLE = 95;
  localparam int LAST_SLOT = 155;
  localparam int LAST_CARRIER = 2;

  localparam logic [2:0] PHASE_IDLE = 3'd0;
  localparam logic [2:0] PHASE_LEVEL = 3'd1;
  localparam logic [2:0] PHASE_CORR = 3'd2;
  localparam logic [2:0] PHASE_SEED = 3'd3;
  localparam logic [2:0] PHASE_TRAIN = 3'd4;
  localparam logic [2:0] PHASE_LEFT = 3'd5;
  localparam logic [2:0] PHASE_RIGHT = 3'd6;

  // the strobe is accepted at E + 2, counters start at E + S0
  localparam logic [2:0] START_WAIT = 3'(S0 - 3);

  logic        rst_n_registered;
  logic        accept;
  logic        start;
  logic        start_pending;
  logic [2:0]  start_wait;
  logic [14:0] guard_count;
  logic        guard_open;
  logic [7:0]  next_slot;
  logic [2:0]  next_phase;
  logic [7:0]  next_symbol;

  assign accept = strobe_rise && (guard_open || !receiving);

  // strobe acceptance
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe_accepted <= 1'b0;
      strobe_early <= 1'b0;
      overrun <= 1'b0;
      receiving <= 1'b0;
      rx_parity <= 1'b1;
      proc_parity <= 1'b0;
      proc_burst_tag <= 3'd0;
    end else begin
      strobe_accepted <= accept;
      strobe_early <= strobe_rise && !accept;
      overrun <= accept && (proc_active || start_pending);
      if (accept) begin
        receiving <= 1'b1;
        rx_parity <= !rx_parity;
        proc_parity <= rx_parity;
        proc_burst_tag <= ts_count;
      end
    end
  end

  // timeslot count and load report
  // the axi side samples both directly, so their reset is registered on clk and every bit takes it at the same edge
  always_ff @(posedge clk) begin
    rst_n_registered <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!rst_n_registered) begin
      ts_count <= 3'd0;
      ts_load_taken <= 1'b0;
    end else begin
      ts_load_taken <= accept && cfg_ts_load_valid;
      if (accept) begin
        if (cfg_ts_load_valid) begin
          ts_count <= cfg_ts_load_value;
        end else if (receiving) begin
          ts_count <= ts_count + 3'd1;
        end
      end
    end
  end

  // strobe guard
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      guard_count <= 15'd0;
      guard_open <= 1'b0;
    end else if (accept) begin
      guard_count <= 15'd1;
      guard_open <= 1'b0;
    end else if (!guard_open) begin
      guard_count <= guard_count + 15'd1;
      guard_open <= guard_count == 15'(STROBE_GUARD - 1);
    end
  end

  // start delay
  assign start = start_pending && start_wait == 3'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_pending <= 1'b0;
      start_wait <= 3'd0;
    end else if (accept) begin
      start_pending <= receiving;
      start_wait <= START_WAIT;
    end else if (start) begin
      start_pending <= 1'b0;
    end else if (start_pending) begin
      start_wait <= start_wait - 3'd1;
    end
  end

  // next slot decode
  always_comb begin
    next_slot = seq_slot + 8'd1;
    next_phase = seq_phase;
    next_symbol = seq_symbol + 8'd1;
    case (seq_slot)
      8'd0: begin
        next_phase = PHASE_CORR;
      end
      8'd1: begin
        next_phase = PHASE_SEED;
      end
      8'd3: begin
        next_phase = PHASE_TRAIN;
        next_symbol = 8'd64;
      end
      8'd26: begin
        next_phase = PHASE_LEFT;
        next_symbol = 8'd3;
      end
      8'd90: begin
        next_phase = PHASE_RIGHT;
        next_symbol = 8'd87;
      end
      8'd154: begin
        next_phase = PHASE_IDLE;
      end
      8'd155: begin
        next_slot = 8'd0;
        next_phase = PHASE_LEVEL;
      end
      default: begin
      end
    endcase
    if (next_phase < PHASE_TRAIN) begin
      next_symbol = 8'd0;
    end
  end

  // burst, slot and cycle counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      proc_active <= 1'b0;
      seq_carrier <= 2'd0;
      seq_slot <= 8'd0;
      seq_cycle <= 7'd0;
      seq_phase <= PHASE_IDLE;
      seq_symbol <= 8'd0;
    end else if (accept) begin
      proc_active <= 1'b0;
      seq_carrier <= 2'd0;
      seq_slot <= 8'd0;
      seq_cycle <= 7'd0;
      seq_phase <= PHASE_IDLE;
      seq_symbol <= 8'd0;
    end else if (start) begin
      proc_active <= proc_enable;
      seq_phase <= proc_enable ? PHASE_LEVEL : PHASE_IDLE;
    end else if (proc_active) begin
      if (seq_cycle == 7'(LAST_CYCLE)) begin
        seq_cycle <= 7'd0;
        seq_slot <= next_slot;
        seq_phase <= next_phase;
        seq_symbol <= next_symbol;
        if (seq_slot == 8'(LAST_SLOT)) begin
          if (seq_carrier == 2'(LAST_CARRIER)) begin
            proc_active <= 1'b0;
            seq_carrier <= 2'd0;
            seq_phase <= PHASE_IDLE;
          end else begin
            seq_carrier <= seq_carrier + 2'd1;
          end
        end
      end else begin
        seq_cycle <= seq_cycle + 7'd1;
      end
    end
  end

  // rls work of the slot
  // a half updates only once its first decision exists, 4 symbols in
  assign rls_update = seq_phase == PHASE_TRAIN
                   || (seq_phase == PHASE_LEFT && seq_symbol >= 8'd7)
                   || (seq_phase == PHASE_RIGHT && seq_symbol >= 8'd91);
  assign rls_seed = seq_phase == PHASE_SEED && seq_slot == 8'd2 && seq_cycle == 7'd0;

endmodule
