// Event counters and the sticky uncorrectable flag, core domain
module usid_counters (
  input  logic             clk_core,
  input  logic             rst_n,

  // Events, one bit per pipe or lane
  input  logic [3:0]       evt_local_corr,
  input  logic [3:0]       evt_local_uncorr,
  input  logic [3:0]       evt_wide_corr,
  input  logic [3:0]       evt_wide_uncorr,
  input  logic [3:0]       evt_member_corr,
  input  logic [3:0]       evt_member_uncorr,
  input  logic [3:0]       evt_protocol,
  input  logic             upd_valid,

  input  logic             irq_clear,
  output logic [7:0][15:0] counts,
  output logic             uncorr_flag
);

  logic [7:0][3:0] events;
  logic            uncorr_event;

  function automatic logic [2:0] count_ones(logic [3:0] bits);
    return {2'b00, bits[0]} + {2'b00, bits[1]} + {2'b00, bits[2]} + {2'b00, bits[3]};
  endfunction

  // The partitions' event pulses are registered once more here, so the
  // adders get a full cycle instead of the 362 ps left after the wire.
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      events <= '0;
    end else begin
      events <= {
        {3'b000, upd_valid},
        evt_protocol,
        evt_member_uncorr,
        evt_member_corr,
        evt_wide_uncorr,
        evt_wide_corr,
        evt_local_uncorr,
        evt_local_corr
      };
    end
  end

  // Counters, in register order from CNT_LOCAL_CORR. The six SEC-DED error
  // counters (0 to 5) saturate at 65,535 and hold there until a core reset;
  // CNT_PROTOCOL and CNT_UPDATES (6 and 7) wrap at 65,536.
  localparam int NUM_SATURATING = 6;

  for (genvar i = 0; i < 8; i++) begin : g_counter
    logic [16:0] sum;

    assign sum = {1'b0, counts[i]} + {14'd0, count_ones(events[i])};

    always_ff @(posedge clk_core) begin
      if (!rst_n) begin
        counts[i] <= '0;
      end else if (i < NUM_SATURATING && sum[16]) begin
        counts[i] <= 16'hFFFF;
      end else begin
        counts[i] <= sum[15:0];
      end
    end
  end

  // Sticky flag, a new event wins over the clear
  assign uncorr_event = |{events[1], events[3], events[5]};

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      uncorr_flag <= 1'b0;
    end else begin
      uncorr_flag <= uncorr_event || (uncorr_flag && !irq_clear);
    end
  end

endmodule
