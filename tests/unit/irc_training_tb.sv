`timescale 1ns / 1ps

module irc_training_tb;

  localparam int LEVEL_READS = 52;
  localparam int CORR_READS = 19;
  localparam int READ_LATENCY = 4;

  logic        clk = 1'b0;
  logic        rst_n;
  logic [2:0]  seq_phase;
  logic [6:0]  seq_cycle;
  logic [1:0]  seq_carrier;
  logic [2:0]  tsc;
  logic        rd_valid;
  logic [3:0]  rd_tag;
  logic [15:0] rd_i;
  logic [15:0] rd_q;
  logic [3:0]  level_shift;
  logic        level_shift_valid;
  logic [1:0]  x_shift;
  logic [11:0] level_status;
  logic [63:0] h;
  logic        h_valid;

  irc_training dut (.*);

  always #5 clk = ~clk;

  int          file;
  int          errors = 0;
  int          checks = 0;
  int          cases = 0;
  int          case_tsc;
  int          case_carrier;
  int          case_shift;
  int          case_h [4];
  int          level_values [2 * LEVEL_READS];
  int          corr_values [2 * CORR_READS];
  logic [3:0]  status_expected [3];
  logic [3:0]  shift_expected;
  logic [1:0]  x_shift_expected;
  logic [63:0] h_expected;

  task automatic check(input logic ok, input string what);
    checks++;
    if (!ok) begin
      errors++;
      if (errors <= 20) begin
        $display("mismatch case %0d slot phase %0d cycle %0d: %s", cases, seq_phase, seq_cycle, what);
      end
    end
  endtask

  task automatic idle_inputs();
    rd_valid = 1'b0;
    rd_tag = 4'($urandom);
    rd_i = 16'($urandom);
    rd_q = 16'($urandom);
  endtask

  task automatic check_held();
    check(level_shift == shift_expected, $sformatf("level_shift %0d expected %0d", level_shift, shift_expected));
    check(x_shift == x_shift_expected, $sformatf("x_shift %0d expected %0d", x_shift, x_shift_expected));
    check(h == h_expected, $sformatf("h %h expected %h", h, h_expected));
    check({status_expected[2], status_expected[1], status_expected[0]} == level_status, "level_status held");
  endtask

  // one slot of another phase with reads the training must ignore
  task automatic other_slot(input logic [2:0] phase);
    for (int q = 0; q < 96; q++) begin
      @(posedge clk);
      #1;
      seq_phase = phase;
      seq_cycle = 7'(q);
      idle_inputs();
      if (q >= READ_LATENCY && q < READ_LATENCY + 12) begin
        rd_valid = 1'b1;
        rd_tag = {1'($urandom), 1'($urandom), 2'($urandom_range(2))};
      end
      check(!level_shift_valid && !h_valid, "valid outside its slot");
      check_held();
    end
  endtask

  task automatic level_slot();
    for (int q = 0; q < 96; q++) begin
      @(posedge clk);
      #1;
      seq_phase = 3'd1;
      seq_cycle = 7'(q);
      seq_carrier = 2'(case_carrier);
      idle_inputs();
      if (q >= READ_LATENCY && q < READ_LATENCY + LEVEL_READS) begin
        rd_valid = 1'b1;
        rd_tag = {1'b0, 1'(q - READ_LATENCY >= LEVEL_READS / 2), 2'b11};
        rd_i = 16'(level_values[2 * (q - READ_LATENCY)]);
        rd_q = 16'(level_values[2 * (q - READ_LATENCY) + 1]);
      end
      check(!h_valid, "h_valid in level slot");
      check(level_shift_valid == (q == 64), "level_shift_valid timing");
      if (q >= 1 && q < 64) begin
        check(level_shift == 4'd0, "shift not zero while level is read");
      end
      if (q == 64) begin
        shift_expected = 4'(case_shift);
        x_shift_expected = regressor_shift();
        status_expected[case_carrier] = 4'(case_shift);
      end
      if (q >= 64) begin
        check_held();
      end
    end
  endtask

  task automatic corr_slot();
    for (int q = 0; q < 96; q++) begin
      @(posedge clk);
      #1;
      seq_phase = 3'd2;
      seq_cycle = 7'(q);
      idle_inputs();
      if (q >= READ_LATENCY && q < READ_LATENCY + CORR_READS) begin
        rd_valid = 1'b1;
        rd_tag = 4'b1011;
        rd_i = 16'(corr_values[2 * (q - READ_LATENCY)]);
        rd_q = 16'(corr_values[2 * (q - READ_LATENCY) + 1]);
      end
      check(!level_shift_valid, "level_shift_valid in corr slot");
      check(h_valid == (q == 48), "h_valid timing");
      if (q == 48) begin
        for (int k = 0; k < 4; k++) begin
          h_expected[16 * k +: 16] = 16'(case_h[k]);
        end
      end
      if (q >= 48) begin
        check_held();
      end
    end
  endtask

  // xs = msb(L) - 12, limited to 0 to 2, from the level reads
  function automatic logic [1:0] regressor_shift();
    int largest;
    int msb;
    largest = 0;
    for (int i = 0; i < 2 * LEVEL_READS; i++) begin
      if (level_values[i] > largest) largest = level_values[i];
      if (-level_values[i] > largest) largest = -level_values[i];
    end
    msb = -1;
    for (int b = 0; b < 17; b++) begin
      if (largest >> b != 0) msb = b;
    end
    return (msb >= 14) ? 2'd2 : (msb == 13) ? 2'd1 : 2'd0;
  endfunction

  function automatic int read_case();
    int c;
    int got;
    got = $fscanf(file, "%d %d %d %d %d %d %d", case_tsc, case_carrier, case_shift, case_h[0], case_h[1], case_h[2], case_h[3]);
    if (got != 7) begin
      return 0;
    end
    for (int i = 0; i < 2 * LEVEL_READS; i++) begin
      c = $fscanf(file, "%d", level_values[i]);
    end
    for (int i = 0; i < 2 * CORR_READS; i++) begin
      c = $fscanf(file, "%d", corr_values[i]);
    end
    return 1;
  endfunction

  initial begin
    string path;
    string line;
    int    c;
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "tests/cases/unit_training/vectors.txt";
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("FAIL cannot open %s", path);
      $finish;
    end
    c = $fgetc(file);
    while (c == "#") begin
      c = $fgets(line, file);
      c = $fgetc(file);
    end
    c = $ungetc(c, file);

    rst_n = 1'b0;
    seq_phase = '0;
    seq_cycle = '0;
    seq_carrier = '0;
    tsc = '0;
    idle_inputs();
    shift_expected = '0;
    x_shift_expected = '0;
    h_expected = '0;
    for (int i = 0; i < 3; i++) begin
      status_expected[i] = '0;
    end
    repeat (5) @(posedge clk);
    #1;
    rst_n = 1'b1;

    while (read_case()) begin
      tsc = 3'(case_tsc);
      if (cases % 5 == 0) begin
        other_slot(3'd0);
      end
      level_slot();
      corr_slot();
      other_slot(3'd3);
      other_slot(3'(4 + $urandom_range(2)));
      cases++;
    end

    if (errors == 0 && cases > 0) begin
      $display("PASS irc_training: %0d cases, %0d checks", cases, checks);
    end else begin
      $display("FAIL irc_training: %0d errors in %0d checks, %0d cases", errors, checks, cases);
    end
    $finish;
  end

endmodule
