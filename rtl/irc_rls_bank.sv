module irc_rls_bank #(
  parameter int DEPTH = 20
) (
  input  logic               clk,
  input  logic               scan_en,
  input  logic               shift,
  input  logic signed [23:0] tail,
  output logic signed [23:0] head
);

  logic gclk;
  logic signed [23:0] ring [DEPTH];

  irc_clock_gate u_gate (
    .clk     (clk),
    .enable  (shift),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  always_ff @(posedge gclk) begin
    for (int k = 0; k < DEPTH - 1; k++) begin
      ring[k] <= ring[k+1];
    end
    ring[DEPTH-1] <= tail;
  end

  assign head = ring[0];

endmodule
