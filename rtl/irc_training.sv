module irc_training (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [2:0]  seq_phase,
  input  logic [6:0]  seq_cycle,
  input  logic [1:0]  seq_carrier,
  input  logic [2:0]  tsc,
  input  logic        rd_valid,
  input  logic [3:0]  rd_tag,
  input  logic [15:0] rd_i,
  input  logic [15:0] rd_q,
  output logic [3:0]  level_shift,
  output logic        level_shift_valid,
  output logic [1:0]  x_shift,
  output logic [11:0] level_status,
  output logic [63:0] h,
  output logic        h_valid
);

  localparam logic [2:0] PHASE_LEVEL = 3'd1;
  localparam logic [2:0] PHASE_CORR = 3'd2;
  localparam logic [6:0] LEVEL_DONE = 7'd63;
  localparam logic [6:0] CORR_DONE = 7'd47;
  localparam int TAPS = 4;
  localparam int TERMS = 16;


  logic        rd_level;
  logic        rd_corr;
  logic        level_start;
  logic        level_done;
  logic        corr_start;
  logic        corr_done;
  logic        level_read;
  logic        corr_read;
  logic [15:0] sample_i;
  logic [15:0] sample_q;
  logic [15:0] magnitude_i;
  logic [15:0] magnitude_q;
  logic [15:0] magnitude_seen;
  logic [10:0] level_seen;
  logic [3:0]  shift;
  logic        rst_n_registered;
  logic [4:0]  corr_count;
  logic [25:0] midamble_code;
  logic [15:0] midamble;
  logic [4:0]  term_index [TAPS];
  logic        term_used [TAPS];
  logic        term_negative [TAPS];
  logic [19:0] term [TAPS];
  logic [19:0] correlation_sum [TAPS];
  logic [19:0] correlation_carry [TAPS];

  // bit 0 is symbol 61
  function automatic logic [25:0] tsc_code(input logic [2:0] code);
    case (code)
      3'd0: return 26'b11101001000100001110100100;
      3'd1: return 26'b11101101000111101110110100;
      3'd2: return 26'b01110000100101110111000010;
      3'd3: return 26'b01111000100010110111100010;
      3'd4: return 26'b11010110000010011101011000;
      3'd5: return 26'b01011100100000110101110010;
      3'd6: return 26'b11111001010001101111100101;
      default: return 26'b00111101110100100011110111;
    endcase
  endfunction

  // tag decode, tap field 3 marks training reads
  assign rd_level = rd_valid && rd_tag[1:0] == 2'b11 && !rd_tag[3];
  assign rd_corr = rd_valid && rd_tag[1:0] == 2'b11 && rd_tag[3];

  assign level_start = seq_phase == PHASE_LEVEL && seq_cycle == '0;
  assign level_done = seq_phase == PHASE_LEVEL && seq_cycle == LEVEL_DONE;
  assign corr_start = seq_phase == PHASE_CORR && seq_cycle == '0;
  assign corr_done = seq_phase == PHASE_CORR && seq_cycle == CORR_DONE;

  // input register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      level_read <= 1'b0;
      corr_read <= 1'b0;
    end else begin
      level_read <= rd_level;
      corr_read <= rd_corr;
    end
  end

  always_ff @(posedge clk) begin
    sample_i <= rd_i;
    sample_q <= rd_q;
  end

  // level measure
  assign magnitude_i = sample_i[15] ? -sample_i : sample_i;
  assign magnitude_q = sample_q[15] ? -sample_q : sample_q;
  assign magnitude_seen = magnitude_i | magnitude_q;

  // msb of the largest magnitude equals the msb of the or of all magnitudes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      level_seen <= '0;
    end else if (level_start) begin
      level_seen <= '0;
    end else if (level_read) begin
      level_seen <= level_seen | {|magnitude_seen[15:14], |magnitude_seen[15:13], |magnitude_seen[15:12], magnitude_seen[11:4]};
    end
  end

  always_comb begin
    shift = 4'd8;
    for (int b = 0; b < 8; b++) begin
      if (level_seen[b]) begin
        shift = 4'(8 - b);
      end
    end
    if (level_seen[8]) begin
      shift = 4'd0;
    end
  end

  // shift is zero while the level samples are read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      level_shift <= '0;
      level_shift_valid <= 1'b0;
    end else begin
      level_shift_valid <= level_done;
      if (level_start) begin
        level_shift <= '0;
      end else if (level_done) begin
        level_shift <= shift;
      end
    end
  end

  // regressor shift for levels above 2^13
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x_shift <= '0;
    end else if (level_done) begin
      x_shift <= level_seen[10] ? 2'd2 : level_seen[9] ? 2'd1 : 2'd0;
    end
  end

  // level status per carrier
  // the axi side reads it, so its reset is registered on clk and every bit takes it at the same edge
  always_ff @(posedge clk) begin
    rst_n_registered <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!rst_n_registered) begin
      level_status <= '0;
    end else if (level_done) begin
      for (int c = 0; c < 3; c++) begin
        if (seq_carrier == 2'(c)) begin
          level_status[4 * c +: 4] <= shift;
        end
      end
    end
  end

  // midamble correlation
  assign midamble_code = tsc_code(tsc);
  assign midamble = midamble_code[20:5];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      corr_count <= '0;
    end else if (corr_start) begin
      corr_count <= '0;
    end else if (corr_read) begin
      corr_count <= corr_count + 5'd1;
    end
  end

  always_comb begin
    for (int k = 0; k < TAPS; k++) begin
      term_index[k] = corr_count - 5'(k);
      term_used[k] = corr_read && corr_count >= 5'(k) && corr_count < 5'(k + TERMS);
      term_negative[k] = term_used[k] && midamble[term_index[k][3:0]];
      term[k] = term_used[k] ? 20'(signed'(sample_i)) ^ {20{term_negative[k]}} : '0;
    end
  end

  // carry-save accumulation, with no carry chain between flops. a term of
  // zero resolves one carry level per cycle, so twenty idle cycles after the
  // last read leave the sum in correlation_sum. twenty bits wrap exactly: no
  // code in the table has sixteen negative symbols, so each tap fits.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < TAPS; k++) begin
        correlation_sum[k] <= '0;
        correlation_carry[k] <= '0;
      end
    end else if (corr_start) begin
      for (int k = 0; k < TAPS; k++) begin
        correlation_sum[k] <= '0;
        correlation_carry[k] <= '0;
      end
    end else begin
      for (int k = 0; k < TAPS; k++) begin
        correlation_sum[k] <= correlation_sum[k] ^ correlation_carry[k] ^ term[k];
        correlation_carry[k] <= {
          (correlation_sum[k][18:0] & correlation_carry[k][18:0])
            | (correlation_sum[k][18:0] & term[k][18:0])
            | (correlation_carry[k][18:0] & term[k][18:0]),
          term_negative[k]
        };
      end
    end
  end

  always_comb begin
    for (int k = 0; k < TAPS; k++) begin
      h[16 * k +: 16] = correlation_sum[k][19:4];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      h_valid <= 1'b0;
    end else begin
      h_valid <= corr_done;
    end
  end

endmodule
