// Output buffer

module lff_output (
  input          clk,
  input          rst_q,
  input          scan_en,
  input          stall_q,
  input          push,
  input  [239:0] push_data,
  input          push_pend,
  output         out_valid,
  input          out_ready,
  output [255:0] out_data,
  output         picture_sent
);

  reg  [1:0]   write_index;
  reg  [1:0]   read_index;
  reg  [1:0]   count;
  reg          first_next;
  reg  [241:0] entry0;
  reg  [241:0] entry1;
  reg  [241:0] entry2;
  wire [241:0] head;
  wire         do_push;
  wire         do_pop;
  wire [241:0] push_entry;
  wire         gclk_entry0;
  wire         gclk_entry1;
  wire         gclk_entry2;

  // Take a block only in an advancing cycle
  assign do_push    = push & ~stall_q & ~rst_q;
  assign do_pop     = out_valid & out_ready;
  assign push_entry = {push_pend, first_next, push_data};

  // Store the pushed block in its entry
  clock_gate u_cg_entry0 (.clk(clk), .en(do_push & (write_index == 2'd0)), .test_en(scan_en), .gclk(gclk_entry0));
  clock_gate u_cg_entry1 (.clk(clk), .en(do_push & (write_index == 2'd1)), .test_en(scan_en), .gclk(gclk_entry1));
  clock_gate u_cg_entry2 (.clk(clk), .en(do_push & (write_index == 2'd2)), .test_en(scan_en), .gclk(gclk_entry2));

  always @(posedge gclk_entry0)
    entry0 <= push_entry;

  always @(posedge gclk_entry1)
    entry1 <= push_entry;

  always @(posedge gclk_entry2)
    entry2 <= push_entry;

  // Advance the pointers and the fill count
  always @(posedge clk) begin
    if (rst_q) begin
      write_index <= 2'd0;
      read_index  <= 2'd0;
      count       <= 2'd0;
      first_next  <= 1'b1;
    end else begin
      if (do_push) begin
        write_index <= (write_index == 2'd2) ? 2'd0 : write_index + 2'd1;
        first_next  <= push_pend;
      end
      if (do_pop)
        read_index <= (read_index == 2'd2) ? 2'd0 : read_index + 2'd1;
      count <= count + {1'b0, do_push} - {1'b0, do_pop};
    end
  end

  // Drive the head entry
  assign head = (read_index == 2'd0) ? entry0 : (read_index == 2'd1) ? entry1 : entry2;

  assign out_valid    = (count != 2'd0) & ~rst_q;
  assign out_data     = {14'd0, head[241:240], head[239:0]};
  assign picture_sent = do_pop & head[241];

endmodule
