module irc_multiplier (
  input  logic               clk,
  input  logic signed [23:0] a,
  input  logic signed [23:0] b,
  input  logic signed [33:0] addend,
  input  logic               negate,
  output logic signed [47:0] p
);

  // sign offsets of the twelve rows and of the addend, folded into row 0
  localparam logic [23:0] OFFSET = offset();

  function automatic logic [23:0] offset();
    logic [47:0] total;
    total = '0;
    for (int k = 0; k < 12; k++) begin
      total = total - (48'd1 << (24 + 2*k));
    end
    total = total - (48'd1 << 44);
    return total[47:24];
  endfunction

  logic signed [23:0] a_q;
  logic signed [23:0] b_q;
  logic               negate_q;
  logic signed [33:0] addend_q;
  logic [47:0] rows [13];
  logic [47:0] level1 [9];
  logic [47:0] level2 [6];
  logic [47:0] level3 [4];
  logic [47:0] level4 [3];
  logic [47:0] sum_q;
  logic [47:0] carry_q;
  logic [47:0] total;

  function automatic logic [95:0] compress(logic [47:0] x, logic [47:0] y, logic [47:0] z);
    logic [47:0] s;
    logic [47:0] k;
    s = x ^ y ^ z;
    k = (x & y) | (x & z) | (y & z);
    return {s, k[46:0], 1'b0};
  endfunction

  // operand registers
  // the negation bit of the top booth row has no free place in its
  // column; the caller adds it to the addend (2048 when b[23] ^ negate),
  // where it can take it from the source of b instead of the operand mux
  always_ff @(posedge clk) begin
    a_q <= a;
    b_q <= b;
    negate_q <= negate;
    addend_q <= addend;
  end

  // booth radix 4 partial products
  // rows carry an inverted sign bit instead of a sign extension; the
  // offset in row 0 restores the sum, and the negation bit of each row
  // sits in the free low bits of the next row
  always_comb begin
    logic [24:0] b_ext;
    logic        minus [12];
    logic [24:0] selected [12];
    b_ext = {b_q, 1'b0};
    for (int k = 0; k < 12; k++) begin
      logic [2:0] digit;
      logic one;
      logic two;
      logic [24:0] magnitude;
      digit = b_ext[2*k +: 3];
      one = digit[1] ^ digit[0];
      two = (digit == 3'b011) || (digit == 3'b100);
      minus[k] = digit[2] ^ negate_q;
      magnitude = one ? {a_q[23], a_q} : (two ? {a_q, 1'b0} : 25'd0);
      selected[k] = minus[k] ? ~magnitude : magnitude;
      rows[k] = 48'({~selected[k][24], selected[k][23:0]}) << (2 * k);
    end
    rows[0][47:24] = selected[0][24] ? OFFSET : OFFSET + 24'd1;
    for (int k = 1; k < 12; k++) begin
      rows[k][2*k-2] = minus[k-1];
    end
    rows[12] = {3'b000, ~addend_q[33], addend_q[32:0], 11'd0};
  end

  // carry-save tree
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      {level1[2*i], level1[2*i+1]} = compress(rows[3*i], rows[3*i+1], rows[3*i+2]);
    end
    level1[8] = rows[12];
    for (int i = 0; i < 3; i++) begin
      {level2[2*i], level2[2*i+1]} = compress(level1[3*i], level1[3*i+1], level1[3*i+2]);
    end
    for (int i = 0; i < 2; i++) begin
      {level3[2*i], level3[2*i+1]} = compress(level2[3*i], level2[3*i+1], level2[3*i+2]);
    end
    {level4[0], level4[1]} = compress(level3[0], level3[1], level3[2]);
    level4[2] = level3[3];
  end

  always_ff @(posedge clk) begin
    {sum_q, carry_q} <= compress(level4[0], level4[1], level4[2]);
  end

  // final sum, kogge-stone prefix
  always_comb begin
    logic [47:0] generate_bits;
    logic [47:0] propagate_bits;
    generate_bits = sum_q & carry_q;
    propagate_bits = sum_q ^ carry_q;
    for (int level = 1; level < 48; level = level * 2) begin
      for (int i = 47; i >= level; i--) begin
        generate_bits[i] = generate_bits[i] | (propagate_bits[i] & generate_bits[i-level]);
        propagate_bits[i] = propagate_bits[i] & propagate_bits[i-level];
      end
    end
    total = (sum_q ^ carry_q) ^ {generate_bits[46:0], 1'b0};
  end

  always_ff @(posedge clk) begin
    p <= total;
  end

endmodule
