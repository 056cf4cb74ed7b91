`timescale 1ns / 1ps

module irc_st_filter_tb;

  localparam int WEIGHTS = 12;
  localparam int READS = 12;
  localparam int READ_LATENCY = 4;

  logic         clk = 1'b0;
  logic         rst_n;
  logic [2:0]   seq_phase;
  logic [6:0]   seq_cycle;
  logic         rd_issue_valid;
  logic [3:0]   rd_issue_tag;
  logic         rd_valid;
  logic [3:0]   rd_tag;
  logic [15:0]  rd_i;
  logic [15:0]  rd_q;
  logic [1:0]   x_shift = '0;
  logic [287:0] w;
  logic [191:0] x_lag;
  logic [15:0]  y;
  logic         y_valid;

  irc_st_filter dut (.*);

  always #5 clk = ~clk;

  int           file;
  int           errors = 0;
  int           checks = 0;
  int           cases = 0;
  int           case_phase;
  int           case_y;
  int           case_w [WEIGHTS];
  int           case_reads [2 * READS];
  int           case_x_lag [WEIGHTS];
  logic [191:0] x_lag_expected;
  logic         x_lag_known = 1'b0;
  int           late_read = -1;

  // tag: lag, antenna, tap; tap 3 marks training reads
  function automatic logic [3:0] window_tag(input int read);
    return {1'(read >= 6), 1'(read % 6 >= 3), 2'(read % 3)};
  endfunction

  task automatic check(input logic ok, input string what);
    checks++;
    if (!ok) begin
      errors++;
      if (errors <= 20) begin
        $display("mismatch case %0d phase %0d cycle %0d: %s", cases, seq_phase, seq_cycle, what);
      end
    end
  endtask

  task automatic run_slot(input logic [2:0] phase, input logic filter_slot);
    for (int q = 0; q < 96; q++) begin
      @(posedge clk);
      #1;
      seq_phase = phase;
      seq_cycle = 7'(q);
      rd_issue_valid = 1'b0;
      rd_issue_tag = 4'($urandom);
      rd_valid = 1'b0;
      rd_tag = 4'($urandom);
      rd_i = 16'($urandom);
      rd_q = 16'($urandom);
      w = {9{32'($urandom)}};
      if (filter_slot) begin
        if (q >= 1 && q <= READS && !(cases == late_read && q == 5)) begin
          rd_issue_valid = 1'b1;
          rd_issue_tag = window_tag(q - 1);
        end
        if (cases == late_read && q == 6) begin
          rd_issue_valid = 1'b1;
          rd_issue_tag = window_tag(4);
        end
        if (q >= READ_LATENCY && q < READ_LATENCY + READS) begin
          rd_valid = 1'b1;
          rd_tag = window_tag(q - READ_LATENCY);
          rd_i = 16'(case_reads[2 * (q - READ_LATENCY)]);
          rd_q = 16'(case_reads[2 * (q - READ_LATENCY) + 1]);
        end
        if (q >= 17 && q <= 36) begin
          for (int i = 0; i < WEIGHTS; i++) begin
            w[24 * i +: 24] = 24'(case_w[i]);
          end
        end
        if (q == 17) begin
          for (int i = 0; i < WEIGHTS; i++) begin
            x_lag_expected[16 * i +: 16] = 16'(case_x_lag[i]);
          end
          x_lag_known = 1'b1;
        end
      end else if (q >= 1 && q <= 52) begin
        rd_issue_valid = 1'b1;
        rd_issue_tag = {1'b0, 1'(q > 26), 2'b11};
        if (q >= READ_LATENCY) begin
          rd_valid = 1'b1;
          rd_tag = {1'b0, 1'(q - 3 > 26), 2'b11};
        end
      end
      check(y_valid == (filter_slot && q == 40), "y_valid timing");
      if (filter_slot && q == 40) begin
        check(y == 16'(case_y), $sformatf("y %0d expected %0d", signed'(y), case_y));
      end
      if (x_lag_known) begin
        check(x_lag == x_lag_expected, "x_lag");
      end
    end
  endtask

  function automatic int read_case();
    int c;
    if ($fscanf(file, "%d %d", case_phase, case_y) != 2) begin
      return 0;
    end
    for (int i = 0; i < WEIGHTS; i++) begin
      c = $fscanf(file, "%d", case_w[i]);
    end
    for (int i = 0; i < 2 * READS; i++) begin
      c = $fscanf(file, "%d", case_reads[i]);
    end
    for (int i = 0; i < WEIGHTS; i++) begin
      c = $fscanf(file, "%d", case_x_lag[i]);
    end
    return 1;
  endfunction

  initial begin
    string path;
    string line;
    int    c;
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "tests/cases/unit_filter/vectors.txt";
    end
    if (!$value$plusargs("late_read=%d", late_read)) begin
      late_read = -1;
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
    rd_issue_valid = 1'b0;
    rd_issue_tag = '0;
    rd_valid = 1'b0;
    rd_tag = '0;
    rd_i = '0;
    rd_q = '0;
    w = '0;
    repeat (5) @(posedge clk);
    #1;
    rst_n = 1'b1;

    while (read_case()) begin
      if (cases % 7 == 3) begin
        run_slot(3'(1 + $urandom_range(2)), 1'b0);
      end
      run_slot(3'(case_phase), 1'b1);
      cases++;
    end
    run_slot(3'd0, 1'b0);

    if (errors == 0 && cases > 0) begin
      $display("PASS irc_st_filter: %0d cases, %0d checks", cases, checks);
    end else begin
      $display("FAIL irc_st_filter: %0d errors in %0d checks, %0d cases", errors, checks, cases);
    end
    $finish;
  end

endmodule
