// Factor feeder

module feeder (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             feed_tvalid,
  output logic             feed_tready,
  input  logic [511:0]     feed_tdata,
  input  logic [8:0]       feed_tuser,
  input  logic [3:0]       slot_ready,
  input  logic [3:0]       count_zero,
  input  logic [3:0]       entry_valid,
  output logic [3:0]       image_valid,
  output logic [3:0]       image_status,
  output logic [7:0]       feed_dropped,
  output logic [15:0]      wr_valid,
  output logic [8*16-1:0]  wr_addr,
  output logic [64*16-1:0] wr_data,
  input  logic [15:0]      wr_done
);

  logic         accept;
  logic         port_clk;
  logic         port_full;
  logic         port_full_next;
  logic [511:0] port_data;
  logic [1:0]   port_slot;
  logic [6:0]   port_beat;
  logic         in_image;
  logic [1:0]   expect_slot;
  logic [6:0]   expect_beat;
  logic         beat_match;
  logic         slot_free;
  logic [1:0]   group_free;
  logic         move;
  logic         drop;
  logic [1:0]   load;
  logic [15:0]  hold_valid;
  logic [3:0]   image_start;
  logic [3:0]   image_end;
  logic [3:0]   image_done;
  logic [3:0]   finishing;
  logic [3:0]   released;
  logic [3:0]   released_q;
  logic [3:0]   release_image;
  logic         control_enable;
  logic         control_clk;

  // Capture the port beat
  assign accept = feed_tvalid & feed_tready;

  clock_gate port_gate (
    .clk(clk),
    .enable(accept | rst),
    .scan_en(scan_en),
    .gclk(port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_data <= feed_tdata;
    port_slot <= feed_tuser[1:0];
    port_beat <= feed_tuser[8:2];
  end

  // Check the beat against the image in progress
  assign beat_match = in_image ? (port_slot == expect_slot && port_beat == expect_beat) : (port_beat == 7'd0);

  // Gate the first beat of a refill on the slot state
  // A slot with no valid image takes its refill at once, because counted
  // tokens that wait for that image would otherwise hold the count up forever.
  assign slot_free = in_image | ~image_valid[port_slot] | (~slot_ready[port_slot] & count_zero[port_slot]);

  // A group takes a beat when each of its holding registers is empty or
  // being written this cycle, because wr_done is registered with the write.
  assign group_free[0] = &(~hold_valid[7:0] | wr_done[7:0]);
  assign group_free[1] = &(~hold_valid[15:8] | wr_done[15:8]);

  assign move = port_full & beat_match & slot_free & group_free[port_slot[1]];
  assign drop = port_full & ~beat_match;
  assign port_full_next = port_full ? ~(move | drop) : accept;

  // Gate the control registers
  // With the port empty and ready, no write held, no image finishing and no
  // change in the release condition, every register below keeps its value.
  assign control_enable = rst | accept | port_full | ~feed_tready | (|finishing) | (|hold_valid) | (released != released_q);

  clock_gate control_gate (
    .clk(clk),
    .enable(control_enable),
    .scan_en(scan_en),
    .gclk(control_clk)
  );

  // Track the port register state
  always_ff @(posedge control_clk) begin
    if (rst) begin
      port_full <= 1'b0;
      feed_tready <= 1'b0;
    end else begin
      port_full <= port_full_next;
      feed_tready <= ~port_full_next;
    end
  end

  // Track the expected beat
  always_ff @(posedge control_clk) begin
    if (rst) begin
      in_image <= 1'b0;
      expect_slot <= 2'd0;
      expect_beat <= 7'd0;
    end else if (drop) begin
      in_image <= 1'b0;
    end else if (move) begin
      in_image <= (port_beat != 7'd127);
      expect_slot <= port_slot;
      expect_beat <= port_beat + 7'd1;
    end
  end

  // Count dropped beats
  always_ff @(posedge control_clk) begin
    if (rst)
      feed_dropped <= 8'd0;
    else if (drop && feed_dropped != 8'hff)
      feed_dropped <= feed_dropped + 8'd1;
  end

  // Drop an image when its entry is invalid and its last token has finished
  // An entry written valid again before the next refill would otherwise run
  // new tokens on the old factors. A refill that completes in the same cycle
  // keeps its image.
  assign released = ~entry_valid & count_zero;
  assign release_image = released & ~released_q;

  always_ff @(posedge control_clk) begin
    if (rst)
      released_q <= 4'hF;
    else
      released_q <= released;
  end

  // Hide a dropped image from the status in the cycle of the drop
  assign image_status = image_valid & ~release_image;

  // Track image valid per slot
  for (genvar s = 0; s < 4; s++) begin : slot
    assign image_start[s] = move & (port_slot == s) & (port_beat == 7'd0);
    assign image_end[s] = move & (port_slot == s) & (port_beat == 7'd127);
    assign image_done[s] = finishing[s] & group_free[s / 2];

    always_ff @(posedge control_clk) begin
      if (rst)
        finishing[s] <= 1'b0;
      else if (image_start[s] || image_done[s])
        finishing[s] <= 1'b0;
      else if (image_end[s])
        finishing[s] <= 1'b1;
    end

    always_ff @(posedge control_clk) begin
      if (rst)
        image_valid[s] <= 1'b0;
      else if (image_start[s])
        image_valid[s] <= 1'b0;
      else if (image_done[s])
        image_valid[s] <= 1'b1;
      else if (release_image[s])
        image_valid[s] <= 1'b0;
    end
  end

  // Load the holding registers of a group
  assign load[0] = move & ~port_slot[1];
  assign load[1] = move & port_slot[1];

  for (genvar b = 0; b < 16; b++) begin : hold
    localparam int GROUP = b / 8;
    localparam int COLUMN = b % 8;
    localparam int EVEN_WORD = 2 * (COLUMN % 4) + COLUMN / 4;
    localparam int ODD_WORD = 2 * (COLUMN % 4) + 1 - COLUMN / 4;

    logic        hold_clk;
    logic [63:0] data_q;
    logic [7:0]  addr_q;

    clock_gate gate (
      .clk(clk),
      .enable(load[GROUP] | rst),
      .scan_en(scan_en),
      .gclk(hold_clk)
    );

    // Pick the word of the beat that maps to this bank. Word 8i+j goes to
    // bank {i[0]^j[0], j[2:1]} of the group, so the choice flips with the
    // beat's parity.
    always_ff @(posedge hold_clk) begin
      data_q <= port_beat[0] ? port_data[64*ODD_WORD +: 64] : port_data[64*EVEN_WORD +: 64];
      addr_q <= {port_slot[0], port_beat};
    end

    assign wr_data[64*b +: 64] = data_q;
    assign wr_addr[8*b +: 8] = addr_q;

    always_ff @(posedge control_clk) begin
      if (rst)
        hold_valid[b] <= 1'b0;
      else if (load[GROUP])
        hold_valid[b] <= 1'b1;
      else if (wr_done[b])
        hold_valid[b] <= 1'b0;
    end
  end

  assign wr_valid = hold_valid;

endmodule
