// Macro access register (S5). Each cycle it holds at most one access to the
// six action macros, either the read of the header in S4 or an update's write
// from the shift stage. The one-hot select of a read rides two more cycles so
// that S7 can pick the registered word out of the six wrappers.
module usid_pipe_access
  import usid_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        lookup,
  input  logic                        wide,
  input  logic [9:0]                  offset,
  input  logic [9:0]                  usid,
  input  logic [8:0]                  argument,
  input  logic                        local_write,
  input  logic                        wide_write,
  input  logic [9:0]                  write_index,
  input  logic [ACTION_CODE_BITS-1:0] write_data,
  output logic [5:0]                  ce,
  output logic                        we,
  output logic [7:0]                  addr,
  output logic [ACTION_CODE_BITS-1:0] wdata,
  output logic [5:0]                  word_select
);

  logic [9:0] local_index;
  logic [8:0] wide_index;
  logic [5:0] read_ce;
  logic [7:0] read_addr;
  logic [5:0] write_ce;
  logic       write;
  logic [5:0] read_select;

  // Table index
  assign local_index = offset + usid;
  assign wide_index = offset[8:0] + argument;

  // Macros 0 to 3 hold the local table, 4 and 5 the wide table
  always_comb begin
    read_ce = '0;
    if (wide) begin
      read_ce[{2'b10, wide_index[8]}] = 1'b1;
      read_addr = wide_index[7:0];
    end else begin
      read_ce[{1'b0, local_index[9:8]}] = 1'b1;
      read_addr = local_index[7:0];
    end
  end

  always_comb begin
    write_ce = '0;
    if (wide_write) begin
      write_ce[{2'b10, write_index[8]}] = 1'b1;
    end else begin
      write_ce[{1'b0, write_index[9:8]}] = 1'b1;
    end
  end

  assign write = local_write || wide_write;

  // S5 register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ce <= '0;
      we <= 1'b0;
    end else if (write) begin
      ce <= write_ce;
      we <= 1'b1;
    end else begin
      ce <= lookup ? read_ce : '0;
      we <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    addr <= write ? write_index[7:0] : read_addr;
    wdata <= write_data;
  end

  // Read select, S6 and S7
  always_ff @(posedge clk) begin
    read_select <= we ? '0 : ce;
    word_select <= read_select;
  end

endmodule
