module irc_combiner (clk, rst_n, axi_clk, axi_rst_n, smp_valid, smp_carrier, smp_antenna, smp_i, smp_q, smp_slot, sb_valid, sb_soft, sb_carrier, sb_burst, s_axi_awaddr, s_axi_awvalid, s_axi_awready, s_axi_wdata, s_axi_wstrb, s_axi_wvalid, s_axi_wready, s_axi_bresp, s_axi_bvalid, s_axi_bready, s_axi_araddr, s_axi_arvalid, s_axi_arready, s_axi_rdata, s_axi_rresp, s_axi_rvalid, s_axi_rready, scan_en, test_mode, scan_in, scan_out);
 input clk; input rst_n; input axi_clk; input axi_rst_n;
 input smp_valid; input [1:0] smp_carrier; input smp_antenna; input [15:0] smp_i; input [15:0] smp_q; input smp_slot;
 output sb_valid; output [5:0] sb_soft; output [1:0] sb_carrier; output [2:0] sb_burst;
 input [7:0] s_axi_awaddr; input s_axi_awvalid; output s_axi_awready;
 input [31:0] s_axi_wdata; input [3:0] s_axi_wstrb; input s_axi_wvalid; output s_axi_wready;
 output [1:0] s_axi_bresp; output s_axi_bvalid; input s_axi_bready;
 input [7:0] s_axi_araddr; input s_axi_arvalid; output s_axi_arready;
 output [31:0] s_axi_rdata; output [1:0] s_axi_rresp; output s_axi_rvalid; input s_axi_rready;
 input scan_en; input test_mode; input [7:0] scan_in; output [7:0] scan_out;

 wire chain0_q0;
 sky130_fd_sc_hd__sdfxtp_1 chain0_flop0 (.D(1'b0), .Q(chain0_q0), .SCD(scan_in[0]), .SCE(scan_en), .CLK(clk));
 sky130_fd_sc_hd__sdfxtp_1 chain0_flop1 (.D(1'b0), .Q(scan_out[0]), .SCD(chain0_q0), .SCE(scan_en), .CLK(clk));
 wire chain1_q0;
 sky130_fd_sc_hd__sdfxtp_1 chain1_flop0 (.D(1'b0), .Q(chain1_q0), .SCD(scan_in[1]), .SCE(scan_en), .CLK(clk));
 sky130_fd_sc_hd__sdfxtp_1 chain1_flop1 (.D(1'b0), .Q(scan_out[1]), .SCD(chain1_q0), .SCE(scan_en), .CLK(clk));
 wire chain2_q0;
 sky130_fd_sc_hd__sdfxtp_1 chain2_flop0 (.D(1'b0), .Q(chain2_q0), .SCD(scan_in[2]), .SCE(scan_en), .CLK(clk));
 sky130_fd_sc_hd__sdfxtp_1 chain2_flop1 (.D(1'b0), .Q(scan_out[2]), .SCD(chain2_q0), .SCE(scan_en), .CLK(clk));
 wire chain3_q0;
 sky130_fd_sc_hd__sdfxtp_1 chain3_flop0 (.D(1'b0), .Q(chain3_q0), .SCD(scan_in[3]), .SCE(scan_en), .CLK(clk));
 // fault: scan enable tied low
 sky130_fd_sc_hd__sdfxtp_1 chain3_flop1 (.D(1'b0), .Q(scan_out[3]), .SCD(chain3_q0), .SCE(1'b0), .CLK(clk));
 wire chain4_q0;
 sky130_fd_sc_hd__sdfxtp_1 chain4_flop0 (.D(1'b0), .Q(chain4_q0), .SCD(scan_in[4]), .SCE(scan_en), .CLK(clk));
 sky130_fd_sc_hd__sdfxtp_1 chain4_flop1 (.D(1'b0), .Q(scan_out[4]), .SCD(chain4_q0), .SCE(scan_en), .CLK(clk));
 wire chain5_q0;
 sky130_fd_sc_hd__sdfxtp_1 chain5_flop0 (.D(1'b0), .Q(chain5_q0), .SCD(scan_in[5]), .SCE(scan_en), .CLK(clk));
 sky130_fd_sc_hd__sdfxtp_1 chain5_flop1 (.D(1'b0), .Q(scan_out[5]), .SCD(chain5_q0), .SCE(scan_en), .CLK(clk));
 wire chain6_q0;
 sky130_fd_sc_hd__sdfxtp_1 chain6_flop0 (.D(1'b0), .Q(chain6_q0), .SCD(scan_in[6]), .SCE(scan_en), .CLK(clk));
 sky130_fd_sc_hd__sdfxtp_1 chain6_flop1 (.D(1'b0), .Q(scan_out[6]), .SCD(chain6_q0), .SCE(scan_en), .CLK(clk));
 wire chain7_q0;
 sky130_fd_sc_hd__sdfxtp_1 chain7_flop0 (.D(1'b0), .Q(chain7_q0), .SCD(scan_in[7]), .SCE(scan_en), .CLK(axi_clk));
 sky130_fd_sc_hd__sdfxtp_1 chain7_flop1 (.D(1'b0), .Q(scan_out[7]), .SCD(chain7_q0), .SCE(scan_en), .CLK(axi_clk));
endmodule
