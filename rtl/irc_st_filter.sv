module irc_st_filter (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [2:0]   seq_phase,
  input  logic [6:0]   seq_cycle,
  input  logic         rd_issue_valid,
  input  logic [3:0]   rd_issue_tag,
  input  logic         rd_valid,
  input  logic [3:0]   rd_tag,
  input  logic [15:0]  rd_i,
  input  logic [15:0]  rd_q,
  input  logic [1:0]   x_shift,
  input  logic [287:0] w,
  output logic [191:0] x_lag,
  output logic [15:0]  y,
  output logic         y_valid
);

  localparam logic [2:0] PHASE_TRAIN = 3'd4;
  localparam logic [2:0] PHASE_LEFT = 3'd5;
  localparam logic [2:0] PHASE_RIGHT = 3'd6;
  localparam logic [6:0] LAG_COPY = 7'd16;
  localparam logic [6:0] FETCH_FIRST = 7'd17;
  localparam logic [6:0] FETCH_LAST = 7'd28;
  localparam logic [6:0] ACCUMULATE_FIRST = 7'd19;
  localparam logic [6:0] OUTPUT_LOAD = 7'd39;
  localparam int WEIGHTS = 12;
  localparam int SUM_WIDTH = 43;
  localparam int CHUNK = 6;
  localparam int CHUNKS = (SUM_WIDTH + CHUNK - 1) / CHUNK;

  logic                 rd_window;
  logic                 rd_lag;
  logic                 rd_antenna;
  logic                 issue_window;
  logic                 window_load [2][2];
  logic [31:0]          window [2][2][3];
  logic [15:0]          x_main [WEIGHTS];
  logic [15:0]          x_lag_window [WEIGHTS];
  logic                 filter_phase;
  logic                 fetch;
  logic [3:0]           tap;
  logic [23:0]          operand_w;
  logic [15:0]          operand_x;
  logic [SUM_WIDTH-1:0] partial [9];
  logic [SUM_WIDTH-1:0] level1 [6];
  logic [SUM_WIDTH-1:0] level2 [4];
  logic [SUM_WIDTH-1:0] level3 [3];
  logic [SUM_WIDTH-1:0] tree_sum;
  logic [SUM_WIDTH-1:0] tree_carry;
  logic [SUM_WIDTH-1:0] product_sum;
  logic [SUM_WIDTH-1:0] product_carry;
  logic [SUM_WIDTH-1:0] total;
  logic [CHUNKS-1:1]    total_carry;
  logic [SUM_WIDTH-1:0] merge_sum;
  logic [SUM_WIDTH-1:0] merge_carry;
  logic [SUM_WIDTH-1:0] total_next;
  logic [CHUNKS-1:1]    total_carry_next;
  logic                 total_clear;
  logic [15:0]          saturated;
  logic                 issue_line_valid [4];
  logic [3:0]           issue_line_tag [4];
  logic                 loaded_valid;
  logic [3:0]           loaded_tag;

  // tag decode: lag, antenna, tap; tap field 3 marks training reads
  assign rd_window = rd_tag[1:0] != 2'b11;
  assign rd_lag = rd_tag[3];
  assign rd_antenna = rd_tag[2];
  assign issue_window = rd_issue_tag[1:0] != 2'b11;

  // filter input register
  always_comb begin
    for (int a = 0; a < 2; a++) begin
      window_load[0][a] = rd_valid && rd_window && !rd_lag && rd_antenna == 1'(a);
      window_load[1][a] = rd_valid && rd_window && rd_lag && rd_antenna == 1'(a);
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      for (int a = 0; a < 2; a++) begin
        if (window_load[k][a]) begin
          window[k][a][0] <= window[k][a][1];
          window[k][a][1] <= window[k][a][2];
          window[k][a][2] <= {16'($signed(rd_i) >>> x_shift), 16'($signed(rd_q) >>> x_shift)};
        end
      end
    end
  end

  // x index 6a + 3p + t
  always_comb begin
    for (int i = 0; i < WEIGHTS; i++) begin
      x_main[i] = (i % 6 < 3) ? window[0][i / 6][i % 3][31:16] : window[0][i / 6][i % 3][15:0];
      x_lag_window[i] = (i % 6 < 3) ? window[1][i / 6][i % 3][31:16] : window[1][i / 6][i % 3][15:0];
    end
  end

  assign filter_phase = seq_phase == PHASE_TRAIN || seq_phase == PHASE_LEFT || seq_phase == PHASE_RIGHT;

  // copy the lag window: the next slot's lag reads shift in from q = 11, while the update uses x_lag up to q = 15
  always_ff @(posedge clk) begin
    if (filter_phase && seq_cycle == LAG_COPY) begin
      for (int i = 0; i < WEIGHTS; i++) begin
        x_lag[16 * i +: 16] <= x_lag_window[i];
      end
    end
  end

  // operand fetch
  assign fetch = filter_phase && seq_cycle >= FETCH_FIRST && seq_cycle <= FETCH_LAST;
  assign tap = 4'(seq_cycle - FETCH_FIRST);

  always_ff @(posedge clk) begin
    if (fetch) begin
      operand_w <= w[24 * tap +: 24];
    end
    operand_x <= fetch ? x_main[tap] : '0;
  end

  // booth radix-4 partial products
  always_comb begin
    logic [16:0] x_extended;
    logic [SUM_WIDTH-1:0] multiple;
    logic one;
    logic two;
    logic negative;
    x_extended = {operand_x, 1'b0};
    partial[8] = '0;
    for (int j = 0; j < 8; j++) begin
      one = x_extended[2 * j + 1] ^ x_extended[2 * j];
      two = (x_extended[2 * j + 2] & ~x_extended[2 * j + 1] & ~x_extended[2 * j])
        | (~x_extended[2 * j + 2] & x_extended[2 * j + 1] & x_extended[2 * j]);
      negative = x_extended[2 * j + 2];
      multiple = one ? SUM_WIDTH'(signed'(operand_w)) : two ? SUM_WIDTH'(signed'({operand_w, 1'b0})) : '0;
      partial[j] = (multiple ^ {SUM_WIDTH{negative}}) << (2 * j);
      partial[8][2 * j] = negative;
    end
  end

  // carry-save tree, nine to two
  function automatic logic [2 * SUM_WIDTH - 1:0] compress(
    input logic [SUM_WIDTH-1:0] a,
    input logic [SUM_WIDTH-1:0] b,
    input logic [SUM_WIDTH-1:0] c
  );
    logic [SUM_WIDTH-1:0] majority;
    majority = (a & b) | (a & c) | (b & c);
    return {a ^ b ^ c, majority[SUM_WIDTH-2:0], 1'b0};
  endfunction

  always_comb begin
    {level1[0], level1[1]} = compress(partial[0], partial[1], partial[2]);
    {level1[2], level1[3]} = compress(partial[3], partial[4], partial[5]);
    {level1[4], level1[5]} = compress(partial[6], partial[7], partial[8]);
    {level2[0], level2[1]} = compress(level1[0], level1[1], level1[2]);
    {level2[2], level2[3]} = compress(level1[3], level1[4], level1[5]);
    {level3[0], level3[1]} = compress(level2[0], level2[1], level2[2]);
    level3[2] = level2[3];
    {tree_sum, tree_carry} = compress(level3[0], level3[1], level3[2]);
  end

  always_ff @(posedge clk) begin
    product_sum <= tree_sum;
    product_carry <= tree_carry;
  end

  // accumulator with carries registered between chunks. the pending carries
  // settle within seven cycles of the last product, before the output load.
  assign total_clear = filter_phase && seq_cycle == ACCUMULATE_FIRST;

  assign {merge_sum, merge_carry} = compress(total_clear ? '0 : total, product_sum, product_carry);

  always_comb begin
    logic carry;
    carry = 1'b0;
    for (int b = 0; b < SUM_WIDTH; b++) begin
      if (b % CHUNK == 0 && b > 0) begin
        total_carry_next[b / CHUNK] = carry;
        carry = total_carry[b / CHUNK] && !total_clear;
      end
      total_next[b] = merge_sum[b] ^ merge_carry[b] ^ carry;
      carry = (merge_sum[b] & merge_carry[b]) | (merge_sum[b] & carry) | (merge_carry[b] & carry);
    end
  end

  always_ff @(posedge clk) begin
    total <= total_next;
    total_carry <= total_carry_next;
  end

  // output register
  always_comb begin
    if (total[SUM_WIDTH-1:35] == '0 || total[SUM_WIDTH-1:35] == '1) begin
      saturated = total[35:20];
    end else begin
      saturated = {total[SUM_WIDTH-1], {15{!total[SUM_WIDTH-1]}}};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      y <= '0;
      y_valid <= 1'b0;
    end else begin
      y_valid <= filter_phase && seq_cycle == OUTPUT_LOAD;
      if (filter_phase && seq_cycle == OUTPUT_LOAD) begin
        y <= saturated;
      end
    end
  end

  // read latency check
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < 4; s++) begin
        issue_line_valid[s] <= 1'b0;
        issue_line_tag[s] <= '0;
      end
      loaded_valid <= 1'b0;
      loaded_tag <= '0;
    end else begin
      issue_line_valid[0] <= rd_issue_valid && issue_window;
      issue_line_tag[0] <= rd_issue_tag;
      for (int s = 1; s < 4; s++) begin
        issue_line_valid[s] <= issue_line_valid[s - 1];
        issue_line_tag[s] <= issue_line_tag[s - 1];
      end
      loaded_valid <= window_load[0][0] || window_load[0][1] || window_load[1][0] || window_load[1][1];
      loaded_tag <= rd_tag;
    end
  end

  read_latency: assert property (@(posedge clk) disable iff (!rst_n)
    loaded_valid == issue_line_valid[3] && (!loaded_valid || loaded_tag == issue_line_tag[3]));

endmodule
