// Extended Hamming encoder. Data bits fill the positions that are not powers
// of two, from position 3 up; bit 0 is the overall parity.
module usid_secded_enc #(
  parameter int DATA_BITS = 27,
  localparam int HAMMING_BITS = (DATA_BITS > 26) ? 6 : 5,
  localparam int CODE_BITS = DATA_BITS + HAMMING_BITS + 1
) (
  input  logic [DATA_BITS-1:0] data,
  output logic [CODE_BITS-1:0] code
);

  function automatic int data_position(int index);
    int position;
    int count;
    position = 0;
    count = -1;
    while (count < index) begin
      position++;
      if ((position & (position - 1)) != 0) begin
        count++;
      end
    end
    return position;
  endfunction

  logic [CODE_BITS-1:0] spread;
  logic [HAMMING_BITS-1:0] check;

  // Data into place
  always_comb begin
    spread = '0;
    for (int i = 0; i < DATA_BITS; i++) begin
      spread[data_position(i)] = data[i];
    end
  end

  // Hamming check bits
  always_comb begin
    for (int c = 0; c < HAMMING_BITS; c++) begin
      check[c] = 1'b0;
      for (int p = 1; p < CODE_BITS; p++) begin
        if (((p >> c) & 1) == 1) begin
          check[c] = check[c] ^ spread[p];
        end
      end
    end
  end

  // Overall parity
  always_comb begin
    code = spread;
    for (int c = 0; c < HAMMING_BITS; c++) begin
      code[1 << c] = check[c];
    end
    code[0] = ^code[CODE_BITS-1:1];
  end

endmodule
