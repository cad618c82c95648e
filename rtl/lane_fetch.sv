// Lane operand fetch

module lane_fetch (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         start,
  input  logic [1:0]   start_slot,
  input  logic         start_wide,
  input  logic [1:0]   slot,
  input  logic [3:0]   rank_last,
  input  logic         word_pop,
  input  logic         activation_pop,

  output logic         fac_req_valid,
  output logic [3:0]   fac_req_bank,
  output logic [7:0]   fac_req_addr,
  input  logic         fac_grant,
  input  logic [255:0] ret_data,
  input  logic         ret_valid,
  input  logic [1:0]   ret_sel,

  output logic         act_req_valid,
  output logic [4:0]   act_req_word,
  input  logic         act_grant,
  input  logic [127:0] act_rdata,
  input  logic         act_rvalid,

  output logic [63:0]  word_head,
  output logic [2:0]   word_count,
  output logic [127:0] activation_head,
  output logic [1:0]   activation_count
);

  // Factor word sequence

  logic       fetch_active;
  logic       fetch_expand;
  logic [7:0] fetch_outer;
  logic       fetch_half;
  logic       fetch_step_end;
  logic       fetch_outer_end;
  logic       fetch_last;
  logic [2:0] word_reserved;
  logic       word_load;

  // The word index is {fetch_expand, fetch_outer, fetch_half}: 2k+h in the shrink and 512+32n+2j+h in the expand.
  assign fetch_step_end = fetch_half | (~fetch_expand & ~rank_last[3]);
  assign fetch_outer_end = fetch_expand ? (fetch_outer[3:0] == rank_last) : (fetch_outer == 8'd255);
  assign fetch_last = fetch_expand & fetch_step_end & fetch_outer_end & (fetch_outer[7:4] == 4'd15);

  // Request while the buffer has room for every word in flight
  assign word_load = fetch_active & (word_reserved != 3'd4) & (~fac_req_valid | fac_grant);

  // Walk the sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_active <= 1'b0;
      fetch_expand <= 1'b0;
      fetch_outer <= 8'd0;
      fetch_half <= 1'b0;
    end else if (start) begin
      fetch_active <= 1'b1;
      fetch_expand <= 1'b0;
      fetch_outer <= start_wide ? 8'd0 : 8'd1;
      fetch_half <= start_wide;
    end else if (word_load) begin
      if (fetch_last) begin
        fetch_active <= 1'b0;
      end
      if (!fetch_step_end) begin
        fetch_half <= 1'b1;
      end else begin
        fetch_half <= 1'b0;
        if (!fetch_outer_end) begin
          fetch_outer <= fetch_outer + 8'd1;
        end else if (!fetch_expand) begin
          fetch_expand <= 1'b1;
          fetch_outer <= 8'd0;
        end else begin
          fetch_outer <= {fetch_outer[7:4] + 4'd1, 4'd0};
        end
      end
    end
  end

  // Factor request register

  logic request_clock;

  clock_gate request_gate (
    .clk(clk),
    .enable(start | word_load | rst),
    .scan_en(scan_en),
    .gclk(request_clock)
  );

  // Map the word to its bank and address, word 0 at start
  always_ff @(posedge request_clock) begin
    if (rst) begin
      fac_req_bank <= 4'd0;
      fac_req_addr <= 8'd0;
    end else if (start) begin
      fac_req_bank <= {start_slot[1], 3'd0};
      fac_req_addr <= {start_slot[0], 7'd0};
    end else begin
      fac_req_bank <= {slot[1], fetch_outer[2] ^ fetch_half, fetch_outer[1:0]};
      fac_req_addr <= {slot[0], fetch_expand, fetch_outer[7:2]};
    end
  end

  // Hold the request until its grant
  always_ff @(posedge clk) begin
    if (rst) begin
      fac_req_valid <= 1'b0;
    end else if (start | word_load) begin
      fac_req_valid <= 1'b1;
    end else if (fac_grant) begin
      fac_req_valid <= 1'b0;
    end
  end

  // Factor word buffer

  logic [1:0]  word_write;
  logic [1:0]  word_read;
  logic [63:0] returned_word;
  logic [63:0] word_store [4];

  // Count requested, returning and held words
  always_ff @(posedge clk) begin
    if (rst) begin
      word_reserved <= 3'd0;
      word_count <= 3'd0;
      word_write <= 2'd0;
      word_read <= 2'd0;
    end else begin
      word_reserved <= word_reserved + {2'd0, start | word_load} - {2'd0, word_pop};
      word_count <= word_count + {2'd0, ret_valid} - {2'd0, word_pop};
      word_write <= word_write + {1'b0, ret_valid};
      word_read <= word_read + {1'b0, word_pop};
    end
  end

  // Pass the return bus only with this lane's own word
  // The four return buses reach every lane, so without this the entry
  // inputs of an idle lane follow the other lanes' reads.
  assign returned_word = ret_data[64 * ret_sel +: 64] & {64{ret_valid}};

  for (genvar index = 0; index < 4; index++) begin : word_entries
    logic        entry_clock;
    logic [63:0] entry_word;

    clock_gate entry_gate (
      .clk(clk),
      .enable((ret_valid & (word_write == index)) | rst),
      .scan_en(scan_en),
      .gclk(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_word <= returned_word;
    end

    assign word_store[index] = entry_word;
  end

  assign word_head = word_store[word_read];

  // Activation words

  logic       activation_more;
  logic [1:0] activation_reserved;
  logic       activation_load;
  logic       activation_write;
  logic       activation_read;

  assign activation_load = activation_more & (activation_reserved != 2'd2) & (~act_req_valid | act_grant);

  // Request word 0 at start, then one word ahead
  always_ff @(posedge clk) begin
    if (rst) begin
      act_req_valid <= 1'b0;
      act_req_word <= 5'd0;
      activation_more <= 1'b0;
    end else if (start) begin
      act_req_valid <= 1'b1;
      act_req_word <= 5'd0;
      activation_more <= 1'b1;
    end else if (activation_load) begin
      act_req_valid <= 1'b1;
      act_req_word <= act_req_word + 5'd1;
      activation_more <= act_req_word != 5'd30;
    end else if (act_grant) begin
      act_req_valid <= 1'b0;
    end
  end

  // Count requested, returning and held words
  always_ff @(posedge clk) begin
    if (rst) begin
      activation_reserved <= 2'd0;
      activation_count <= 2'd0;
      activation_write <= 1'b0;
      activation_read <= 1'b0;
    end else begin
      activation_reserved <= activation_reserved + {1'b0, start | activation_load} - {1'b0, activation_pop};
      activation_count <= activation_count + {1'b0, act_rvalid} - {1'b0, activation_pop};
      activation_write <= activation_write ^ act_rvalid;
      activation_read <= activation_read ^ activation_pop;
    end
  end

  logic [127:0] activation_store [2];

  for (genvar index = 0; index < 2; index++) begin : activation_entries
    logic         entry_clock;
    logic [127:0] entry_word;

    clock_gate entry_gate (
      .clk(clk),
      .enable((act_rvalid & (activation_write == index)) | rst),
      .scan_en(scan_en),
      .gclk(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_word <= act_rdata;
    end

    assign activation_store[index] = entry_word;
  end

  assign activation_head = activation_store[activation_read];

endmodule
