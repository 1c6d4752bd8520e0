// Reset generation for both clock domains and the update queue. Every reset
// here is asserted and released on its own clock, and the AHB side keeps its
// view of the core reset high from shortly after rst_core_n falls until the
// core logic has left reset. The usid_reset_sync chains stay out of scan.
module usid_resets (
  input  logic clk_core,
  input  logic clk_ahb,
  input  logic rst_core_n,
  input  logic rst_ahb_n,

  output logic core_rst_n,
  output logic ahb_rst_n,
  output logic core_in_reset,
  output logic queue_core_rst_n,
  output logic queue_ahb_rst_n
);

  logic core_delayed_n;
  logic ahb_sync_n;
  logic core_seen_n;
  logic core_released;
  logic both_n;
  logic queue_ahb_sync_n;
  logic queue_core_released;
  logic slave_released;

  // Core reset: two synchronizer stages, ten delay stages, one driver
  usid_reset_sync #(
    .STAGES(12)
  ) u_core_sync (
    .clk(clk_core),
    .rst_in_n(rst_core_n),
    .rst_out_n(core_delayed_n)
  );

  always_ff @(posedge clk_core) begin
    core_rst_n <= core_delayed_n;
  end

  // Core reset as the AHB side sees it
  usid_reset_sync u_core_seen_sync (
    .clk(clk_ahb),
    .rst_in_n(rst_core_n),
    .rst_out_n(core_seen_n)
  );

  usid_sync u_core_released_sync (
    .clk(clk_ahb),
    .d(core_rst_n),
    .q(core_released)
  );

  assign core_in_reset = !core_seen_n || !core_released;

  // Update queue, either reset
  assign both_n = rst_core_n && rst_ahb_n;

  usid_reset_sync u_queue_core_sync (
    .clk(clk_core),
    .rst_in_n(both_n),
    .rst_out_n(queue_core_rst_n)
  );

  usid_reset_sync u_queue_ahb_sync (
    .clk(clk_ahb),
    .rst_in_n(both_n),
    .rst_out_n(queue_ahb_sync_n)
  );

  usid_sync u_queue_core_released_sync (
    .clk(clk_ahb),
    .d(queue_core_rst_n),
    .q(queue_core_released)
  );

  assign queue_ahb_rst_n = queue_ahb_sync_n && queue_core_released;

  // AHB slave
  usid_reset_sync u_ahb_sync (
    .clk(clk_ahb),
    .rst_in_n(rst_ahb_n),
    .rst_out_n(ahb_sync_n)
  );

  // After an AHB reset alone the queue's AHB half is released a few cycles
  // after the slave's own synchronizer. Hold the slave until then, so that a
  // push in its first cycle is never answered OKAY and lost. While the core
  // is in reset, pushes are refused anyway and the slave need not wait.
  always_ff @(posedge clk_ahb) begin
    slave_released <= ahb_sync_n && (slave_released || queue_ahb_rst_n || core_in_reset);
  end

  assign ahb_rst_n = ahb_sync_n && slave_released;

endmodule
