// Factor gather crossbar

module gather_xbar (
  input  logic [64*16-1:0] bank_rdata,
  input  logic [63:0]      bus_select,
  output logic [255:0]     ret_data
);

  // Each return bus is a one-hot AND-OR over the sixteen banks. The first
  // level covers the four banks of one macro channel, so it can be placed
  // there, and only four partial words per bus travel to the lane row.
  for (genvar bus = 0; bus < 4; bus++) begin : bus_mux
    logic [63:0] channel_word [4];

    for (genvar channel = 0; channel < 4; channel++) begin : channel_mux
      localparam int FIRST = 4 * channel;

      assign channel_word[channel] = ({64{bus_select[16*bus + FIRST]}} & bank_rdata[64*FIRST +: 64])
                                   | ({64{bus_select[16*bus + FIRST + 1]}} & bank_rdata[64*(FIRST + 1) +: 64])
                                   | ({64{bus_select[16*bus + FIRST + 2]}} & bank_rdata[64*(FIRST + 2) +: 64])
                                   | ({64{bus_select[16*bus + FIRST + 3]}} & bank_rdata[64*(FIRST + 3) +: 64]);
    end

    assign ret_data[64*bus +: 64] = channel_word[0] | channel_word[1] | channel_word[2] | channel_word[3];
  end

endmodule
