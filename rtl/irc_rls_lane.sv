module irc_rls_lane #(
  parameter int LANE = 0,
  parameter int MULTIPLIERS = 4,
  parameter int DEPTH = 20,
  parameter int OWN = 3,
  parameter logic [47:0] SLOT_TABLE = '0,
  parameter logic [95:0] OTHER_TABLE = '0,
  parameter logic [23:0] DIAG_TABLE = '0,
  parameter logic signed [23:0] Q_SEED = 24'sd1048576
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   restart,
  input  logic [3:0]             op,
  input  logic [1:0]             op_slot,
  input  logic [191:0]           x_lag,
  input  logic [287:0]           v_all,
  input  logic signed [23:0]     scalar_a,
  input  logic signed [23:0]     scalar_b,
  input  logic signed [23:0]     scalar_c,
  input  logic signed [17:0]     error,
  input  logic                   renorm,
  input  logic [4:0]             shift_in,
  output logic [4:0]             shift_out,
  input  logic                   acc_clear,
  input  logic                   acc_resolve,
  input  logic                   acc_saturate,
  input  logic [2:0]             tree_select,
  input  logic [24:0]            tree_low,
  input  logic [13:0]            tree_high,
  output logic signed [43:0]     tree_term,
  output logic                   q_large,
  output logic                   v_clipped,
  input  logic                   keep,
  output logic signed [47:0]     product,
  output logic [24*OWN-1:0]      v_out,
  output logic [24*OWN-1:0]      w_out
);

  localparam logic [3:0] OP_IDLE = 4'd0;
  localparam logic [3:0] OP_PASS_A = 4'd1;
  localparam logic [3:0] OP_PASS_B = 4'd2;
  localparam logic [3:0] OP_ERROR = 4'd3;
  localparam logic [3:0] OP_XV = 4'd4;
  localparam logic [3:0] OP_GAIN = 4'd5;
  localparam logic [3:0] OP_WEIGHT = 4'd6;
  localparam logic [3:0] OP_COVAR = 4'd7;
  localparam logic [3:0] OP_SQUARE = 4'd9;
  localparam logic [3:0] OP_SEED = 4'd10;
  localparam logic [3:0] OP_XV_LOW = 4'd11;

  function automatic logic signed [23:0] sat24(logic signed [47:0] value);
    if (value[47:23] == '0 || value[47:23] == '1) begin
      return value[23:0];
    end
    return value[47] ? -24'sh800000 : 24'sh7fffff;
  endfunction

  logic [4:0] position;
  logic [1:0] head_slot;
  logic [3:0] head_other;
  logic       head_diag;
  logic       rotate;
  logic       shift;
  logic signed [23:0] head;
  logic signed [23:0] tail;
  logic signed [23:0] write_back;

  logic signed [23:0] operand_a;
  logic signed [23:0] operand_b;
  logic signed [33:0] operand_c;
  logic               operand_negate;
  logic [3:0]         tag_kind [3];
  logic [1:0]         tag_slot [3];
  logic               tree_enable;
  logic               large_seen;
  logic               clip_now;
  logic               tree_hit;
  logic [2:0]         acc_select;
  logic [4:0]         gain_shift;

  logic [21:0]        acc_low [OWN];
  logic [2:0]         acc_carry [OWN];
  logic signed [13:0] acc_high [OWN];
  logic signed [23:0] gain [OWN];
  logic signed [23:0] weight [OWN];

  logic signed [23:0] x_own [OWN];
  logic signed [23:0] x_any [12];
  logic signed [23:0] v_any [12];
  logic signed [23:0] v_own [OWN];
  logic signed [23:0] h_high [OWN];
  logic signed [23:0] h_low [OWN];

  for (genvar i = 0; i < 12; i++) begin : g_broadcast
    assign x_any[i] = {{8{x_lag[16*i+15]}}, x_lag[16*i +: 16]};
    assign v_any[i] = v_all[24*i +: 24];
  end

  for (genvar j = 0; j < OWN; j++) begin : g_own
    assign x_own[j] = x_any[LANE + MULTIPLIERS*j];
    assign v_own[j] = {acc_high[j][5:0], acc_low[j][21:4]};
    assign h_high[j] = {acc_high[j], acc_low[j][21:12]};
    assign h_low[j] = {16'd0, acc_low[j][11:4]};
    assign v_out[24*j +: 24] = {acc_high[j][5:0], acc_low[j][21:4]};
    assign w_out[24*j +: 24] = weight[j];
  end

  // ring position and head attributes
  assign rotate = (op == OP_PASS_A) || (op == OP_PASS_B) || (op == OP_COVAR) || (op == OP_SEED);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= '0;
      head_slot <= SLOT_TABLE[1:0];
      head_other <= OTHER_TABLE[3:0];
      head_diag <= DIAG_TABLE[0];
    end else if (restart || rotate) begin
      if (restart || position == 5'(DEPTH - 1)) begin
        position <= '0;
        head_slot <= SLOT_TABLE[1:0];
        head_other <= OTHER_TABLE[3:0];
        head_diag <= DIAG_TABLE[0];
      end else begin
        position <= position + 5'd1;
        head_slot <= SLOT_TABLE[2*(position+1) +: 2];
        head_other <= OTHER_TABLE[4*(position+1) +: 4];
        head_diag <= DIAG_TABLE[position+1];
      end
    end
  end

  // bank
  // an update whose v left its range halves Q instead
  always_comb begin
    logic signed [23:0] updated;
    updated = keep ? sat24(product >>> 21) : sat24(product >>> 20);
    write_back = renorm ? sat24(48'(updated) <<< 1) : updated;
  end

  assign shift = rotate || (tag_kind[2] == OP_COVAR);

  always_comb begin
    if (tag_kind[2] == OP_COVAR) begin
      tail = write_back;
    end else if (op == OP_SEED) begin
      tail = head_diag ? Q_SEED : 24'sd0;
    end else begin
      tail = head;
    end
  end

  irc_rls_bank #(
    .DEPTH (DEPTH)
  ) u_bank (
    .clk     (clk),
    .scan_en (scan_en),
    .shift   (shift),
    .tail    (tail),
    .head    (head)
  );

  // operand select
  // every product that is summed is taken >>> 8; x enters doubled off the
  // diagonal and scaled by 2^8 for the error and x'h products
  always_comb begin
    operand_a = scalar_a;
    operand_b = scalar_b;
    operand_negate = 1'b0;
    case (op)
      OP_PASS_A: begin
        operand_a = head;
        operand_b = head_diag ? x_own[head_slot] : x_own[head_slot] <<< 1;
      end
      OP_PASS_B: begin
        operand_a = head;
        operand_b = head_diag ? x_any[head_other] : x_any[head_other] <<< 1;
      end
      OP_ERROR: begin
        operand_a = weight[op_slot];
        operand_b = x_own[op_slot] <<< 8;
      end
      OP_XV: begin
        operand_a = h_high[op_slot];
        operand_b = x_own[op_slot] <<< 8;
      end
      OP_XV_LOW: begin
        operand_a = h_low[op_slot];
        operand_b = x_own[op_slot] <<< 8;
      end
      OP_GAIN: begin
        operand_b = v_own[op_slot];
      end
      OP_WEIGHT: begin
        operand_a = gain[op_slot];
        operand_b = 24'(error);
      end
      OP_COVAR: begin
        operand_a = v_any[head_other];
        operand_b = gain[head_slot];
        operand_negate = 1'b1;
      end
      OP_SQUARE: begin
        operand_a = scalar_c;
        operand_b = scalar_c;
      end
      default: begin
      end
    endcase
  end

  // addend with the top booth row's negation bit
  always_comb begin
    case (op)
      OP_WEIGHT: begin
        operand_c = 34'(weight[op_slot]) + (error[17] ? 34'sd2048 : 34'sd0);
      end
      OP_COVAR: begin
        operand_c = (34'(head) <<< 9) + (gain[head_slot][23] ? 34'sd0 : 34'sd2048);
      end
      default: begin
        operand_c = {22'd0, operand_b[23], 11'd0};
      end
    endcase
  end

  irc_multiplier u_multiplier (
    .clk    (clk),
    .a      (operand_a),
    .b      (operand_b),
    .addend (operand_c),
    .negate (operand_negate),
    .p      (product)
  );

  // result tags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 3; i++) begin
        tag_kind[i] <= OP_IDLE;
        tag_slot[i] <= '0;
      end
      tree_enable <= 1'b0;
      tree_hit <= 1'b0;
      acc_select <= '0;
    end else begin
      tag_kind[0] <= (op == OP_SEED) ? OP_IDLE : op;
      tag_slot[0] <= (op == OP_PASS_B) ? head_slot : op_slot;
      for (int i = 1; i < 3; i++) begin
        tag_kind[i] <= tag_kind[i-1];
        tag_slot[i] <= tag_slot[i-1];
      end
      tree_enable <= (tag_kind[1] == OP_PASS_A) || (tag_kind[1] == OP_ERROR) || (tag_kind[1] == OP_XV)
                  || (tag_kind[1] == OP_XV_LOW);
      tree_hit <= tree_select != '0;
      for (int j = 0; j < 3; j++) begin
        acc_select[j] <= tree_select[j] || ((tag_kind[1] == OP_PASS_B) && (tag_slot[1] == 2'(j)));
      end
    end
  end

  assign tree_term = tree_enable ? 44'(product >>> 8) : '0;

  // diagonal entries of 1,024 or more, seen in pass a
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      large_seen <= 1'b0;
    end else if (op == OP_PASS_A && head_diag && head[23:22] == 2'b01) begin
      large_seen <= 1'b1;
    end else if (acc_clear) begin
      large_seen <= 1'b0;
    end
  end

  assign q_large = large_seen || (op == OP_PASS_A && head_diag && head[23:22] == 2'b01);

  // accumulators
  // each sum keeps the carry out of its low half for the next addition,
  // so no carry runs over more than 25 bits in one cycle
  logic [21:0] low_selected;
  logic [2:0]  carry_selected;
  logic [13:0] high_selected;
  logic [24:0] addend_low;
  logic [13:0] addend_high;

  always_comb begin
    logic signed [35:0] term;
    term = 36'(product >>> 8);
    low_selected = '0;
    carry_selected = '0;
    high_selected = '0;
    for (int j = 0; j < OWN; j++) begin
      low_selected = low_selected | (acc_select[j] ? acc_low[j] : '0);
      carry_selected = carry_selected | (acc_select[j] ? acc_carry[j] : '0);
      high_selected = high_selected | (acc_select[j] ? acc_high[j] : '0);
    end
    addend_low = tree_hit ? tree_low : {3'b000, term[21:0]};
    addend_high = tree_hit ? tree_high : term[35:22];
  end

  always_ff @(posedge clk) begin
    logic [24:0] low;
    low = 25'(low_selected) + addend_low;
    for (int j = 0; j < OWN; j++) begin
      if (acc_clear) begin
        acc_low[j] <= '0;
        acc_carry[j] <= '0;
        acc_high[j] <= '0;
      end else if (acc_resolve) begin
        acc_carry[j] <= '0;
        acc_high[j] <= acc_high[j] + 14'(acc_carry[j]);
      end else if (acc_saturate) begin
        logic signed [35:0] resolved;
        logic signed [23:0] limited;
        resolved = {acc_high[j] + 14'(acc_carry[j]), acc_low[j]};
        limited = sat24(48'(resolved >>> 4));
        acc_low[j] <= {limited[17:0], 4'd0};
        acc_carry[j] <= '0;
        acc_high[j] <= {{8{limited[23]}}, limited[23:18]};
      end else if (acc_select[j]) begin
        acc_low[j] <= low[21:0];
        acc_carry[j] <= low[24:22];
        acc_high[j] <= high_selected + addend_high + 14'(carry_selected);
      end
    end
  end

  // v out of range at its saturation
  always_comb begin
    clip_now = 1'b0;
    for (int j = 0; j < OWN; j++) begin
      logic signed [35:0] resolved;
      resolved = {acc_high[j] + 14'(acc_carry[j]), acc_low[j]};
      if (resolved[35:27] != '0 && resolved[35:27] != '1) begin
        clip_now = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      v_clipped <= 1'b0;
    end else if (acc_clear) begin
      v_clipped <= 1'b0;
    end else if (acc_saturate && clip_now) begin
      v_clipped <= 1'b1;
    end
  end

  // gains
  // each lane keeps its own copy of the shift, passed on to the next lane
  always_ff @(posedge clk) begin
    gain_shift <= shift_in;
  end

  assign shift_out = gain_shift;

  always_ff @(posedge clk) begin
    if (tag_kind[2] == OP_GAIN) begin
      gain[tag_slot[2]] <= keep ? 24'sd0 : sat24(48'(signed'(product[47:13]) >>> gain_shift));
    end
  end

  // weights
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int j = 0; j < OWN; j++) begin
        weight[j] <= (LANE + MULTIPLIERS*j == 1) ? 24'sd1048576 : 24'sd0;
      end
    end else if (op == OP_SEED) begin
      for (int j = 0; j < OWN; j++) begin
        weight[j] <= (LANE + MULTIPLIERS*j == 1) ? 24'sd1048576 : 24'sd0;
      end
    end else if (tag_kind[2] == OP_WEIGHT) begin
      weight[tag_slot[2]] <= sat24(product >>> 11);
    end
  end

endmodule
