// One ECMP lane, level with its pipe. It hashes the pipe's flow key in S4 and
// holds the hash until the pipe sends the member base and count in S10. S11
// scales the hash into the member range and addresses the lane's own copy of
// the member table, and S14 returns the corrected member word to the pipe.
module usid_ecmp_lane
  import usid_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        macro_hold,

  input  logic [KEY_BITS-1:0]         key,
  input  logic                        key_valid,
  input  logic                        range_valid,
  input  logic [9:0]                  member_base,
  input  logic [10:0]                 member_count,

  input  logic                        write_valid,
  input  logic [9:0]                  write_index,
  input  logic [MEMBER_CODE_BITS-1:0] write_code,

  output logic [MEMBER_DATA_BITS-1:0] member,
  output logic [1:0]                  status,
  output logic                        member_valid,
  output logic                        evt_corr,
  output logic                        evt_uncorr
);

  // S3 key
  logic [KEY_BITS-1:0] key_s3;
  logic key_valid_s3;

  always_ff @(posedge clk) begin
    key_s3 <= key;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      key_valid_s3 <= 1'b0;
    end else begin
      key_valid_s3 <= key_valid;
    end
  end

  // S4 hash, held to S10
  logic [31:0] crc;
  logic [10:4][31:0] hash;
  logic [10:4] hash_valid;

  usid_crc32 u_crc (
    .key(key_s3),
    .crc(crc)
  );

  always_ff @(posedge clk) begin
    hash[4] <= crc;
    for (int s = 5; s <= 10; s++) begin
      hash[s] <= hash[s-1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hash_valid <= '0;
    end else begin
      hash_valid[4] <= key_valid_s3;
      for (int s = 5; s <= 10; s++) begin
        hash_valid[s] <= hash_valid[s-1];
      end
    end
  end

  // S10 member range
  logic range_valid_s10;
  logic [9:0] base_s10;
  logic [10:0] count_s10;

  always_ff @(posedge clk) begin
    base_s10 <= member_base;
    count_s10 <= member_count;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      range_valid_s10 <= 1'b0;
    end else begin
      range_valid_s10 <= range_valid;
    end
  end

  // S11 macro address and control
  logic [9:0] lookup_index;
  logic lookup;
  logic [9:0] member_index;
  logic [3:0] ce_s11;
  logic we_s11;
  logic [7:0] addr_s11;
  logic [MEMBER_CODE_BITS-1:0] wdata_s11;

  usid_member_scale u_scale (
    .hash(hash[10]),
    .base(base_s10),
    .count(count_s10),
    .index(lookup_index)
  );

  // A member write takes the S11 register ahead of a lookup. The two never
  // meet in normal operation, because the pipe drops any header in the
  // update slot.
  assign lookup = range_valid_s10 && hash_valid[10];
  assign member_index = write_valid ? write_index : lookup_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ce_s11 <= '0;
      we_s11 <= 1'b0;
    end else begin
      ce_s11 <= (write_valid || lookup) ? 4'b0001 << member_index[9:8] : 4'b0000;
      we_s11 <= write_valid;
    end
  end

  always_ff @(posedge clk) begin
    addr_s11 <= member_index[7:0];
    wdata_s11 <= write_code;
  end

  // S12 and S13 read tracking
  logic [3:0] read_s12;
  logic [3:0] read_s13;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_s12 <= '0;
      read_s13 <= '0;
    end else begin
      read_s12 <= we_s11 ? 4'b0000 : ce_s11;
      read_s13 <= read_s12;
    end
  end

  // Member table, one macro per quarter
  logic [3:0][MEMBER_CODE_BITS-1:0] rdata;

  usid_sram_256x32 u_member0 (
    .clk(clk),
    .scan_en(scan_en),
    .ce_hold(macro_hold),
    .ce(ce_s11[0]),
    .we(we_s11),
    .addr(addr_s11),
    .wdata(wdata_s11),
    .rdata(rdata[0])
  );

  usid_sram_256x32 u_member1 (
    .clk(clk),
    .scan_en(scan_en),
    .ce_hold(macro_hold),
    .ce(ce_s11[1]),
    .we(we_s11),
    .addr(addr_s11),
    .wdata(wdata_s11),
    .rdata(rdata[1])
  );

  usid_sram_256x32 u_member2 (
    .clk(clk),
    .scan_en(scan_en),
    .ce_hold(macro_hold),
    .ce(ce_s11[2]),
    .we(we_s11),
    .addr(addr_s11),
    .wdata(wdata_s11),
    .rdata(rdata[2])
  );

  usid_sram_256x32 u_member3 (
    .clk(clk),
    .scan_en(scan_en),
    .ce_hold(macro_hold),
    .ce(ce_s11[3]),
    .we(we_s11),
    .addr(addr_s11),
    .wdata(wdata_s11),
    .rdata(rdata[3])
  );

  // S13 select and correction. With no read the mux gives zero, which
  // decodes as a clean word, so the events need no valid of their own.
  logic [MEMBER_CODE_BITS-1:0] code;
  logic [MEMBER_DATA_BITS-1:0] corrected;
  logic [1:0] code_status;

  always_comb begin
    code = '0;
    for (int m = 0; m < 4; m++) begin
      code = code | (rdata[m] & {MEMBER_CODE_BITS{read_s13[m]}});
    end
  end

  usid_secded_dec #(
    .DATA_BITS(MEMBER_DATA_BITS)
  ) u_decode (
    .code(code),
    .data(corrected),
    .status(code_status)
  );

  // S14 return hop
  always_ff @(posedge clk) begin
    member <= corrected;
    status <= code_status;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      member_valid <= 1'b0;
      evt_corr <= 1'b0;
      evt_uncorr <= 1'b0;
    end else begin
      member_valid <= |read_s13;
      evt_corr <= code_status == STATUS_CORRECTED;
      evt_uncorr <= code_status == STATUS_UNCORRECTABLE;
    end
  end

endmodule
