module irc_combiner_tb;

  localparam int TIMESLOT = 46150;
  localparam int STROBE_GUARD = 23075;
  localparam int S0 = 8;
  localparam int BURST = 14976;
  localparam int PROCESSING = S0 + 3 * BURST;
  localparam int BITS_PER_BURST = 116;
  localparam int SAMPLES_PER_STREAM = 160;
  localparam int WRITE_EDGES = 6;
  localparam int WRITE_STROBE_MARGIN = 100;

  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_CTRL = 8'h04;
  localparam logic [7:0] ADDRESS_LAMBDA = 8'h08;
  localparam logic [7:0] ADDRESS_TSC = 8'h0C;
  localparam logic [7:0] ADDRESS_TS_LOAD = 8'h10;
  localparam logic [7:0] ADDRESS_TS_COUNT = 8'h14;
  localparam logic [7:0] ADDRESS_STATUS = 8'h18;
  localparam logic [7:0] ADDRESS_LEVEL = 8'h1C;
  localparam logic [7:0] ADDRESS_RESIDUAL0 = 8'h20;
  localparam logic [7:0] ADDRESS_RESIDUAL1 = 8'h24;
  localparam logic [7:0] ADDRESS_RESIDUAL2 = 8'h28;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam logic [31:0] STATUS_OVERRUN = 32'h1;
  localparam logic [31:0] STATUS_EARLY = 32'h2;
  localparam logic [31:0] STATUS_BAD_CARRIER = 32'h4;
  localparam logic [31:0] STATUS_OVERFLOW = 32'h8;

  // ports
  logic        clk;
  logic        axi_clk;
  logic        rst_n;
  logic        axi_rst_n;
  logic        smp_valid;
  logic [1:0]  smp_carrier;
  logic        smp_antenna;
  logic [15:0] smp_i;
  logic [15:0] smp_q;
  logic        smp_slot;
  logic        sb_valid;
  logic [5:0]  sb_soft;
  logic [1:0]  sb_carrier;
  logic [2:0]  sb_burst;
  logic [7:0]  s_axi_awaddr;
  logic        s_axi_awvalid;
  logic        s_axi_awready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_wvalid;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_bready;
  logic [7:0]  s_axi_araddr;
  logic        s_axi_arvalid;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_rready;
  logic        scan_en;
  logic        test_mode;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  irc_combiner dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .axi_clk       (axi_clk),
    .axi_rst_n     (axi_rst_n),
    .smp_valid     (smp_valid),
    .smp_carrier   (smp_carrier),
    .smp_antenna   (smp_antenna),
    .smp_i         (smp_i),
    .smp_q         (smp_q),
    .smp_slot      (smp_slot),
    .sb_valid      (sb_valid),
    .sb_soft       (sb_soft),
    .sb_carrier    (sb_carrier),
    .sb_burst      (sb_burst),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // run state
  real   period_ns = 12.5;
  string test_name = "";
  string case_root = "tests/cases";
  int    edge_number = -1;
  bit    counting = 0;
  int    error_count = 0;
  int    watchdog_edges = 400000;
  int    case_offset = 0;
  bit    finished = 0;

  // reset sources
  bit core_reset_bench = 0;
  bit axi_reset_bench = 0;
  bit core_reset_case = 0;
  bit axi_reset_case = 0;

  assign rst_n = !(core_reset_bench || core_reset_case);
  assign axi_rst_n = !(axi_reset_bench || axi_reset_case);

  // clocks
  initial begin
    if ($value$plusargs("period_ns=%f", period_ns)) begin
    end
    clk = 0;
    axi_clk = 0;
    forever begin
      #(period_ns / 2.0);
      clk = 1;
      axi_clk = !axi_clk;
      #(period_ns / 2.0);
      clk = 0;
    end
  end

  always @(posedge clk) begin
    if (counting) begin
      edge_number = edge_number + 1;
    end
  end

  // watchdog
  always @(negedge clk) begin
    if (!finished && edge_number > watchdog_edges) begin
      $display("ERROR: watchdog: no verdict by edge %0d", edge_number);
      $display("BENCH FAIL: watchdog");
      $finish;
    end
  end

  // soft-bit output hold
  // sample a quarter period after the edge: a core reset falls at a falling edge and clears the outputs at once.
  logic [5:0] held_soft = '0;
  logic [1:0] held_carrier = '0;
  logic [2:0] held_burst = '0;
  int         hold_checks = 0;

  always @(posedge clk) begin
    bit in_reset;
    in_reset = !rst_n;
    #(period_ns / 4.0);
    if (counting && !finished && edge_number >= 0) begin
      if (in_reset) begin
        held_soft = '0;
        held_carrier = '0;
        held_burst = '0;
      end
      if (sb_valid === 1'b1) begin
        held_soft = sb_soft;
        held_carrier = sb_carrier;
        held_burst = sb_burst;
      end else if (sb_soft !== held_soft || sb_carrier !== held_carrier || sb_burst !== held_burst) begin
        report_error($sformatf("without sb_valid: soft %0d carrier %0d burst %0d, expected the held soft %0d carrier %0d burst %0d",
                               $signed(sb_soft), sb_carrier, sb_burst, $signed(held_soft), held_carrier, held_burst));
      end else begin
        hold_checks++;
      end
    end
  end

  function automatic void report_error(string message);
    error_count++;
    if (error_count <= 60) begin
      $display("ERROR: edge %0d: %0s", edge_number, message);
    end
  endfunction

  function automatic void note(string message);
    $display("NOTE: %0s", message);
  endfunction

  // edge helpers
  task automatic wait_edge(input int target);
    do begin
      @(negedge clk);
    end while (edge_number < target);
  endtask

  task automatic wait_edges(input int count);
    wait_edge(edge_number + count);
  endtask

  // resets move at falling clk edges, so handshakes are driven and sampled a little after them.
  task automatic axi_wait_pre();
    do begin
      @(negedge clk);
    end while (axi_clk);
    #(period_ns / 8.0);
  endtask

  task automatic axi_drop();
    s_axi_awvalid = 0;
    s_axi_wvalid = 0;
    s_axi_bready = 0;
    s_axi_arvalid = 0;
    s_axi_rready = 0;
  endtask

  // case data
  typedef struct {
    int      t;
    bit      valid;
    int      carrier;
    bit      antenna;
    int      i;
    int      q;
    bit      slot;
  } stimulus_entry_t;

  typedef struct {
    int t;
    int soft_value;
    int carrier;
    int burst;
  } expected_entry_t;

  typedef struct {
    int start;
    int stop;
    bit axi;
  } reset_entry_t;

  typedef struct {
    int t;
    int carrier;
    int burst;
    bit value;
  } decision_entry_t;

  typedef struct {
    logic [7:0]  address;
    logic [31:0] data;
  } config_entry_t;

  typedef struct {
    int          t;
    logic [7:0]  address;
    logic [31:0] data;
  } timed_write_t;

  typedef struct {
    int          t;
    logic [7:0]  address;
    logic [31:0] data;
  } timed_read_t;

  stimulus_entry_t stimulus[$];
  expected_entry_t expected[$];
  expected_entry_t observed[$];
  reset_entry_t    resets[$];
  config_entry_t   config_writes[$];
  timed_write_t    timed_writes[$];
  timed_read_t     timed_reads[$];
  decision_entry_t decisions[$];
  bit case_loaded = 0;
  int compared_bits = 0;
  int compared_decisions = 0;
  int decision_count[8][3];
  int decision_wrong[8][3];
  int decision_first[8][3];
  int decision_smallest[8][3];
  int output_mismatches = 0;
  int case_end_edge = 0;
  bit case_done = 0;

  function automatic bit skip_line(string line);
    int k;
    for (k = 0; k < line.len(); k++) begin
      if (line[k] == "#") return 1;
      if (line[k] != " " && line[k] != "\t" && line[k] != "\n" && line[k] != "\r") return 0;
    end
    return 1;
  endfunction

  function automatic int open_file(string path, bit optional);
    int file;
    file = $fopen(path, "r");
    if (file == 0 && !optional) begin
      report_error($sformatf("cannot open %0s", path));
    end
    return file;
  endfunction

  function automatic bit load_case(string name);
    string folder;
    string line;
    int file;
    int fields;
    int line_number;
    int last;
    stimulus_entry_t s;
    expected_entry_t e;
    reset_entry_t r;
    config_entry_t c;
    timed_write_t w;
    timed_read_t g;
    decision_entry_t d;
    int valid;
    int bit_value;
    int antenna;
    int slot;
    string which;
    folder = {case_root, "/", name};

    // config
    file = open_file({folder, "/config.txt"}, 0);
    if (file == 0) return 0;
    line_number = 0;
    while ($fgets(line, file) > 0) begin
      line_number++;
      if (skip_line(line)) continue;
      fields = $sscanf(line, "%h %h", c.address, c.data);
      if (fields != 2) begin
        report_error($sformatf("%0s/config.txt line %0d unreadable", folder, line_number));
        return 0;
      end
      config_writes.push_back(c);
    end
    $fclose(file);

    // stimulus
    file = open_file({folder, "/stimulus.txt"}, 0);
    if (file == 0) return 0;
    line_number = 0;
    last = -1;
    while ($fgets(line, file) > 0) begin
      line_number++;
      if (skip_line(line)) continue;
      fields = $sscanf(line, "%d %d %d %d %d %d %d", s.t, valid, s.carrier, antenna, s.i, s.q, slot);
      if (fields != 7 || s.t <= last || s.t < 200) begin
        report_error($sformatf("%0s/stimulus.txt line %0d unreadable or out of order", folder, line_number));
        return 0;
      end
      s.valid = valid[0];
      s.antenna = antenna[0];
      s.slot = slot[0];
      last = s.t;
      s.t += case_offset;
      stimulus.push_back(s);
    end
    $fclose(file);

    // expected, or decisions against the sent bits
    file = open_file({folder, "/expected.txt"}, 1);
    if (file != 0) begin
      line_number = 0;
      last = -1;
      while ($fgets(line, file) > 0) begin
        line_number++;
        if (skip_line(line)) continue;
        fields = $sscanf(line, "%d %d %d %d", e.t, e.soft_value, e.carrier, e.burst);
        if (fields != 4 || e.t <= last) begin
          report_error($sformatf("%0s/expected.txt line %0d unreadable or out of order", folder, line_number));
          return 0;
        end
        last = e.t;
        e.t += case_offset;
        expected.push_back(e);
      end
      $fclose(file);
    end
    file = open_file({folder, "/bits.txt"}, 1);
    if (file != 0) begin
      line_number = 0;
      last = -1;
      while ($fgets(line, file) > 0) begin
        line_number++;
        if (skip_line(line)) continue;
        fields = $sscanf(line, "%d %d %d %d", d.t, d.carrier, d.burst, bit_value);
        if (fields != 4 || d.t <= last || d.carrier < 0 || d.carrier > 2 || d.burst < 0 || d.burst > 7 || bit_value < 0 || bit_value > 1) begin
          report_error($sformatf("%0s/bits.txt line %0d unreadable or out of order", folder, line_number));
          return 0;
        end
        last = d.t;
        d.t += case_offset;
        d.value = bit_value[0];
        decisions.push_back(d);
      end
      $fclose(file);
    end
    if (expected.size() == 0 && decisions.size() == 0) begin
      report_error($sformatf("%0s has neither expected.txt nor bits.txt", folder));
      return 0;
    end

    // resets
    file = open_file({folder, "/resets.txt"}, 1);
    if (file != 0) begin
      line_number = 0;
      while ($fgets(line, file) > 0) begin
        line_number++;
        if (skip_line(line)) continue;
        fields = $sscanf(line, "%d %d %0s", r.start, r.stop, which);
        if (fields != 3 || r.stop <= r.start || (which != "core" && which != "axi")) begin
          report_error($sformatf("%0s/resets.txt line %0d unreadable", folder, line_number));
          return 0;
        end
        r.axi = (which == "axi");
        r.start += case_offset;
        r.stop += case_offset;
        resets.push_back(r);
      end
      $fclose(file);
    end

    // timed writes
    file = open_file({folder, "/writes.txt"}, 1);
    if (file != 0) begin
      line_number = 0;
      last = -1;
      while ($fgets(line, file) > 0) begin
        line_number++;
        if (skip_line(line)) continue;
        fields = $sscanf(line, "%d %h %h", w.t, w.address, w.data);
        if (fields != 3 || w.t <= last || w.t < 200) begin
          report_error($sformatf("%0s/writes.txt line %0d unreadable or out of order", folder, line_number));
          return 0;
        end
        last = w.t;
        w.t += case_offset;
        timed_writes.push_back(w);
      end
      $fclose(file);
    end

    // register reads
    file = open_file({folder, "/registers.txt"}, 1);
    if (file != 0) begin
      line_number = 0;
      last = -1;
      while ($fgets(line, file) > 0) begin
        line_number++;
        if (skip_line(line)) continue;
        fields = $sscanf(line, "%d %h %h", g.t, g.address, g.data);
        if (fields != 3 || g.t <= last || g.t < 200) begin
          report_error($sformatf("%0s/registers.txt line %0d unreadable or out of order", folder, line_number));
          return 0;
        end
        last = g.t;
        g.t += case_offset;
        timed_reads.push_back(g);
      end
      $fclose(file);
    end

    note($sformatf("case %0s: %0d config writes, %0d stimulus lines, %0d soft bits, %0d decisions, %0d resets, %0d timed writes, %0d register reads, from edge %0d",
                   name, config_writes.size(), stimulus.size(), expected.size(), decisions.size(), resets.size(), timed_writes.size(),
                   timed_reads.size(), case_offset));
    case_loaded = 1;
    return 1;
  endfunction

  function automatic int case_last_edge();
    int last;
    last = 0;
    if (stimulus.size() > 0 && stimulus[$].t > last) last = stimulus[$].t;
    if (expected.size() > 0 && expected[$].t > last) last = expected[$].t;
    if (decisions.size() > 0 && decisions[$].t > last) last = decisions[$].t;
    foreach (resets[k]) begin
      if (resets[k].stop > last) last = resets[k].stop;
    end
    if (timed_reads.size() > 0 && timed_reads[$].t > last) last = timed_reads[$].t;
    return last;
  endfunction

  function automatic bit reset_held(int target_edge, bit axi);
    foreach (resets[k]) begin
      if (resets[k].axi == axi && target_edge >= resets[k].start && target_edge < resets[k].stop) return 1;
    end
    return 0;
  endfunction

  // case player
  task automatic play_case();
    int stimulus_index;
    int expected_index;
    int decision_index;
    int t;
    bit expected_valid;
    bit decision_valid;
    expected_entry_t e;
    stimulus_index = 0;
    expected_index = 0;
    decision_index = 0;
    case_end_edge = case_last_edge() + 200;
    forever begin
      @(negedge clk);
      t = edge_number;
      if (t >= 0) begin
        expected_valid = expected_index < expected.size() && expected[expected_index].t == t;
        decision_valid = decision_index < decisions.size() && decisions[decision_index].t == t;
        if (sb_valid === 1'b1) begin
          e.t = t;
          e.soft_value = $signed(sb_soft);
          e.carrier = sb_carrier;
          e.burst = sb_burst;
          observed.push_back(e);
        end
        if (expected_valid) begin
          e = expected[expected_index];
          expected_index++;
          compared_bits++;
          if (sb_valid !== 1'b1 || $signed(sb_soft) != e.soft_value || sb_carrier != e.carrier[1:0] || sb_burst != e.burst[2:0]) begin
            output_mismatches++;
            if (output_mismatches <= 20) begin
              $display("ERROR: output mismatch at edge %0d: expected valid 1 soft %0d carrier %0d burst %0d, got valid %b soft %0d carrier %0d burst %0d",
                       t, e.soft_value, e.carrier, e.burst, sb_valid, $signed(sb_soft), sb_carrier, sb_burst);
            end
          end
        end else if (decision_valid) begin
          judge_decision(decisions[decision_index]);
          decision_index++;
        end else if (sb_valid !== 1'b0) begin
          output_mismatches++;
          if (output_mismatches <= 20) begin
            $display("ERROR: output mismatch at edge %0d: expected valid 0, got valid %b soft %0d carrier %0d burst %0d",
                     t, sb_valid, $signed(sb_soft), sb_carrier, sb_burst);
          end
        end
      end

      // next edge
      if (t + 1 >= 0) begin
        core_reset_case = reset_held(t + 1, 0);
        axi_reset_case = reset_held(t + 1, 1);
      end
      if (stimulus_index < stimulus.size() && stimulus[stimulus_index].t == t + 1) begin
        smp_valid = stimulus[stimulus_index].valid;
        smp_carrier = stimulus[stimulus_index].carrier[1:0];
        smp_antenna = stimulus[stimulus_index].antenna;
        smp_i = stimulus[stimulus_index].i[15:0];
        smp_q = stimulus[stimulus_index].q[15:0];
        smp_slot = stimulus[stimulus_index].slot;
        stimulus_index++;
      end else begin
        drive_idle();
      end
      if (t >= case_end_edge) break;
    end
    case_done = 1;
  endtask

  function automatic void drive_idle();
    smp_valid = 0;
    smp_carrier = 0;
    smp_antenna = 0;
    smp_i = 0;
    smp_q = 0;
    smp_slot = 0;
  endfunction

  function automatic bit finish_case_checks();
    if (expected.size() == 0) begin
      report_error("case has no expected soft bits");
    end
    if (compared_bits == 0) begin
      report_error("no soft bit compared");
    end
    if (compared_bits != expected.size()) begin
      report_error($sformatf("compared %0d of %0d expected soft bits", compared_bits, expected.size()));
    end
    if (output_mismatches > 0) begin
      report_error($sformatf("%0d output mismatches", output_mismatches));
    end
    note($sformatf("compared %0d soft bits over edges 0..%0d, %0d mismatches", compared_bits, case_end_edge, output_mismatches));
    return output_mismatches == 0 && compared_bits > 0;
  endfunction

  // a soft bit of 0 decides neither bit, so it counts as wrong
  function automatic void judge_decision(decision_entry_t d);
    int value;
    int count;
    bit correct;
    compared_decisions++;
    value = 0;
    if (sb_valid !== 1'b1 || sb_carrier != d.carrier[1:0] || sb_burst != d.burst[2:0]) begin
      output_mismatches++;
      if (output_mismatches <= 20) begin
        $display("ERROR: output mismatch at edge %0d: expected a soft bit of carrier %0d burst %0d, got valid %b carrier %0d burst %0d",
                 d.t, d.carrier, d.burst, sb_valid, sb_carrier, sb_burst);
      end
    end else begin
      value = $signed(sb_soft);
    end
    correct = d.value ? value < 0 : value > 0;
    count = decision_count[d.burst][d.carrier];
    if (!correct) begin
      if (decision_wrong[d.burst][d.carrier] == 0) decision_first[d.burst][d.carrier] = count;
      decision_wrong[d.burst][d.carrier]++;
    end
    if (count == 0 || (value < 0 ? -value : value) < decision_smallest[d.burst][d.carrier]) begin
      decision_smallest[d.burst][d.carrier] = value < 0 ? -value : value;
    end
    decision_count[d.burst][d.carrier]++;
  endfunction

  function automatic void finish_decision_checks();
    int total;
    int wrong;
    string text;
    if (decisions.size() == 0) report_error("case has no decisions");
    if (compared_decisions != decisions.size()) report_error($sformatf("judged %0d of %0d decisions", compared_decisions, decisions.size()));
    if (output_mismatches > 0) report_error($sformatf("%0d output mismatches", output_mismatches));
    for (int b = 0; b < 8; b++) begin
      total = 0;
      wrong = 0;
      for (int c = 0; c < 3; c++) begin
        if (decision_count[b][c] == 0) continue;
        total += decision_count[b][c];
        wrong += decision_wrong[b][c];
        text = $sformatf("burst %0d carrier %0d: %0d of %0d decisions wrong", b, c, decision_wrong[b][c], decision_count[b][c]);
        if (decision_wrong[b][c] > 0) begin
          report_error($sformatf("%0s, the first at soft bit %0d", text, decision_first[b][c]));
        end else begin
          note($sformatf("%0s, smallest soft magnitude %0d", text, decision_smallest[b][c]));
        end
      end
      if (total > 0) note($sformatf("timeslot of burst %0d: %0d of %0d decisions right", b, total - wrong, total));
    end
  endfunction

  // strobe analysis
  typedef struct {
    int  t;
    bit  accepted;
    bit  early;
    bit  overrun;
    bit  processes;
    bit  unsure;
  } strobe_t;

  strobe_t strobes[$];

  function automatic bit core_reset_near(int t, int margin_before, int margin_after);
    foreach (resets[k]) begin
      if (!resets[k].axi && t >= resets[k].start - margin_before && t < resets[k].stop + margin_after) return 1;
    end
    return 0;
  endfunction

  function automatic int core_reset_between(int from, int to);
    foreach (resets[k]) begin
      if (!resets[k].axi && resets[k].start <= to && resets[k].stop > from) return 1;
    end
    return 0;
  endfunction

  function automatic bit enable_at(int t);
    bit enable;
    int last_axi_reset;
    enable = 1;
    foreach (config_writes[k]) begin
      if (config_writes[k].address == ADDRESS_CTRL) enable = config_writes[k].data[0];
    end
    foreach (timed_writes[k]) begin
      if (timed_writes[k].address == ADDRESS_CTRL && timed_writes[k].t < t) enable = timed_writes[k].data[0];
    end
    foreach (resets[k]) begin
      if (resets[k].axi && resets[k].start <= t) enable = 1;
    end
    return enable;
  endfunction

  function automatic void analyse_strobes();
    int previous_slot_edge;
    int last_accepted;
    int last_processing;
    bit have_accepted;
    bit have_processing;
    strobe_t s;
    previous_slot_edge = -10;
    have_accepted = 0;
    have_processing = 0;
    last_accepted = 0;
    last_processing = 0;
    foreach (stimulus[k]) begin
      if (!stimulus[k].slot) continue;
      if (previous_slot_edge == stimulus[k].t - 1) begin
        previous_slot_edge = stimulus[k].t;
        continue;
      end
      previous_slot_edge = stimulus[k].t;
      s = '{t: stimulus[k].t, accepted: 0, early: 0, overrun: 0, processes: 0, unsure: 0};
      if (core_reset_between(have_accepted ? last_accepted : 0, s.t)) begin
        have_accepted = 0;
        have_processing = 0;
      end
      if (core_reset_near(s.t, 2, 8)) begin
        s.unsure = 1;
        have_accepted = 0;
        have_processing = 0;
        strobes.push_back(s);
        continue;
      end
      if (have_accepted && s.t - last_accepted < STROBE_GUARD) begin
        s.early = 1;
      end else begin
        s.accepted = 1;
        if (have_processing && s.t < last_processing + PROCESSING) begin
          s.overrun = 1;
        end
        if (have_processing && s.t > last_processing + PROCESSING - 64 && s.t < last_processing + PROCESSING + 64) begin
          s.unsure = 1;
        end
        s.processes = have_accepted && enable_at(last_accepted);
        if (s.processes) begin
          have_processing = 1;
          last_processing = s.t;
        end else begin
          have_processing = 0;
        end
        have_accepted = 1;
        last_accepted = s.t;
      end
      strobes.push_back(s);
    end
    foreach (strobes[k]) begin
      string text;
      text = strobes[k].accepted ? "accepted" : (strobes[k].early ? "early" : "dropped");
      if (strobes[k].processes) text = {text, ", processes"};
      if (strobes[k].overrun) text = {text, ", overrun"};
      if (strobes[k].unsure) text = {text, ", unsure"};
      note($sformatf("strobe at edge %0d: %0s", strobes[k].t, text));
    end
  endfunction

  // axi master
  task automatic axi_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response, output int accepted_edge, input int data_delay = 0);
    bit address_fire;
    bit data_fire;
    bit response_fire;
    bit address_done;
    bit data_done;
    int waited;
    axi_wait_pre();
    s_axi_awaddr = address;
    s_axi_awvalid = 1;
    s_axi_bready = 1;
    response = 2'bxx;
    accepted_edge = -1;
    address_done = 0;
    data_done = 0;
    waited = 0;
    forever begin
      if (waited == data_delay) begin
        s_axi_wdata = data;
        s_axi_wstrb = strobe;
        s_axi_wvalid = 1;
      end
      #(period_ns / 8.0);
      address_fire = s_axi_awvalid && s_axi_awready;
      data_fire = s_axi_wvalid && s_axi_wready;
      response_fire = s_axi_bvalid && s_axi_bready;
      if (response_fire) begin
        response = s_axi_bresp;
        if (!address_done || !data_done) report_error($sformatf("write 0x%02h: bvalid before address and data", address));
      end
      if (data_fire) accepted_edge = edge_number + 1;
      axi_wait_pre();
      waited++;
      if (!axi_rst_n) begin
        axi_drop();
        response = 2'bxx;
        accepted_edge = -1;
        break;
      end
      if (address_fire) begin
        s_axi_awvalid = 0;
        address_done = 1;
      end
      if (data_fire) begin
        s_axi_wvalid = 0;
        data_done = 1;
      end
      if (response_fire) begin
        s_axi_bready = 0;
        break;
      end
      if (waited > 20000) begin
        report_error($sformatf("write 0x%02h: no response", address));
        s_axi_awvalid = 0;
        s_axi_wvalid = 0;
        s_axi_bready = 0;
        break;
      end
    end
  endtask

  task automatic axi_read(input logic [7:0] address, output logic [31:0] data, output logic [1:0] response,
                          output int accepted_edge, output int done_edge);
    bit address_fire;
    bit response_fire;
    bit address_done;
    int waited;
    axi_wait_pre();
    s_axi_araddr = address;
    s_axi_arvalid = 1;
    s_axi_rready = 1;
    data = 'x;
    response = 2'bxx;
    accepted_edge = -1;
    done_edge = -1;
    address_done = 0;
    waited = 0;
    forever begin
      #(period_ns / 8.0);
      address_fire = s_axi_arvalid && s_axi_arready;
      response_fire = s_axi_rvalid && s_axi_rready;
      if (address_fire) accepted_edge = edge_number + 1;
      if (response_fire) begin
        data = s_axi_rdata;
        response = s_axi_rresp;
        done_edge = edge_number + 1;
        if (!address_done) report_error($sformatf("read 0x%02h: rvalid before the address", address));
      end
      axi_wait_pre();
      waited++;
      if (!axi_rst_n) begin
        axi_drop();
        data = 'x;
        response = 2'bxx;
        done_edge = -1;
        break;
      end
      if (address_fire) begin
        s_axi_arvalid = 0;
        address_done = 1;
      end
      if (response_fire) begin
        s_axi_rready = 0;
        break;
      end
      if (waited > 20000) begin
        report_error($sformatf("read 0x%02h: no response", address));
        s_axi_arvalid = 0;
        s_axi_rready = 0;
        break;
      end
    end
  endtask

  int register_checks = 0;

  task automatic write_check(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe,
                             input logic [1:0] expected_response);
    logic [1:0] response;
    int accepted_edge;
    axi_write(address, data, strobe, response, accepted_edge);
    register_checks++;
    if (response !== expected_response) begin
      report_error($sformatf("write 0x%02h = 0x%08h strobe %b: response %b, expected %b", address, data, strobe, response, expected_response));
    end
  endtask

  task automatic read_check(input logic [7:0] address, input logic [31:0] expected_data, input logic [1:0] expected_response,
                            input string what = "");
    logic [31:0] data;
    logic [1:0] response;
    int accepted_edge;
    int done_edge;
    axi_read(address, data, response, accepted_edge, done_edge);
    register_checks++;
    if (response !== expected_response || data !== expected_data) begin
      report_error($sformatf("read 0x%02h%0s: got 0x%08h response %b, expected 0x%08h response %b",
                             address, what, data, response, expected_data, expected_response));
    end
  endtask

  task automatic read_value(input logic [7:0] address, output logic [31:0] data);
    logic [1:0] response;
    int accepted_edge;
    int done_edge;
    axi_read(address, data, response, accepted_edge, done_edge);
    if (response !== OKAY) report_error($sformatf("read 0x%02h: response %b", address, response));
  endtask

  task automatic write_config();
    foreach (config_writes[k]) begin
      write_check(config_writes[k].address, config_writes[k].data, 4'hf, OKAY);
    end
  endtask

  // reset and start
  task automatic initial_reset();
    s_axi_awaddr = 0;
    s_axi_awvalid = 0;
    s_axi_wdata = 0;
    s_axi_wstrb = 0;
    s_axi_wvalid = 0;
    s_axi_bready = 0;
    s_axi_araddr = 0;
    s_axi_arvalid = 0;
    s_axi_rready = 0;
    scan_en = 0;
    test_mode = 0;
    scan_in = 0;
    drive_idle();

    // assert the resets together an eighth of a period in, before the first clock rise. a pin held low
    // from time 0 has no falling edge, so the flops would keep their start values until that rise.
    #(period_ns / 8.0);
    core_reset_bench = 1;
    axi_reset_bench = 1;

    // minimum low times, 4 clk and 4 axi_clk cycles. time 0 is a falling clk edge with axi_clk low,
    // so the axi release lands where axi_wait_pre would put it and edge 0 is still an axi_clk rise.
    repeat (4) @(negedge clk);
    #(period_ns / 8.0);
    core_reset_bench = 0;
    repeat (4) @(negedge clk);
    #(period_ns / 8.0);
    axi_reset_bench = 0;
    counting = 1;
  endtask

  // register defaults
  task automatic check_defaults(input string what, input bit core_too);
    read_check(ADDRESS_ID, 32'h49524331, OKAY, what);
    read_check(ADDRESS_CTRL, 32'h1, OKAY, what);
    read_check(ADDRESS_LAMBDA, 32'hFAE1, OKAY, what);
    read_check(ADDRESS_TSC, 32'h0, OKAY, what);
    read_check(ADDRESS_TS_LOAD, 32'h0, OKAY, what);
    if (core_too) begin
      read_check(ADDRESS_TS_COUNT, 32'h0, OKAY, what);
      read_check(ADDRESS_STATUS, 32'h0, OKAY, what);
      read_check(ADDRESS_LEVEL, 32'h0, OKAY, what);
      read_check(ADDRESS_RESIDUAL0, 32'h0, OKAY, what);
      read_check(ADDRESS_RESIDUAL1, 32'h0, OKAY, what);
      read_check(ADDRESS_RESIDUAL2, 32'h0, OKAY, what);
    end
  endtask

  // strobe and sample drive
  task automatic pulse_strobe(input int cycles = 1);
    @(negedge clk);
    smp_slot = 1;
    repeat (cycles) @(negedge clk);
    smp_slot = 0;
  endtask

  task automatic drive_bad_sample_at(input int target);
    wait_edge(target - 1);
    smp_valid = 1;
    smp_carrier = 3;
    smp_antenna = 0;
    smp_i = 16'h1234;
    smp_q = 16'h4321;
    @(negedge clk);
    drive_idle();
  endtask

  // registers.txt reads
  int timed_read_checks = 0;

  task automatic timed_read(input int k);
    if (edge_number >= timed_reads[k].t) begin
      report_error($sformatf("register read at edge %0d missed", timed_reads[k].t));
      return;
    end
    wait_edge(timed_reads[k].t - 1);
    read_check(timed_reads[k].address, timed_reads[k].data, OKAY, $sformatf(" (registers.txt, edge %0d)", timed_reads[k].t));
    timed_read_checks++;
  endtask

  task automatic play_timed_reads();
    foreach (timed_reads[k]) timed_read(k);
  endtask

  function automatic void timed_reads_not_played();
    if (timed_reads.size() > 0) report_error($sformatf("this run does not play the case's %0d register reads", timed_reads.size()));
  endfunction

  // check list
  typedef enum int { CHECK_STATUS, CHECK_LEVEL, CHECK_REGISTER } check_kind_t;

  typedef struct {
    int          t;
    check_kind_t kind;
    int          strobe_index;
  } check_t;

  check_t checks[$];

  function automatic void add_check(int t, check_kind_t kind, int strobe_index);
    int k;
    check_t c;
    c = '{t: t, kind: kind, strobe_index: strobe_index};
    for (k = 0; k < checks.size(); k++) begin
      if (checks[k].t > t) break;
    end
    checks.insert(k, c);
  endfunction

  // status events
  typedef struct {
    int          t;
    logic [31:0] flag;
  } event_t;

  event_t events[$];

  function automatic void add_event(int t, logic [31:0] flag);
    event_t e;
    e.t = t;
    e.flag = flag;
    events.push_back(e);
  endfunction

  function automatic int accepted_before(int t);
    int found;
    found = -1;
    foreach (strobes[k]) begin
      if (strobes[k].accepted && strobes[k].t < t) found = k;
    end
    return found;
  endfunction

  function automatic void analyse_events();
    int counts[3][2];
    int strobe_index;
    bit receiving;
    receiving = 0;
    strobe_index = 0;
    foreach (counts[c, a]) counts[c][a] = 0;
    foreach (strobes[k]) begin
      if (strobes[k].early) add_event(strobes[k].t, STATUS_EARLY);
      if (strobes[k].overrun) add_event(strobes[k].t, STATUS_OVERRUN);
    end
    foreach (stimulus[k]) begin
      while (strobe_index < strobes.size() && strobes[strobe_index].t <= stimulus[k].t) begin
        if (strobes[strobe_index].accepted) begin
          receiving = 1;
          foreach (counts[c, a]) counts[c][a] = 0;
        end
        if (strobes[strobe_index].unsure) receiving = 0;
        strobe_index++;
      end
      if (core_reset_near(stimulus[k].t, 0, 4)) receiving = 0;
      if (!receiving || !stimulus[k].valid) continue;
      if (stimulus[k].carrier == 3) begin
        add_event(stimulus[k].t, STATUS_BAD_CARRIER);
      end else begin
        counts[stimulus[k].carrier][stimulus[k].antenna]++;
        if (counts[stimulus[k].carrier][stimulus[k].antenna] > SAMPLES_PER_STREAM) add_event(stimulus[k].t, STATUS_OVERFLOW);
      end
    end
  endfunction

  // events within 16 edges of a clear or read may or may not show; those between must.
  task automatic check_status_value(input logic [31:0] value, input int clear_edge, input int read_edge);
    logic [31:0] must;
    logic [31:0] maybe;
    int lower;
    lower = clear_edge + 16;
    foreach (resets[k]) begin
      if (resets[k].start <= read_edge && resets[k].stop + 16 > lower && resets[k].stop + 16 > clear_edge) begin
        if (resets[k].stop + 16 > lower) lower = resets[k].stop + 16;
      end
    end
    must = 0;
    maybe = 0;
    foreach (events[k]) begin
      if (events[k].t > lower && events[k].t <= read_edge - 16) must |= events[k].flag;
      if (events[k].t >= clear_edge - 16 && events[k].t <= read_edge + 16) maybe |= events[k].flag;
    end
    foreach (strobes[k]) begin
      if (strobes[k].unsure && strobes[k].t >= clear_edge - 16 && strobes[k].t <= read_edge + 16) maybe |= STATUS_EARLY | STATUS_OVERRUN;
    end
    if ((value & must) != must || (value & ~maybe & 32'hF) != 0 || value[31:4] != 0) begin
      report_error($sformatf("STATUS read at edge %0d: got 0x%08h, flags due 0x%0h, flags allowed 0x%0h (since clear at edge %0d)",
                             read_edge, value, must, must | maybe, clear_edge));
    end else begin
      note($sformatf("STATUS at edge %0d: 0x%0h (due 0x%0h)", read_edge, value, must));
    end
  endtask

  function automatic int predicted_count(int strobe_index);
    int count;
    int load;
    bit pending;
    pending = 0;
    load = 0;
    foreach (config_writes[k]) begin
      if (config_writes[k].address == ADDRESS_TS_LOAD) begin
        pending = 1;
        load = config_writes[k].data[2:0];
      end
    end
    count = -1;
    for (int k = 0; k <= strobe_index; k++) begin
      if (!strobes[k].accepted) continue;
      if (pending) begin
        count = load;
        pending = 0;
      end else begin
        count = (count + 1) % 8;
      end
    end
    return count < 0 ? 0 : count;
  endfunction

  // expected level shifts
  function automatic logic [31:0] predicted_level(int from, int to);
    int largest[3];
    int counts[3][2];
    int magnitude;
    int shift;
    int msb;
    logic [31:0] level;
    foreach (largest[c]) largest[c] = 0;
    foreach (counts[c, a]) counts[c][a] = 0;
    foreach (stimulus[k]) begin
      if (stimulus[k].t <= from || stimulus[k].t > to || !stimulus[k].valid || stimulus[k].carrier == 3) continue;
      if (counts[stimulus[k].carrier][stimulus[k].antenna] >= 61 && counts[stimulus[k].carrier][stimulus[k].antenna] <= 86) begin
        magnitude = stimulus[k].i < 0 ? -stimulus[k].i : stimulus[k].i;
        if (magnitude > largest[stimulus[k].carrier]) largest[stimulus[k].carrier] = magnitude;
        magnitude = stimulus[k].q < 0 ? -stimulus[k].q : stimulus[k].q;
        if (magnitude > largest[stimulus[k].carrier]) largest[stimulus[k].carrier] = magnitude;
      end
      counts[stimulus[k].carrier][stimulus[k].antenna]++;
    end
    level = 0;
    for (int c = 0; c < 3; c++) begin
      msb = -1;
      for (int b = 0; b < 17; b++) begin
        if (largest[c] >= (1 << b)) msb = b;
      end
      shift = 12 - msb;
      if (shift < 0) shift = 0;
      if (shift > 8) shift = 8;
      level[4 * c +: 4] = shift[3:0];
    end
    return level;
  endfunction

  // status, count and level reads
  task automatic monitor_case(input bit levels);
    logic [31:0] value;
    logic [1:0] response;
    int accepted_edge;
    int done_edge;
    int clear_edge;
    int previous;
    int next;
    bit counts_known;
    logic [31:0] level;
    counts_known = resets.size() == 0;
    foreach (strobes[k]) begin
      if (k + 1 < strobes.size() && strobes[k + 1].t < strobes[k].t + 100) continue;
      if (strobes[k].t + 64 < case_end_edge - 100 && !core_reset_near(strobes[k].t + 64, 100, 100)) add_check(strobes[k].t + 64, CHECK_STATUS, k);
    end
    add_check(case_last_edge() + 100, CHECK_STATUS, -1);
    foreach (timed_reads[k]) add_check(timed_reads[k].t, CHECK_REGISTER, k);
    if (levels) begin
      foreach (strobes[k]) begin
        if (!strobes[k].accepted || !strobes[k].processes || strobes[k].unsure) continue;
        previous = accepted_before(strobes[k].t);
        next = -1;
        for (int n = k + 1; n < strobes.size(); n++) begin
          if (strobes[n].accepted) begin
            next = strobes[n].t;
            break;
          end
        end
        if (next < 0) next = strobes[k].t + PROCESSING + 300;
        if (next - 200 < strobes[k].t + PROCESSING + 100) continue;
        if (core_reset_between(strobes[previous].t, next)) continue;
        add_check(next - 200, CHECK_LEVEL, k);
      end
    end
    write_config();
    if (edge_number >= case_offset + 199) report_error($sformatf("configuration writes ended at edge %0d, after edge 199", edge_number - case_offset));
    clear_edge = 0;
    foreach (checks[k]) begin
      if (checks[k].t <= edge_number + 4) begin
        report_error($sformatf("check at edge %0d missed", checks[k].t));
        continue;
      end
      if (checks[k].kind == CHECK_REGISTER) begin
        timed_read(checks[k].strobe_index);
        continue;
      end
      wait_edge(checks[k].t - 4);
      if (checks[k].kind == CHECK_STATUS) begin
        axi_read(ADDRESS_STATUS, value, response, accepted_edge, done_edge);
        if (response !== OKAY) report_error($sformatf("STATUS read response %b", response));
        check_status_value(value, clear_edge, accepted_edge);
        axi_write(ADDRESS_STATUS, 32'hF, 4'hF, response, clear_edge);
        if (response !== OKAY) report_error($sformatf("STATUS clear response %b", response));
        if (counts_known && checks[k].strobe_index >= 0) begin
          read_check(ADDRESS_TS_COUNT, predicted_count(checks[k].strobe_index), OKAY,
                     $sformatf(" (TS_COUNT after strobe at edge %0d)", strobes[checks[k].strobe_index].t));
        end
      end else begin
        previous = accepted_before(strobes[checks[k].strobe_index].t);
        level = predicted_level(strobes[previous].t, strobes[checks[k].strobe_index].t);
        read_check(ADDRESS_LEVEL, level, OKAY, $sformatf(" (LEVEL of the timeslot processed from edge %0d)", strobes[checks[k].strobe_index].t));
        note($sformatf("LEVEL 0x%03h expected for the timeslot processed from edge %0d", level, strobes[checks[k].strobe_index].t));
        level_checks++;
      end
    end
  endtask

  int level_checks = 0;

  task automatic play_with_monitor(input string name, input bit levels);
    if (!load_case(name)) return;
    analyse_strobes();
    analyse_events();
    watchdog_edges = case_last_edge() + 20000;
    fork
      play_case();
      monitor_case(levels);
    join
    void'(finish_case_checks());
  endtask

  task automatic run_status_case(input string name);
    play_with_monitor(name, 0);
  endtask

  task automatic run_levels();
    play_with_monitor("levels", 1);
    if (level_checks == 0) report_error("no LEVEL value checked");
  endtask

  // workload and latency
  function automatic int slot_of_bit(int j);
    return j < 58 ? 33 + j : 39 + j;
  endfunction

  function automatic void check_latency();
    int slot_cycles;
    int offset;
    bit have_offset;
    int groups;
    int first;
    int next;
    int index;
    int counts[3];
    int burst;
    int previous_burst;
    int t;
    int c;
    slot_cycles = 0;
    have_offset = 0;
    offset = 0;
    groups = 0;
    previous_burst = -1;
    index = 0;
    foreach (strobes[k]) begin
      if (!strobes[k].accepted) continue;
      next = 1 << 30;
      for (int n = k + 1; n < strobes.size(); n++) begin
        if (strobes[n].accepted) begin
          next = strobes[n].t;
          break;
        end
      end
      foreach (counts[n]) counts[n] = 0;
      burst = -1;
      first = 1;
      while (index < observed.size() && observed[index].t <= strobes[k].t) index++;
      while (index < observed.size() && observed[index].t <= next) begin
        t = observed[index].t;
        c = observed[index].carrier;
        if (!strobes[k].processes || c > 2) begin
          report_error($sformatf("soft bit at edge %0d after the strobe at edge %0d, which processes nothing", t, strobes[k].t));
          index++;
          continue;
        end
        if (!have_offset) begin
          offset = t - strobes[k].t - BURST * c - 96 * slot_of_bit(counts[c]);
          have_offset = 1;
        end
        if (t - strobes[k].t - BURST * c - 96 * slot_of_bit(counts[c]) != offset) begin
          report_error($sformatf("bit %0d of carrier %0d at edge %0d is %0d edges after the strobe at edge %0d, not %0d",
                                 counts[c], c, t, t - strobes[k].t, strobes[k].t, offset + BURST * c + 96 * slot_of_bit(counts[c])));
        end
        if (burst < 0) burst = observed[index].burst;
        if (observed[index].burst != burst) report_error($sformatf("burst tag changes within one timeslot at edge %0d", t));
        if (t - strobes[k].t > slot_cycles) slot_cycles = t - strobes[k].t;
        counts[c]++;
        index++;
      end
      if (strobes[k].processes) begin
        groups++;
        foreach (counts[n]) begin
          if (counts[n] != BITS_PER_BURST) report_error($sformatf("carrier %0d after the strobe at edge %0d: %0d soft bits, not 116", n, strobes[k].t, counts[n]));
        end
        if (previous_burst >= 0 && burst != (previous_burst + 1) % 8) report_error($sformatf("burst tag %0d after %0d", burst, previous_burst));
        previous_burst = burst;
      end
    end
    if (groups == 0) report_error("no timeslot processed");
    note($sformatf("%0d timeslots processed, soft bit offset %0d edges from the strobe (bit 0 of carrier 0 at slot 33)", groups, offset));
    $display("FIGURE slot_cycles %0d", slot_cycles);
    if (slot_cycles > TIMESLOT) report_error($sformatf("slot_cycles %0d exceeds %0d", slot_cycles, TIMESLOT));
  endfunction

  task automatic run_workload();
    if (!load_case("workload")) return;
    analyse_strobes();
    watchdog_edges = case_last_edge() + 20000;
    fork
      play_case();
      begin
        write_config();
        if (edge_number >= case_offset + 199) report_error($sformatf("configuration writes ended at edge %0d, after edge 199", edge_number - case_offset));
        play_timed_reads();
      end
    join
    void'(finish_case_checks());
    check_latency();
  endtask

  // registers
  task automatic run_regs();
    logic [31:0] value;
    logic [31:0] old_value;
    logic [1:0] write_response;
    logic [1:0] read_response;
    int write_edge;
    int read_edge;
    int done_edge;
    logic [7:0] unmapped[5];
    int first_strobe;
    watchdog_edges = 60000;
    unmapped = '{8'h2C, 8'h30, 8'h40, 8'h80, 8'hFC};

    // reset values
    check_defaults(" (reset value)", 1);

    // unmapped and read-only
    foreach (unmapped[k]) begin
      read_check(unmapped[k], 32'h0, SLVERR, " (unmapped)");
      write_check(unmapped[k], 32'hFFFFFFFF, 4'hF, SLVERR);
    end
    write_check(ADDRESS_ID, 32'h0, 4'hF, SLVERR);
    write_check(ADDRESS_TS_COUNT, 32'h7, 4'hF, SLVERR);
    write_check(ADDRESS_LEVEL, 32'hFFF, 4'hF, SLVERR);
    write_check(ADDRESS_RESIDUAL0, 32'hFFFFFFFF, 4'hF, SLVERR);
    write_check(ADDRESS_RESIDUAL1, 32'hFFFFFFFF, 4'hF, SLVERR);
    write_check(ADDRESS_RESIDUAL2, 32'hFFFFFFFF, 4'hF, SLVERR);
    check_defaults(" (after ignored writes)", 1);

    // read-write fields
    write_check(ADDRESS_CTRL, 32'hFFFFFFFE, 4'hF, OKAY);
    read_check(ADDRESS_CTRL, 32'h0, OKAY);
    write_check(ADDRESS_CTRL, 32'hFFFFFFFF, 4'hF, OKAY);
    read_check(ADDRESS_CTRL, 32'h1, OKAY);
    write_check(ADDRESS_LAMBDA, 32'hFFFFFFFF, 4'hF, OKAY);
    read_check(ADDRESS_LAMBDA, 32'hFFFF, OKAY);
    write_check(ADDRESS_LAMBDA, 32'h00000000, 4'hF, OKAY);
    read_check(ADDRESS_LAMBDA, 32'h0, OKAY);
    write_check(ADDRESS_TSC, 32'hFFFFFFFF, 4'hF, OKAY);
    read_check(ADDRESS_TSC, 32'h777, OKAY);
    write_check(ADDRESS_TSC, 32'h00000000, 4'hF, OKAY);
    read_check(ADDRESS_TSC, 32'h0, OKAY);

    // byte strobes
    write_check(ADDRESS_LAMBDA, 32'h1234ABCD, 4'b0001, OKAY);
    read_check(ADDRESS_LAMBDA, 32'h00CD, OKAY, " (byte 0)");
    write_check(ADDRESS_LAMBDA, 32'h1234ABEF, 4'b0010, OKAY);
    read_check(ADDRESS_LAMBDA, 32'hABCD, OKAY, " (byte 1)");
    write_check(ADDRESS_LAMBDA, 32'hFFFF0000, 4'b1100, OKAY);
    read_check(ADDRESS_LAMBDA, 32'hABCD, OKAY, " (bytes 2 and 3)");
    write_check(ADDRESS_LAMBDA, 32'h00000000, 4'b0000, OKAY);
    read_check(ADDRESS_LAMBDA, 32'hABCD, OKAY, " (no byte)");
    write_check(ADDRESS_TSC, 32'h00000765, 4'b0001, OKAY);
    read_check(ADDRESS_TSC, 32'h065, OKAY, " (byte 0)");
    write_check(ADDRESS_TSC, 32'h00000300, 4'b0010, OKAY);
    read_check(ADDRESS_TSC, 32'h365, OKAY, " (byte 1)");
    write_check(ADDRESS_CTRL, 32'h00000000, 4'b1110, OKAY);
    read_check(ADDRESS_CTRL, 32'h1, OKAY, " (byte 0 not written)");
    write_check(ADDRESS_CTRL, 32'h00000000, 4'b0001, OKAY);
    read_check(ADDRESS_CTRL, 32'h0, OKAY, " (byte 0)");
    write_check(ADDRESS_CTRL, 32'h00000001, 4'hF, OKAY);

    // late data
    begin
      axi_write(ADDRESS_LAMBDA, 32'h00001357, 4'hF, write_response, write_edge, 3);
      if (write_response !== OKAY) report_error("write with late data: response");
      read_check(ADDRESS_LAMBDA, 32'h1357, OKAY, " (late data)");
    end

    // read and write in one cycle
    fork
      axi_write(ADDRESS_LAMBDA, 32'h00002468, 4'hF, write_response, write_edge);
      axi_read(ADDRESS_LAMBDA, value, read_response, read_edge, done_edge);
    join
    if (write_edge != read_edge) begin
      note($sformatf("read accepted at edge %0d, write at edge %0d", read_edge, write_edge));
    end
    if (read_edge <= write_edge && value !== 32'h1357) begin
      report_error($sformatf("read with write in one cycle: got 0x%08h, expected the old value 0x1357", value));
    end
    if (read_edge > write_edge && value !== 32'h2468) begin
      report_error($sformatf("read after write: got 0x%08h, expected 0x2468", value));
    end
    if (write_response !== OKAY || read_response !== OKAY) report_error("read with write in one cycle: response");
    read_check(ADDRESS_LAMBDA, 32'h2468, OKAY, " (after the write)");
    fork
      axi_write(ADDRESS_TSC, 32'h00000123, 4'hF, write_response, write_edge);
      axi_read(ADDRESS_TSC, value, read_response, read_edge, done_edge);
    join
    if (read_edge <= write_edge && value !== 32'h365) report_error($sformatf("TSC read with write in one cycle: got 0x%08h, expected 0x365", value));
    read_check(ADDRESS_TSC, 32'h123, OKAY, " (after the write)");

    // timeslot count load
    write_check(ADDRESS_TS_LOAD, 32'h00000005, 4'hF, OKAY);
    read_check(ADDRESS_TS_LOAD, 32'h80000005, OKAY, " (pending)");
    read_check(ADDRESS_TS_COUNT, 32'h0, OKAY, " (before the first strobe)");
    write_check(ADDRESS_CTRL, 32'h0, 4'hF, OKAY);
    wait_edges(20);
    first_strobe = edge_number + 1;
    pulse_strobe();
    wait_edges(40);
    read_check(ADDRESS_TS_LOAD, 32'h00000005, OKAY, " (loaded)");
    read_check(ADDRESS_TS_COUNT, 32'h5, OKAY, " (loaded)");
    write_check(ADDRESS_CTRL, 32'h1, 4'hF, OKAY);
    read_check(ADDRESS_STATUS, 32'h0, OKAY, " (after the first strobe)");

    // early strobe
    wait_edges(200);
    pulse_strobe();
    wait_edges(40);
    read_check(ADDRESS_TS_COUNT, 32'h5, OKAY, " (after an early strobe)");
    read_check(ADDRESS_STATUS, STATUS_EARLY, OKAY, " (after an early strobe)");
    write_check(ADDRESS_STATUS, STATUS_EARLY, 4'hF, OKAY);
    read_check(ADDRESS_STATUS, 32'h0, OKAY, " (cleared)");

    // disabled timeslot
    wait_edge(first_strobe + STROBE_GUARD + 100);
    pulse_strobe();
    wait_edges(40);
    read_check(ADDRESS_TS_COUNT, 32'h6, OKAY, " (increment)");
    read_check(ADDRESS_TS_LOAD, 32'h00000005, OKAY, " (no load pending)");
    read_check(ADDRESS_STATUS, 32'h0, OKAY, " (after an accepted strobe)");
    for (int k = 0; k < 6000; k++) begin
      @(negedge clk);
      if (sb_valid !== 1'b0) begin
        report_error("soft bit from a timeslot received with CTRL.enable = 0");
        break;
      end
    end
    check_configuration(" (at the end)");
  endtask

  task automatic check_configuration(input string what);
    read_check(ADDRESS_CTRL, 32'h1, OKAY, what);
    read_check(ADDRESS_LAMBDA, 32'h2468, OKAY, what);
    read_check(ADDRESS_TSC, 32'h123, OKAY, what);
  endtask

  // clear against a set
  task automatic run_w1c();
    logic [31:0] value;
    logic [1:0] response;
    int write_edge;
    int read_edge;
    int done_edge;
    int base;
    bit read_seen[int];
    bit kept[int];
    int last_seen;
    int first_kept;
    bit monotonic;
    int read_latency;
    int write_latency;
    watchdog_edges = 40000;

    // receive
    wait_edges(10);
    pulse_strobe();
    wait_edges(20);

    // plain set and clear
    read_check(ADDRESS_STATUS, 32'h0, OKAY, " (before a carrier 3 sample)");
    drive_bad_sample_at(edge_number + 4);
    wait_edges(20);
    read_check(ADDRESS_STATUS, STATUS_BAD_CARRIER, OKAY, " (after a carrier 3 sample)");
    write_check(ADDRESS_STATUS, STATUS_OVERRUN | STATUS_EARLY | STATUS_OVERFLOW, 4'hF, OKAY);
    read_check(ADDRESS_STATUS, STATUS_BAD_CARRIER, OKAY, " (after clearing other flags)");
    write_check(ADDRESS_STATUS, STATUS_BAD_CARRIER, 4'b1110, OKAY);
    read_check(ADDRESS_STATUS, STATUS_BAD_CARRIER, OKAY, " (clear without byte 0)");
    write_check(ADDRESS_STATUS, STATUS_BAD_CARRIER, 4'hF, OKAY);
    read_check(ADDRESS_STATUS, 32'h0, OKAY, " (after a clear)");

    // acceptance latency
    base = edge_number + 12;
    base = base + (base % 2);
    wait_edge(base - 3);
    axi_read(ADDRESS_STATUS, value, response, read_latency, done_edge);
    read_latency = read_latency - base;
    base = edge_number + 12;
    base = base + (base % 2);
    wait_edge(base - 3);
    axi_write(ADDRESS_STATUS, STATUS_BAD_CARRIER, 4'hF, response, write_latency);
    write_latency = write_latency - base;
    note($sformatf("STATUS read accepted %0d edges and write %0d edges after valid", read_latency, write_latency));

    // read against a set
    for (int d = -12; d <= 14; d++) begin
      wait_edges(8);
      base = edge_number + 24;
      base = base + (base % 2);
      fork
        drive_bad_sample_at(base + read_latency + d);
        begin
          wait_edge(base - 3);
          axi_read(ADDRESS_STATUS, value, response, read_edge, done_edge);
        end
      join
      if (read_edge >= 0 && base + read_latency + d - read_edge >= -16 && base + read_latency + d - read_edge <= 16) begin
        read_seen[base + read_latency + d - read_edge] = value[2];
      end
      wait_edges(20);
      write_check(ADDRESS_STATUS, STATUS_BAD_CARRIER, 4'hF, OKAY);
    end

    // clear against a set
    for (int d = -12; d <= 14; d++) begin
      wait_edges(8);
      base = edge_number + 24;
      base = base + (base % 2);
      fork
        drive_bad_sample_at(base + write_latency + d);
        begin
          wait_edge(base - 3);
          axi_write(ADDRESS_STATUS, STATUS_BAD_CARRIER, 4'hF, response, write_edge);
        end
      join
      wait_edges(20);
      read_value(ADDRESS_STATUS, value);
      if (write_edge >= 0 && base + write_latency + d - write_edge >= -16 && base + write_latency + d - write_edge <= 16) begin
        kept[base + write_latency + d - write_edge] = value[2];
      end
      write_check(ADDRESS_STATUS, STATUS_BAD_CARRIER, 4'hF, OKAY);
    end

    // a read sees sets up to the second clk cycle before its edge, and a set in the first clk cycle
    // of the clear's axi_clk cycle must survive, so the two steps are an even number of edges apart.
    last_seen = -100;
    first_kept = 100;
    monotonic = 1;
    for (int d = -16; d <= 16; d++) begin
      if (read_seen.exists(d)) begin
        if (read_seen[d] && last_seen != -100 && last_seen != d - 1) monotonic = 0;
        if (read_seen[d]) last_seen = d;
      end
      if (kept.exists(d)) begin
        if (kept[d] && first_kept == 100) first_kept = d;
        if (!kept[d] && first_kept != 100) monotonic = 0;
      end
    end
    note($sformatf("a sample up to %0d edges from the read's edge is read; one from %0d edges after the clear's edge survives the clear", last_seen, first_kept));
    if (!monotonic || last_seen == -100 || !read_seen.exists(last_seen + 1) || first_kept == 100 || !kept.exists(first_kept - 1)) begin
      report_error("flag against read or clear is not one step inside the sweep");
    end else if ((first_kept - last_seen) % 2 != 0) begin
      report_error($sformatf("a set in the first clk cycle of the clear's axi_clk cycle is lost (read step at %0d, clear step at %0d)", last_seen, first_kept));
    end

    // plain clear
    drive_bad_sample_at(edge_number + 4);
    wait_edges(20);
    read_check(ADDRESS_STATUS, STATUS_BAD_CARRIER, OKAY, " (set again)");
    write_check(ADDRESS_STATUS, STATUS_BAD_CARRIER, 4'hF, OKAY);
    read_check(ADDRESS_STATUS, 32'h0, OKAY, " (cleared again)");
  endtask

  // resets
  task automatic core_reset_pulse(input int start_edge, input int length);
    wait_edge(start_edge - 1);
    core_reset_bench = 1;
    wait_edge(start_edge + length - 1);
    core_reset_bench = 0;
  endtask

  task automatic axi_reset_pulse(input int start_edge, input int length);
    wait_edge(start_edge - 1);
    axi_reset_bench = 1;
    wait_edge(start_edge + length - 1);
    axi_reset_bench = 0;
  endtask

  function automatic logic [31:0] field_mask(logic [7:0] address);
    case (address)
      ADDRESS_CTRL: return 32'h1;
      ADDRESS_LAMBDA: return 32'hFFFF;
      ADDRESS_TSC: return 32'h777;
      default: return 32'h0;
    endcase
  endfunction

  task automatic restore_config();
    foreach (config_writes[k]) begin
      if (field_mask(config_writes[k].address) == 0) continue;
      write_check(config_writes[k].address, config_writes[k].data, 4'hF, OKAY);
      read_check(config_writes[k].address, config_writes[k].data & field_mask(config_writes[k].address), OKAY, " (restored)");
    end
  endtask

  task automatic check_handshake_idle(input int until_edge);
    while (edge_number < until_edge) begin
      @(negedge clk);
      if (!axi_rst_n && (s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0)) begin
        report_error($sformatf("bvalid %b rvalid %b during the AXI reset", s_axi_bvalid, s_axi_rvalid));
        break;
      end
    end
  endtask

  // status read against a core reset
  task automatic status_read_against_core_reset(input int offset, input int length);
    logic [31:0] value;
    logic [1:0] response;
    int read_edge;
    int done_edge;
    int base;
    base = edge_number + 12;
    base = base + (base % 2);
    fork
      core_reset_pulse(base + offset, length);
      begin
        wait_edge(base - 3);
        axi_read(ADDRESS_STATUS, value, response, read_edge, done_edge);
      end
    join
    if (response !== OKAY) report_error($sformatf("STATUS read with a core reset at offset %0d: response %b", offset, response));
    if (done_edge - 2 >= base + offset && done_edge - 2 < base + offset + length) begin
      report_error($sformatf("STATUS read answered at edge %0d during a core reset from edge %0d to %0d", done_edge - 2, base + offset, base + offset + length));
    end
  endtask

  // configuration write against a core reset
  task automatic config_write_against_core_reset(input int offset, input logic [31:0] data);
    logic [1:0] response;
    int write_edge;
    int base;
    base = edge_number + 12;
    base = base + (base % 2);
    fork
      core_reset_pulse(base + offset, 4);
      begin
        wait_edge(base - 3);
        axi_write(ADDRESS_TSC, data, 4'hF, response, write_edge);
      end
    join
    if (response !== OKAY) report_error($sformatf("TSC write with a core reset at offset %0d: response %b", offset, response));
    read_check(ADDRESS_TSC, data & 32'h777, OKAY, $sformatf(" (written with a core reset at offset %0d)", offset));
  endtask

  // strobe load against a reset
  task automatic strobe_against_reset(input int offset, input bit core, input bit axi, input bit load_pending);
    int strobe_edge;
    int first;
    logic [31:0] value;
    if (load_pending) write_check(ADDRESS_TS_LOAD, 32'h5, 4'hF, OKAY);
    write_check(ADDRESS_STATUS, 32'hF, 4'hF, OKAY);
    strobe_edge = edge_number + 12;
    strobe_edge = strobe_edge + (strobe_edge % 2);
    first = strobe_edge + offset + (axi ? 8 : 4);
    first = first + (first % 2);
    fork
      begin
        wait_edge(strobe_edge - 1);
        smp_slot = 1;
        @(negedge clk);
        smp_slot = 0;
      end
      if (core) core_reset_pulse(strobe_edge + offset, 4);
      if (axi) axi_reset_pulse(strobe_edge + offset, 8);
      begin
        wait_edge(first - 3);
        read_check(ADDRESS_TS_COUNT, 32'h0, OKAY, $sformatf(" (first access after a reset at strobe offset %0d)", offset));
      end
    join
    if (axi) read_check(ADDRESS_TS_LOAD, 32'h0, OKAY, " (after the AXI reset)");
    wait_edges(20);
    write_check(ADDRESS_STATUS, 32'hF, 4'hF, OKAY);
    pulse_strobe();
    wait_edges(20);
    read_check(ADDRESS_TS_COUNT, 32'h0, OKAY, " (first strobe after the reset)");
    read_check(ADDRESS_STATUS, 32'h0, OKAY, " (first strobe after the reset)");
    wait_edges(100);
    pulse_strobe();
    wait_edges(20);
    read_check(ADDRESS_STATUS, STATUS_EARLY, OKAY, " (second strobe after the reset)");
    read_check(ADDRESS_TS_COUNT, 32'h0, OKAY, " (second strobe after the reset)");
    write_check(ADDRESS_STATUS, 32'hF, 4'hF, OKAY);
  endtask

  // write cut by an axi reset
  task automatic write_against_axi_reset(input int offset, input bit core_too);
    logic [1:0] response;
    int write_edge;
    int base;
    int first;
    base = edge_number + 12;
    base = base + (base % 2);
    first = base + offset + 8;
    first = first + (first % 2);
    fork
      axi_reset_pulse(base + offset, 8);
      if (core_too) core_reset_pulse(base + offset, 4);
      check_handshake_idle(base + offset + 8);
      begin
        wait_edge(base - 3);
        axi_write(ADDRESS_TSC, 32'h00000555, 4'hF, response, write_edge);
        if (edge_number > first - 3) report_error("write cut by the AXI reset did not end with it");
        wait_edge(first - 3);
        read_check(ADDRESS_CTRL, 32'h1, OKAY, $sformatf(" (first access after an AXI reset at offset %0d)", offset));
      end
    join
    check_defaults(" (after an AXI reset)", 0);
  endtask

  // resets of the case
  task automatic case_reset_checks();
    logic [31:0] value;
    logic [1:0] response;
    int read_edge;
    int done_edge;
    int write_edge;
    int stop;
    bit axi_too;
    bit core_too;
    int windows;
    windows = 0;
    write_config();
    if (edge_number >= case_offset + 199) report_error($sformatf("configuration writes ended at edge %0d, after edge 199", edge_number - case_offset));
    foreach (resets[k]) begin
      if (k > 0 && resets[k].start < resets[k - 1].stop + 40) continue;
      if (resets[k].start < edge_number + 8) begin
        note($sformatf("reset at edge %0d not checked over AXI", resets[k].start));
        continue;
      end
      stop = resets[k].stop;
      axi_too = resets[k].axi;
      core_too = !resets[k].axi;
      foreach (resets[n]) begin
        if (n != k && resets[n].start < resets[k].stop + 8 && resets[n].stop > resets[k].start) begin
          if (resets[n].axi) axi_too = 1;
          else core_too = 1;
          if (resets[n].stop > stop) stop = resets[n].stop;
        end
      end
      windows++;
      wait_edge(resets[k].start + 1);
      if (core_too && !axi_too) begin
        if (stop - resets[k].start >= 40) begin
          axi_read(ADDRESS_CTRL, value, response, read_edge, done_edge);
          if (response !== OKAY || done_edge >= stop) report_error($sformatf("CTRL read during a core reset: response %b at edge %0d", response, done_edge));
        end
        fork
          begin
            axi_read(ADDRESS_STATUS, value, response, read_edge, done_edge);
            if (response !== OKAY) report_error($sformatf("STATUS read during a core reset: response %b", response));
            if (done_edge - 2 < stop) report_error($sformatf("STATUS read during a core reset answered at edge %0d, reset ends at edge %0d", done_edge - 2, stop));
          end
          begin
            wait_edge(stop + (stop % 2) - 3);
            axi_write(ADDRESS_STATUS, 32'h0, 4'hF, response, write_edge);
            if (response !== OKAY) report_error($sformatf("STATUS write after a core reset: response %b", response));
          end
        join
        read_check(ADDRESS_TS_COUNT, 32'h0, OKAY, " (after a core reset)");
      end else begin
        check_handshake_idle(stop + (stop % 2) - 3);
        read_check(ADDRESS_CTRL, 32'h1, OKAY, " (first access after an AXI reset)");
        check_defaults(" (after an AXI reset)", 0);
        if (core_too) read_check(ADDRESS_TS_COUNT, 32'h0, OKAY, " (after both resets)");
      end
    end
    if (windows == 0) report_error("no reset of the case checked over AXI");
  endtask

  task automatic play_reset_case(input string name);
    if (!load_case(name)) return;
    timed_reads_not_played();
    analyse_strobes();
    watchdog_edges = case_last_edge() + 60000;
    fork
      play_case();
      case_reset_checks();
    join
    void'(finish_case_checks());
  endtask

  task automatic run_reset_core();
    play_reset_case("reset_core");

    // long core reset
    begin
      logic [31:0] value;
      logic [1:0] response;
      int read_edge;
      int done_edge;
      int write_edge;
      int start;
      start = edge_number + 10;
      fork
        core_reset_pulse(start, 80);
        begin
          wait_edge(start + 2);
          write_check(ADDRESS_TSC, 32'h246, 4'hF, OKAY);
          axi_read(ADDRESS_TSC, value, response, read_edge, done_edge);
          if (value !== 32'h246 || response !== OKAY || done_edge >= start + 80) report_error("TSC access during a core reset");
          axi_read(ADDRESS_STATUS, value, response, read_edge, done_edge);
          if (response !== OKAY || done_edge - 2 < start + 80) report_error($sformatf("STATUS read during a core reset answered at edge %0d", done_edge - 2));
        end
      join
    end
    for (int offset = -2; offset <= 3; offset++) status_read_against_core_reset(offset, 4);
    for (int offset = -2; offset <= 3; offset++) config_write_against_core_reset(offset, 32'h100 + offset + 2);
    for (int offset = -3; offset <= 3; offset++) strobe_against_reset(offset, 1, 0, 0);
  endtask

  task automatic run_reset_both();
    play_reset_case("reset_both");
    for (int offset = -2; offset <= 5; offset++) write_against_axi_reset(offset, 1);
    for (int offset = -3; offset <= 3; offset++) strobe_against_reset(offset, 1, 1, 1);
  endtask

  int axi_resets_at_strobes = 0;

  task automatic axi_reset_checks();
    int times[$];
    bit defaults;
    write_config();
    if (edge_number >= case_offset + 199) report_error($sformatf("configuration writes ended at edge %0d, after edge 199", edge_number - case_offset));
    defaults = 1;
    foreach (config_writes[k]) begin
      if (config_writes[k].address == ADDRESS_CTRL && (config_writes[k].data & 32'h1) != 32'h1) defaults = 0;
      if (config_writes[k].address == ADDRESS_LAMBDA && (config_writes[k].data & 32'hFFFF) != 32'hFAE1) defaults = 0;
      if (config_writes[k].address == ADDRESS_TSC && (config_writes[k].data & 32'h777) != 32'h0) defaults = 0;
    end
    foreach (strobes[k]) begin
      if (strobes[k].accepted && strobes[k].t + 12000 < case_last_edge()) times.push_back(strobes[k].t);
    end
    if (times.size() == 0) begin
      report_error("case has no strobe for the AXI resets");
      return;
    end

    // writes cut in mid-traffic
    wait_edge(times[0] + 2000);
    for (int offset = -2; offset <= 5; offset++) begin
      write_against_axi_reset(offset, 0);
      restore_config();
    end

    // only a default configuration makes the outcome of a reset at the strobe load independent of its side.
    if (defaults) begin
      foreach (strobes[k]) begin
        if (strobes[k].t < edge_number + 40 || strobes[k].t > case_last_edge() - 400) continue;
        axi_reset_pulse(strobes[k].t - 2 + (k % 5), 8);
        note($sformatf("AXI reset from edge %0d, strobe at edge %0d", strobes[k].t - 2 + (k % 5), strobes[k].t));
        wait_edges(4);
        read_check(ADDRESS_CTRL, 32'h1, OKAY, " (after an AXI reset at a strobe)");
        axi_resets_at_strobes++;
      end
      if (axi_resets_at_strobes == 0) report_error("no AXI reset at a strobe");
    end else begin
      note("configuration is not the default, so no AXI reset at a strobe");
    end
  endtask

  // timed writes: valids go up in the axi_clk cycle that starts at the first axi edge at or after T,
  // so the register changes WRITE_EDGES after that edge, where the case's model applies it.
  task automatic play_timed_writes();
    logic [1:0] response;
    int accepted_edge;
    int start;
    foreach (timed_writes[k]) begin
      start = timed_writes[k].t + timed_writes[k].t % 2;
      if (edge_number >= start) begin
        report_error($sformatf("timed write at edge %0d missed", timed_writes[k].t));
        continue;
      end
      wait_edge(start);
      axi_write(timed_writes[k].address, timed_writes[k].data, 4'hF, response, accepted_edge);
      if (response !== OKAY) report_error($sformatf("timed write 0x%02h: response %b", timed_writes[k].address, response));
      if (accepted_edge != start + WRITE_EDGES) begin
        report_error($sformatf("timed write 0x%02h: handshake at edge %0d, the case expects %0d",
                               timed_writes[k].address, accepted_edge, start + WRITE_EDGES));
      end
      foreach (strobes[n]) begin
        if (accepted_edge > strobes[n].t - WRITE_STROBE_MARGIN && accepted_edge < strobes[n].t + WRITE_STROBE_MARGIN) begin
          report_error($sformatf("timed write handshake at edge %0d near the strobe at edge %0d", accepted_edge, strobes[n].t));
        end
      end
      note($sformatf("timed write 0x%02h = 0x%08h: register written at edge %0d", timed_writes[k].address, timed_writes[k].data, accepted_edge));
      if (field_mask(timed_writes[k].address) != 0) begin
        read_check(timed_writes[k].address, timed_writes[k].data & field_mask(timed_writes[k].address), OKAY, " (timed write)");
      end
    end
  endtask

  task automatic run_tsc_change();
    if (!load_case("tsc_change")) return;
    timed_reads_not_played();
    if (timed_writes.size() == 0) report_error("case has no timed writes");
    analyse_strobes();
    watchdog_edges = case_last_edge() + 20000;
    fork
      play_case();
      begin
        write_config();
        if (edge_number >= case_offset + 199) report_error($sformatf("configuration writes ended at edge %0d, after edge 199", edge_number - case_offset));
        play_timed_writes();
      end
    join
    void'(finish_case_checks());
    check_latency();
  endtask

  task automatic run_reset_axi();
    string name;
    if (!$value$plusargs("case=%s", name)) name = "strobe";
    if (!load_case(name)) return;
    timed_reads_not_played();
    analyse_strobes();
    watchdog_edges = case_last_edge() + 20000;
    fork
      play_case();
      axi_reset_checks();
    join
    void'(finish_case_checks());
  endtask

  // decisions against the sent bits
  task automatic run_decisions();
    if (!load_case("decisions")) return;
    timed_reads_not_played();
    if (expected.size() > 0) report_error("decisions case carries bit-exact soft bits");
    analyse_strobes();
    watchdog_edges = case_last_edge() + 20000;
    fork
      play_case();
      begin
        write_config();
        if (edge_number >= case_offset + 199) report_error($sformatf("configuration writes ended at edge %0d, after edge 199", edge_number - case_offset));
        play_timed_writes();
      end
    join
    finish_decision_checks();
    read_check(ADDRESS_STATUS, 32'h0, OKAY, " (after the decisions)");
  endtask

  // RESIDUAL of zero bursts processed from an overrun
  task automatic run_overrun_residual();
    int reads;
    reads = timed_read_checks;
    play_with_monitor("overrun_residual", 0);
    if (timed_reads.size() == 0 || timed_read_checks - reads != timed_reads.size()) begin
      report_error($sformatf("%0d of %0d registers.txt reads done", timed_read_checks - reads, timed_reads.size()));
    end
  endtask

  // status access with rst_n falling in the clk cycle before its handshake
  task automatic wait_after_edge(input int target);
    do begin
      @(posedge clk);
      #1;
    end while (edge_number < target);
  endtask

  task automatic status_access(input bit write, input int start, input int fall, input int release_edge,
                               output int handshake, output int response_edge, output int first_valid,
                               output logic [31:0] data, output logic [1:0] response);
    bit address_fire;
    bit data_fire;
    bit response_fire;
    handshake = -1;
    response_edge = -1;
    first_valid = -1;
    data = 'x;
    response = 2'bxx;
    fork
      if (fall >= 0) begin
        wait_after_edge(fall);
        core_reset_bench = 1;
        wait_after_edge(release_edge);
        core_reset_bench = 0;
      end
      begin
        wait_after_edge(start);
        if (write) begin
          s_axi_awaddr = ADDRESS_STATUS;
          s_axi_awvalid = 1;
          s_axi_wdata = 32'hF;
          s_axi_wstrb = 4'hF;
          s_axi_wvalid = 1;
          s_axi_bready = 1;
        end else begin
          s_axi_araddr = ADDRESS_TS_COUNT;
          s_axi_arvalid = 1;
          s_axi_rready = 1;
        end

        // sample 1 ns before each axi_clk edge, drive 1 ns after it
        for (int edge_at = start + 2; edge_at <= start + 200; edge_at += 2) begin
          wait_after_edge(edge_at - 1);
          #(period_ns - 2.0);
          address_fire = write ? s_axi_awvalid && s_axi_awready : s_axi_arvalid && s_axi_arready;
          data_fire = write ? s_axi_wvalid && s_axi_wready : address_fire;
          response_fire = write ? s_axi_bvalid && s_axi_bready : s_axi_rvalid && s_axi_rready;
          if ((write ? s_axi_bvalid : s_axi_rvalid) === 1'b1 && first_valid < 0) first_valid = edge_at - 2;
          if (response_fire) begin
            data = s_axi_rdata;
            response = write ? s_axi_bresp : s_axi_rresp;
          end
          wait_after_edge(edge_at);
          if (address_fire) begin
            s_axi_awvalid = 0;
            s_axi_arvalid = 0;
          end
          if (data_fire) begin
            s_axi_wvalid = 0;
            handshake = edge_at;
          end
          if (response_fire) begin
            response_edge = edge_at;
            break;
          end
        end
        axi_drop();
      end
    join
  endtask

  task automatic status_access_as_reset_falls(input bit write);
    int start;
    int latency;
    int handshake;
    int response_edge;
    int first_valid;
    int fall;
    int release_edge;
    logic [31:0] data;
    logic [1:0] response;
    string what;
    what = write ? "STATUS write" : "TS_COUNT read";

    // handshake latency from an axi_clk edge
    start = edge_number + 20;
    start += start % 2;
    status_access(write, start, -1, -1, handshake, response_edge, first_valid, data, response);
    latency = handshake - start;
    note($sformatf("%0s: handshake %0d edges after valid", what, latency));
    if (handshake < 0 || response !== OKAY) begin
      report_error($sformatf("%0s with no reset: handshake at edge %0d, response %b", what, handshake, response));
      return;
    end

    // old state to lose: count 5 and early_strobe
    write_check(ADDRESS_TS_LOAD, 32'h5, 4'hF, OKAY);
    pulse_strobe();
    wait_edges(100);
    pulse_strobe();
    wait_edges(20);
    read_check(ADDRESS_TS_COUNT, 32'h5, OKAY, " (before the reset)");
    read_check(ADDRESS_STATUS, STATUS_EARLY, OKAY, " (before the reset)");

    // rst_n low from 1 ns after the edge before the handshake, released after 11 edges
    start = edge_number + 20;
    start += start % 2;
    fall = start + latency - 1;
    release_edge = fall + 11;
    status_access(write, start, fall, release_edge, handshake, response_edge, first_valid, data, response);
    note($sformatf("%0s, edges from valid: rst_n low from 1 ns after edge %0d to 1 ns after edge %0d, handshake at edge %0d, response raised at edge %0d and taken at %0d",
                   what, fall - start, release_edge - start, handshake - start, first_valid - start, response_edge - start));
    if (handshake < 0 || response_edge < 0) begin
      report_error($sformatf("%0s with rst_n falling in the cycle before its handshake: no %0s", what, handshake < 0 ? "handshake" : "response"));
    end else if (first_valid < release_edge + 2) begin
      report_error($sformatf("%0s with rst_n falling in the cycle before its handshake: response raised at edge %0d, before the core reset ends at edge %0d (edges from valid)",
                             what, first_valid - start, release_edge + 2 - start));
    end
    if (response !== OKAY || (!write && data !== 32'h0)) begin
      report_error($sformatf("%0s with rst_n falling in the cycle before its handshake: got 0x%08h response %b, expected 0x00000000 OKAY", what, data, response));
    end
    read_check(ADDRESS_TS_COUNT, 32'h0, OKAY, " (after the reset)");
    read_check(ADDRESS_STATUS, 32'h0, OKAY, " (after the reset)");
  endtask

  task automatic run_status_reset();
    watchdog_edges = edge_number + 4000;
    status_access_as_reset_falls(0);
    status_access_as_reset_falls(1);
  endtask

  // tests of one run, in order, with both resets between them
  task automatic restart_block();
    axi_drop();
    drive_idle();
    axi_wait_pre();
    core_reset_bench = 1;
    axi_reset_bench = 1;
    repeat (8) @(negedge clk);
    #(period_ns / 8.0);
    core_reset_bench = 0;
    repeat (8) @(negedge clk);
    #(period_ns / 8.0);
    axi_reset_bench = 0;

    stimulus.delete();
    expected.delete();
    observed.delete();
    resets.delete();
    config_writes.delete();
    timed_writes.delete();
    timed_reads.delete();
    decisions.delete();
    strobes.delete();
    checks.delete();
    events.delete();
    case_loaded = 0;
    compared_bits = 0;
    compared_decisions = 0;
    output_mismatches = 0;
    case_end_edge = 0;
    case_done = 0;
    foreach (decision_count[b, c]) begin
      decision_count[b][c] = 0;
      decision_wrong[b][c] = 0;
      decision_first[b][c] = 0;
      decision_smallest[b][c] = 0;
    end
    case_offset = edge_number + 1;
  endtask

  task automatic run_test(input string name, output bit known);
    known = 1;
    case (name)
      "workload": run_workload();
      "regs": run_regs();
      "w1c": run_w1c();
      "reset_core": run_reset_core();
      "reset_axi": run_reset_axi();
      "reset_both": run_reset_both();
      "strobe": run_status_case("strobe");
      "overrun": run_status_case("overrun");
      "streams": run_status_case("streams");
      "levels": run_levels();
      "tsc_change": run_tsc_change();
      "decisions": run_decisions();
      "overrun_residual": run_overrun_residual();
      "status_reset": run_status_reset();
      "clip": run_status_case("clip");
      default: known = 0;
    endcase
  endtask

  initial begin
    bit known;
    string names[$];
    int first;
    int errors;
    if (!$value$plusargs("test=%s", test_name)) test_name = "";
    if ($value$plusargs("cases=%s", case_root)) begin
    end
    first = 0;
    for (int k = 0; k <= test_name.len(); k++) begin
      if (k == test_name.len() || test_name[k] == ",") begin
        names.push_back(test_name.substr(first, k - 1));
        first = k + 1;
      end
    end
    initial_reset();
    foreach (names[k]) begin
      if (k > 0) restart_block();
      errors = error_count;
      if (names.size() > 1) note($sformatf("test %0s from edge %0d", names[k], case_offset));
      run_test(names[k], known);
      if (!known) report_error($sformatf("unknown test '%0s'", names[k]));
      if (names.size() > 1) note($sformatf("test %0s: %0d errors", names[k], error_count - errors));
    end
    finished = 1;
    if (error_count == 0) begin
      note($sformatf("soft-bit outputs held at %0d edges, %0d registers.txt reads", hold_checks, timed_read_checks));
      $display("run %0s: %0d register accesses checked, no errors at edge %0d", test_name, register_checks, edge_number);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0s: %0d errors", test_name, error_count);
    end
    $finish;
  end

endmodule
