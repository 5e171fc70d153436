// Edge field unpacking

module lff_edge_field (
  input  [30:0] field,
  output [1:0]  bs,
  output [2:0]  lenp,
  output [2:0]  lenq,
  output [6:0]  qp,
  output [1:0]  bs_cb,
  output [1:0]  bs_cr,
  output        clarge,
  output [6:0]  qp_cb,
  output [6:0]  qp_cr
);

  // A QP code of 0 marks a component that is not filtered
  assign lenp   = field[3:1];
  assign lenq   = field[6:4];
  assign qp     = field[13:7];
  assign clarge = field[16];
  assign qp_cb  = field[23:17];
  assign qp_cr  = field[30:24];
  assign bs     = (qp == 7'd0)    ? 2'd0 : {field[0], ~field[0]};
  assign bs_cb  = (qp_cb == 7'd0) ? 2'd0 : {field[14], ~field[14]};
  assign bs_cr  = (qp_cr == 7'd0) ? 2'd0 : {field[15], ~field[15]};

endmodule
