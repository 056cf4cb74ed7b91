module irc_burst_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        smp_valid,
  input  logic [1:0]  smp_carrier,
  input  logic        smp_antenna,
  input  logic [15:0] smp_i,
  input  logic [15:0] smp_q,
  input  logic        smp_slot,
  output logic        strobe_rise,
  input  logic        strobe_accepted,
  input  logic        receiving,
  input  logic        rx_parity,
  input  logic        proc_parity,
  input  logic [1:0]  seq_carrier,
  input  logic [6:0]  seq_cycle,
  input  logic [2:0]  seq_phase,
  input  logic [7:0]  seq_symbol,
  input  logic [3:0]  level_shift,
  input  logic        level_shift_valid,
  output logic        rd_issue_valid,
  output logic [3:0]  rd_issue_tag,
  output logic        rd_valid,
  output logic [3:0]  rd_tag,
  output logic [15:0] rd_i,
  output logic [15:0] rd_q,
  output logic        bad_carrier,
  output logic        stream_overflow
);

  localparam int STREAM_WORDS = 160;
  localparam logic [2:0] PHASE_LEVEL = 3'd1;
  localparam logic [2:0] PHASE_CORR = 3'd2;
  localparam logic [2:0] PHASE_TRAIN = 3'd4;
  localparam logic [2:0] PHASE_LEFT = 3'd5;
  localparam logic [2:0] PHASE_RIGHT = 3'd6;

  logic        input_valid;
  logic [1:0]  input_carrier;
  logic        input_antenna;
  logic [15:0] input_i;
  logic [15:0] input_q;
  logic        input_slot;
  logic        previous_slot;

  logic        held_valid;
  logic [1:0]  held_carrier;
  logic        held_antenna;
  logic [15:0] held_i;
  logic [15:0] held_q;

  logic        sample_valid;
  logic [1:0]  sample_carrier;
  logic        sample_antenna;
  logic [15:0] sample_i;
  logic [15:0] sample_q;

  logic [5:0][7:0] sample_count;
  logic [5:0][7:0] frozen_count;
  logic [2:0]  stream;
  logic [7:0]  stream_count;
  logic [7:0]  sample_index;
  logic        sample_known;
  logic        sample_full;
  logic        sample_store;
  logic [15:0] negated_i;
  logic [15:0] negated_q;
  logic [31:0] derotated;
  logic [8:0]  sample_word;

  logic [3:0]  write_select;
  logic        write_bank;
  logic [7:0]  write_address;
  logic [31:0] write_data;

  logic        request;
  logic        request_antenna;
  logic [3:0]  request_tag;
  logic [7:0]  request_base;
  logic signed [8:0] request_offset;
  logic signed [8:0] request_sample;
  logic [7:0]  request_count;
  logic        request_zero;
  logic [8:0]  request_word;

  logic [3:0]  read_select;
  logic        read_bank;
  logic [7:0]  read_address;
  logic        macro_valid;
  logic [3:0]  macro_tag;
  logic        pair_valid;
  logic [3:0]  pair_tag;
  logic [3:0]  shift;

  logic [3:0][1:0]  macro_select;
  logic [3:0]       macro_write;
  logic [3:0][7:0]  macro_address;
  logic [3:0][1:0][31:0] macro_data;
  logic [3:0][31:0] pair_data;
  logic [31:0] staged;

  function automatic logic [15:0] saturated_negate(input logic [15:0] value);
    if (value == 16'h8000) begin
      return 16'h7fff;
    end
    return -value;
  endfunction

  function automatic logic [15:0] shifted(input logic [15:0] value, input logic [3:0] amount);
    logic [23:0] wide;
    wide = {{8{value[15]}}, value} << amount;
    if (wide[23:15] == {9{value[15]}}) begin
      return wide[15:0];
    end
    return value[15] ? 16'h8000 : 16'h7fff;
  endfunction

  // input register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      input_slot <= 1'b0;
      previous_slot <= 1'b0;
      strobe_rise <= 1'b0;
    end else begin
      input_valid <= smp_valid;
      input_slot <= smp_slot;
      previous_slot <= input_slot;
      strobe_rise <= input_slot && !previous_slot;
    end
  end

  always_ff @(posedge clk) begin
    input_carrier <= smp_carrier;
    input_antenna <= smp_antenna;
    input_i <= smp_i;
    input_q <= smp_q;
  end

  // hold two cycles until the sequencer has decided on the strobe
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      sample_valid <= 1'b0;
    end else begin
      held_valid <= input_valid;
      sample_valid <= held_valid;
    end
  end

  always_ff @(posedge clk) begin
    held_carrier <= input_carrier;
    held_antenna <= input_antenna;
    held_i <= input_i;
    held_q <= input_q;
    sample_carrier <= held_carrier;
    sample_antenna <= held_antenna;
    sample_i <= held_i;
    sample_q <= held_q;
  end

  // sample index
  assign stream = {sample_carrier, sample_antenna};
  assign stream_count = stream < 3'd6 ? sample_count[stream] : 8'd0;
  assign sample_index = strobe_accepted ? 8'd0 : stream_count;
  assign sample_known = sample_valid && receiving && sample_carrier != 2'd3;
  assign sample_full = sample_index == 8'(STREAM_WORDS);
  assign sample_store = sample_known && !sample_full;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_count <= '0;
      frozen_count <= '0;
      bad_carrier <= 1'b0;
      stream_overflow <= 1'b0;
    end else begin
      if (strobe_accepted) begin
        frozen_count <= sample_count;
      end
      for (int s = 0; s < 6; s++) begin
        if (sample_store && stream == 3'(s)) begin
          sample_count[s] <= sample_index + 8'd1;
        end else if (strobe_accepted) begin
          sample_count[s] <= 8'd0;
        end
      end
      bad_carrier <= sample_valid && sample_carrier == 2'd3;
      stream_overflow <= sample_known && sample_full;
    end
  end

  // derotation by j^-k
  assign negated_i = saturated_negate(sample_i);
  assign negated_q = saturated_negate(sample_q);

  always_comb begin
    case (sample_index[1:0])
      2'd0: derotated = {sample_i, sample_q};
      2'd1: derotated = {sample_q, negated_i};
      2'd2: derotated = {negated_i, negated_q};
      default: derotated = {negated_q, sample_i};
    endcase
  end

  assign sample_word = 9'(sample_carrier) * 9'(STREAM_WORDS) + 9'(sample_index);

  // write register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_select <= 4'd0;
    end else begin
      for (int r = 0; r < 4; r++) begin
        write_select[r] <= sample_store && {sample_antenna, rx_parity} == 2'(r);
      end
    end
  end

  always_ff @(posedge clk) begin
    write_bank <= sample_word[8];
    write_address <= sample_word[7:0];
    write_data <= derotated;
  end

  // read requests
  always_comb begin
    request = 1'b0;
    request_antenna = 1'b0;
    request_tag = 4'd0;
    request_base = seq_symbol;
    request_offset = 9'sd0;
    case (seq_phase)
      PHASE_LEVEL: begin
        request = seq_cycle < 7'd52;
        request_antenna = seq_cycle >= 7'd26;
        request_tag = {1'b0, request_antenna, 2'b11};
        request_base = request_antenna ? 8'd35 : 8'd61;
        request_offset = 9'(seq_cycle);
      end
      PHASE_CORR: begin
        request = seq_cycle < 7'd19;
        request_tag = 4'b1011;
        request_base = 8'd66;
        request_offset = 9'(seq_cycle);
      end
      PHASE_TRAIN, PHASE_LEFT, PHASE_RIGHT: begin
        request = seq_cycle < 7'd12;
        case (seq_cycle[3:0])
          4'd0: request_tag = 4'b0000;
          4'd1: request_tag = 4'b0001;
          4'd2: request_tag = 4'b0010;
          4'd3: request_tag = 4'b0100;
          4'd4: request_tag = 4'b0101;
          4'd5: request_tag = 4'b0110;
          4'd6: request_tag = 4'b1000;
          4'd7: request_tag = 4'b1001;
          4'd8: request_tag = 4'b1010;
          4'd9: request_tag = 4'b1100;
          4'd10: request_tag = 4'b1101;
          default: request_tag = 4'b1110;
        endcase
        request_antenna = request_tag[2];
        // lag 4 outside training
        if (request_tag[3] && seq_phase != PHASE_TRAIN) begin
          request_offset = 9'(request_tag[1:0]) - 9'sd5;
        end else begin
          request_offset = 9'(request_tag[1:0]) - 9'sd1;
        end
      end
      default: begin
      end
    endcase
  end

  assign request_sample = $signed({1'b0, request_base}) + request_offset;

  always_comb begin
    case ({seq_carrier, request_antenna})
      3'd0: request_count = frozen_count[0];
      3'd1: request_count = frozen_count[1];
      3'd2: request_count = frozen_count[2];
      3'd3: request_count = frozen_count[3];
      3'd4: request_count = frozen_count[4];
      default: request_count = frozen_count[5];
    endcase
  end

  assign request_zero = request_sample < 0 || request_sample[7:0] >= request_count;
  assign request_word = 9'(seq_carrier) * 9'(STREAM_WORDS) + 9'(request_base) + 9'(request_offset);

  // read address register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_issue_valid <= 1'b0;
      read_select <= 4'd0;
    end else begin
      rd_issue_valid <= request;
      for (int r = 0; r < 4; r++) begin
        read_select[r] <= request && !request_zero && {request_antenna, proc_parity} == 2'(r);
      end
    end
  end

  always_ff @(posedge clk) begin
    rd_issue_tag <= request_tag;
    read_bank <= request_word[8];
    read_address <= request_word[7:0];
  end

  // macro pairs, region = 2 * antenna + parity
  for (genvar r = 0; r < 4; r++) begin : g_region
    irc_buffer_pair u_pair (
      .clk             (clk),
      .rst_n           (rst_n),
      .write_select    (write_select[r]),
      .write_bank      (write_bank),
      .write_address   (write_address),
      .read_select     (read_select[r]),
      .read_bank       (read_bank),
      .read_address    (read_address),
      .macro_select    (macro_select[r]),
      .macro_write     (macro_write[r]),
      .macro_address   (macro_address[r]),
      .macro_data_low  (macro_data[r][0]),
      .macro_data_high (macro_data[r][1]),
      .read_data       (pair_data[r])
    );

    for (genvar h = 0; h < 2; h++) begin : g_half
      irc_sram u_sram (
        .clk        (clk),
        .select     (macro_select[r][h]),
        .write      (macro_write[r]),
        .address    (macro_address[r]),
        .write_data (write_data),
        .read_data  (macro_data[r][h])
      );
    end
  end

  // tag pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      macro_valid <= 1'b0;
      pair_valid <= 1'b0;
      rd_valid <= 1'b0;
    end else begin
      macro_valid <= rd_issue_valid;
      pair_valid <= macro_valid;
      rd_valid <= pair_valid;
    end
  end

  always_ff @(posedge clk) begin
    macro_tag <= rd_issue_tag;
    pair_tag <= macro_tag;
    rd_tag <= pair_tag;
  end

  // level shift, zero during slot 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shift <= 4'd0;
    end else if (seq_phase == PHASE_LEVEL && seq_cycle == 7'd0) begin
      shift <= 4'd0;
    end else if (level_shift_valid) begin
      shift <= level_shift;
    end
  end

  // staging register, unread pairs hold zero
  assign staged = pair_data[0] | pair_data[1] | pair_data[2] | pair_data[3];

  always_ff @(posedge clk) begin
    rd_i <= shifted(staged[31:16], shift);
    rd_q <= shifted(staged[15:0], shift);
  end

  assert property (@(posedge clk) disable iff (!rst_n) !rd_valid || $past(rd_issue_valid, 3) && $past(rd_issue_tag, 3) == rd_tag);

endmodule
