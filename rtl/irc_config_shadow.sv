module irc_config_shadow (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        strobe_accepted,
  input  logic        cfg_enable,
  input  logic [15:0] cfg_lambda,
  input  logic [8:0]  cfg_tsc,
  output logic        proc_enable,
  output logic [15:0] proc_lambda,
  output logic [8:0]  proc_tsc
);

  logic        rx_enable;
  logic [15:0] rx_lambda;
  logic [8:0]  rx_tsc;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_enable <= 1'b1;
      rx_lambda <= 16'hFAE1;
      rx_tsc <= 9'd0;
      proc_enable <= 1'b1;
      proc_lambda <= 16'hFAE1;
      proc_tsc <= 9'd0;
    end else if (strobe_accepted) begin
      rx_enable <= cfg_enable;
      rx_lambda <= cfg_lambda;
      rx_tsc <= cfg_tsc;
      proc_enable <= rx_enable;
      proc_lambda <= rx_lambda;
      proc_tsc <= rx_tsc;
    end
  end

endmodule
