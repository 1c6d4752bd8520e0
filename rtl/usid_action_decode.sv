// Result kind of an action word; an uncorrectable word is an error whatever it holds
module usid_action_decode
  import usid_pkg::*;
(
  input  logic       entry_valid,
  input  logic [1:0] action,
  input  logic [1:0] status,
  output logic [2:0] kind
);

  always_comb begin
    if (status == STATUS_UNCORRECTABLE) begin
      kind = KIND_ERROR;
    end else if (!entry_valid) begin
      kind = KIND_MISS;
    end else begin
      case (action)
        ACTION_SHIFT: kind = KIND_SHIFT;
        ACTION_DECAP: kind = KIND_DECAP;
        ACTION_XCONNECT: kind = KIND_XCONNECT;
        default: kind = KIND_MISS;
      endcase
    end
  end

endmodule
