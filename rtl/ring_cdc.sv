// Ring and core clock crossing

module ring_cdc #(
  parameter int LANES = 8
) (
  input  logic             ring_clk,
  input  logic             ring_rst,
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             dirty,
  input  logic [3:0]       master_entry_valid,
  input  logic [19:0]      master_rank,
  input  logic [15:0]      master_scale,
  input  logic [LANES-1:0] master_lane_enable,
  output logic             table_start,
  output logic [23:0]      ring_refcount,
  output logic [3:0]       ring_image_valid,
  output logic [7:0]       ring_act_dropped,
  output logic [7:0]       ring_feed_dropped,
  output logic             ring_table_loaded,
  output logic [3:0]       entry_valid,
  output logic [19:0]      rank,
  output logic [15:0]      scale,
  output logic [LANES-1:0] lane_enable,
  output logic             table_loaded,
  input  logic [23:0]      refcount,
  input  logic [3:0]       image_valid,
  input  logic [7:0]       act_dropped,
  input  logic [7:0]       feed_dropped
);

  localparam int TABLE_BITS = 40 + LANES;
  localparam int STATUS_BITS = 45;

  logic                   table_req;
  logic                   table_ack;
  logic                   table_req_sync;
  logic                   table_ack_sync;
  logic                   reload;
  logic                   reload_sync;
  logic                   table_held_clk;
  logic [TABLE_BITS-1:0]  table_held;
  logic                   table_capture;
  logic                   core_copy_clk;
  logic                   status_req;
  logic                   status_ack;
  logic                   status_req_sync;
  logic                   status_ack_sync;
  logic                   status_load;
  logic                   status_held_clk;
  logic [STATUS_BITS-1:0] status_held;
  logic                   status_capture;
  logic                   ring_copy_clk;

  // Synchronize the handshake signals
  sync_2ff sync_table_req (
    .clk(clk),
    .d(table_req),
    .q(table_req_sync)
  );

  sync_2ff sync_table_ack (
    .clk(ring_clk),
    .d(table_ack),
    .q(table_ack_sync)
  );

  sync_2ff sync_reload (
    .clk(ring_clk),
    .d(reload),
    .q(reload_sync)
  );

  sync_2ff sync_status_req (
    .clk(clk),
    .d(status_req),
    .q(status_req_sync)
  );

  sync_2ff sync_status_ack (
    .clk(ring_clk),
    .d(status_ack),
    .q(status_ack_sync)
  );

  // Request a table transfer when idle and the master copy changed or the core asks
  assign table_start = !ring_rst && !table_req && !table_ack_sync && (dirty || reload_sync);

  always_ff @(posedge ring_clk) begin
    table_req <= !ring_rst && !table_ack_sync && (table_req || dirty || reload_sync);
  end

  // Hold the table while the request is high
  // The gate ignores the ring reset on purpose, because the core may still be
  // sampling the held word when a reset drops the request.
  clock_gate table_held_gate (
    .clk(ring_clk),
    .enable(table_start),
    .scan_en(scan_en),
    .gclk(table_held_clk)
  );

  always_ff @(posedge table_held_clk) begin
    table_held <= {master_lane_enable, master_scale, master_rank, master_entry_valid};
  end

  // Answer every request edge, whatever the core reset does
  always_ff @(posedge clk) begin
    table_ack <= table_req_sync;
  end

  // Capture the table into the core copy
  assign table_capture = table_req_sync && !table_ack && !rst;

  clock_gate core_copy_gate (
    .clk(clk),
    .enable(table_capture || rst),
    .scan_en(scan_en),
    .gclk(core_copy_clk)
  );

  always_ff @(posedge core_copy_clk) begin
    {lane_enable, scale, rank, entry_valid} <= rst ? '0 : table_held;
    table_loaded <= !rst;
    reload <= rst;
  end

  // Run the status rounds without a pause
  assign status_capture = status_req && status_ack_sync;

  always_ff @(posedge ring_clk) begin
    status_req <= !ring_rst && !status_ack_sync;
  end

  // Answer every status request edge
  always_ff @(posedge clk) begin
    status_ack <= status_req_sync;
  end

  // Load the status on each request edge
  // Neither reset opens this gate, because the ring may be sampling the word.
  assign status_load = status_req_sync && !status_ack;

  clock_gate status_held_gate (
    .clk(clk),
    .enable(status_load),
    .scan_en(scan_en),
    .gclk(status_held_clk)
  );

  always_ff @(posedge status_held_clk) begin
    status_held <= {table_loaded, feed_dropped, act_dropped, image_valid, refcount};
  end

  // Capture the status into the ring copy
  clock_gate ring_copy_gate (
    .clk(ring_clk),
    .enable(status_capture || ring_rst),
    .scan_en(scan_en),
    .gclk(ring_copy_clk)
  );

  always_ff @(posedge ring_copy_clk) begin
    {ring_table_loaded, ring_feed_dropped, ring_act_dropped, ring_image_valid, ring_refcount}
        <= ring_rst ? '0 : status_held;
  end

endmodule
