// S16 result: final kind, argument, error status and shifted destination
module usid_result_assemble
  import usid_pkg::*;
(
  input  logic [2:0]                  kind,
  input  logic [1:0]                  err,
  input  logic                        wide,
  input  logic [15:0]                 table_id,
  input  logic [DST_BITS-1:0]         dst,
  input  logic [MEMBER_DATA_BITS-1:0] member,
  input  logic [1:0]                  member_status,
  output logic [2:0]                  res_kind,
  output logic [1:0]                  res_err,
  output logic [DST_BITS-1:0]         res_dst,
  output logic [ARG_BITS-1:0]         res_arg
);

  logic                member_bad;
  logic                shift;
  logic [DST_BITS-1:0] shifted;

  assign member_bad = member_status == STATUS_UNCORRECTABLE;

  // Container moves up, block stays
  assign shifted = wide ? {dst[127:96], dst[63:0], 32'h0} : {dst[127:96], dst[79:0], 16'h0};

  always_comb begin
    res_kind = kind;
    res_err = err;
    res_arg = '0;
    shift = 1'b0;
    case (kind)
      KIND_SHIFT: begin
        res_arg = ARG_BITS'(table_id);
        shift = 1'b1;
      end
      KIND_DECAP: begin
        res_arg = ARG_BITS'(table_id);
      end
      KIND_XCONNECT: begin
        if (member_bad) begin
          res_kind = KIND_ERROR;
          res_err = STATUS_UNCORRECTABLE;
        end else begin
          res_arg = member;
          // The action word of a cross-connect is never uncorrectable, so the
          // OR of the two statuses is the worse one.
          res_err = err | member_status;
          shift = 1'b1;
        end
      end
      default: begin
      end
    endcase
    res_dst = shift ? shifted : dst;
  end

endmodule
