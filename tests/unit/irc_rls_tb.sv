module irc_rls_tb;

  parameter int RLS_MULTIPLIERS = 4;
  parameter string VECTORS = "tests/cases/unit_rls/vectors_m4.txt";
  parameter int EXPECTED_DONE = 105;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [2:0]   seq_phase = '0;
  logic [7:0]   seq_slot = '0;
  logic [6:0]   seq_cycle = '0;
  logic [7:0]   seq_symbol = '0;
  logic         update_enable = 1'b0;
  logic         seed = 1'b0;
  logic [15:0]  lambda = '0;
  logic [191:0] x_lag = '0;
  logic [17:0]  d = '0;
  logic         d_valid = 1'b0;
  logic [287:0] w;
  logic [17:0]  e_out;
  logic         e_valid;
  logic         update_busy;
  logic         update_done;

  irc_rls #(.RLS_MULTIPLIERS(RLS_MULTIPLIERS)) dut (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0),
    .seq_phase (seq_phase), .seq_slot (seq_slot), .seq_cycle (seq_cycle), .seq_symbol (seq_symbol),
    .update_enable (update_enable), .seed (seed), .abandon (1'b0), .lambda (lambda), .x_lag (x_lag),
    .d (d), .d_valid (d_valid), .w (w), .e_out (e_out), .e_valid (e_valid),
    .update_busy (update_busy), .update_done (update_done)
  );

  always #5 clk = ~clk;

  int errors = 0;
  int updates = 0;
  int done_cycle = -1;
  int expected_e;
  int expected_w [12];
  logic [287:0] w_before;
  bit w_changed_in_read;
  bit e_seen;

  // sequencer cycle and monitors
  always @(posedge clk) begin
    if (rst_n) begin
      seq_cycle <= (seq_cycle == 7'd95) ? 7'd0 : seq_cycle + 7'd1;
      if (seq_cycle == 7'd95) begin
        seq_slot <= seq_slot + 8'd1;
      end
      if (e_valid) begin
        e_seen = 1;
        if ($signed(e_out) != expected_e) begin
          errors++;
          $display("update %0d: e %0d expected %0d", updates, $signed(e_out), expected_e);
        end
      end
      if (update_done) begin
        done_cycle = int'(seq_cycle) + ((seq_cycle < 7'd17) ? 96 : 0);
      end
      if (seq_cycle >= 7'd18 && seq_cycle <= 7'd36 && w != w_before) begin
        w_changed_in_read = 1;
      end
      w_before <= w;
    end
  end

  task automatic wait_cycle(int q);
    do @(negedge clk); while (int'(seq_cycle) != q);
  endtask

  initial begin
    int file;
    string kind;
    int lam;
    int dv;
    int xv [12];
    int e;
    int code;
    file = $fopen(VECTORS, "r");
    if (file == 0) begin
      $display("cannot open %s", VECTORS);
      $finish;
    end
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    while (!$feof(file)) begin
      code = $fscanf(file, "%s", kind);
      if (code != 1) begin
        break;
      end
      if (kind == "#") begin
        void'($fgets(kind, file));
        continue;
      end
      if (kind == "S") begin
        code = $fscanf(file, "%d", lam);
        wait_cycle(40);
        lambda = 16'(lam);
        seed = 1'b1;
        @(negedge clk);
        seed = 1'b0;
        continue;
      end
      code = $fscanf(file, "%d %d", lam, dv);
      for (int i = 0; i < 12; i++) begin
        code = $fscanf(file, "%d", xv[i]);
      end
      code = $fscanf(file, "%d", e);
      for (int i = 0; i < 12; i++) begin
        code = $fscanf(file, "%d", expected_w[i]);
      end
      wait_cycle(16);
      lambda = 16'(lam);
      update_enable = 1'b1;
      for (int i = 0; i < 12; i++) begin
        x_lag[16*i +: 16] = 16'(xv[i]);
      end
      expected_e = e;
      e_seen = 0;
      done_cycle = -1;
      w_changed_in_read = 0;
      wait_cycle(64);
      d = 18'(dv);
      d_valid = 1'b1;
      @(negedge clk);
      d_valid = 1'b0;
      wait_cycle(95);
      update_enable = 1'b0;
      wait_cycle(16);
      x_lag = {12{16'h5a5a}};
      wait_cycle(40);
      updates++;
      if (!e_seen) begin
        errors++;
        $display("update %0d: no e_valid", updates);
      end
      if (done_cycle != EXPECTED_DONE) begin
        errors++;
        $display("update %0d: done at %0d expected %0d", updates, done_cycle, EXPECTED_DONE);
      end
      if (w_changed_in_read) begin
        errors++;
        $display("update %0d: w changed while the filter reads it", updates);
      end
      for (int i = 0; i < 12; i++) begin
        if ($signed(w[24*i +: 24]) != expected_w[i]) begin
          errors++;
          if (errors < 20) begin
            $display("update %0d: w%0d %0d expected %0d", updates, i, $signed(w[24*i +: 24]), expected_w[i]);
          end
        end
      end
    end
    $display("irc_rls_tb M=%0d updates %0d errors %0d", RLS_MULTIPLIERS, updates, errors);
    if (errors == 0) $display("PASS"); else $display("FAIL");
    $finish;
  end

endmodule
