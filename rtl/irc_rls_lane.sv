module irc_rls_lane #(
  parameter int LANE = 0,
  parameter int MULTIPLIERS = 4,
  parameter int DEPTH = 20,
  parameter int OWN = 3,
  parameter logic [47:0] SLOT_TABLE = '0,
  parameter logic [95:0] OTHER_TABLE = '0,
  parameter logic [23:0] DIAG_TABLE = '0,
  parameter logic signed [23:0] Q_SEED = 24'sd262144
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
  input  logic [5:0]             gain_shift,
  input  logic                   acc_clear,
  input  logic                   acc_saturate,
  input  logic                   tree_hit,
  input  logic [1:0]             tree_slot,
  input  logic signed [43:0]     tree_sum,
  output logic signed [43:0]     tree_term,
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

  function automatic logic signed [23:0] sat24(logic signed [47:0] value);
    if (value > 48'sh7fffff) begin
      return 24'sh7fffff;
    end
    if (value < -48'sh800000) begin
      return -24'sh800000;
    end
    return value[23:0];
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
  logic signed [47:0] operand_c;
  logic               operand_negate;
  logic [3:0]         tag_kind [3];
  logic [1:0]         tag_slot [3];
  logic               tag_diag [3];

  logic signed [35:0] acc [OWN];
  logic signed [23:0] gain [OWN];
  logic signed [23:0] weight [OWN];

  logic signed [23:0] x_own [OWN];
  logic signed [23:0] x_any [12];
  logic signed [23:0] v_any [12];
  logic signed [23:0] v_own [OWN];

  for (genvar i = 0; i < 12; i++) begin : g_broadcast
    assign x_any[i] = {{8{x_lag[16*i+15]}}, x_lag[16*i +: 16]};
    assign v_any[i] = v_all[24*i +: 24];
  end

  for (genvar j = 0; j < OWN; j++) begin : g_own
    assign x_own[j] = x_any[LANE + MULTIPLIERS*j];
    assign v_own[j] = acc[j][27:4];
    assign v_out[24*j +: 24] = acc[j][27:4];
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
  always_comb begin
    logic signed [23:0] updated;
    updated = sat24(product >>> 20);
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
  always_ff @(posedge clk) begin
    operand_c <= '0;
    operand_negate <= 1'b0;
    case (op)
      OP_PASS_A: begin
        operand_a <= head;
        operand_b <= x_own[head_slot];
      end
      OP_PASS_B: begin
        operand_a <= head;
        operand_b <= x_any[head_other];
      end
      OP_ERROR: begin
        operand_a <= weight[op_slot];
        operand_b <= x_own[op_slot];
      end
      OP_XV: begin
        operand_a <= v_own[op_slot];
        operand_b <= x_own[op_slot];
      end
      OP_GAIN: begin
        operand_a <= scalar_a;
        operand_b <= v_own[op_slot];
      end
      OP_WEIGHT: begin
        operand_a <= gain[op_slot];
        operand_b <= 24'(error);
        operand_c <= 48'(weight[op_slot]) <<< 11;
      end
      OP_COVAR: begin
        operand_a <= gain[head_slot];
        operand_b <= v_any[head_other];
        operand_c <= 48'(head) <<< 20;
        operand_negate <= 1'b1;
      end
      OP_SQUARE: begin
        operand_a <= scalar_c;
        operand_b <= scalar_c;
      end
      default: begin
        operand_a <= scalar_a;
        operand_b <= scalar_b;
      end
    endcase
  end

  irc_multiplier u_multiplier (
    .clk    (clk),
    .a      (operand_a),
    .b      (operand_b),
    .c      (operand_c),
    .negate (operand_negate),
    .p      (product)
  );

  // result tags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 3; i++) begin
        tag_kind[i] <= OP_IDLE;
        tag_slot[i] <= '0;
        tag_diag[i] <= 1'b0;
      end
    end else begin
      tag_kind[0] <= (op == OP_SEED) ? OP_IDLE : op;
      tag_slot[0] <= (op == OP_PASS_B) ? head_slot : op_slot;
      tag_diag[0] <= head_diag;
      for (int i = 1; i < 3; i++) begin
        tag_kind[i] <= tag_kind[i-1];
        tag_slot[i] <= tag_slot[i-1];
        tag_diag[i] <= tag_diag[i-1];
      end
    end
  end

  always_comb begin
    case (tag_kind[2])
      OP_PASS_A: tree_term = tag_diag[2] ? 44'(product >>> 8) : 44'(product >>> 7);
      OP_ERROR: tree_term = product[43:0];
      OP_XV: tree_term = product[43:0];
      default: tree_term = '0;
    endcase
  end

  // accumulators
  always_ff @(posedge clk) begin
    if (acc_clear) begin
      for (int j = 0; j < OWN; j++) begin
        acc[j] <= '0;
      end
    end else if (acc_saturate) begin
      for (int j = 0; j < OWN; j++) begin
        acc[j] <= 36'(sat24(48'(acc[j] >>> 4))) <<< 4;
      end
    end else if (tree_hit) begin
      acc[tree_slot] <= acc[tree_slot] + 36'(tree_sum);
    end else if (tag_kind[2] == OP_PASS_B) begin
      acc[tag_slot[2]] <= acc[tag_slot[2]] + (tag_diag[2] ? 36'(product >>> 8) : 36'(product >>> 7));
    end
  end

  // gains
  always_ff @(posedge clk) begin
    if (tag_kind[2] == OP_GAIN) begin
      gain[tag_slot[2]] <= sat24(product >>> gain_shift);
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
