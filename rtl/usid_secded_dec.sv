// Extended Hamming decoder. One flipped bit is corrected (status 01); two, or
// a syndrome that points past the word, are reported uncorrectable (10).
module usid_secded_dec #(
  parameter int DATA_BITS = 27,
  localparam int HAMMING_BITS = (DATA_BITS > 26) ? 6 : 5,
  localparam int CODE_BITS = DATA_BITS + HAMMING_BITS + 1
) (
  input  logic [CODE_BITS-1:0] code,
  output logic [DATA_BITS-1:0] data,
  output logic [1:0]           status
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

  logic [HAMMING_BITS-1:0] syndrome;
  logic parity;
  logic [CODE_BITS-1:0] flip;
  logic [CODE_BITS-1:0] fixed;

  // Syndrome and parity
  always_comb begin
    for (int c = 0; c < HAMMING_BITS; c++) begin
      syndrome[c] = 1'b0;
      for (int p = 1; p < CODE_BITS; p++) begin
        if (((p >> c) & 1) == 1) begin
          syndrome[c] = syndrome[c] ^ code[p];
        end
      end
    end
    parity = ^code;
  end

  // Correction
  always_comb begin
    for (int p = 0; p < CODE_BITS; p++) begin
      flip[p] = parity && (syndrome == HAMMING_BITS'(p));
    end
    fixed = code ^ flip;
    for (int i = 0; i < DATA_BITS; i++) begin
      data[i] = fixed[data_position(i)];
    end
  end

  // Status
  always_comb begin
    if (!parity && syndrome == '0) begin
      status = 2'b00;
    end else if (parity && int'(syndrome) < CODE_BITS) begin
      status = 2'b01;
    end else begin
      status = 2'b10;
    end
  end

endmodule
