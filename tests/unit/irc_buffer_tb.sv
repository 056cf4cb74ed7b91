`timescale 1ns/1ps

module irc_buffer_tb;

  localparam int REPORT_LIMIT = 20;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;

  logic        smp_valid = 1'b0;
  logic [1:0]  smp_carrier = 2'd0;
  logic        smp_antenna = 1'b0;
  logic [15:0] smp_i = 16'd0;
  logic [15:0] smp_q = 16'd0;
  logic        smp_slot = 1'b0;
  logic        proc_enable = 1'b1;
  logic        cfg_ts_load_valid = 1'b0;
  logic [2:0]  cfg_ts_load_value = 3'd0;
  logic [3:0]  level_shift = 4'd0;
  logic        level_shift_valid = 1'b0;
  logic        soft_valid = 1'b0;
  logic [5:0]  soft_value = 6'd0;

  logic        strobe_rise;
  logic        rx_parity;
  logic        proc_parity;
  logic        proc_active;
  logic [1:0]  seq_carrier;
  logic [7:0]  seq_slot;
  logic [6:0]  seq_cycle;
  logic [2:0]  seq_phase;
  logic [7:0]  seq_symbol;
  logic [2:0]  ts_count;
  logic [2:0]  proc_burst_tag;
  logic        strobe_accepted;
  logic        strobe_early;
  logic        overrun;
  logic        receiving;
  logic        rd_issue_valid;
  logic [3:0]  rd_issue_tag;
  logic        rd_valid;
  logic [3:0]  rd_tag;
  logic [15:0] rd_i;
  logic [15:0] rd_q;
  logic        bad_carrier;
  logic        stream_overflow;
  logic        sb_valid;
  logic [5:0]  sb_soft;
  logic [1:0]  sb_carrier;
  logic [2:0]  sb_burst;

  irc_sequencer u_sequencer (
    .clk               (clk),
    .rst_n             (rst_n),
    .strobe_rise       (strobe_rise),
    .proc_enable       (proc_enable),
    .cfg_ts_load_valid (cfg_ts_load_valid),
    .cfg_ts_load_value (cfg_ts_load_value),
    .rx_parity         (rx_parity),
    .proc_parity       (proc_parity),
    .proc_active       (proc_active),
    .seq_carrier       (seq_carrier),
    .seq_slot          (seq_slot),
    .seq_cycle         (seq_cycle),
    .seq_phase         (seq_phase),
    .seq_symbol        (seq_symbol),
    .ts_count          (ts_count),
    .proc_burst_tag    (proc_burst_tag),
    .strobe_accepted   (strobe_accepted),
    .strobe_early      (strobe_early),
    .overrun           (overrun),
    .receiving         (receiving)
  );

  irc_burst_buffer u_buffer (
    .clk               (clk),
    .rst_n             (rst_n),
    .smp_valid         (smp_valid),
    .smp_carrier       (smp_carrier),
    .smp_antenna       (smp_antenna),
    .smp_i             (smp_i),
    .smp_q             (smp_q),
    .smp_slot          (smp_slot),
    .strobe_rise       (strobe_rise),
    .strobe_accepted   (strobe_accepted),
    .receiving         (receiving),
    .rx_parity         (rx_parity),
    .proc_parity       (proc_parity),
    .seq_carrier       (seq_carrier),
    .seq_cycle         (seq_cycle),
    .seq_phase         (seq_phase),
    .seq_symbol        (seq_symbol),
    .level_shift       (level_shift),
    .level_shift_valid (level_shift_valid),
    .rd_issue_valid    (rd_issue_valid),
    .rd_issue_tag      (rd_issue_tag),
    .rd_valid          (rd_valid),
    .rd_tag            (rd_tag),
    .rd_i              (rd_i),
    .rd_q              (rd_q),
    .bad_carrier       (bad_carrier),
    .stream_overflow   (stream_overflow)
  );

  irc_softbit_out u_output (
    .clk            (clk),
    .rst_n          (rst_n),
    .proc_active    (proc_active),
    .seq_cycle      (seq_cycle),
    .seq_carrier    (seq_carrier),
    .proc_burst_tag (proc_burst_tag),
    .soft_valid     (soft_valid),
    .soft_value     (soft_value),
    .sb_valid       (sb_valid),
    .sb_soft        (sb_soft),
    .sb_carrier     (sb_carrier),
    .sb_burst       (sb_burst)
  );

  always #6.25 clk = ~clk;

  // case files
  int stimulus[$][7];
  int control[$][3];
  int events[$][3];
  int reads[$][4];
  int soft_bits[$][4];
  int last_edge;

  function automatic int open_case(input string name);
    string directory;
    int fd;
    if (!$value$plusargs("case=%s", directory)) begin
      directory = "tests/cases/unit_buffer";
    end
    fd = $fopen({directory, "/", name}, "r");
    if (fd == 0) begin
      $display("FAIL cannot open %s/%s", directory, name);
      $finish;
    end
    return fd;
  endfunction

  initial begin
    int fd;
    string line;
    int t;
    int v [6];

    fd = open_case("stimulus.txt");
    while ($fgets(line, fd)) begin
      if (line.len() > 1 && line[0] != "#") begin
        void'($sscanf(line, "%d %d %d %d %d %d %d", t, v[0], v[1], v[2], v[3], v[4], v[5]));
        stimulus.push_back('{t, v[0], v[1], v[2], v[3], v[4], v[5]});
      end
    end
    $fclose(fd);

    fd = open_case("control.txt");
    while ($fgets(line, fd)) begin
      if (line.len() > 1 && line[0] != "#") begin
        void'($sscanf(line, "%d %d %d", t, v[0], v[1]));
        control.push_back('{t, v[0], v[1]});
      end
    end
    $fclose(fd);

    fd = open_case("events.txt");
    while ($fgets(line, fd)) begin
      if (line.len() > 1 && line[0] != "#") begin
        void'($sscanf(line, "%d %d %d", t, v[0], v[1]));
        events.push_back('{t, v[0], v[1]});
      end
    end
    $fclose(fd);

    fd = open_case("reads.txt");
    while ($fgets(line, fd)) begin
      if (line.len() > 1 && line[0] != "#") begin
        void'($sscanf(line, "%d %d %d %d", t, v[0], v[1], v[2]));
        reads.push_back('{t, v[0], v[1], v[2]});
      end
    end
    $fclose(fd);

    fd = open_case("expected.txt");
    while ($fgets(line, fd)) begin
      if (line.len() > 1 && line[0] != "#") begin
        void'($sscanf(line, "%d %d %d %d", t, v[0], v[1], v[2]));
        soft_bits.push_back('{t, v[0], v[1], v[2]});
      end
    end
    $fclose(fd);

    fd = open_case("end.txt");
    while ($fgets(line, fd)) begin
      if (line.len() > 1 && line[0] != "#") begin
        void'($sscanf(line, "%d", last_edge));
      end
    end
    $fclose(fd);
  end

  // edge count, edge 0 is the first with rst_n high
  int edge_count = -1;
  int errors = 0;
  int checked_reads = 0;
  int checked_soft = 0;
  int checked_events = 0;
  int stimulus_index = 0;
  int control_index = 0;
  int event_index = 0;
  int read_index = 0;
  int soft_index = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      edge_count <= edge_count + 1;
    end
  end

  task automatic fail(input string message);
    errors++;
    if (errors <= REPORT_LIMIT) begin
      $display("error at edge %0d: %s", edge_count, message);
    end
  endtask

  initial begin
    repeat (6) @(negedge clk);
    rst_n = 1'b1;
  end

  // check what edge_count loaded, drive what edge_count + 1 samples
  always @(negedge clk) begin
    if (rst_n) begin
      int expected [5];
      int next;

      for (int e = 0; e < 5; e++) begin
        expected[e] = 0;
      end
      while (event_index < events.size() && events[event_index][0] == edge_count) begin
        expected[events[event_index][1]] = 1;
        if (events[event_index][1] == 0 && int'(ts_count) != events[event_index][2]) begin
          fail($sformatf("ts_count %0d, expected %0d", ts_count, events[event_index][2]));
        end
        event_index++;
        checked_events++;
      end
      if (int'(strobe_accepted) != expected[0]) fail($sformatf("strobe_accepted %0d", strobe_accepted));
      if (int'(strobe_early) != expected[1]) fail($sformatf("strobe_early %0d", strobe_early));
      if (int'(overrun) != expected[2]) fail($sformatf("overrun %0d", overrun));
      if (int'(bad_carrier) != expected[3]) fail($sformatf("bad_carrier %0d", bad_carrier));
      if (int'(stream_overflow) != expected[4]) fail($sformatf("stream_overflow %0d", stream_overflow));

      if (read_index < reads.size() && reads[read_index][0] == edge_count) begin
        if (!rd_valid) begin
          fail($sformatf("missing read tag %0d", reads[read_index][1]));
        end else if (int'(rd_tag) != reads[read_index][1] || int'($signed(rd_i)) != reads[read_index][2]
                     || int'($signed(rd_q)) != reads[read_index][3]) begin
          fail($sformatf("read tag %0d i %0d q %0d, expected tag %0d i %0d q %0d", rd_tag, $signed(rd_i),
                         $signed(rd_q), reads[read_index][1], reads[read_index][2], reads[read_index][3]));
        end
        read_index++;
        checked_reads++;
      end else if (rd_valid) begin
        fail($sformatf("unexpected read tag %0d", rd_tag));
      end

      if (soft_index < soft_bits.size() && soft_bits[soft_index][0] == edge_count) begin
        if (!sb_valid) begin
          fail($sformatf("missing soft bit %0d", soft_bits[soft_index][1]));
        end else if (int'($signed(sb_soft)) != soft_bits[soft_index][1] || int'(sb_carrier) != soft_bits[soft_index][2]
                     || int'(sb_burst) != soft_bits[soft_index][3]) begin
          fail($sformatf("soft %0d carrier %0d burst %0d, expected %0d %0d %0d", $signed(sb_soft), sb_carrier,
                         sb_burst, soft_bits[soft_index][1], soft_bits[soft_index][2], soft_bits[soft_index][3]));
        end
        soft_index++;
        checked_soft++;
      end else if (sb_valid) begin
        fail("unexpected soft bit");
      end

      next = edge_count + 1;
      smp_valid = 1'b0;
      smp_carrier = 2'd0;
      smp_antenna = 1'b0;
      smp_i = 16'd0;
      smp_q = 16'd0;
      smp_slot = 1'b0;
      if (stimulus_index < stimulus.size() && stimulus[stimulus_index][0] == next) begin
        smp_valid = stimulus[stimulus_index][1] != 0;
        smp_carrier = 2'(stimulus[stimulus_index][2]);
        smp_antenna = stimulus[stimulus_index][3] != 0;
        smp_i = 16'(stimulus[stimulus_index][4]);
        smp_q = 16'(stimulus[stimulus_index][5]);
        smp_slot = stimulus[stimulus_index][6] != 0;
        stimulus_index++;
      end

      // the register file clears a pending load at the accepted strobe
      if (strobe_accepted) begin
        cfg_ts_load_valid = 1'b0;
      end
      level_shift_valid = 1'b0;
      soft_valid = 1'b0;
      while (control_index < control.size() && control[control_index][0] == next) begin
        case (control[control_index][1])
          0: proc_enable = control[control_index][2] != 0;
          1: begin
            cfg_ts_load_valid = 1'b1;
            cfg_ts_load_value = 3'(control[control_index][2]);
          end
          2: begin
            level_shift_valid = 1'b1;
            level_shift = 4'(control[control_index][2]);
          end
          default: begin
            soft_valid = 1'b1;
            soft_value = 6'(control[control_index][2]);
          end
        endcase
        control_index++;
      end

      if (edge_count >= last_edge) begin
        if (read_index != reads.size() || soft_index != soft_bits.size() || event_index != events.size()) begin
          fail("records left unchecked");
        end
        $display("unit_buffer: %0d reads, %0d soft bits, %0d events checked over %0d edges, %0d errors",
                 checked_reads, checked_soft, checked_events, edge_count, errors);
        if (errors == 0) begin
          $display("PASS");
        end else begin
          $display("FAIL");
        end
        $finish;
      end
    end
  end

endmodule
