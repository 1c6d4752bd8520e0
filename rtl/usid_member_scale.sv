// Member index: bits 41:32 of hash * count + base * 2**32
module usid_member_scale (
  input  logic [31:0] hash,
  input  logic [9:0]  base,
  input  logic [10:0] count,
  output logic [9:0]  index
);

  logic [31:0] unused_fraction;

  // The sum wraps at 2**42, which is the modulo 1,024 on the index.
  assign {index, unused_fraction} = 42'(hash) * 42'(count) + {base, 32'd0};

endmodule
