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

  // fault: sb_valid has no reset and loads only with a soft bit
  always_ff @(posedge clk) begin
    if (soft_valid) begin
      sb_valid <= proc_active;
      sb_soft <= soft_value;
      sb_carrier <= seq_carrier;
      sb_burst <= proc_burst_tag;
    end
  end

endmodule
