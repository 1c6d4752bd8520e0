// Lookup pipe. A header enters the west port registers in S1 and hands its key
// to the ECMP lane in S2. It is matched against the blocks and ranges in S4
// and S5, reads one action word in S6 and S7, is corrected in S8 and decoded in
// S9, picks up its member in S15 and leaves as a result in S16. An update
// reaches the port register in cycle 3 together with its idle slot.
module usid_pipe
  import usid_pkg::*;
(
  input  logic                        clk_core,
  input  logic                        rst_n,

  input  logic                        hdr_valid,
  input  logic [DST_BITS-1:0]         hdr_dst,
  input  logic [KEY_BITS-1:0]         hdr_key,
  input  logic [META_BITS-1:0]        hdr_meta,

  output logic [KEY_BITS-1:0]         ecmp_key,
  output logic                        ecmp_key_valid,
  output logic                        ecmp_range_valid,
  output logic [9:0]                  ecmp_base,
  output logic [10:0]                 ecmp_count,
  input  logic [MEMBER_DATA_BITS-1:0] ecmp_member,
  input  logic [1:0]                  ecmp_status,
  input  logic                        ecmp_member_valid,

  output logic                        res_valid,
  output logic [2:0]                  res_kind,
  output logic [DST_BITS-1:0]         res_dst,
  output logic [META_BITS-1:0]        res_meta,
  output logic [ARG_BITS-1:0]         res_arg,
  output logic [1:0]                  res_err,

  input  logic                        upd_valid,
  input  logic [2:0]                  upd_table,
  input  logic [9:0]                  upd_index,
  input  logic [UPD_DATA_BITS-1:0]    upd_data,

  output logic                        evt_local_corr,
  output logic                        evt_local_uncorr,
  output logic                        evt_wide_corr,
  output logic                        evt_wide_uncorr,
  output logic                        evt_protocol,

  input  logic                        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [PIPE_CHAINS-1:0]      scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [PIPE_CHAINS-1:0]      scan_out
);

  localparam int LAST_STAGE = 15;

  typedef struct packed {
    logic [DST_BITS-1:0]  dst;
    logic [META_BITS-1:0] meta;
  } header_t;

  typedef struct packed {
    logic [2:0]  kind;
    logic [1:0]  err;
    logic        wide;
    logic [15:0] table_id;
  } outcome_t;

  logic                        rst_q;
  logic [LAST_STAGE:1]         valid_q;
  header_t                     header_q [1:LAST_STAGE];
  logic [KEY_BITS-1:0]         key_q;

  logic                        upd_cmd_valid;
  logic [2:0]                  upd_cmd_table;
  logic [9:0]                  upd_cmd_index;
  logic [UPD_DATA_BITS-1:0]    upd_cmd_data;
  logic                        range_write;
  logic                        block_write;
  logic                        local_write;
  logic                        wide_write;
  logic                        slot_drop;

  logic                        block_hit;
  logic                        range_hit;
  logic                        range_wide;
  logic [9:0]                  range_offset;
  logic                        lookup;

  logic                        macro_hold;
  logic [5:0]                  macro_ce;
  logic                        macro_we;
  logic [7:0]                  macro_addr;
  logic [ACTION_CODE_BITS-1:0] macro_wdata;
  logic [ACTION_CODE_BITS-1:0] macro_rdata [6];
  logic [5:0]                  word_select;
  logic [8:5]                  wide_q;

  logic [ACTION_CODE_BITS-1:0] codeword;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [ACTION_DATA_BITS-1:0] word;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0]                  word_status;
  logic                        entry_valid_q;
  logic [1:0]                  action_q;
  logic [20:0]                 param_q;
  logic [1:0]                  status_q;

  logic [2:0]                  kind;
  logic [2:0]                  s9_kind;
  logic [1:0]                  s9_err;
  logic                        s9_wide;
  logic [20:0]                 s9_param;
  outcome_t                    outcome_q [10:LAST_STAGE];

  logic [MEMBER_DATA_BITS-1:0] member_q;
  logic [1:0]                  member_status_q;

  logic [2:0]                  next_kind;
  logic [1:0]                  next_err;
  logic [DST_BITS-1:0]         next_dst;
  logic [ARG_BITS-1:0]         next_arg;
  logic                        result_clk;

  assign scan_out = '0;

  // Reset
  always_ff @(posedge clk_core) begin
    rst_q <= rst_n;
  end

  // Update port, cycle 3
  always_ff @(posedge clk_core) begin
    if (!rst_q) begin
      upd_cmd_valid <= 1'b0;
    end else begin
      upd_cmd_valid <= upd_valid;
    end
  end

  // The command stays in the port register until the next one, which comes
  // at least four cycles later, so the S5 register still finds it there at
  // the end of cycle 4.
  usid_pipe_stage #(
    .WIDTH(3 + 10 + UPD_DATA_BITS)
  ) u_upd_port (
    .clk(clk_core),
    .enable(upd_valid),
    .scan_en(scan_en),
    .d({upd_table, upd_index, upd_data}),
    .q({upd_cmd_table, upd_cmd_index, upd_cmd_data})
  );

  assign range_write = upd_cmd_valid && upd_cmd_table == TABLE_RANGE;
  assign block_write = upd_cmd_valid && upd_cmd_table == TABLE_BLOCK;
  assign slot_drop = upd_cmd_valid && valid_q[3];

  // Update shift stage, cycle 4
  always_ff @(posedge clk_core) begin
    if (!rst_q) begin
      local_write <= 1'b0;
      wide_write <= 1'b0;
    end else begin
      local_write <= upd_cmd_valid && upd_cmd_table == TABLE_LOCAL;
      wide_write <= upd_cmd_valid && upd_cmd_table == TABLE_WIDE;
    end
  end

  // Header valid
  always_ff @(posedge clk_core) begin
    if (!rst_q) begin
      valid_q <= '0;
    end else begin
      valid_q[1] <= hdr_valid;
      valid_q[3:2] <= valid_q[2:1];
      valid_q[4] <= valid_q[3] && !upd_cmd_valid;
      valid_q[LAST_STAGE:5] <= valid_q[LAST_STAGE-1:4];
    end
  end

  assign ecmp_key_valid = valid_q[2];

  // S1 port registers and S2 key hop
  usid_pipe_stage #(
    .WIDTH($bits(header_t) + KEY_BITS)
  ) u_s1 (
    .clk(clk_core),
    .enable(hdr_valid),
    .scan_en(scan_en),
    .d({hdr_dst, hdr_meta, hdr_key}),
    .q({header_q[1], key_q})
  );

  usid_pipe_stage #(
    .WIDTH($bits(header_t) + KEY_BITS)
  ) u_s2 (
    .clk(clk_core),
    .enable(valid_q[1]),
    .scan_en(scan_en),
    .d({header_q[1], key_q}),
    .q({header_q[2], ecmp_key})
  );

  // S3, S4
  for (genvar n = 3; n <= 4; n++) begin : g_match_stage
    usid_pipe_stage #(
      .WIDTH($bits(header_t))
    ) u_stage (
      .clk(clk_core),
      .enable(valid_q[n-1]),
      .scan_en(scan_en),
      .d(header_q[n-1]),
      .q(header_q[n])
    );
  end

  // Block and range match
  usid_block_match u_blocks (
    .clk(clk_core),
    .rst_n(rst_q),
    .scan_en(scan_en),
    .write(block_write),
    .index(upd_cmd_index[1:0]),
    .entry(upd_cmd_data[32:0]),
    .prefix(header_q[3].dst[127:96]),
    .hit(block_hit)
  );

  usid_range_classifier u_ranges (
    .clk(clk_core),
    .rst_n(rst_q),
    .scan_en(scan_en),
    .write(range_write),
    .index(upd_cmd_index[RANGE_INDEX_BITS-1:0]),
    .entry(upd_cmd_data),
    .usid(header_q[3].dst[95:80]),
    .hit(range_hit),
    .wide(range_wide),
    .offset(range_offset)
  );

  // Macro access, S5
  assign lookup = valid_q[4] && block_hit && range_hit;

  usid_pipe_access u_access (
    .clk(clk_core),
    .rst_n(rst_q),
    .lookup(lookup),
    .wide(range_wide),
    .offset(range_offset),
    .usid(header_q[4].dst[89:80]),
    .argument(header_q[4].dst[72:64]),
    .local_write(local_write),
    .wide_write(wide_write),
    .write_index(upd_cmd_index),
    .write_data(upd_cmd_data[ACTION_CODE_BITS-1:0]),
    .ce(macro_ce),
    .we(macro_we),
    .addr(macro_addr),
    .wdata(macro_wdata),
    .word_select(word_select)
  );

  // S5 to S8
  usid_pipe_stage #(
    .WIDTH($bits(header_t) + 1)
  ) u_s5 (
    .clk(clk_core),
    .enable(valid_q[4]),
    .scan_en(scan_en),
    .d({header_q[4], range_wide}),
    .q({header_q[5], wide_q[5]})
  );

  for (genvar n = 6; n <= 8; n++) begin : g_read_stage
    usid_pipe_stage #(
      .WIDTH($bits(header_t) + 1)
    ) u_stage (
      .clk(clk_core),
      .enable(valid_q[n-1]),
      .scan_en(scan_en),
      .d({header_q[n-1], wide_q[n-1]}),
      .q({header_q[n], wide_q[n]})
    );
  end

  // Macro chip enable hold, from shift mode until the core reset after it
  usid_macro_hold u_macro_hold (
    .clk(clk_core),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .hold(macro_hold)
  );

  // Action tables
  usid_sram_256x34 u_local0 (
    .clk(clk_core),
    .scan_en(scan_en),
    .ce_hold(macro_hold),
    .ce(macro_ce[0]),
    .we(macro_we),
    .addr(macro_addr),
    .wdata(macro_wdata),
    .rdata(macro_rdata[0])
  );

  usid_sram_256x34 u_local1 (
    .clk(clk_core),
    .scan_en(scan_en),
    .ce_hold(macro_hold),
    .ce(macro_ce[1]),
    .we(macro_we),
    .addr(macro_addr),
    .wdata(macro_wdata),
    .rdata(macro_rdata[1])
  );

  usid_sram_256x34 u_local2 (
    .clk(clk_core),
    .scan_en(scan_en),
    .ce_hold(macro_hold),
    .ce(macro_ce[2]),
    .we(macro_we),
    .addr(macro_addr),
    .wdata(macro_wdata),
    .rdata(macro_rdata[2])
  );

  usid_sram_256x34 u_local3 (
    .clk(clk_core),
    .scan_en(scan_en),
    .ce_hold(macro_hold),
    .ce(macro_ce[3]),
    .we(macro_we),
    .addr(macro_addr),
    .wdata(macro_wdata),
    .rdata(macro_rdata[3])
  );

  usid_sram_256x34 u_wide0 (
    .clk(clk_core),
    .scan_en(scan_en),
    .ce_hold(macro_hold),
    .ce(macro_ce[4]),
    .we(macro_we),
    .addr(macro_addr),
    .wdata(macro_wdata),
    .rdata(macro_rdata[4])
  );

  usid_sram_256x34 u_wide1 (
    .clk(clk_core),
    .scan_en(scan_en),
    .ce_hold(macro_hold),
    .ce(macro_ce[5]),
    .we(macro_we),
    .addr(macro_addr),
    .wdata(macro_wdata),
    .rdata(macro_rdata[5])
  );

  // Word select and correction, S8
  // Unselected wrappers hold the output of a macro that was not enabled,
  // which is undefined, so every word is masked by its select.
  always_comb begin
    codeword = '0;
    for (int m = 0; m < 6; m++) begin
      codeword = codeword | (macro_rdata[m] & {ACTION_CODE_BITS{word_select[m]}});
    end
  end

  usid_secded_dec #(
    .DATA_BITS(ACTION_DATA_BITS)
  ) u_action_ecc (
    .code(codeword),
    .data(word),
    .status(word_status)
  );

  // A header that read no word decodes an all-zero codeword, which is a
  // clean, invalid entry, so these registers need no valid qualifier.
  always_ff @(posedge clk_core) begin
    entry_valid_q <= word[26];
    action_q <= word[25:24];
    param_q <= word[20:0];
    status_q <= word_status;
  end

  // Events
  always_ff @(posedge clk_core) begin
    if (!rst_q) begin
      evt_local_corr <= 1'b0;
      evt_local_uncorr <= 1'b0;
      evt_wide_corr <= 1'b0;
      evt_wide_uncorr <= 1'b0;
      evt_protocol <= 1'b0;
    end else begin
      evt_local_corr <= !wide_q[8] && status_q == STATUS_CORRECTED;
      evt_local_uncorr <= !wide_q[8] && status_q == STATUS_UNCORRECTABLE;
      evt_wide_corr <= wide_q[8] && status_q == STATUS_CORRECTED;
      evt_wide_uncorr <= wide_q[8] && status_q == STATUS_UNCORRECTABLE;
      evt_protocol <= slot_drop;
    end
  end

  // Action decode and range hop, S9
  usid_action_decode u_decode (
    .entry_valid(entry_valid_q),
    .action(action_q),
    .status(status_q),
    .kind(kind)
  );

  always_ff @(posedge clk_core) begin
    if (!rst_q) begin
      ecmp_range_valid <= 1'b0;
    end else begin
      ecmp_range_valid <= kind == KIND_XCONNECT;
    end
  end

  usid_pipe_stage #(
    .WIDTH($bits(header_t) + 3 + 2 + 1 + 21)
  ) u_s9 (
    .clk(clk_core),
    .enable(valid_q[8]),
    .scan_en(scan_en),
    .d({header_q[8], kind, status_q, wide_q[8], param_q}),
    .q({header_q[9], s9_kind, s9_err, s9_wide, s9_param})
  );

  assign ecmp_base = s9_param[9:0];
  assign ecmp_count = s9_param[20:10];

  // S10 to S15
  usid_pipe_stage #(
    .WIDTH($bits(header_t) + $bits(outcome_t))
  ) u_s10 (
    .clk(clk_core),
    .enable(valid_q[9]),
    .scan_en(scan_en),
    .d({header_q[9], s9_kind, s9_err, s9_wide, s9_param[15:0]}),
    .q({header_q[10], outcome_q[10]})
  );

  for (genvar n = 11; n <= LAST_STAGE; n++) begin : g_return_stage
    usid_pipe_stage #(
      .WIDTH($bits(header_t) + $bits(outcome_t))
    ) u_stage (
      .clk(clk_core),
      .enable(valid_q[n-1]),
      .scan_en(scan_en),
      .d({header_q[n-1], outcome_q[n-1]}),
      .q({header_q[n], outcome_q[n]})
    );
  end

  // Member, S15
  usid_pipe_stage #(
    .WIDTH(MEMBER_DATA_BITS + 2)
  ) u_member (
    .clk(clk_core),
    .enable(ecmp_member_valid),
    .scan_en(scan_en),
    .d({ecmp_member, ecmp_status}),
    .q({member_q, member_status_q})
  );

  // Result, S16
  usid_result_assemble u_assemble (
    .kind(outcome_q[LAST_STAGE].kind),
    .err(outcome_q[LAST_STAGE].err),
    .wide(outcome_q[LAST_STAGE].wide),
    .table_id(outcome_q[LAST_STAGE].table_id),
    .dst(header_q[LAST_STAGE].dst),
    .member(member_q),
    .member_status(member_status_q),
    .res_kind(next_kind),
    .res_err(next_err),
    .res_dst(next_dst),
    .res_arg(next_arg)
  );

  always_ff @(posedge clk_core) begin
    if (!rst_q) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= valid_q[LAST_STAGE];
    end
  end

  // The result register holds the last valid result, and its gate also opens
  // during reset so that the outputs clear.
  usid_clock_gate u_result_gate (
    .clk(clk_core),
    .enable(valid_q[LAST_STAGE] || !rst_q),
    .scan_en(scan_en),
    .gclk(result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (!rst_q) begin
      res_kind <= KIND_MISS;
      res_dst <= '0;
      res_meta <= '0;
      res_arg <= '0;
      res_err <= STATUS_CLEAN;
    end else begin
      res_kind <= next_kind;
      res_dst <= next_dst;
      res_meta <= header_q[LAST_STAGE].meta;
      res_arg <= next_arg;
      res_err <= next_err;
    end
  end

endmodule
