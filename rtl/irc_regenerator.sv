module irc_regenerator #(
  parameter int E_WIDTH = 24
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic [2:0]                seq_phase,
  input  logic [7:0]                seq_slot,
  input  logic [6:0]                seq_cycle,
  input  logic [7:0]                seq_symbol,
  input  logic [1:0]                seq_carrier,
  input  logic [2:0]                tsc,
  input  logic [63:0]               h,
  input  logic                      h_valid,
  input  logic                      dec_valid,
  input  logic                      dec_bit,
  input  logic signed [E_WIDTH-1:0] e_out,
  input  logic                      e_valid,
  output logic signed [17:0]        d,
  output logic                      d_valid,
  output logic [31:0]               residual0,
  output logic [31:0]               residual1,
  output logic [31:0]               residual2
);

  localparam logic [2:0] PHASE_TRAIN = 3'd4;
  localparam logic [2:0] PHASE_LEFT = 3'd5;
  localparam logic [2:0] PHASE_RIGHT = 3'd6;
  localparam logic [6:0] CYCLE_FIRST_TERM = 7'd57;
  localparam logic [6:0] CYCLE_DECISION = 7'd60;
  localparam logic [6:0] CYCLE_TARGET = 7'd63;
  localparam logic [7:0] SLOT_LAST = 8'd155;
  localparam logic [6:0] CYCLE_LAST = 7'd95;

  // bit i is symbol 61 + i
  function automatic logic [25:0] tsc_code(input logic [2:0] index);
    case (index)
      3'd0: tsc_code = 26'b11101001000100001110100100;
      3'd1: tsc_code = 26'b11101101000111101110110100;
      3'd2: tsc_code = 26'b01110000100101110111000010;
      3'd3: tsc_code = 26'b01111000100010110111100010;
      3'd4: tsc_code = 26'b11010110000010011101011000;
      3'd5: tsc_code = 26'b01011100100000110101110010;
      3'd6: tsc_code = 26'b11111001010001101111100101;
      default: tsc_code = 26'b00111101110100100011110111;
    endcase
  endfunction

  // carry select, six bits of ripple per block
  function automatic logic [17:0] add18(input logic [17:0] a, input logic [17:0] b, input logic carry);
    logic [6:0] low;
    logic [6:0] middle0;
    logic [6:0] middle1;
    logic [5:0] high0;
    logic [5:0] high1;
    logic       middle_carry;
    low = {1'b0, a[5:0]} + {1'b0, b[5:0]} + 7'(carry);
    middle0 = {1'b0, a[11:6]} + {1'b0, b[11:6]};
    middle1 = {1'b0, a[11:6]} + {1'b0, b[11:6]} + 7'd1;
    high0 = a[17:12] + b[17:12];
    high1 = a[17:12] + b[17:12] + 6'd1;
    middle_carry = low[6] ? middle1[6] : middle0[6];
    add18 = {middle_carry ? high1 : high0, low[6] ? middle1[5:0] : middle0[5:0], low[5:0]};
  endfunction

  logic        train;
  logic        half;
  logic [25:0] code;
  logic [4:0]  known_index;
  logic        first;
  logic [2:0]  start_bits;

  assign train = seq_phase == PHASE_TRAIN;
  assign half = (seq_phase == PHASE_LEFT) || (seq_phase == PHASE_RIGHT);
  assign code = tsc_code(tsc);
  assign known_index = 5'(seq_symbol - 8'd61);

  // known symbols n0-1, n0-2, n0-3 of each run
  always_comb begin
    case (seq_phase)
      PHASE_TRAIN: begin
        first = seq_symbol == 8'd64;
        start_bits = {code[0], code[1], code[2]};
      end
      PHASE_LEFT: begin
        first = seq_symbol == 8'd3;
        start_bits = 3'b000;
      end
      PHASE_RIGHT: begin
        first = seq_symbol == 8'd87;
        start_bits = {code[23], code[24], code[25]};
      end
      default: begin
        first = 1'b0;
        start_bits = 3'b000;
      end
    endcase
  end

  // symbol history, newest in bit 0
  logic [2:0] history;
  logic       incoming;
  logic       pending;

  assign incoming = train ? code[known_index] : dec_bit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history <= '0;
      pending <= 1'b0;
    end else if (seq_cycle == 7'd0 && first) begin
      history <= start_bits;
    end else if (seq_cycle == CYCLE_DECISION) begin
      pending <= train || (half && dec_valid);
      if (train || (half && dec_valid)) begin
        history <= {history[1:0], incoming};
      end
    end
  end

  // target, oldest tap first, from q = 57
  logic signed [15:0] tap [4];
  logic [1:0]         term_index;
  logic               term_sign;
  logic [17:0]        term;
  logic               term_carry;
  logic [17:0]        partial;

  always_ff @(posedge clk) begin
    if (h_valid) begin
      for (int k = 0; k < 4; k++) begin
        tap[k] <= h[16*k +: 16];
      end
    end
  end

  // taps 3, 2, 1 use the history before the shift at q = 60
  assign term_index = 2'd0 - seq_cycle[1:0];
  assign term_sign = (term_index == 2'd0) ? incoming : history[term_index - 2'd1];

  always_ff @(posedge clk) begin
    if (seq_cycle >= CYCLE_FIRST_TERM && seq_cycle <= CYCLE_DECISION) begin
      term <= 18'(tap[term_index]) ^ {18{term_sign}};
      term_carry <= term_sign;
    end
    if (seq_cycle == CYCLE_FIRST_TERM + 7'd1) begin
      partial <= add18('0, term, term_carry);
    end else if (seq_cycle > CYCLE_FIRST_TERM + 7'd1 && seq_cycle <= CYCLE_DECISION + 7'd1) begin
      partial <= add18(partial, term, term_carry);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      d <= '0;
      d_valid <= 1'b0;
    end else if (seq_cycle == CYCLE_TARGET && pending) begin
      d <= partial;
      d_valid <= 1'b1;
    end else begin
      d_valid <= 1'b0;
    end
  end

  // residual sum over a burst, a byte per cycle
  logic [E_WIDTH-1:0] magnitude;
  logic               carry;
  logic [2:0]         byte_count;
  logic [8:0]         byte_sum;
  logic [31:0]        residual;

  assign byte_sum = 9'(residual[7:0]) + 9'(magnitude[7:0]) + 9'(carry);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      residual <= '0;
      magnitude <= '0;
      carry <= 1'b0;
      byte_count <= '0;
    end else if (seq_slot == 8'd0 && seq_cycle == 7'd0) begin
      residual <= '0;
      byte_count <= '0;
    end else if (e_valid) begin
      magnitude <= e_out[E_WIDTH-1] ? ~e_out : e_out;
      carry <= e_out[E_WIDTH-1];
      byte_count <= 3'd4;
    end else if (byte_count != 3'd0) begin
      magnitude <= magnitude >> 8;
      carry <= byte_sum[8];
      byte_count <= byte_count - 3'd1;
      if (byte_count == 3'd1 && byte_sum[8]) begin
        residual <= '1;
      end else begin
        residual <= {byte_sum[7:0], residual[31:8]};
      end
    end
  end

  // status read from axi_clk, so the reset is registered on clk and every bit takes it at the same edge
  logic        rst_n_registered;
  logic        burst_end;
  logic [31:0] latched;

  always_ff @(posedge clk) begin
    rst_n_registered <= rst_n;
  end

  assign burst_end = seq_slot == SLOT_LAST && seq_cycle == CYCLE_LAST;
  assign latched = rst_n_registered ? residual : '0;

  always_ff @(posedge clk) begin
    if (!rst_n_registered || (burst_end && seq_carrier == 2'd0)) begin
      residual0 <= latched;
    end
    if (!rst_n_registered || (burst_end && seq_carrier == 2'd1)) begin
      residual1 <= latched;
    end
    if (!rst_n_registered || (burst_end && seq_carrier == 2'd2)) begin
      residual2 <= latched;
    end
  end

endmodule
