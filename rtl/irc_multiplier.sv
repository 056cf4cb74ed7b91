module irc_multiplier (
  input  logic               clk,
  input  logic signed [23:0] a,
  input  logic signed [23:0] b,
  input  logic signed [47:0] c,
  input  logic               negate,
  output logic signed [47:0] p
);

  localparam logic [47:0] SIGN_OFFSET = sign_offset();

  function automatic logic [47:0] sign_offset();
    logic [47:0] total;
    total = '0;
    for (int k = 0; k < 12; k++) begin
      total = total - (48'd1 << (24 + 2*k));
    end
    return total;
  endfunction

  logic [47:0] rows [14];
  logic [47:0] level1 [10];
  logic [47:0] level2 [7];
  logic [47:0] level3 [5];
  logic [47:0] level4 [4];
  logic [47:0] level5 [3];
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

  // booth radix 4 partial products
  // rows carry an inverted sign bit instead of a sign extension; the
  // constant row restores the sum
  always_comb begin
    logic [24:0] b_ext;
    logic [47:0] correction;
    b_ext = {b, 1'b0};
    correction = '0;
    for (int k = 0; k < 12; k++) begin
      logic [2:0] digit;
      logic one;
      logic two;
      logic minus;
      logic [24:0] magnitude;
      logic [24:0] selected;
      digit = b_ext[2*k +: 3];
      one = digit[1] ^ digit[0];
      two = (digit == 3'b011) || (digit == 3'b100);
      minus = digit[2] ^ negate;
      magnitude = one ? {a[23], a} : (two ? {a, 1'b0} : 25'd0);
      selected = minus ? ~magnitude : magnitude;
      rows[k] = 48'({~selected[24], selected[23:0]}) << (2 * k);
      correction[2*k] = minus;
    end
    rows[12] = correction | SIGN_OFFSET;
    rows[13] = c;
  end

  // carry-save tree
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      {level1[2*i], level1[2*i+1]} = compress(rows[3*i], rows[3*i+1], rows[3*i+2]);
    end
    level1[8] = rows[12];
    level1[9] = rows[13];
    for (int i = 0; i < 3; i++) begin
      {level2[2*i], level2[2*i+1]} = compress(level1[3*i], level1[3*i+1], level1[3*i+2]);
    end
    level2[6] = level1[9];
    for (int i = 0; i < 2; i++) begin
      {level3[2*i], level3[2*i+1]} = compress(level2[3*i], level2[3*i+1], level2[3*i+2]);
    end
    level3[4] = level2[6];
    {level4[0], level4[1]} = compress(level3[0], level3[1], level3[2]);
    level4[2] = level3[3];
    level4[3] = level3[4];
    {level5[0], level5[1]} = compress(level4[0], level4[1], level4[2]);
    level5[2] = level4[3];
  end

  always_ff @(posedge clk) begin
    {sum_q, carry_q} <= compress(level5[0], level5[1], level5[2]);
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
