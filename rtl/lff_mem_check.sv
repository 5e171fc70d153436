// Slot table assertions

module lff_mem_check (
  input clk,
  input rst_q,
  input stall_q,
  input phase,
  input ctx_rd_u0,
  input ctx_rd_u1,
  input ctx_wr_u0,
  input ctx_wr_u1,
  input lb_rd_u0,
  input lb_rd_u1,
  input lb_rd_u2,
  input lb_wr_u0,
  input lb_wr_u1,
  input lb_wr_u2,
  input vc_rd,
  input vc_wr,
  input sum_rd,
  input sum_wr,
  input es_rd,
  input es_wr,
  input ce_u0,
  input ce_u1,
  input ce_u2,
  input we_u0,
  input we_u1,
  input we_u2
);

  logic read_u0_last;
  logic read_u1_last;
  logic armed;

  // Check only after the first core reset, because the state before it is arbitrary
  initial armed = 1'b0;

  always @(posedge clk)
    if (rst_q)
      armed <= 1'b1;

  // One client per unit in a cycle
  always @(posedge clk) begin
    if (armed && !rst_q && !stall_q) begin
      assert ($countones({ctx_rd_u0, ctx_wr_u0, lb_rd_u0, lb_wr_u0}) <= 1)
        else $error("lff_mem_check: two clients on U0 in phase %0d", phase);
      assert ($countones({ctx_rd_u1, ctx_wr_u1, lb_rd_u1, lb_wr_u1}) <= 1)
        else $error("lff_mem_check: two clients on U1 in phase %0d", phase);
      assert ($countones({lb_rd_u2, lb_wr_u2, vc_rd, vc_wr, sum_rd, sum_wr}) <= 1)
        else $error("lff_mem_check: two clients on U2 in phase %0d", phase);
      assert (!(es_rd && es_wr))
        else $error("lff_mem_check: edge store read and written in one cycle");
    end
  end

  // Keep each access in its phase of the slot table
  always @(posedge clk) begin
    if (armed && !rst_q && !stall_q) begin
      assert (!((ctx_rd_u0 || ctx_rd_u1) && phase))
        else $error("lff_mem_check: context read in phase 1");
      assert (!((ctx_wr_u0 || ctx_wr_u1) && !phase))
        else $error("lff_mem_check: context write in phase 0");
      assert (!((lb_rd_u0 || lb_rd_u1 || lb_rd_u2) && phase))
        else $error("lff_mem_check: line-buffer read in phase 1");
      assert (!((lb_wr_u0 || lb_wr_u1) && !phase))
        else $error("lff_mem_check: line-buffer write to U0 or U1 in phase 0");
      assert (!(lb_wr_u2 && phase))
        else $error("lff_mem_check: line-buffer write to U2 in phase 1");
      assert (!((vc_rd || vc_wr) && !phase))
        else $error("lff_mem_check: vertical context access in phase 0");
      assert (!(es_wr && phase))
        else $error("lff_mem_check: edge store written in phase 1");
      assert (!(es_rd && !phase))
        else $error("lff_mem_check: edge store read in phase 0");
    end
  end

  // Never read while stalled
  always @(posedge clk) begin
    if (armed && !rst_q) begin
      assert (!(stall_q && ((ce_u0 && !we_u0) || (ce_u1 && !we_u1) || (ce_u2 && !we_u2))))
        else $error("lff_mem_check: macro read while stall_q is high");
    end
  end

  // Read U0 and U1 at most once in two advancing cycles
  always @(posedge clk) begin
    if (rst_q) begin
      read_u0_last <= 1'b0;
      read_u1_last <= 1'b0;
    end else if (armed && !stall_q) begin
      assert (!(read_u0_last && ce_u0 && !we_u0))
        else $error("lff_mem_check: U0 read in two consecutive advancing cycles");
      assert (!(read_u1_last && ce_u1 && !we_u1))
        else $error("lff_mem_check: U1 read in two consecutive advancing cycles");
      read_u0_last <= ce_u0 && !we_u0;
      read_u1_last <= ce_u1 && !we_u1;
    end
  end

endmodule
