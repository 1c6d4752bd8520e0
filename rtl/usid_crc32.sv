// CRC-32 of the flow key, bit KEY_BITS-1 first, as one flat XOR layer
module usid_crc32
  import usid_pkg::*;
(
  input  logic [KEY_BITS-1:0] key,
  output logic [31:0]         crc
);

  localparam logic [31:0] POLYNOMIAL = 32'h04C11DB7;
  localparam logic [31:0] INITIAL = 32'hFFFFFFFF;

  // Runs the shift register once over symbolic inputs. Row j lists the key
  // bits whose XOR gives crc[j], and its top bit (KEY_BITS) stands for the
  // constant that the initial value leaves in it.
  function automatic logic [31:0][KEY_BITS:0] crc_rows();
    logic [31:0][KEY_BITS:0] state;
    logic [KEY_BITS:0] feedback;
    for (int j = 0; j < 32; j++) begin
      state[j] = '0;
      state[j][KEY_BITS] = INITIAL[j];
    end
    for (int i = KEY_BITS - 1; i >= 0; i--) begin
      feedback = state[31];
      feedback[i] = ~feedback[i];
      for (int j = 31; j > 0; j--) begin
        state[j] = POLYNOMIAL[j] ? state[j-1] ^ feedback : state[j-1];
      end
      state[0] = POLYNOMIAL[0] ? feedback : '0;
    end
    return state;
  endfunction

  localparam logic [31:0][KEY_BITS:0] ROWS = crc_rows();

  always_comb begin
    for (int j = 0; j < 32; j++) begin
      crc[j] = ^(ROWS[j] & {1'b1, key});
    end
  end

endmodule
