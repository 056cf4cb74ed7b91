module irc_status_flags (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [3:0] flag_set,
  input  logic       clear_toggle,
  input  logic [3:0] clear_mask,
  input  logic       ts_load_taken,
  output logic [3:0] flags,
  output logic       ts_load_taken_late,
  output logic       core_reset_active
);

  logic       rst_n_registered;
  logic       clear_seen;
  logic [3:0] clear;

  // registered copies of the core reset, kept apart so the one that the axi side reads keeps a light load
  always_ff @(posedge clk) begin
    core_reset_active <= !rst_n;
    rst_n_registered <= rst_n;
  end

  // one clk cycle per toggle
  // a toggle that meets the start of a core reset waits and clears once after it
  assign clear = (clear_toggle != clear_seen && rst_n_registered) ? clear_mask : 4'd0;

  // no reset: a toggle left over from before a core reset must not clear again after it
  always_ff @(posedge clk) begin
    if (rst_n_registered) begin
      clear_seen <= clear_toggle;
    end
  end

  // read by axi_clk, so every bit takes the registered reset at the same edge
  always_ff @(posedge clk) begin
    if (!rst_n_registered) begin
      flags <= 4'd0;
      ts_load_taken_late <= 1'b0;
    end else begin
      flags <= flag_set | (flags & ~clear);
      ts_load_taken_late <= ts_load_taken;
    end
  end

endmodule
