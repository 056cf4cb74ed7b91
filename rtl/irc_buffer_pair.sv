module irc_buffer_pair (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        write_select,
  input  logic        write_bank,
  input  logic [7:0]  write_address,
  input  logic        read_select,
  input  logic        read_bank,
  input  logic [7:0]  read_address,
  output logic [1:0]  macro_select,
  output logic        macro_write,
  output logic [7:0]  macro_address,
  input  logic [31:0] macro_data_low,
  input  logic [31:0] macro_data_high,
  output logic [31:0] read_data
);

  logic data_pending;
  logic data_bank;

  // macro port
  assign macro_select[0] = write_select && !write_bank || read_select && !read_bank;
  assign macro_select[1] = write_select && write_bank || read_select && read_bank;
  assign macro_write = write_select;
  assign macro_address = write_select ? write_address : read_address;

  // bank capture
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_pending <= 1'b0;
      data_bank <= 1'b0;
    end else begin
      data_pending <= read_select;
      if (read_select) begin
        data_bank <= read_bank;
      end
    end
  end

  // pair read register, zero unless this pair was read
  always_ff @(posedge clk) begin
    if (!data_pending) begin
      read_data <= 32'd0;
    end else if (data_bank) begin
      read_data <= macro_data_high;
    end else begin
      read_data <= macro_data_low;
    end
  end

  // the pair shares one write enable, so a pair never reads and writes at once
  assert property (@(posedge clk) disable iff (!rst_n) !(write_select && read_select));

endmodule
