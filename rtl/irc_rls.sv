module irc_rls #(
  parameter int RLS_MULTIPLIERS = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [2:0]   seq_phase,
  input  logic [7:0]   seq_slot,
  input  logic [6:0]   seq_cycle,
  input  logic [7:0]   seq_symbol,
  input  logic         update_enable,
  input  logic         seed,
  input  logic         abandon,
  input  logic [15:0]  lambda,
  input  logic [191:0] x_lag,
  input  logic [17:0]  d,
  input  logic         d_valid,
  output logic [287:0] w,
  output logic [17:0]  e_out,
  output logic         e_valid,
  output logic         update_busy,
  output logic         update_done
);

  localparam int M = RLS_MULTIPLIERS;
  localparam int TAPS = 12;
  localparam int START_CYCLE = 17;
  localparam int LAST_STEP = 94;

  // pair orientation: bit k set gives pair k (i < j, row-major) to index j
  localparam logic [65:0] ORIENTATION = (M == 5) ? 66'h352FF0D48862E89FD : 66'h3FFFBE7C7C3E0F81F;

  localparam logic [3:0] OP_IDLE = 4'd0;
  localparam logic [3:0] OP_PASS_A = 4'd1;
  localparam logic [3:0] OP_PASS_B = 4'd2;
  localparam logic [3:0] OP_ERROR = 4'd3;
  localparam logic [3:0] OP_XV = 4'd4;
  localparam logic [3:0] OP_GAIN = 4'd5;
  localparam logic [3:0] OP_WEIGHT = 4'd6;
  localparam logic [3:0] OP_COVAR = 4'd7;
  localparam logic [3:0] OP_SCALAR = 4'd8;
  localparam logic [3:0] OP_SQUARE = 4'd9;
  localparam logic [3:0] OP_SEED = 4'd10;
  localparam logic [3:0] OP_XV_LOW = 4'd11;

  // schedule derivation
  function automatic bit has_entry(int own, int other);
    int i;
    int j;
    int k;
    if (own == other) begin
      return 1'b1;
    end
    i = (own < other) ? own : other;
    j = (own < other) ? other : own;
    k = i*11 - i*(i-1)/2 + (j - i - 1);
    return ORIENTATION[k] == (own == j);
  endfunction

  function automatic int lane_depth(int lane);
    int n;
    n = 0;
    for (int p = 0; p < TAPS; p++) begin
      for (int o = lane; o < TAPS; o += M) begin
        if (has_entry(o, p)) begin
          n++;
        end
      end
    end
    return n;
  endfunction

  function automatic int window_length(int p);
    int longest;
    longest = 0;
    for (int lane = 0; lane < M; lane++) begin
      int n;
      n = 0;
      for (int o = lane; o < TAPS; o += M) begin
        if (has_entry(o, p)) begin
          n++;
        end
      end
      if (n > longest) begin
        longest = n;
      end
    end
    return longest;
  endfunction

  function automatic int window_start(int p);
    int start;
    start = 0;
    for (int q = 0; q < p; q++) begin
      start += window_length(q);
    end
    return start;
  endfunction

  function automatic logic [47:0] presence(int lane);
    logic [47:0] bits;
    bits = '0;
    for (int p = 0; p < TAPS; p++) begin
      int n;
      n = 0;
      for (int o = lane; o < TAPS; o += M) begin
        if (has_entry(o, p)) begin
          bits[window_start(p) + n] = 1'b1;
          n++;
        end
      end
    end
    return bits;
  endfunction

  function automatic logic [191:0] window_table();
    logic [191:0] table_bits;
    table_bits = '0;
    for (int p = 0; p < TAPS; p++) begin
      for (int i = 0; i < window_length(p); i++) begin
        table_bits[4*(window_start(p) + i) +: 4] = 4'(p);
      end
    end
    return table_bits;
  endfunction

  function automatic logic [143:0] position_table(int lane);
    logic [47:0] slots;
    logic [95:0] others;
    int n;
    slots = '0;
    others = '0;
    n = 0;
    for (int p = 0; p < TAPS; p++) begin
      for (int o = lane; o < TAPS; o += M) begin
        if (has_entry(o, p)) begin
          slots[2*n +: 2] = 2'(o / M);
          others[4*n +: 4] = 4'(p);
          n++;
        end
      end
    end
    return {others, slots};
  endfunction

  function automatic logic [23:0] diagonal_table(int lane);
    logic [23:0] bits;
    int n;
    bits = '0;
    n = 0;
    for (int p = 0; p < TAPS; p++) begin
      for (int o = lane; o < TAPS; o += M) begin
        if (has_entry(o, p)) begin
          bits[n] = (o == p);
          n++;
        end
      end
    end
    return bits;
  endfunction

  function automatic int own_count(int lane);
    return (TAPS - lane + M - 1) / M;
  endfunction

  function automatic int deepest();
    int longest;
    longest = 0;
    for (int lane = 0; lane < M; lane++) begin
      if (lane_depth(lane) > longest) begin
        longest = lane_depth(lane);
      end
    end
    return longest;
  endfunction

  function automatic int helper(int rank);
    int first;
    int second;
    first = 0;
    for (int lane = 1; lane < M; lane++) begin
      if (lane_depth(lane) < lane_depth(first)) begin
        first = lane;
      end
    end
    second = (first == 0) ? 1 : 0;
    for (int lane = 0; lane < M; lane++) begin
      if (lane != first && lane_depth(lane) < lane_depth(second)) begin
        second = lane;
      end
    end
    return (rank == 0) ? first : second;
  endfunction

  localparam int NMAX = own_count(0);
  localparam int DMAX = deepest();
  localparam int PASS_A = window_start(TAPS);
  localparam int DECAY = PASS_A;
  localparam int ERROR = PASS_A + 4 - NMAX;
  localparam int H_RESOLVE = PASS_A + 4;
  localparam int XV = PASS_A + 5;
  localparam int ERROR_CAPTURE = PASS_A + 8;
  localparam int RESOLVE = XV + 2*NMAX + 4;
  localparam int BETA = RESOLVE + 1;
  localparam int NORMALIZE = BETA + 1;
  localparam int SHIFT = BETA + 2;
  localparam int SEED_LOOKUP = BETA + 3;
  localparam int NEWTON0 = SEED_LOOKUP + 2;
  localparam int NEWTON1 = NEWTON0 + 4;
  localparam int NEWTON2 = NEWTON1 + 4;
  localparam int RECIP_READY = NEWTON2 + 4;
  localparam int HELPER_A = helper(0);
  localparam int HELPER_B = helper(1);
  localparam int PASS_B = XV + 2*NMAX;

  function automatic bit hole(int lane, int step);
    return (lane == HELPER_A && (step == NEWTON0 || step == NEWTON1))
        || (lane == HELPER_B && (step == NEWTON1 || step == NEWTON2));
  endfunction

  function automatic int pass_b_end(int lane);
    int step;
    int n;
    step = PASS_B;
    n = 0;
    while (n < lane_depth(lane)) begin
      if (!hole(lane, step)) begin
        n++;
      end
      step++;
    end
    return step;
  endfunction

  function automatic int pass_b_last();
    int last;
    last = 0;
    for (int lane = 0; lane < M; lane++) begin
      if (pass_b_end(lane) > last) begin
        last = pass_b_end(lane);
      end
    end
    return last;
  endfunction

  function automatic int maximum(int a, int b);
    return (a > b) ? a : b;
  endfunction

  localparam int PASS_B_END = pass_b_last();
  localparam int V_SATURATE = PASS_B_END + 3;
  localparam int GAIN = maximum(V_SATURATE + 1, RECIP_READY);
  localparam int ERROR_READY = maximum(ERROR + NMAX + 4, 47);
  localparam int WEIGHT = maximum(GAIN + 4, ERROR_READY + 1);
  localparam int COVAR = WEIGHT + NMAX;
  localparam int FINISH = COVAR + DMAX + 2;
  localparam logic [191:0] WINDOWS = window_table();

  // sequencing
  logic       updating;
  logic       seeding;
  logic [6:0] step;
  logic [6:0] step_next;
  logic       start_update;
  logic       start_seed;
  logic       running_next;

  assign start_update = update_enable && (seq_cycle == 7'(START_CYCLE));
  assign start_seed = seed;
  assign step_next = (start_update || start_seed) ? 7'd0 : step + 7'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      updating <= 1'b0;
      seeding <= 1'b0;
      step <= '0;
      update_done <= 1'b0;
    end else begin
      update_done <= 1'b0;
      if (start_seed) begin
        seeding <= 1'b1;
        updating <= 1'b0;
      end else if (start_update) begin
        updating <= 1'b1;
      end else if (abandon) begin
        updating <= 1'b0;
      end else if (updating && step == 7'(FINISH)) begin
        updating <= 1'b0;
        update_done <= 1'b1;
      end else if (seeding && step == 7'(DMAX - 1)) begin
        seeding <= 1'b0;
      end
      if (start_update || start_seed || updating || seeding) begin
        step <= step_next;
      end
    end
  end

  assign update_busy = updating;

  always_ff @(posedge clk) begin
    if (start_update) begin
      assert (!updating && !seeding);
    end
    if (updating) begin
      assert (step <= 7'(LAST_STEP));
    end
  end

  // lane operations
  logic [3:0] op [M];
  logic [1:0] op_slot [M];
  logic [3:0] op_next [M];
  logic [1:0] op_slot_next [M];
  logic       update_next;
  logic       seed_next;

  assign update_next = start_update || (updating && !(step == 7'(FINISH)) && !start_seed && !abandon);
  assign seed_next = start_seed || (seeding && !(step == 7'(DMAX - 1)));

  for (genvar l = 0; l < M; l++) begin : g_op
    localparam logic [47:0] PRESENT = presence(l);
    localparam int OWN = own_count(l);
    localparam int DEPTH = lane_depth(l);
    localparam int B_END = pass_b_end(l);

    always_comb begin
      int s;
      s = int'(step_next);
      op_next[l] = OP_IDLE;
      op_slot_next[l] = '0;
      if (seed_next) begin
        if (s < DEPTH) begin
          op_next[l] = OP_SEED;
        end
      end else if (update_next) begin
        if (s < PASS_A) begin
          op_next[l] = PRESENT[s] ? OP_PASS_A : OP_IDLE;
        end else if (s == DECAY && l == 0) begin
          op_next[l] = OP_SCALAR;
        end else if (s >= ERROR && s < ERROR + OWN) begin
          op_next[l] = OP_ERROR;
          op_slot_next[l] = 2'(s - ERROR);
        end else if (s >= XV && s < XV + 2*OWN) begin
          op_next[l] = ((s - XV) % 2 == 0) ? OP_XV : OP_XV_LOW;
          op_slot_next[l] = 2'((s - XV) / 2);
        end else if (hole(l, s)) begin
          op_next[l] = (l == HELPER_B && s == NEWTON1) ? OP_SQUARE : OP_SCALAR;
        end else if (s >= PASS_B && s < B_END) begin
          op_next[l] = OP_PASS_B;
        end else if (s >= GAIN && s < GAIN + OWN) begin
          op_next[l] = OP_GAIN;
          op_slot_next[l] = 2'(s - GAIN);
        end else if (s >= WEIGHT && s < WEIGHT + OWN) begin
          op_next[l] = OP_WEIGHT;
          op_slot_next[l] = 2'(s - WEIGHT);
        end else if (s >= COVAR && s < COVAR + DEPTH) begin
          op_next[l] = OP_COVAR;
        end
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        op[l] <= OP_IDLE;
        op_slot[l] <= '0;
      end else begin
        op[l] <= op_next[l];
        op_slot[l] <= op_slot_next[l];
      end
    end
  end

  // accumulator control
  logic       acc_clear;
  logic       acc_resolve;
  logic       acc_saturate;
  logic [2:0] tree_select [M];
  logic       tree_to_scalar;
  logic       tree_scaled;
  logic       decay_to_scalar;
  int         source;
  int         lead;
  int         window;

  // lane selects lead the tree sum by one cycle; the lanes register them
  always_comb begin
    source = int'(step_next) - 4;
    lead = source + 1;
    window = (lead >= 0 && lead < PASS_A) ? int'(WINDOWS[4*lead +: 4]) : 0;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_clear <= 1'b0;
      acc_resolve <= 1'b0;
      acc_saturate <= 1'b0;
      for (int l = 0; l < M; l++) begin
        tree_select[l] <= '0;
      end
      tree_to_scalar <= 1'b0;
      tree_scaled <= 1'b0;
      decay_to_scalar <= 1'b0;
    end else begin
      acc_clear <= start_update;
      acc_resolve <= update_next && int'(step_next) == H_RESOLVE;
      acc_saturate <= update_next && int'(step_next) == V_SATURATE;
      for (int l = 0; l < M; l++) begin
        tree_select[l] <= '0;
      end
      if (update_next && lead >= 0 && lead < PASS_A) begin
        tree_select[window % M][window / M] <= 1'b1;
      end
      tree_to_scalar <= update_next && ((source >= ERROR && source < ERROR + NMAX) || (source >= XV && source < XV + 2*NMAX));
      tree_scaled <= update_next && source >= XV && source < XV + 2*NMAX && (source - XV) % 2 == 0;
      decay_to_scalar <= update_next && int'(step_next) == RESOLVE;
    end
  end

  // lanes
  logic signed [43:0] tree_term [M];
  logic [M-1:0]       q_large;
  logic [M-1:0]       v_clipped;
  logic signed [47:0] product [M];
  logic [287:0]       v_all;
  logic [24:0]        tree_low;
  logic [21:0]        tree_high;
  logic [4:0]         shift_chain [M+1];
  logic signed [23:0] scalar_a;
  logic signed [23:0] scalar_b;
  logic signed [23:0] scalar_c;
  logic signed [17:0] error;
  logic               renorm;
  logic [4:0]         gain_shift;

  for (genvar l = 0; l < M; l++) begin : g_lane
    localparam int OWN = own_count(l);
    localparam logic [143:0] POSITIONS = position_table(l);
    logic [24*OWN-1:0] v_lane;
    logic [24*OWN-1:0] w_lane;

    irc_rls_lane #(
      .LANE        (l),
      .MULTIPLIERS (M),
      .DEPTH       (lane_depth(l)),
      .OWN         (OWN),
      .SLOT_TABLE  (POSITIONS[47:0]),
      .OTHER_TABLE (POSITIONS[143:48]),
      .DIAG_TABLE  (diagonal_table(l))
    ) u_lane (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .restart      (start_seed),
      .op           (op[l]),
      .op_slot      (op_slot[l]),
      .x_lag        (x_lag),
      .v_all        (v_all),
      .scalar_a     (scalar_a),
      .scalar_b     (scalar_b),
      .scalar_c     (scalar_c),
      .error        (error),
      .renorm       (renorm),
      .shift_in     (shift_chain[l]),
      .shift_out    (shift_chain[l+1]),
      .acc_clear    (acc_clear),
      .acc_resolve  (acc_resolve),
      .acc_saturate (acc_saturate),
      .tree_select  (tree_select[l]),
      .tree_low     (tree_low),
      .tree_high    (tree_high[13:0]),
      .tree_term    (tree_term[l]),
      .q_large      (q_large[l]),
      .v_clipped    (v_clipped[l]),
      .keep         (|v_clipped),
      .product      (product[l]),
      .v_out        (v_lane),
      .w_out        (w_lane)
    );

    for (genvar j = 0; j < OWN; j++) begin : g_index
      assign v_all[24*(l + M*j) +: 24] = v_lane[24*j +: 24];
      assign w[24*(l + M*j) +: 24] = w_lane[24*j +: 24];
    end
  end

  assign shift_chain[0] = gain_shift;

  // product tree
  // low and high halves are summed apart; the accumulators take the carry
  // of the low half
  always_ff @(posedge clk) begin
    logic [24:0] low;
    logic [21:0] high;
    low = '0;
    high = '0;
    for (int l = 0; l < M; l++) begin
      low = low + 25'(tree_term[l][21:0]);
      high = high + tree_term[l][43:22];
    end
    tree_low <= low;
    tree_high <= high;
  end

  // error and x'h accumulator
  // half the decay term of beta is added to x'h once its sign is taken
  logic [21:0]        scalar_low;
  logic [2:0]         scalar_carry;
  logic signed [28:0] scalar_high;
  logic signed [28:0] scalar_resolved;
  logic [23:0]        decay;
  logic signed [23:0] error_sum;
  logic signed [24:0] difference;

  assign scalar_resolved = scalar_high + 29'(scalar_carry);

  always_ff @(posedge clk) begin
    if (acc_clear || (updating && step == 7'(ERROR_CAPTURE))) begin
      scalar_low <= '0;
      scalar_carry <= '0;
      scalar_high <= '0;
    end else if (tree_to_scalar || decay_to_scalar) begin
      logic [24:0] addend_low;
      logic [28:0] addend_high;
      logic [25:0] low;
      // the high half of x'h enters at 2^8, its product having been taken >>> 8 in the tree
      if (decay_to_scalar) begin
        addend_low = {3'b000, decay[13:0], 8'd0};
        addend_high = 29'(decay[23:14]);
      end else if (tree_scaled) begin
        addend_low = {3'b000, tree_low[13:0], 8'd0};
        addend_high = (29'(signed'(tree_high)) <<< 8) + 29'(tree_low[24:14]);
      end else begin
        addend_low = tree_low;
        addend_high = 29'(signed'(tree_high));
      end
      low = 26'(scalar_low) + 26'(addend_low);
      scalar_low <= low[21:0];
      scalar_carry <= low[24:22];
      scalar_high <= scalar_high + addend_high + 29'(scalar_carry);
    end
    if (updating && step == 7'(ERROR_CAPTURE)) begin
      error_sum <= {scalar_resolved[21:0], scalar_low[21:20]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      difference <= '0;
    end else if (d_valid) begin
      difference <= 25'(signed'(d)) - 25'(error_sum);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error <= '0;
      e_valid <= 1'b0;
    end else begin
      e_valid <= 1'b0;
      if (updating && step == 7'(ERROR_READY)) begin
        if (difference[24:17] == '0 || difference[24:17] == '1) begin
          error <= difference[17:0];
        end else begin
          error <= difference[24] ? -18'sd131072 : 18'sd131071;
        end
        e_valid <= 1'b1;
      end
    end
  end

  assign e_out = error;

  // decay and scale
  logic [23:0]        inverse_scale;
  logic               xv_positive;
  logic [51:0]        beta;
  logic               beta_small;
  logic [4:0]         beta_exponent;
  logic [23:0]        mantissa;
  logic [9:0]         seed_value;
  logic signed [23:0] reciprocal_seed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inverse_scale <= 24'd4194304;
      decay <= '0;
      renorm <= 1'b0;
    end else begin
      if (start_seed) begin
        inverse_scale <= 24'd4194304;
      end
      if (updating && step == 7'(DECAY + 3)) begin
        decay <= product[0][39:16];
        renorm <= product[0][39:16] <= 24'd2097152;
      end
      if (updating && step == 7'(FINISH)) begin
        inverse_scale <= renorm ? {decay[22:0], 1'b0} : decay;
      end
    end
  end

  // normalization
  always_ff @(posedge clk) begin
    if (updating && step == 7'(RESOLVE)) begin
      xv_positive <= !scalar_resolved[28] && (scalar_resolved != '0 || scalar_low != '0);
    end
    if (updating && step == 7'(BETA)) begin
      beta <= xv_positive ? {scalar_resolved, scalar_low, 1'b0} : 52'({decay, 9'd0});
    end
    // beta below 1/2^9 counts as 1/2^9
    if (updating && step == 7'(NORMALIZE)) begin
      beta_small <= beta[51:22] == '0;
      beta_exponent <= '0;
      for (int i = 23; i < 52; i++) begin
        if (beta[i]) begin
          beta_exponent <= 5'(i - 22);
        end
      end
    end
    if (updating && step == 7'(SHIFT)) begin
      mantissa <= beta_small ? 24'd4194304 : 24'(beta >> beta_exponent);
      gain_shift <= beta_exponent;
    end
  end

  irc_reciprocal_seed u_seed (
    .clk   (clk),
    .index (mantissa[21:16]),
    .seed  (seed_value)
  );

  assign reciprocal_seed = {2'b00, seed_value, 12'd0};

  // newton-raphson operands
  always_ff @(posedge clk) begin
    int s;
    s = int'(step_next);
    // no forgetting while a diagonal entry of Q is large, so that Q stays in range
    if (update_next && s == DECAY) begin
      scalar_a <= (|q_large) ? 24'd65536 : {8'd0, lambda};
      scalar_b <= inverse_scale;
    end
    if (update_next && s == NEWTON0) begin
      scalar_a <= mantissa;
      scalar_b <= reciprocal_seed;
    end
    if (update_next && s == NEWTON1) begin
      logic signed [23:0] correction;
      correction = ~product[HELPER_A][38:15];
      scalar_a <= reciprocal_seed;
      scalar_b <= 24'sd4194304 + (correction >>> 7);
      scalar_c <= correction;
    end
    if (update_next && s == NEWTON2) begin
      scalar_a <= product[HELPER_A][45:22];
      scalar_b <= 24'sd4194304 + 24'(product[HELPER_B] >>> 36);
    end
    if (update_next && s == RECIP_READY) begin
      scalar_a <= product[HELPER_B][45:22];
    end
  end

endmodule
