`timescale 1ns/1ps

module irc_xcheck_tb;

  localparam int CYCLES = 4000;
  localparam int STROBE_CYCLE = 1000;
  localparam int REPORT_LIMIT = 10;

  logic        clk;
  logic        axi_clk;
  logic        rst_n;
  logic        axi_rst_n;
  logic        smp_valid;
  logic [1:0]  smp_carrier;
  logic        smp_antenna;
  logic [15:0] smp_i;
  logic [15:0] smp_q;
  logic        smp_slot;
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
  logic        scan_en;
  logic        test_mode;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  irc_combiner dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .axi_clk       (axi_clk),
    .axi_rst_n     (axi_rst_n),
    .smp_valid     (smp_valid),
    .smp_carrier   (smp_carrier),
    .smp_antenna   (smp_antenna),
    .smp_i         (smp_i),
    .smp_q         (smp_q),
    .smp_slot      (smp_slot),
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
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // clk 12.5 ns, axi_clk 25 ns, rising edges together
  initial begin
    clk = 1'b0;
    forever #6.25 clk = ~clk;
  end

  initial begin
    axi_clk = 1'b0;
    #6.25;
    forever begin
      axi_clk = 1'b1;
      #12.5;
      axi_clk = 1'b0;
      #12.5;
    end
  end

  // control outputs, one bit each
  logic [13:0] watched;
  assign watched = {sb_valid, s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid, scan_out};

  function automatic string watched_name(int bit_index);
    case (bit_index)
      13: return "sb_valid";
      12: return "s_axi_awready";
      11: return "s_axi_wready";
      10: return "s_axi_bvalid";
      9: return "s_axi_arready";
      8: return "s_axi_rvalid";
      default: return $sformatf("scan_out[%0d]", bit_index);
    endcase
  endfunction

  int cycle;
  int failures;
  bit checking;
  bit strobe_seen;

  initial begin
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    smp_valid = 1'b0;
    smp_carrier = 2'd0;
    smp_antenna = 1'b0;
    smp_i = 16'd0;
    smp_q = 16'd0;
    smp_slot = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 8'd0;
    cycle = 0;
    failures = 0;
    checking = 1'b0;
    strobe_seen = 1'b0;

    // both resets for 8 axi_clk cycles
    repeat (2) @(negedge clk);
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    repeat (8) @(negedge axi_clk);
    axi_rst_n = 1'b1;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    checking = 1'b1;

    // one strobe, three cycles long
    repeat (STROBE_CYCLE) @(negedge clk);
    smp_slot = 1'b1;
    strobe_seen = 1'b1;
    repeat (3) @(negedge clk);
    smp_slot = 1'b0;
  end

  // check at the middle of every clk cycle
  always @(negedge clk) begin
    if (checking) begin
      for (int b = 0; b < $bits(watched); b++) begin
        if ($isunknown(watched[b])) begin
          failures++;
          if (failures <= REPORT_LIMIT) begin
            $display("X on %s = %b at cycle %0d (%0.2f ns)", watched_name(b), watched[b], cycle, $realtime);
          end
        end
      end
      cycle++;
      if (cycle == CYCLES) begin
        if (failures == 0 && strobe_seen) begin
          $display("XCHECK PASS %0d cycles, %0d outputs, one strobe", CYCLES, $bits(watched));
        end else begin
          $display("XCHECK FAIL %0d unknown output samples in %0d cycles", failures, CYCLES);
        end
        $finish;
      end
    end
  end

endmodule
