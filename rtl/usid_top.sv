// Top level of the micro-SID lookup block. It joins the four pipes and the
// ECMP partition, and holds the AHB slave, the update queue, the sequencer,
// the counters and the reset generation. The header, hop and result wires
// pass through with no logic.
module usid_top
  import usid_pkg::*;
  import usid_top_pkg::*;
(
  input  logic                  clk_core,
  input  logic                  clk_ahb,
  input  logic                  rst_core_n,
  input  logic                  rst_ahb_n,

  // Header, pipe 0
  input  logic                  hdr0_valid,
  input  logic [DST_BITS-1:0]   hdr0_dst,
  input  logic [KEY_BITS-1:0]   hdr0_key,
  input  logic [META_BITS-1:0]  hdr0_meta,

  // Header, pipe 1
  input  logic                  hdr1_valid,
  input  logic [DST_BITS-1:0]   hdr1_dst,
  input  logic [KEY_BITS-1:0]   hdr1_key,
  input  logic [META_BITS-1:0]  hdr1_meta,

  // Header, pipe 2
  input  logic                  hdr2_valid,
  input  logic [DST_BITS-1:0]   hdr2_dst,
  input  logic [KEY_BITS-1:0]   hdr2_key,
  input  logic [META_BITS-1:0]  hdr2_meta,

  // Header, pipe 3
  input  logic                  hdr3_valid,
  input  logic [DST_BITS-1:0]   hdr3_dst,
  input  logic [KEY_BITS-1:0]   hdr3_key,
  input  logic [META_BITS-1:0]  hdr3_meta,

  // Slot handshake
  output logic                  bubble_req,
  input  logic                  bubble_gnt,

  // Result, pipe 0
  output logic                  res0_valid,
  output logic [2:0]            res0_kind,
  output logic [DST_BITS-1:0]   res0_dst,
  output logic [META_BITS-1:0]  res0_meta,
  output logic [ARG_BITS-1:0]   res0_arg,
  output logic [1:0]            res0_err,

  // Result, pipe 1
  output logic                  res1_valid,
  output logic [2:0]            res1_kind,
  output logic [DST_BITS-1:0]   res1_dst,
  output logic [META_BITS-1:0]  res1_meta,
  output logic [ARG_BITS-1:0]   res1_arg,
  output logic [1:0]            res1_err,

  // Result, pipe 2
  output logic                  res2_valid,
  output logic [2:0]            res2_kind,
  output logic [DST_BITS-1:0]   res2_dst,
  output logic [META_BITS-1:0]  res2_meta,
  output logic [ARG_BITS-1:0]   res2_arg,
  output logic [1:0]            res2_err,

  // Result, pipe 3
  output logic                  res3_valid,
  output logic [2:0]            res3_kind,
  output logic [DST_BITS-1:0]   res3_dst,
  output logic [META_BITS-1:0]  res3_meta,
  output logic [ARG_BITS-1:0]   res3_arg,
  output logic [1:0]            res3_err,

  // AHB-Lite
  input  logic                  ahb_hsel,
  input  logic [11:0]           ahb_haddr,
  input  logic [1:0]            ahb_htrans,
  input  logic                  ahb_hwrite,
  input  logic [2:0]            ahb_hsize,
  input  logic [2:0]            ahb_hburst,
  input  logic [3:0]            ahb_hprot,
  input  logic [31:0]           ahb_hwdata,
  input  logic                  ahb_hready,
  output logic                  ahb_hreadyout,
  output logic [31:0]           ahb_hrdata,
  output logic                  ahb_hresp,
  output logic                  irq,

  // Scan
  input  logic                  scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int ECMP_SCAN_LSB = 4 * PIPE_CHAINS;
  localparam int TOP_SCAN_LSB = ECMP_SCAN_LSB + ECMP_CHAINS;

  logic                              core_rst_n;
  logic                              ahb_rst_n;
  logic                              core_in_reset;
  logic                              queue_core_rst_n;
  logic                              queue_ahb_rst_n;

  // Update bus
  logic                              upd_valid;
  logic [2:0]                        upd_table;
  logic [9:0]                        upd_index;
  logic [UPD_DATA_BITS-1:0]          upd_data;

  // Pipe to ECMP hops, one row per pipe
  logic [3:0][KEY_BITS-1:0]          hop_key;
  logic [3:0]                        hop_key_valid;
  logic [3:0]                        hop_range_valid;
  logic [3:0][9:0]                   hop_base;
  logic [3:0][10:0]                  hop_count;
  logic [3:0][MEMBER_DATA_BITS-1:0]  hop_member;
  logic [3:0][1:0]                   hop_status;
  logic [3:0]                        hop_member_valid;

  // Pipe results into the ECMP feedthroughs
  logic [3:0]                        pipe_res_valid;
  logic [3:0][2:0]                   pipe_res_kind;
  logic [3:0][DST_BITS-1:0]          pipe_res_dst;
  logic [3:0][META_BITS-1:0]         pipe_res_meta;
  logic [3:0][ARG_BITS-1:0]          pipe_res_arg;
  logic [3:0][1:0]                   pipe_res_err;

  // Events
  logic [3:0]                        evt_local_corr;
  logic [3:0]                        evt_local_uncorr;
  logic [3:0]                        evt_wide_corr;
  logic [3:0]                        evt_wide_uncorr;
  logic [3:0]                        evt_protocol;
  logic [3:0]                        evt_member_corr;
  logic [3:0]                        evt_member_uncorr;

  // Update queue
  update_entry_t                     push_entry;
  update_entry_t                     pop_entry;
  logic                              push;
  logic                              queue_full;
  logic                              queue_empty;
  logic                              queue_ready;
  logic                              pop;

  // Core-domain access and interrupt
  logic                              core_req;
  logic [3:0]                        core_select;
  logic                              core_ack;
  logic [15:0]                       core_value;
  logic [7:0][15:0]                  counts;
  logic                              irq_clear;
  logic                              uncorr_flag;

  logic                              unused_inputs;

  assign unused_inputs = ^{ahb_hsize, ahb_hburst, ahb_hprot, scan_in[SCAN_CHAINS-1:TOP_SCAN_LSB]};

  // Resets
  usid_resets u_resets (
    .clk_core(clk_core),
    .clk_ahb(clk_ahb),
    .rst_core_n(rst_core_n),
    .rst_ahb_n(rst_ahb_n),
    .core_rst_n(core_rst_n),
    .ahb_rst_n(ahb_rst_n),
    .core_in_reset(core_in_reset),
    .queue_core_rst_n(queue_core_rst_n),
    .queue_ahb_rst_n(queue_ahb_rst_n)
  );

  // Pipe 0
  usid_pipe u_pipe0 (
    .clk_core(clk_core),
    .rst_n(core_rst_n),
    .hdr_valid(hdr0_valid),
    .hdr_dst(hdr0_dst),
    .hdr_key(hdr0_key),
    .hdr_meta(hdr0_meta),
    .ecmp_key(hop_key[0]),
    .ecmp_key_valid(hop_key_valid[0]),
    .ecmp_range_valid(hop_range_valid[0]),
    .ecmp_base(hop_base[0]),
    .ecmp_count(hop_count[0]),
    .ecmp_member(hop_member[0]),
    .ecmp_status(hop_status[0]),
    .ecmp_member_valid(hop_member_valid[0]),
    .res_valid(pipe_res_valid[0]),
    .res_kind(pipe_res_kind[0]),
    .res_dst(pipe_res_dst[0]),
    .res_meta(pipe_res_meta[0]),
    .res_arg(pipe_res_arg[0]),
    .res_err(pipe_res_err[0]),
    .upd_valid(upd_valid),
    .upd_table(upd_table),
    .upd_index(upd_index),
    .upd_data(upd_data),
    .evt_local_corr(evt_local_corr[0]),
    .evt_local_uncorr(evt_local_uncorr[0]),
    .evt_wide_corr(evt_wide_corr[0]),
    .evt_wide_uncorr(evt_wide_uncorr[0]),
    .evt_protocol(evt_protocol[0]),
    .scan_en(scan_en),
    .scan_in(scan_in[9:0]),
    .scan_out(scan_out[9:0])
  );

  // Pipe 1
  usid_pipe u_pipe1 (
    .clk_core(clk_core),
    .rst_n(core_rst_n),
    .hdr_valid(hdr1_valid),
    .hdr_dst(hdr1_dst),
    .hdr_key(hdr1_key),
    .hdr_meta(hdr1_meta),
    .ecmp_key(hop_key[1]),
    .ecmp_key_valid(hop_key_valid[1]),
    .ecmp_range_valid(hop_range_valid[1]),
    .ecmp_base(hop_base[1]),
    .ecmp_count(hop_count[1]),
    .ecmp_member(hop_member[1]),
    .ecmp_status(hop_status[1]),
    .ecmp_member_valid(hop_member_valid[1]),
    .res_valid(pipe_res_valid[1]),
    .res_kind(pipe_res_kind[1]),
    .res_dst(pipe_res_dst[1]),
    .res_meta(pipe_res_meta[1]),
    .res_arg(pipe_res_arg[1]),
    .res_err(pipe_res_err[1]),
    .upd_valid(upd_valid),
    .upd_table(upd_table),
    .upd_index(upd_index),
    .upd_data(upd_data),
    .evt_local_corr(evt_local_corr[1]),
    .evt_local_uncorr(evt_local_uncorr[1]),
    .evt_wide_corr(evt_wide_corr[1]),
    .evt_wide_uncorr(evt_wide_uncorr[1]),
    .evt_protocol(evt_protocol[1]),
    .scan_en(scan_en),
    .scan_in(scan_in[19:10]),
    .scan_out(scan_out[19:10])
  );

  // Pipe 2
  usid_pipe u_pipe2 (
    .clk_core(clk_core),
    .rst_n(core_rst_n),
    .hdr_valid(hdr2_valid),
    .hdr_dst(hdr2_dst),
    .hdr_key(hdr2_key),
    .hdr_meta(hdr2_meta),
    .ecmp_key(hop_key[2]),
    .ecmp_key_valid(hop_key_valid[2]),
    .ecmp_range_valid(hop_range_valid[2]),
    .ecmp_base(hop_base[2]),
    .ecmp_count(hop_count[2]),
    .ecmp_member(hop_member[2]),
    .ecmp_status(hop_status[2]),
    .ecmp_member_valid(hop_member_valid[2]),
    .res_valid(pipe_res_valid[2]),
    .res_kind(pipe_res_kind[2]),
    .res_dst(pipe_res_dst[2]),
    .res_meta(pipe_res_meta[2]),
    .res_arg(pipe_res_arg[2]),
    .res_err(pipe_res_err[2]),
    .upd_valid(upd_valid),
    .upd_table(upd_table),
    .upd_index(upd_index),
    .upd_data(upd_data),
    .evt_local_corr(evt_local_corr[2]),
    .evt_local_uncorr(evt_local_uncorr[2]),
    .evt_wide_corr(evt_wide_corr[2]),
    .evt_wide_uncorr(evt_wide_uncorr[2]),
    .evt_protocol(evt_protocol[2]),
    .scan_en(scan_en),
    .scan_in(scan_in[29:20]),
    .scan_out(scan_out[29:20])
  );

  // Pipe 3
  usid_pipe u_pipe3 (
    .clk_core(clk_core),
    .rst_n(core_rst_n),
    .hdr_valid(hdr3_valid),
    .hdr_dst(hdr3_dst),
    .hdr_key(hdr3_key),
    .hdr_meta(hdr3_meta),
    .ecmp_key(hop_key[3]),
    .ecmp_key_valid(hop_key_valid[3]),
    .ecmp_range_valid(hop_range_valid[3]),
    .ecmp_base(hop_base[3]),
    .ecmp_count(hop_count[3]),
    .ecmp_member(hop_member[3]),
    .ecmp_status(hop_status[3]),
    .ecmp_member_valid(hop_member_valid[3]),
    .res_valid(pipe_res_valid[3]),
    .res_kind(pipe_res_kind[3]),
    .res_dst(pipe_res_dst[3]),
    .res_meta(pipe_res_meta[3]),
    .res_arg(pipe_res_arg[3]),
    .res_err(pipe_res_err[3]),
    .upd_valid(upd_valid),
    .upd_table(upd_table),
    .upd_index(upd_index),
    .upd_data(upd_data),
    .evt_local_corr(evt_local_corr[3]),
    .evt_local_uncorr(evt_local_uncorr[3]),
    .evt_wide_corr(evt_wide_corr[3]),
    .evt_wide_uncorr(evt_wide_uncorr[3]),
    .evt_protocol(evt_protocol[3]),
    .scan_en(scan_en),
    .scan_in(scan_in[39:30]),
    .scan_out(scan_out[39:30])
  );

  // ECMP
  usid_ecmp u_ecmp (
    .clk_core(clk_core),
    .rst_n(core_rst_n),
    .hop0_key(hop_key[0]),
    .hop0_key_valid(hop_key_valid[0]),
    .hop0_range_valid(hop_range_valid[0]),
    .hop0_base(hop_base[0]),
    .hop0_count(hop_count[0]),
    .hop0_member(hop_member[0]),
    .hop0_status(hop_status[0]),
    .hop0_member_valid(hop_member_valid[0]),
    .in0_valid(pipe_res_valid[0]),
    .in0_kind(pipe_res_kind[0]),
    .in0_dst(pipe_res_dst[0]),
    .in0_meta(pipe_res_meta[0]),
    .in0_arg(pipe_res_arg[0]),
    .in0_err(pipe_res_err[0]),
    .res0_valid(res0_valid),
    .res0_kind(res0_kind),
    .res0_dst(res0_dst),
    .res0_meta(res0_meta),
    .res0_arg(res0_arg),
    .res0_err(res0_err),
    .hop1_key(hop_key[1]),
    .hop1_key_valid(hop_key_valid[1]),
    .hop1_range_valid(hop_range_valid[1]),
    .hop1_base(hop_base[1]),
    .hop1_count(hop_count[1]),
    .hop1_member(hop_member[1]),
    .hop1_status(hop_status[1]),
    .hop1_member_valid(hop_member_valid[1]),
    .in1_valid(pipe_res_valid[1]),
    .in1_kind(pipe_res_kind[1]),
    .in1_dst(pipe_res_dst[1]),
    .in1_meta(pipe_res_meta[1]),
    .in1_arg(pipe_res_arg[1]),
    .in1_err(pipe_res_err[1]),
    .res1_valid(res1_valid),
    .res1_kind(res1_kind),
    .res1_dst(res1_dst),
    .res1_meta(res1_meta),
    .res1_arg(res1_arg),
    .res1_err(res1_err),
    .hop2_key(hop_key[2]),
    .hop2_key_valid(hop_key_valid[2]),
    .hop2_range_valid(hop_range_valid[2]),
    .hop2_base(hop_base[2]),
    .hop2_count(hop_count[2]),
    .hop2_member(hop_member[2]),
    .hop2_status(hop_status[2]),
    .hop2_member_valid(hop_member_valid[2]),
    .in2_valid(pipe_res_valid[2]),
    .in2_kind(pipe_res_kind[2]),
    .in2_dst(pipe_res_dst[2]),
    .in2_meta(pipe_res_meta[2]),
    .in2_arg(pipe_res_arg[2]),
    .in2_err(pipe_res_err[2]),
    .res2_valid(res2_valid),
    .res2_kind(res2_kind),
    .res2_dst(res2_dst),
    .res2_meta(res2_meta),
    .res2_arg(res2_arg),
    .res2_err(res2_err),
    .hop3_key(hop_key[3]),
    .hop3_key_valid(hop_key_valid[3]),
    .hop3_range_valid(hop_range_valid[3]),
    .hop3_base(hop_base[3]),
    .hop3_count(hop_count[3]),
    .hop3_member(hop_member[3]),
    .hop3_status(hop_status[3]),
    .hop3_member_valid(hop_member_valid[3]),
    .in3_valid(pipe_res_valid[3]),
    .in3_kind(pipe_res_kind[3]),
    .in3_dst(pipe_res_dst[3]),
    .in3_meta(pipe_res_meta[3]),
    .in3_arg(pipe_res_arg[3]),
    .in3_err(pipe_res_err[3]),
    .res3_valid(res3_valid),
    .res3_kind(res3_kind),
    .res3_dst(res3_dst),
    .res3_meta(res3_meta),
    .res3_arg(res3_arg),
    .res3_err(res3_err),
    .upd_valid(upd_valid),
    .upd_table(upd_table),
    .upd_index(upd_index),
    .upd_data(upd_data),
    .evt_member_corr(evt_member_corr),
    .evt_member_uncorr(evt_member_uncorr),
    .scan_en(scan_en),
    .scan_in(scan_in[TOP_SCAN_LSB-1:ECMP_SCAN_LSB]),
    .scan_out(scan_out[TOP_SCAN_LSB-1:ECMP_SCAN_LSB])
  );

  // The top's own chains are stitched in the layout
  assign scan_out[SCAN_CHAINS-1:TOP_SCAN_LSB] = '0;

  // AHB slave
  usid_ahb_slave u_ahb_slave (
    .clk_ahb(clk_ahb),
    .rst_n(ahb_rst_n),
    .core_in_reset(core_in_reset),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hresp(ahb_hresp),
    .queue_released(queue_ahb_rst_n),
    .queue_full(queue_full),
    .queue_empty(queue_empty),
    .queue_push(push),
    .queue_entry(push_entry),
    .core_req(core_req),
    .core_select(core_select),
    .core_ack(core_ack),
    .core_value(core_value),
    .uncorr_flag(uncorr_flag),
    .irq(irq)
  );

  // Update queue
  usid_update_queue u_update_queue (
    .clk_ahb(clk_ahb),
    .ahb_rst_n(queue_ahb_rst_n),
    .push(push),
    .push_entry(push_entry),
    .full(queue_full),
    .empty(queue_empty),
    .clk_core(clk_core),
    .core_rst_n(queue_core_rst_n),
    .pop(pop),
    .ready(queue_ready),
    .entry(pop_entry)
  );

  // Sequencer
  usid_sequencer u_sequencer (
    .clk_core(clk_core),
    .rst_n(core_rst_n),
    .queue_ready(queue_ready),
    .queue_entry(pop_entry),
    .queue_pop(pop),
    .bubble_req(bubble_req),
    .bubble_gnt(bubble_gnt),
    .upd_valid(upd_valid),
    .upd_table(upd_table),
    .upd_index(upd_index),
    .upd_data(upd_data)
  );

  // Counters
  usid_counters u_counters (
    .clk_core(clk_core),
    .rst_n(core_rst_n),
    .evt_local_corr(evt_local_corr),
    .evt_local_uncorr(evt_local_uncorr),
    .evt_wide_corr(evt_wide_corr),
    .evt_wide_uncorr(evt_wide_uncorr),
    .evt_member_corr(evt_member_corr),
    .evt_member_uncorr(evt_member_uncorr),
    .evt_protocol(evt_protocol),
    .upd_valid(upd_valid),
    .irq_clear(irq_clear),
    .counts(counts),
    .uncorr_flag(uncorr_flag)
  );

  usid_core_access u_core_access (
    .clk_core(clk_core),
    .rst_n(core_rst_n),
    .req(core_req),
    .select(core_select),
    .ack(core_ack),
    .value(core_value),
    .counts(counts),
    .irq_clear(irq_clear)
  );

endmodule
