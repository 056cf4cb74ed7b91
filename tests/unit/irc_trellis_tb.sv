`timescale 1ns / 1ps

module irc_trellis_tb;

  localparam int MAX_BURSTS = 16;
  localparam int SLOTS = 156;

  logic               clk = 1'b0;
  logic               rst_n = 1'b0;
  logic [2:0]         seq_phase = '0;
  logic [7:0]         seq_slot = '0;
  logic [6:0]         seq_cycle = '0;
  logic [7:0]         seq_symbol = '0;
  logic [1:0]         seq_carrier = '0;
  logic [2:0]         tsc = '0;
  logic [63:0]        h = '0;
  logic               h_valid = 1'b0;
  logic signed [15:0] y = '0;
  logic               y_valid = 1'b0;
  logic signed [23:0] e_out = '0;
  logic               e_valid = 1'b0;

  logic               dec_valid;
  logic               dec_bit;
  logic               soft_valid;
  logic signed [5:0]  soft_value;
  logic signed [17:0] d;
  logic               d_valid;
  logic [31:0]        residual0;
  logic [31:0]        residual1;
  logic [31:0]        residual2;
  logic [31:0]        wide [3];

  irc_trellis u_trellis (
    .clk        (clk),
    .rst_n      (rst_n),
    .seq_phase  (seq_phase),
    .seq_cycle  (seq_cycle),
    .seq_symbol (seq_symbol),
    .tsc        (tsc),
    .h          (h),
    .h_valid    (h_valid),
    .y          (y),
    .y_valid    (y_valid),
    .dec_valid  (dec_valid),
    .dec_bit    (dec_bit),
    .soft_valid (soft_valid),
    .soft_value (soft_value)
  );

  irc_regenerator u_regenerator (
    .clk         (clk),
    .rst_n       (rst_n),
    .seq_phase   (seq_phase),
    .seq_slot    (seq_slot),
    .seq_cycle   (seq_cycle),
    .seq_symbol  (seq_symbol),
    .seq_carrier (seq_carrier),
    .tsc         (tsc),
    .h           (h),
    .h_valid     (h_valid),
    .dec_valid   (dec_valid),
    .dec_bit     (dec_bit),
    .e_out       (e_out),
    .e_valid     (e_valid),
    .d           (d),
    .d_valid     (d_valid),
    .residual0   (residual0),
    .residual1   (residual1),
    .residual2   (residual2)
  );

  // 32-bit errors reach saturation within a burst
  irc_regenerator #(
    .E_WIDTH (32)
  ) u_regenerator_wide (
    .clk         (clk),
    .rst_n       (rst_n),
    .seq_phase   (seq_phase),
    .seq_slot    (seq_slot),
    .seq_cycle   (seq_cycle),
    .seq_symbol  (seq_symbol),
    .seq_carrier (seq_carrier),
    .tsc         (tsc),
    .h           (h),
    .h_valid     (h_valid),
    .dec_valid   (dec_valid),
    .dec_bit     (dec_bit),
    .e_out       ({e_out, 8'h00}),
    .e_valid     (e_valid),
    .d           (),
    .d_valid     (),
    .residual0   (wide[0]),
    .residual1   (wide[1]),
    .residual2   (wide[2])
  );

  always #6.25 clk = ~clk;

  // vectors
  int burst_count;
  int burst_tsc [MAX_BURSTS];
  int burst_carrier [MAX_BURSTS];
  int burst_tap [MAX_BURSTS][4];
  longint burst_residual [MAX_BURSTS][3];
  longint burst_wide [MAX_BURSTS][3];
  int slot_y [MAX_BURSTS][SLOTS];
  int slot_e_valid [MAX_BURSTS][SLOTS];
  int slot_e [MAX_BURSTS][SLOTS];
  int want_dec_valid [MAX_BURSTS][SLOTS];
  int want_dec [MAX_BURSTS][SLOTS];
  int want_soft_valid [MAX_BURSTS][SLOTS];
  int want_soft [MAX_BURSTS][SLOTS];
  int want_d_valid [MAX_BURSTS][SLOTS];
  int want_d [MAX_BURSTS][SLOTS];

  string case_dir;
  int errors = 0;
  int checks = 0;

  function automatic int open_vectors(string name);
    int fd;
    fd = $fopen({case_dir, "/", name}, "r");
    if (fd == 0) begin
      $fatal(1, "cannot open %s/%s", case_dir, name);
    end
    return fd;
  endfunction

  // next record, skipping comments
  function automatic bit next_line(int fd, output string line);
    while (!$feof(fd)) begin
      line = "";
      if ($fgets(line, fd) == 0) begin
        return 1'b0;
      end
      if (line.len() > 1 && line[0] != "#") begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic read_vectors();
    int fd;
    string line;
    int b;
    int s;
    int v [8];
    burst_count = 0;
    fd = open_vectors("bursts.txt");
    while (next_line(fd, line)) begin
      longint r [6];
      void'($sscanf(line, "%d %d %d %d %d %d %d %d %d %d %d %d", v[0], v[1], v[2], v[3], v[4], v[5], r[0], r[1], r[2], r[3], r[4], r[5]));
      burst_tsc[burst_count] = v[0];
      burst_carrier[burst_count] = v[1];
      for (int k = 0; k < 4; k++) begin
        burst_tap[burst_count][k] = v[2+k];
      end
      for (int c = 0; c < 3; c++) begin
        burst_residual[burst_count][c] = r[c];
        burst_wide[burst_count][c] = r[3+c];
      end
      burst_count++;
    end
    $fclose(fd);
    fd = open_vectors("slots.txt");
    while (next_line(fd, line)) begin
      void'($sscanf(line, "%d %d %d %d %d", b, s, v[0], v[1], v[2]));
      slot_y[b][s] = v[0];
      slot_e_valid[b][s] = v[1];
      slot_e[b][s] = v[2];
    end
    $fclose(fd);
    fd = open_vectors("expected.txt");
    while (next_line(fd, line)) begin
      void'($sscanf(line, "%d %d %d %d %d %d %d %d", b, s, v[0], v[1], v[2], v[3], v[4], v[5]));
      want_dec_valid[b][s] = v[0];
      want_dec[b][s] = v[1];
      want_soft_valid[b][s] = v[2];
      want_soft[b][s] = v[3];
      want_d_valid[b][s] = v[4];
      want_d[b][s] = v[5];
    end
    $fclose(fd);
  endtask

  function automatic logic [2:0] phase_of(int slot);
    if (slot == 0) return 3'd1;
    if (slot == 1) return 3'd2;
    if (slot <= 3) return 3'd3;
    if (slot <= 26) return 3'd4;
    if (slot <= 90) return 3'd5;
    if (slot <= 154) return 3'd6;
    return 3'd0;
  endfunction

  function automatic logic [7:0] symbol_of(int slot);
    if (slot >= 4 && slot <= 26) return 8'(slot + 60);
    if (slot >= 27 && slot <= 90) return 8'(slot - 24);
    if (slot >= 91 && slot <= 154) return 8'(slot - 4);
    return 8'd0;
  endfunction

  function automatic logic [63:0] taps_of(int b);
    logic [63:0] value;
    for (int k = 0; k < 4; k++) begin
      value[16*k +: 16] = 16'(burst_tap[b][k]);
    end
    return value;
  endfunction

  task automatic fail(string what, int b, int slot, int cycle, longint got, longint want);
    errors++;
    if (errors <= 20) begin
      $display("MISMATCH %s burst %0d slot %0d cycle %0d: got %0d want %0d", what, b, slot, cycle, got, want);
    end
  endtask

  // registered outputs during cycle (slot, cycle)
  task automatic check_outputs(int b, int slot, int cycle);
    bit expect_dec;
    bit expect_soft;
    bit expect_d;
    expect_dec = slot >= 4 && slot <= 154 && cycle == 60 && want_dec_valid[b][slot] != 0;
    expect_soft = slot >= 4 && slot <= 154 && cycle == 60 && want_soft_valid[b][slot] != 0;
    expect_d = slot >= 4 && slot <= 154 && cycle == 64 && want_d_valid[b][slot] != 0;
    if (dec_valid !== expect_dec) begin
      fail("dec_valid", b, slot, cycle, longint'(dec_valid), longint'(expect_dec));
    end else if (expect_dec) begin
      checks++;
      if (dec_bit !== 1'(want_dec[b][slot])) begin
        fail("dec_bit", b, slot, cycle, longint'(dec_bit), want_dec[b][slot]);
      end
    end
    if (soft_valid !== expect_soft) begin
      fail("soft_valid", b, slot, cycle, longint'(soft_valid), longint'(expect_soft));
    end else if (expect_soft) begin
      checks++;
      if (soft_value !== 6'(want_soft[b][slot])) begin
        fail("soft_value", b, slot, cycle, soft_value, want_soft[b][slot]);
      end
    end
    if (d_valid !== expect_d) begin
      fail("d_valid", b, slot, cycle, longint'(d_valid), longint'(expect_d));
    end else if (expect_d) begin
      checks++;
      if (d !== 18'(want_d[b][slot])) begin
        fail("d", b, slot, cycle, d, want_d[b][slot]);
      end
    end
  endtask

  task automatic check_residual(int b);
    logic [31:0] got [3];
    got[0] = residual0;
    got[1] = residual1;
    got[2] = residual2;
    for (int c = 0; c < 3; c++) begin
      checks++;
      if (longint'(got[c]) != burst_residual[b][c]) begin
        fail("residual", b, 155, 96, longint'(got[c]), burst_residual[b][c]);
      end
      checks++;
      if (longint'(wide[c]) != burst_wide[b][c]) begin
        fail("wide residual", b, 155, 96, longint'(wide[c]), burst_wide[b][c]);
      end
    end
  endtask

  // sequencer, as registered outputs
  task automatic run_burst(int b);
    tsc = 3'(burst_tsc[b]);
    seq_carrier = 2'(burst_carrier[b]);
    for (int slot = 0; slot < SLOTS; slot++) begin
      for (int cycle = 0; cycle < 96; cycle++) begin
        @(posedge clk);
        #1;
        check_outputs(b, slot, cycle);
        seq_slot = 8'(slot);
        seq_cycle = 7'(cycle);
        seq_phase = phase_of(slot);
        seq_symbol = symbol_of(slot);
        h_valid = slot == 2 && cycle == 5;
        h = h_valid ? taps_of(b) : {$urandom(), $urandom()};
        y_valid = slot >= 4 && slot <= 154 && cycle == 40;
        y = y_valid ? 16'(slot_y[b][slot]) : 16'($urandom());
        e_valid = slot >= 4 && slot <= 154 && cycle == 80 && slot_e_valid[b][slot] != 0;
        e_out = e_valid ? 24'(slot_e[b][slot]) : 24'($urandom());
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("cases=%s", case_dir)) begin
      case_dir = "tests/cases/unit_trellis";
    end
    read_vectors();
    repeat (4) @(posedge clk);
    #1;
    rst_n = 1'b1;
    repeat (3) @(posedge clk);
    for (int b = 0; b < burst_count; b++) begin
      run_burst(b);
      @(posedge clk);
      #1;
      seq_slot = 8'd0;
      seq_cycle = 7'd1;
      seq_phase = 3'd0;
      check_residual(b);
    end
    $display("unit_trellis: %0d bursts, %0d checks, %0d errors", burst_count, checks, errors);
    if (errors == 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed");
    end
    $finish;
  end

endmodule
