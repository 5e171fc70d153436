// Mapped-domain piece index

module lff_piece_index (
  input  [9:0]   value,
  input  [186:0] pivot,
  input  [3:0]   min_bin,
  input  [3:0]   max_bin,
  output [15:0]  select,
  output [3:0]   index
);

  // Find the first bin from min_bin to max_bin that ends above the value
  wire [15:0] from_min = ~((16'd1 << min_bin) - 16'd1);
  wire [16:0] to_max   = (17'd2 << max_bin) - 17'd1;
  wire [15:0] below;

  genvar i;
  generate
    for (i = 0; i < 16; i = i + 1) begin : g_bin
      assign below[i] = {1'b0, value} < pivot[(i + 1) * 11 +: 11];
    end
  endgenerate

  wire [15:0] hit = below & from_min & to_max[15:0];

  // Keep the lowest hit, or the bin after max_bin (at most 15) when no bin matches
  wire [15:0] lowest = hit & (~hit + 16'd1);
  wire [4:0]  after_max = {1'b0, max_bin} + 5'd1;
  wire [15:0] beyond = after_max[4] ? 16'h8000 : (16'd1 << after_max[3:0]);

  assign select = (hit == 16'd0) ? beyond : lowest;

  assign index = {|select[15:8], |{select[15:12], select[7:4]},
                  |{select[15:14], select[11:10], select[7:6], select[3:2]},
                  |{select[15], select[13], select[11], select[9], select[7], select[5], select[3], select[1]}};

endmodule
