`timescale 1ns/1ps

module irc_scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int PATTERN = 96;
  localparam int REPORT_LIMIT = 4;

  logic        clk;
  logic        axi_clk;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;
  logic        sb_valid;
  logic [5:0]  sb_soft;
  logic [1:0]  sb_carrier;
  logic [2:0]  sb_burst;
  logic        s_axi_awready;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;

  // resets held inactive; test_mode hands them to the pins
  irc_combiner dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .axi_clk       (axi_clk),
    .axi_rst_n     (1'b1),
    .smp_valid     (1'b0),
    .smp_carrier   (2'd0),
    .smp_antenna   (1'b0),
    .smp_i         (16'd0),
    .smp_q         (16'd0),
    .smp_slot      (1'b0),
    .sb_valid      (sb_valid),
    .sb_soft       (sb_soft),
    .sb_carrier    (sb_carrier),
    .sb_burst      (sb_burst),
    .s_axi_awaddr  (8'h00),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (32'h0),
    .s_axi_wstrb   (4'h0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b0),
    .s_axi_araddr  (8'h00),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b0),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // both clocks 50 ns, rising together
  initial begin
    clk = 1'b0;
    axi_clk = 1'b0;
    forever begin
      #25;
      clk = ~clk;
      axi_clk = ~axi_clk;
    end
  end

  int length [CHAINS];
  bit invert [CHAINS];
  int longest;
  int errors [CHAINS];
  int checked [CHAINS];

  // 0011 repeated, with the chain number as a marker in bits 16 to 23
  function automatic bit pattern(int chain, int index);
    logic [7:0] marker;
    marker = 8'hA0 | 8'(chain);
    if (index >= 16 && index < 24) begin
      return marker[index - 16];
    end
    return (index % 4) >= 2;
  endfunction

  initial begin
    string key;
    string wrong;
    int value;

    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      key = $sformatf("length%0d=%%d", c);
      if (!$value$plusargs(key, value)) begin
        $display("SCAN FAIL no +length%0d", c);
        $finish;
      end
      length[c] = value;
      key = $sformatf("invert%0d=%%d", c);
      value = 0;
      void'($value$plusargs(key, value));
      invert[c] = value[0];
      if (length[c] > longest) begin
        longest = length[c];
      end
      errors[c] = 0;
      checked[c] = 0;
    end
    scan_in = 8'd0;

    // sample before each drive; edge j + 1 takes the bit driven at falling edge j
    for (int j = 0; j < longest + PATTERN; j++) begin
      @(negedge clk);
      for (int c = 0; c < CHAINS; c++) begin
        if (j >= length[c] && j < length[c] + PATTERN) begin
          checked[c]++;
          if (scan_out[c] !== (pattern(c, j - length[c]) ^ invert[c])) begin
            errors[c]++;
            if (errors[c] <= REPORT_LIMIT) begin
              $display("chain %0d: scan_out = %b, expected bit %0d = %b", c, scan_out[c], j - length[c], pattern(c, j - length[c]) ^ invert[c]);
            end
          end
        end
        scan_in[c] = pattern(c, j);
      end
    end

    wrong = "";
    for (int c = 0; c < CHAINS; c++) begin
      $display("chain %0d: length %0d, %0d of %0d bits wrong", c, length[c], errors[c], checked[c]);
      if (errors[c] != 0 || checked[c] != PATTERN) begin
        wrong = {wrong, $sformatf(" chain %0d (%0d of %0d bits wrong)", c, errors[c], checked[c])};
      end
    end
    if (wrong == "") begin
      $display("SCAN PASS %0d chains, %0d bits each", CHAINS, PATTERN);
    end else begin
      $display("SCAN FAIL%s", wrong);
    end
    $finish;
  end

endmodule
