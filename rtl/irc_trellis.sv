module irc_trellis (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [2:0]         seq_phase,
  input  logic [6:0]         seq_cycle,
  input  logic [7:0]         seq_symbol,
  input  logic [2:0]         tsc,
  input  logic [63:0]        h,
  input  logic               h_valid,
  input  logic signed [15:0] y,
  input  logic               y_valid,
  output logic               dec_valid,
  output logic               dec_bit,
  output logic               soft_valid,
  output logic signed [5:0]  soft_value
);

  localparam logic [2:0] PHASE_LEFT = 3'd5;
  localparam logic [2:0] PHASE_RIGHT = 3'd6;
  localparam logic [6:0] CYCLE_START = 7'd40;
  localparam logic [6:0] CYCLE_ACS = 7'd50;
  localparam logic [6:0] CYCLE_SCAN = 7'd51;
  localparam logic [6:0] CYCLE_NORM = 7'd59;
  localparam logic [6:0] CYCLE_NORM_END = 7'd67;
  localparam int HYP_WIDTH = 11;
  localparam int BM_WIDTH = 7;
  localparam int PM_WIDTH = 9;
  localparam int REL_WIDTH = 5;
  localparam int DEPTH = 4;
  localparam logic [PM_WIDTH-1:0] PM_MAX = '1;

  // bit i is symbol 61 + i
  function automatic logic [25:0] tsc_code(input logic [2:0] index);
    case (index)
      3'd0: tsc_code = 26'b11101001000100001110100100;
      3'd1: tsc_code = 26'b11101101000111101110110100;
      3'd2: tsc_code = 26'b01110000100101110111000010;
      3'd3: tsc_code = 26'b01111000100010110111100010;
      3'd4: tsc_code = 26'b11010110000010011101011000;
      3'd5: tsc_code = 26'b01011100100000110101110010;
      3'd6: tsc_code = 26'b11111001010001101111100101;
      default: tsc_code = 26'b00111101110100100011110111;
    endcase
  endfunction

  // carry select, six bits of ripple per block
  function automatic logic [12:0] add12(input logic [11:0] a, input logic [11:0] b, input logic carry);
    logic [6:0] low;
    logic [6:0] high0;
    logic [6:0] high1;
    low = {1'b0, a[5:0]} + {1'b0, b[5:0]} + 7'(carry);
    high0 = {1'b0, a[11:6]} + {1'b0, b[11:6]};
    high1 = {1'b0, a[11:6]} + {1'b0, b[11:6]} + 7'd1;
    add12 = {low[6] ? high1 : high0, low[5:0]};
  endfunction

  function automatic logic [17:0] add18(input logic [17:0] a, input logic [17:0] b, input logic carry);
    logic [12:0] low;
    logic [5:0]  high0;
    logic [5:0]  high1;
    low = add12(a[11:0], b[11:0], carry);
    high0 = a[17:12] + b[17:12];
    high1 = a[17:12] + b[17:12] + 6'd1;
    add18 = {low[12] ? high1 : high0, low[11:0]};
  endfunction

  // one's complement magnitude saves the increment; it reads one low for negatives
  function automatic logic [BM_WIDTH-1:0] branch_metric(input logic [12:0] distance);
    logic [10:0] magnitude;
    magnitude = distance[11] ? ~distance[10:0] : distance[10:0];
    branch_metric = (magnitude[10:BM_WIDTH] != '0) ? '1 : magnitude[BM_WIDTH-1:0];
  endfunction

  // symbol control
  logic        active;
  logic        right;
  logic [25:0] code;
  logic [7:0]  first_symbol;
  logic        first;
  logic [2:0]  start_state;
  logic        newest_known;
  logic        newest_bit;
  logic        oldest_known;
  logic        oldest_bit;
  logic        flush;

  assign active = (seq_phase == PHASE_LEFT) || (seq_phase == PHASE_RIGHT);
  assign right = seq_phase == PHASE_RIGHT;
  assign code = tsc_code(tsc);
  assign first_symbol = right ? 8'd87 : 8'd3;
  assign first = seq_symbol == first_symbol;
  assign start_state = right ? code[25:23] : 3'd0;
  assign flush = right && (seq_symbol >= 8'd148);

  // known b(n) prunes states, known b(n-3) fixes the choice
  always_comb begin
    newest_known = 1'b0;
    newest_bit = 1'b0;
    oldest_known = 1'b0;
    oldest_bit = 1'b0;
    if (right) begin
      newest_known = seq_symbol >= 8'd145;
      oldest_known = (seq_symbol < 8'd90) || (seq_symbol >= 8'd148);
      case (seq_symbol)
        8'd87: oldest_bit = code[23];
        8'd88: oldest_bit = code[24];
        8'd89: oldest_bit = code[25];
        default: oldest_bit = 1'b0;
      endcase
    end else begin
      newest_known = seq_symbol >= 8'd61;
      oldest_known = (seq_symbol < 8'd6) || (seq_symbol >= 8'd64);
      case (seq_symbol)
        8'd61: newest_bit = code[0];
        8'd62: newest_bit = code[1];
        8'd63: newest_bit = code[2];
        8'd64: newest_bit = code[3];
        8'd65: newest_bit = code[4];
        8'd66: newest_bit = code[5];
        default: newest_bit = 1'b0;
      endcase
      case (seq_symbol)
        8'd64: oldest_bit = code[0];
        8'd65: oldest_bit = code[1];
        8'd66: oldest_bit = code[2];
        default: oldest_bit = 1'b0;
      endcase
    end
  end

  // hypothesis table, 4 cycles per entry after h_valid
  logic signed [15:0]          tap [4];
  logic [5:0]                  build_count;
  logic [4:0]                  build_index;
  logic [2:0]                  build_entry;
  logic [1:0]                  build_tap;
  logic                        build_sign;
  logic [17:0]                 term;
  logic                        term_carry;
  logic                        term_first;
  logic                        term_last;
  logic                        term_valid;
  logic [17:0]                 build_sum;
  logic [17:0]                 build_next;
  logic signed [HYP_WIDTH-1:0] hypothesis [8];
  logic                        rotate;

  always_ff @(posedge clk) begin
    if (h_valid) begin
      for (int k = 0; k < 4; k++) begin
        tap[k] <= h[16*k +: 16];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      build_count <= '0;
      term_valid <= 1'b0;
    end else begin
      term_valid <= build_count > 6'd1;
      if (h_valid) begin
        build_count <= 6'd33;
      end else if (build_count != '0) begin
        build_count <= build_count - 6'd1;
      end
    end
  end

  assign build_index = 5'(6'd33 - build_count);
  assign build_entry = build_index[4:2];
  assign build_tap = build_index[1:0];

  always_comb begin
    case (build_tap)
      2'd1: build_sign = build_entry[2];
      2'd2: build_sign = build_entry[1];
      2'd3: build_sign = build_entry[0];
      default: build_sign = 1'b0;
    endcase
  end

  always_ff @(posedge clk) begin
    term <= 18'(tap[build_tap]) ^ {18{build_sign}};
    term_carry <= build_sign;
    term_first <= build_tap == 2'd0;
    term_last <= build_tap == 2'd3;
  end

  assign build_next = add18(term_first ? '0 : build_sum, term, term_carry);

  always_ff @(posedge clk) begin
    if (term_valid) begin
      build_sum <= build_next;
    end
  end

  assign rotate = active && (seq_cycle > CYCLE_START) && (seq_cycle < CYCLE_ACS - 7'd1);

  always_ff @(posedge clk) begin
    if ((term_valid && term_last) || rotate) begin
      for (int i = 0; i < 7; i++) begin
        hypothesis[i] <= hypothesis[i+1];
      end
      hypothesis[7] <= rotate ? hypothesis[0] : build_next[17:18-HYP_WIDTH];
    end
  end

  // branch metrics, one table entry per cycle
  logic signed [15:0]  sample;
  logic [BM_WIDTH-1:0] metric_zero [8];
  logic [BM_WIDTH-1:0] metric_one [8];
  logic [BM_WIDTH-1:0] next_zero;
  logic [BM_WIDTH-1:0] next_one;
  logic [11:0]         coarse;
  logic [11:0]         entry;
  logic                pair_ready;
  logic signed [BM_WIDTH:0] spread_zero [4];
  logic signed [BM_WIDTH:0] spread_one [4];

  always_ff @(posedge clk) begin
    if (y_valid) begin
      sample <= y;
    end
  end

  assign coarse = 12'(sample >>> 7);
  assign entry = 12'(hypothesis[0]);
  assign next_zero = flush ? '0 : branch_metric(add12(coarse, ~entry, 1'b1));
  assign next_one = flush ? '0 : branch_metric(add12(coarse, entry, 1'b0));

  // metric_one fills upward, so entry p holds the negated table entry 7 - p
  always_ff @(posedge clk) begin
    if (rotate) begin
      for (int i = 0; i < 7; i++) begin
        metric_zero[i] <= metric_zero[i+1];
        metric_one[i+1] <= metric_one[i];
      end
      metric_zero[7] <= next_zero;
      metric_one[0] <= next_one;
    end
  end

  // metric differences within each predecessor pair
  assign pair_ready = active && seq_cycle[0] && (seq_cycle > CYCLE_START + 7'd2) && (seq_cycle < CYCLE_ACS);

  always_ff @(posedge clk) begin
    if (pair_ready) begin
      for (int j = 0; j < 3; j++) begin
        spread_zero[j] <= spread_zero[j+1];
        spread_one[j+1] <= spread_one[j];
      end
      spread_zero[3] <= (BM_WIDTH+1)'(metric_zero[7]) - (BM_WIDTH+1)'(metric_zero[6]);
      spread_one[0] <= (BM_WIDTH+1)'(metric_one[1]) - (BM_WIDTH+1)'(metric_one[0]);
    end
  end

  // add compare select
  logic [PM_WIDTH-1:0]    path [8];
  logic signed [PM_WIDTH:0] path_spread [4];
  logic [12:0]            lowered;
  logic [12:0]            path_step;
  logic [PM_WIDTH-1:0]    path_next [8];
  logic [7:0]             choice;
  logic [7:0]             choice_next;
  logic [REL_WIDTH-1:0]   delta [8];
  logic [REL_WIDTH-1:0]   delta_next [8];

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      logic [12:0] sum0;
      logic [12:0] sum1;
      logic [12:0] difference;
      logic [9:0]  magnitude;
      int j;
      j = s & 3;
      if (s < 4) begin
        sum0 = add12(12'(path[2*j]), 12'(metric_zero[2*j]), 1'b0);
        sum1 = add12(12'(path[2*j+1]), 12'(metric_zero[2*j+1]), 1'b0);
        difference = add12(12'(path_spread[j]), 12'(spread_zero[j]), 1'b0);
      end else begin
        sum0 = add12(12'(path[2*j]), 12'(metric_one[2*j]), 1'b0);
        sum1 = add12(12'(path[2*j+1]), 12'(metric_one[2*j+1]), 1'b0);
        difference = add12(12'(path_spread[j]), 12'(spread_one[j]), 1'b0);
      end
      magnitude = difference[10] ? ~difference[9:0] : difference[9:0];
      if (oldest_known) begin
        choice_next[s] = oldest_bit;
        delta_next[s] = '1;
      end else begin
        choice_next[s] = difference[10];
        delta_next[s] = (magnitude[9:7] != '0) ? '1 : magnitude[6:2];
      end
      if (newest_known && (newest_bit != (s >= 4))) begin
        path_next[s] = PM_MAX;
      end else if (choice_next[s]) begin
        path_next[s] = sum1[PM_WIDTH] ? PM_MAX : sum1[PM_WIDTH-1:0];
      end else begin
        path_next[s] = sum0[PM_WIDTH] ? PM_MAX : sum0[PM_WIDTH-1:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (active && seq_cycle == CYCLE_ACS) begin
      choice <= choice_next;
      for (int s = 0; s < 8; s++) begin
        delta[s] <= delta_next[s];
      end
    end
  end

  // path metrics rotate past one comparator, then one subtractor
  logic                scanning;
  logic                normalizing;
  logic [2:0]          scan_index;
  logic [PM_WIDTH-1:0] lowest;
  logic [2:0]          best;
  logic                spread_ready;

  assign scanning = active && (seq_cycle >= CYCLE_SCAN) && (seq_cycle < CYCLE_NORM);
  assign normalizing = active && (seq_cycle >= CYCLE_NORM) && (seq_cycle < CYCLE_NORM_END);
  assign scan_index = 3'(seq_cycle - CYCLE_SCAN);
  assign spread_ready = active && seq_cycle[0] && (seq_cycle > CYCLE_NORM + 7'd1) && (seq_cycle <= CYCLE_NORM_END);

  assign lowered = add12(12'(path[0]), ~12'(lowest), 1'b1);
  assign path_step = add12(12'(path[7]), ~12'(path[6]), 1'b1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < 8; s++) begin
        path[s] <= PM_MAX;
      end
    end else if (active && first && seq_cycle == CYCLE_START) begin
      for (int s = 0; s < 8; s++) begin
        path[s] <= (3'(s) == start_state) ? '0 : PM_MAX;
      end
    end else if (active && seq_cycle == CYCLE_ACS) begin
      for (int s = 0; s < 8; s++) begin
        path[s] <= path_next[s];
      end
    end else if (scanning || normalizing) begin
      for (int s = 0; s < 7; s++) begin
        path[s] <= path[s+1];
      end
      if (normalizing && path[0] != PM_MAX) begin
        path[7] <= lowered[PM_WIDTH-1:0];
      end else begin
        path[7] <= path[0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (scanning && (scan_index == 3'd0 || !lowered[12])) begin
      lowest <= path[0];
      best <= scan_index;
    end
  end

  always_ff @(posedge clk) begin
    if (spread_ready) begin
      for (int j = 0; j < 3; j++) begin
        path_spread[j] <= path_spread[j+1];
      end
      path_spread[3] <= path_step[PM_WIDTH:0];
    end
  end

  // register exchange, entry k is symbol n-3-k
  logic [DEPTH-1:0]     decision [8];
  logic [REL_WIDTH-1:0] reliability [8][DEPTH];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < 8; s++) begin
        decision[s] <= '0;
        for (int k = 0; k < DEPTH; k++) begin
          reliability[s][k] <= '0;
        end
      end
    end else if (active && seq_cycle == CYCLE_SCAN) begin
      for (int s = 0; s < 8; s++) begin
        logic [2:0] survivor;
        logic [2:0] competitor;
        survivor = {2'(s & 3), choice[s]};
        competitor = survivor ^ 3'd1;
        decision[s] <= {decision[survivor][DEPTH-2:0], choice[s]};
        reliability[s][0] <= delta[s];
        // where both paths agree the competitor's own reliability adds to delta
        for (int k = 0; k < DEPTH - 1; k++) begin
          logic [REL_WIDTH:0] other;
          if (decision[survivor][k] != decision[competitor][k]) begin
            other = (REL_WIDTH+1)'(delta[s]);
          end else begin
            other = (REL_WIDTH+1)'(delta[s]) + (REL_WIDTH+1)'(reliability[competitor][k]);
          end
          if (other < (REL_WIDTH+1)'(reliability[survivor][k])) begin
            reliability[s][k+1] <= other[REL_WIDTH-1:0];
          end else begin
            reliability[s][k+1] <= reliability[survivor][k];
          end
        end
      end
    end
  end

  // outputs for symbols n-4 and n-6
  logic                 due_decision;
  logic                 due_soft;
  logic [REL_WIDTH-1:0] soft_magnitude;

  assign due_decision = active && (seq_symbol >= first_symbol + 8'd4);
  assign due_soft = active && (seq_symbol >= first_symbol + 8'd6);
  assign soft_magnitude = reliability[best][DEPTH-1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_valid <= 1'b0;
      dec_bit <= 1'b0;
      soft_valid <= 1'b0;
      soft_value <= '0;
    end else if (seq_cycle == CYCLE_NORM) begin
      dec_valid <= due_decision;
      dec_bit <= decision[best][1];
      soft_valid <= due_soft;
      soft_value <= decision[best][DEPTH-1] ? -6'(soft_magnitude) : 6'(soft_magnitude);
    end else begin
      dec_valid <= 1'b0;
      soft_valid <= 1'b0;
    end
  end

endmodule
