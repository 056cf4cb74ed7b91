module irc_softbit_out (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       proc_active,
  input  logic [6:0] seq_cycle,
  input  logic [1:0] seq_carrier,
  input  logic [2:0] proc_burst_tag,
  input  logic       soft_valid,
  input  logic [5:0] soft_value,
  output logic       sb_valid,
  output logic [5:0] sb_soft,
  output logic [1:0] sb_carrier,
  output logic [2:0] sb_burst
);

  // loads in cycle 79 so the bit is on the pins in cycle 80
  localparam logic [6:0] LOAD_CYCLE = 7'd79;

  logic       held_valid;
  logic [5:0] held_soft;
  logic       load;

  assign load = proc_active && held_valid && seq_cycle == LOAD_CYCLE;

  // hold until the slot's output cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else if (!proc_active) begin
      held_valid <= 1'b0;
    end else if (soft_valid) begin
      held_valid <= 1'b1;
    end else if (seq_cycle == LOAD_CYCLE) begin
      held_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (soft_valid) begin
      held_soft <= soft_value;
    end
  end

  // east edge register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sb_valid <= 1'b0;
      sb_soft <= 6'd0;
      sb_carrier <= 2'd0;
      sb_burst <= 3'd0;
    end else begin
      sb_valid <= load;
      if (load) begin
        sb_soft <= held_soft;
        sb_carrier <= seq_carrier;
        sb_burst <= proc_burst_tag;
      end
    end
  end

endmodule
