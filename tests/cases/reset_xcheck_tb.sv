// Control outputs after reset

module reset_xcheck_tb;

  logic          clk = 1'b0;
  logic          ring_clk = 1'b0;
  logic          rst_n;
  logic          ring_rst_n;
  logic [15:0]   scan_out;
  logic          act_tready;
  logic          delta_tvalid;
  logic [255:0]  delta_tdata;
  logic [7:0]    delta_tid;
  logic [3:0]    delta_tuser;
  logic          delta_tlast;
  logic          feed_tready;
  logic          thru_out_valid;
  logic [1023:0] thru_out_data;
  logic          ring_out_valid;
  logic [7:0]    ring_out_data;
  int            errors = 0;

  lora_delta dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .scan_en(1'b0),
    .scan_in(16'd0),
    .scan_out(scan_out),
    .act_tvalid(1'b0),
    .act_tready(act_tready),
    .act_tdata(512'd0),
    .act_tuser(14'd0),
    .act_tlast(1'b0),
    .delta_tvalid(delta_tvalid),
    .delta_tready(1'b1),
    .delta_tdata(delta_tdata),
    .delta_tid(delta_tid),
    .delta_tuser(delta_tuser),
    .delta_tlast(delta_tlast),
    .feed_tvalid(1'b0),
    .feed_tready(feed_tready),
    .feed_tdata(512'd0),
    .feed_tuser(9'd0),
    .feed_tlast(1'b0),
    .thru_in_valid(1'b0),
    .thru_in_data(1024'd0),
    .thru_out_valid(thru_out_valid),
    .thru_out_data(thru_out_data),
    .ring_in_valid(1'b0),
    .ring_in_data(8'd0),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data)
  );

  // Run both clocks, asynchronous to each other
  always #0.4165 clk = ~clk;
  always #2.5 ring_clk = ~ring_clk;

  // Hold both resets for their minimum lengths, then release them
  initial begin
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (16) @(posedge clk);
    repeat (8) @(posedge ring_clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    $display("reset_xcheck: resets released at %0t", $time);
  end

  // Check every control output from the sixth clock after release
  initial begin
    wait (rst_n === 1'b1);
    repeat (6) @(posedge clk);
    $display("reset_xcheck: checking control outputs for 400 cycles");
    repeat (400) begin
      @(negedge clk);
      if ($isunknown({act_tready, feed_tready, delta_tvalid, ring_out_valid})) begin
        errors++;
        if (errors <= 5)
          $display("reset_xcheck: unknown control output at %0t: act_tready %b feed_tready %b delta_tvalid %b ring_out_valid %b",
                   $time, act_tready, feed_tready, delta_tvalid, ring_out_valid);
      end
    end
    if (errors == 0)
      $display("RESET XCHECK PASS");
    else
      $error("RESET XCHECK FAIL: %0d cycles with an unknown control output", errors);
    $finish;
  end

endmodule
