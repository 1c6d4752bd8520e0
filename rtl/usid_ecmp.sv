// ECMP partition: four lanes, each level with its pipe, and the member table
// update line. Lane k hashes pipe k's flow key and returns the member that
// the pipe's cross-connect selects. The pipe's result passes through the
// partition to the east pins without a register.
module usid_ecmp
  import usid_pkg::*;
(
  input  logic                        clk_core,
  input  logic                        rst_n,

  input  logic [KEY_BITS-1:0]         hop0_key,
  input  logic                        hop0_key_valid,
  input  logic                        hop0_range_valid,
  input  logic [9:0]                  hop0_base,
  input  logic [10:0]                 hop0_count,
  output logic [MEMBER_DATA_BITS-1:0] hop0_member,
  output logic [1:0]                  hop0_status,
  output logic                        hop0_member_valid,
  input  logic                        in0_valid,
  input  logic [2:0]                  in0_kind,
  input  logic [DST_BITS-1:0]         in0_dst,
  input  logic [META_BITS-1:0]        in0_meta,
  input  logic [ARG_BITS-1:0]         in0_arg,
  input  logic [1:0]                  in0_err,
  output logic                        res0_valid,
  output logic [2:0]                  res0_kind,
  output logic [DST_BITS-1:0]         res0_dst,
  output logic [META_BITS-1:0]        res0_meta,
  output logic [ARG_BITS-1:0]         res0_arg,
  output logic [1:0]                  res0_err,

  input  logic [KEY_BITS-1:0]         hop1_key,
  input  logic                        hop1_key_valid,
  input  logic                        hop1_range_valid,
  input  logic [9:0]                  hop1_base,
  input  logic [10:0]                 hop1_count,
  output logic [MEMBER_DATA_BITS-1:0] hop1_member,
  output logic [1:0]                  hop1_status,
  output logic                        hop1_member_valid,
  input  logic                        in1_valid,
  input  logic [2:0]                  in1_kind,
  input  logic [DST_BITS-1:0]         in1_dst,
  input  logic [META_BITS-1:0]        in1_meta,
  input  logic [ARG_BITS-1:0]         in1_arg,
  input  logic [1:0]                  in1_err,
  output logic                        res1_valid,
  output logic [2:0]                  res1_kind,
  output logic [DST_BITS-1:0]         res1_dst,
  output logic [META_BITS-1:0]        res1_meta,
  output logic [ARG_BITS-1:0]         res1_arg,
  output logic [1:0]                  res1_err,

  input  logic [KEY_BITS-1:0]         hop2_key,
  input  logic                        hop2_key_valid,
  input  logic                        hop2_range_valid,
  input  logic [9:0]                  hop2_base,
  input  logic [10:0]                 hop2_count,
  output logic [MEMBER_DATA_BITS-1:0] hop2_member,
  output logic [1:0]                  hop2_status,
  output logic                        hop2_member_valid,
  input  logic                        in2_valid,
  input  logic [2:0]                  in2_kind,
  input  logic [DST_BITS-1:0]         in2_dst,
  input  logic [META_BITS-1:0]        in2_meta,
  input  logic [ARG_BITS-1:0]         in2_arg,
  input  logic [1:0]                  in2_err,
  output logic                        res2_valid,
  output logic [2:0]                  res2_kind,
  output logic [DST_BITS-1:0]         res2_dst,
  output logic [META_BITS-1:0]        res2_meta,
  output logic [ARG_BITS-1:0]         res2_arg,
  output logic [1:0]                  res2_err,

  input  logic [KEY_BITS-1:0]         hop3_key,
  input  logic                        hop3_key_valid,
  input  logic                        hop3_range_valid,
  input  logic [9:0]                  hop3_base,
  input  logic [10:0]                 hop3_count,
  output logic [MEMBER_DATA_BITS-1:0] hop3_member,
  output logic [1:0]                  hop3_status,
  output logic                        hop3_member_valid,
  input  logic                        in3_valid,
  input  logic [2:0]                  in3_kind,
  input  logic [DST_BITS-1:0]         in3_dst,
  input  logic [META_BITS-1:0]        in3_meta,
  input  logic [ARG_BITS-1:0]         in3_arg,
  input  logic [1:0]                  in3_err,
  output logic                        res3_valid,
  output logic [2:0]                  res3_kind,
  output logic [DST_BITS-1:0]         res3_dst,
  output logic [META_BITS-1:0]        res3_meta,
  output logic [ARG_BITS-1:0]         res3_arg,
  output logic [1:0]                  res3_err,

  input  logic                        upd_valid,
  input  logic [2:0]                  upd_table,
  input  logic [9:0]                  upd_index,
  input  logic [UPD_DATA_BITS-1:0]    upd_data,
  output logic [3:0]                  evt_member_corr,
  output logic [3:0]                  evt_member_uncorr,

  input  logic                        scan_en,
  input  logic [ECMP_CHAINS-1:0]      scan_in,
  output logic [ECMP_CHAINS-1:0]      scan_out
);

  localparam int WRITE_STAGES = 7;

  // Reset port register
  logic rst_n_q;

  always_ff @(posedge clk_core) begin
    rst_n_q <= rst_n;
  end

  // Macro chip enable hold, from shift mode until the core reset after it
  logic macro_hold;

  usid_macro_hold u_macro_hold (
    .clk(clk_core),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .hold(macro_hold)
  );

  // Update port register (cycle 3)
  logic upd_valid_q;
  logic [2:0] upd_table_q;
  logic [9:0] upd_index_q;
  logic [MEMBER_CODE_BITS-1:0] upd_code_q;
  logic [UPD_DATA_BITS-MEMBER_CODE_BITS-1:0] unused_upd_data;

  // Bits 43:32 carry only range and block entries
  assign unused_upd_data = upd_data[UPD_DATA_BITS-1:MEMBER_CODE_BITS];

  always_ff @(posedge clk_core) begin
    if (!rst_n_q) begin
      upd_valid_q <= 1'b0;
    end else begin
      upd_valid_q <= upd_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    upd_table_q <= upd_table;
    upd_index_q <= upd_index;
    upd_code_q <= upd_data[MEMBER_CODE_BITS-1:0];
  end

  // Member write line, stages 1 to 7 (cycles 4 to 10)
  logic [WRITE_STAGES:1] write_valid;
  logic [WRITE_STAGES:1][9:0] write_index;
  logic [WRITE_STAGES:1][MEMBER_CODE_BITS-1:0] write_code;

  always_ff @(posedge clk_core) begin
    if (!rst_n_q) begin
      write_valid <= '0;
    end else begin
      write_valid[1] <= upd_valid_q && upd_table_q == TABLE_MEMBER;
      for (int s = 2; s <= WRITE_STAGES; s++) begin
        write_valid[s] <= write_valid[s-1];
      end
    end
  end

  always_ff @(posedge clk_core) begin
    write_index[1] <= upd_index_q;
    write_code[1] <= upd_code_q;
    for (int s = 2; s <= WRITE_STAGES; s++) begin
      write_index[s] <= write_index[s-1];
      write_code[s] <= write_code[s-1];
    end
  end

  // Lane 0 and its result feedthrough
  usid_ecmp_lane u_lane0 (
    .clk(clk_core),
    .rst_n(rst_n_q),
    .scan_en(scan_en),
    .macro_hold(macro_hold),
    .key(hop0_key),
    .key_valid(hop0_key_valid),
    .range_valid(hop0_range_valid),
    .member_base(hop0_base),
    .member_count(hop0_count),
    .write_valid(write_valid[WRITE_STAGES]),
    .write_index(write_index[WRITE_STAGES]),
    .write_code(write_code[WRITE_STAGES]),
    .member(hop0_member),
    .status(hop0_status),
    .member_valid(hop0_member_valid),
    .evt_corr(evt_member_corr[0]),
    .evt_uncorr(evt_member_uncorr[0])
  );

  assign res0_valid = in0_valid;
  assign res0_kind = in0_kind;
  assign res0_dst = in0_dst;
  assign res0_meta = in0_meta;
  assign res0_arg = in0_arg;
  assign res0_err = in0_err;

  // Lane 1 and its result feedthrough
  usid_ecmp_lane u_lane1 (
    .clk(clk_core),
    .rst_n(rst_n_q),
    .scan_en(scan_en),
    .macro_hold(macro_hold),
    .key(hop1_key),
    .key_valid(hop1_key_valid),
    .range_valid(hop1_range_valid),
    .member_base(hop1_base),
    .member_count(hop1_count),
    .write_valid(write_valid[WRITE_STAGES]),
    .write_index(write_index[WRITE_STAGES]),
    .write_code(write_code[WRITE_STAGES]),
    .member(hop1_member),
    .status(hop1_status),
    .member_valid(hop1_member_valid),
    .evt_corr(evt_member_corr[1]),
    .evt_uncorr(evt_member_uncorr[1])
  );

  assign res1_valid = in1_valid;
  assign res1_kind = in1_kind;
  assign res1_dst = in1_dst;
  assign res1_meta = in1_meta;
  assign res1_arg = in1_arg;
  assign res1_err = in1_err;

  // Lane 2 and its result feedthrough
  usid_ecmp_lane u_lane2 (
    .clk(clk_core),
    .rst_n(rst_n_q),
    .scan_en(scan_en),
    .macro_hold(macro_hold),
    .key(hop2_key),
    .key_valid(hop2_key_valid),
    .range_valid(hop2_range_valid),
    .member_base(hop2_base),
    .member_count(hop2_count),
    .write_valid(write_valid[WRITE_STAGES]),
    .write_index(write_index[WRITE_STAGES]),
    .write_code(write_code[WRITE_STAGES]),
    .member(hop2_member),
    .status(hop2_status),
    .member_valid(hop2_member_valid),
    .evt_corr(evt_member_corr[2]),
    .evt_uncorr(evt_member_uncorr[2])
  );

  assign res2_valid = in2_valid;
  assign res2_kind = in2_kind;
  assign res2_dst = in2_dst;
  assign res2_meta = in2_meta;
  assign res2_arg = in2_arg;
  assign res2_err = in2_err;

  // Lane 3 and its result feedthrough
  usid_ecmp_lane u_lane3 (
    .clk(clk_core),
    .rst_n(rst_n_q),
    .scan_en(scan_en),
    .macro_hold(macro_hold),
    .key(hop3_key),
    .key_valid(hop3_key_valid),
    .range_valid(hop3_range_valid),
    .member_base(hop3_base),
    .member_count(hop3_count),
    .write_valid(write_valid[WRITE_STAGES]),
    .write_index(write_index[WRITE_STAGES]),
    .write_code(write_code[WRITE_STAGES]),
    .member(hop3_member),
    .status(hop3_status),
    .member_valid(hop3_member_valid),
    .evt_corr(evt_member_corr[3]),
    .evt_uncorr(evt_member_uncorr[3])
  );

  assign res3_valid = in3_valid;
  assign res3_kind = in3_kind;
  assign res3_dst = in3_dst;
  assign res3_meta = in3_meta;
  assign res3_arg = in3_arg;
  assign res3_err = in3_err;

  // The chains are stitched in the layout. Until then their outputs are tied
  // low.
  logic [ECMP_CHAINS-1:0] unused_scan_in;

  assign unused_scan_in = scan_in;
  assign scan_out = '0;

endmodule
