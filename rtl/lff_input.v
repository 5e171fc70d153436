// Input stage and block sequencer

module lff_input (
  input              clk,
  input              rst_q,
  input              scan_en,
  input              stall_q,
  input              phase,

  // beats
  input              rec_valid,
  output             rec_ready,
  input      [383:0] rec_data,
  input              edge_valid,
  output             edge_ready,
  input      [63:0]  edge_data,

  // picture size and table load
  input              commit_req,
  input              commit_ack,
  input      [31:0]  sh_pic_size,
  input      [31:0]  act_pic_size,
  input              dbf_disable,
  output             load,
  input              picture_sent,

  // stage 0
  output reg         s0_blk,
  output reg [383:0] s0_rec,
  output     [30:0]  s0_left,
  output reg [10:0]  s0_x,
  output reg [10:0]  s0_y,
  output reg [6:0]   s0_u,
  output reg [1:0]   s0_vpdu,
  output reg [3:0]   s0_k,
  output reg [3:0]   s0_i,
  output reg [4:0]   s0_w,
  output reg [5:0]   s0_cx,
  output reg [5:0]   s0_cy,
  output reg         s0_row_first,
  output reg         s0_row_last,
  output reg         s0_vpdu_first,
  output reg         s0_pic_first,

  // vertical pass controls of the step
  output reg         s0_vstep,
  output reg         s0_restore,
  output reg         s0_save,

  // horizontal pass controls of the step
  output reg         s0_hstep,
  output reg         s0_readout,
  output reg         s0_pend,
  output reg         s0_top_first,
  output reg         s0_bottom,
  output reg         s0_ctu_edge,
  output reg         s0_lb_read,
  output reg         s0_lb_valid,
  output reg         s0_lb_write,
  output reg [1:0]   s0_lb_unit,
  output reg [7:0]   s0_lb_addr,
  output reg [1:0]   s0_lb_slot,
  output reg         s0_flush,
  output reg         s0_ctx_save,
  output reg         s0_ctx_spare,
  output reg [10:0]  s0_es_rd_addr,

  // edge store write
  output             es_wr_en,
  output     [10:0]  es_wr_addr,
  output     [30:0]  es_wr_data
);

  localparam MODE_IDLE  = 3'd0;
  localparam MODE_PIC   = 3'd1;
  localparam MODE_DRAIN = 3'd2;
  localparam MODE_GAP   = 3'd3;
  localparam MODE_READ  = 3'd4;
  localparam MODE_WAIT  = 3'd5;

  // Drain steps
  localparam FLUSH_ALL  = 2'd0;
  localparam ROWS_ABOVE = 2'd1;
  localparam ROWS_LAST  = 2'd2;
  localparam FLUSH_LAST = 2'd3;

  // Empty slots before the line-buffer readout, and after the rows above a cut last CTU row,
  // so that the line-buffer words written just before are in place when read
  localparam GAP_SLOTS  = 3'd5;
  localparam HOLD_SLOTS = 3'd4;

  reg  [2:0]   mode;
  reg  [1:0]   drain_step;
  reg  [2:0]   hold_left;
  reg          rec_full;
  reg          edge_full;
  reg          rec_sync;
  reg          edge_sync;
  reg  [383:0] rec_hold;
  reg  [63:0]  edge_hold;
  reg  [10:0]  wb;
  reg  [10:0]  hb;
  reg  [5:0]   cx_last;
  reg  [5:0]   cy_last;
  reg  [1:0]   vpdu_last;
  reg          cut;
  reg  [5:0]   cx;
  reg  [5:0]   cy;
  reg  [1:0]   vpdu;
  reg  [3:0]   k;
  reg  [3:0]   i;
  reg  [4:0]   w_row;
  reg  [4:0]   h_vpdu;
  reg          n_par;
  reg          last_vpdu;
  reg  [9:0]   ctu_m;
  reg  [1:0]   ctu_s;
  reg  [9:0]   vpdu_m;
  reg  [1:0]   vpdu_s;
  reg  [9:0]   cur_m;
  reg  [1:0]   cur_s;
  reg  [10:0]  readout_position;
  reg  [2:0]   gap_left;
  reg  [30:0]  s0_left_field;
  reg  [30:0]  s0_top;
  reg          s0_n_par;

  wire         idle;
  wire         in_pic;
  wire         draining;
  wire         row_end;
  wire         vpdu_end;
  wire         pic_last;
  wire         pair;
  wire         move;
  wire         slot_end;
  wire         emit;

  assign idle     = (mode == MODE_IDLE);
  assign in_pic   = (mode == MODE_PIC);
  assign draining = (mode == MODE_DRAIN);
  assign row_end  = (i == w_row[3:0] - 4'd1);
  assign vpdu_end = (k == h_vpdu[3:0] - 4'd1);
  assign pic_last = in_pic & last_vpdu & vpdu_end & row_end;
  assign slot_end = phase & ~stall_q & ~rst_q;

  // Pair the two beats at the end of a slot
  assign pair = rec_full & edge_full & (idle | in_pic);
  assign move = pair & slot_end;
  assign emit = move | (slot_end & ((draining & (hold_left == 3'd0)) | (mode == MODE_READ)));

  // Take a beat while its holding register frees up, never past the picture's last block
  assign rec_ready  = ~rst_q & ~stall_q & (idle | in_pic) & (~rec_full  | (phase & pair & ~pic_last));
  assign edge_ready = ~rst_q & ~stall_q & (idle | in_pic) & (~edge_full | (phase & pair & ~pic_last));

  // Discard beats after a core reset until each stream's picture start
  wire rec_take;
  wire edge_take;
  wire rec_keep;
  wire edge_keep;

  assign rec_take  = rec_valid & rec_ready;
  assign edge_take = edge_valid & edge_ready;
  assign rec_keep  = rec_take & (rec_sync | rec_data[368]);
  assign edge_keep = edge_take & (edge_sync | edge_data[31]);

  wire gclk_rec_hold;
  wire gclk_edge_hold;

  clock_gate u_cg_rec_hold  (.clk(clk), .en(rec_keep),  .test_en(scan_en), .gclk(gclk_rec_hold));
  clock_gate u_cg_edge_hold (.clk(clk), .en(edge_keep), .test_en(scan_en), .gclk(gclk_edge_hold));

  always @(posedge gclk_rec_hold)
    rec_hold <= rec_data;

  always @(posedge gclk_edge_hold)
    edge_hold <= edge_data;

  always @(posedge clk) begin
    if (rst_q) begin
      rec_full  <= 1'b0;
      edge_full <= 1'b0;
      rec_sync  <= 1'b0;
      edge_sync <= 1'b0;
    end else begin
      rec_full  <= rec_keep  | (rec_full  & ~move);
      edge_full <= edge_keep | (edge_full & ~move);
      rec_sync  <= rec_sync  | rec_keep;
      edge_sync <= edge_sync | edge_keep;
    end
  end

  // Use the committed size for the first block of a picture
  wire [31:0] load_size;
  wire [10:0] load_wb;
  wire [10:0] load_hb;
  wire [10:0] cur_wb;
  wire [10:0] cur_hb;

  assign load_size = (commit_req & ~commit_ack) ? sh_pic_size : act_pic_size;
  assign load_wb   = load_size[12:2];
  assign load_hb   = load_size[28:18];
  assign cur_wb    = idle ? load_wb : wb;
  assign cur_hb    = idle ? load_hb : hb;
  assign load      = move & idle;

  // Position of the current step
  wire [6:0]  u;
  wire [10:0] p;
  wire [4:0]  yp;
  wire [10:0] y_full;
  wire [4:0]  w_cur;
  wire [4:0]  h_cur;

  assign u      = {cx, vpdu[0]};
  assign p      = {u, i};
  assign yp     = {vpdu[1], k};
  assign y_full = {cy, yp};
  assign w_cur  = idle ? ((load_wb > 11'd16) ? 5'd16 : load_wb[4:0]) : w_row;
  assign h_cur  = idle ? ((load_hb > 11'd16) ? 5'd16 : load_hb[4:0]) : h_vpdu;

  // Next VPDU of a picture in input order
  wire        tr_exists;
  wire        bl_exists;
  wire        ctu_row_end;
  wire [5:0]  next_cx;
  wire [5:0]  next_cy;
  wire [1:0]  next_vpdu;
  wire        next_ctu;
  wire        pic_end;

  assign tr_exists   = (cur_wb > {cx, 5'd16});
  assign bl_exists   = (cur_hb > {cy, 5'd16});
  assign next_ctu    = (vpdu == 2'd3) | (vpdu == 2'd2 & ~tr_exists) | (vpdu == 2'd1 & ~bl_exists) | (vpdu == 2'd0 & ~tr_exists & ~bl_exists);
  assign next_vpdu   = next_ctu ? 2'd0 : (vpdu == 2'd0) ? (tr_exists ? 2'd1 : 2'd2) : vpdu + 2'd1;
  assign ctu_row_end = ({cx, 5'd0} + 11'd32 >= cur_wb);
  assign next_cx     = next_ctu ? (ctu_row_end ? 6'd0 : cx + 6'd1) : cx;
  assign next_cy     = (next_ctu & ctu_row_end) ? cy + 6'd1 : cy;
  assign pic_end     = next_ctu & ctu_row_end & ({next_cy, 5'd0} >= cur_hb);

  // Width and height of the next VPDU
  wire [10:0] next_w_left;
  wire [10:0] next_h_left;
  wire [4:0]  next_w;
  wire [4:0]  next_h;

  assign next_w_left = cur_wb - {next_cx, next_vpdu[0], 4'd0};
  assign next_h_left = cur_hb - {next_cy, next_vpdu[1], 4'd0};
  assign next_w      = (next_w_left > 11'd16) ? 5'd16 : next_w_left[4:0];
  assign next_h      = (next_h_left > 11'd16) ? 5'd16 : next_h_left[4:0];

  // Rows of the last CTU row, and the drain rows
  wire [10:0] last_rows;
  wire [4:0]  last_row_index;
  wire        last_row_of_rows;
  wire        rows_done;

  assign last_rows        = hb - {cy_last, 5'd0};
  assign last_row_index   = last_rows[4:0] - 5'd1;
  assign last_row_of_rows = (drain_step == ROWS_ABOVE) ? (yp == 5'd31) : (yp == last_row_index);
  assign rows_done        = (i == 4'd2) & last_row_of_rows;

  // Line-buffer word of a position
  wire [5:0] word_g;
  wire [3:0] word_v;
  reg  [1:0] word_unit;
  reg  [3:0] word_k;
  wire [7:0] word_addr;

  assign word_g = cur_m[9:4];
  assign word_v = cur_m[3:0];

  always @(*) begin
    word_unit = 2'd2;
    word_k    = 4'd0;
    case (word_v)
      4'd0, 4'd5, 4'd10, 4'd15: begin
        word_unit = 2'd2;
        word_k    = 4'd0;
      end
      4'd1, 4'd2, 4'd3, 4'd4: begin
        word_unit = word_g[0] ? 2'd0 : 2'd1;
        word_k    = word_g[0] ? word_v + 4'd3 : word_v - 4'd1;
      end
      4'd6, 4'd7, 4'd8, 4'd9: begin
        word_unit = word_g[0] ? 2'd1 : 2'd0;
        word_k    = word_g[0] ? word_v + 4'd2 : word_v - 4'd6;
      end
      default: begin
        word_unit = word_g[0] ? 2'd0 : 2'd1;
        word_k    = word_g[0] ? word_v - 4'd3 : word_v - 4'd7;
      end
    endcase
  end

  assign word_addr = (word_unit == 2'd2)
                   ? (8'd32 + {word_g, 2'd0} + {6'd0, (word_v == 4'd5) ? 2'd1 : (word_v == 4'd10) ? 2'd2 : (word_v == 4'd15) ? 2'd3 : 2'd0})
                   : (8'd16 + {word_g[5:1], 3'd0} + {1'b0, word_g[5:1], 2'd0} + {4'd0, word_k});

  // Vertical output of the step and its edge-store address
  wire        prev_row;
  wire        above_rows;
  wire [10:0] out_x;
  wire [5:0]  out_cy;
  wire        out_par;
  wire [10:0] out_y;
  wire        row_par;

  // The first CTU of the last CTU row has the parity of cy_last times the number of CTU columns
  assign above_rows = draining & (drain_step == ROWS_ABOVE);
  assign row_par    = above_rows ? (cy_last[0] & ~cx_last[0]) : n_par;
  assign prev_row   = (p < 11'd3);
  assign out_x      = prev_row ? cur_wb - 11'd3 + p : p - 11'd3;
  assign out_cy     = above_rows ? cy - 6'd2 : prev_row ? cy - 6'd1 : cy;
  assign out_par    = prev_row ? (~row_par ^ (out_x[10:5] != cx_last)) : (n_par ^ (out_x[10:5] != cx));
  assign out_y      = {out_cy, yp};

  // Step controls
  wire flush;
  wire rows;
  wire top_first;
  wire bottom;
  wire lb_read;
  wire lb_valid;
  wire lb_write;
  wire restore;
  wire ctx_save;
  wire ctx_spare;

  assign flush     = draining & ((drain_step == FLUSH_ALL) | (drain_step == FLUSH_LAST));
  assign rows      = draining & ((drain_step == ROWS_ABOVE) | (drain_step == ROWS_LAST));
  assign top_first = ~vpdu[1] & (k == 4'd0) & ~flush & ~above_rows & (mode != MODE_READ);
  assign bottom    = ~flush & (mode != MODE_READ) & ((yp == 5'd31) | (out_y == cur_hb - 11'd1));
  assign lb_valid  = (mode == MODE_READ) | ((cy != 6'd0) & ~((cy == 6'd1) & prev_row));
  assign restore   = ~((cx == 6'd0) & (cy == 6'd0) & ~vpdu[0]);

  // Save the contexts of slots 0 to 2 that u = 2 overwrites in a cut last CTU row, and take them back
  assign ctx_save  = in_pic & cut & (cy == cy_last) & (cx == 6'd1) & (vpdu == 2'd0) & (k == 4'd0) & (i < 4'd3);
  assign ctx_spare = above_rows & (yp == last_rows[4:0]) & (cx_last != 6'd0) & ((i < 4'd2) | (wb > 11'd34));

  assign lb_read  = ctx_spare | (((top_first & lb_valid) | (mode == MODE_READ)) & ((cur_s == 2'd0) | ((i == 4'd0) & (mode != MODE_READ))));
  assign lb_write = bottom & ((cur_s == 2'd2) | (p == cur_wb - 11'd1));

  // Mask the left and top fields where no edge can be filtered
  wire [30:0] left_field;
  wire [30:0] top_field;

  assign left_field = (p == 11'd0) ? 31'd0 : (p[1:0] != 2'd0) ? {14'd0, edge_hold[16:0]} : edge_hold[30:0];
  assign top_field  = (y_full == 11'd0) ? 31'd0 : (yp[1:0] != 2'd0) ? {14'd0, edge_hold[48:32]} : edge_hold[62:32];

  // Load stage 0 at the end of every slot
  wire gclk_s0;
  wire gclk_s0_data;

  clock_gate u_cg_s0      (.clk(clk), .en(slot_end | rst_q), .test_en(scan_en), .gclk(gclk_s0));
  clock_gate u_cg_s0_data (.clk(clk), .en(move),             .test_en(scan_en), .gclk(gclk_s0_data));

  always @(posedge gclk_s0_data) begin
    s0_rec  <= rec_hold;
    s0_left_field <= left_field;
    s0_top  <= top_field;
  end

  always @(posedge gclk_s0) begin
    s0_blk        <= move & ~rst_q;
    s0_vstep      <= (move | (emit & rows)) & ~rst_q;
    s0_hstep      <= emit & ~rst_q;
    s0_readout    <= (mode == MODE_READ);
    s0_pend       <= (mode == MODE_READ) & (readout_position == wb - 11'd1);
    s0_flush      <= flush;
    s0_x          <= p;
    s0_y          <= y_full;
    s0_u          <= u;
    s0_vpdu       <= vpdu;
    s0_k          <= k;
    s0_i          <= i;
    s0_w          <= w_cur;
    s0_cx         <= cx;
    s0_cy         <= cy;
    s0_n_par      <= n_par;
    s0_row_first  <= (i == 4'd0);
    s0_row_last   <= idle ? (w_cur == 5'd1) : rows ? (i == 4'd2) : row_end;
    s0_vpdu_first <= (i == 4'd0) & (k == 4'd0);
    s0_pic_first  <= idle;
    s0_restore    <= restore;
    s0_save       <= ~draining;
    s0_top_first  <= top_first;
    s0_bottom     <= bottom;
    s0_ctu_edge   <= (yp == 5'd1);
    s0_lb_read    <= lb_read;
    s0_lb_valid   <= lb_valid;
    s0_lb_write   <= lb_write;
    s0_lb_unit    <= ctx_spare ? 2'd2 : word_unit;
    s0_lb_addr    <= ctx_spare ? 8'd252 + {4'd0, i} : word_addr;
    s0_lb_slot    <= cur_s;
    s0_ctx_save   <= ctx_save;
    s0_ctx_spare  <= ctx_spare;
    s0_es_rd_addr <= {out_par, yp, out_x[4:0]};
  end

  // Write the top-edge field in phase 0
  assign es_wr_en   = s0_blk & ~phase;
  assign es_wr_addr = {s0_n_par, s0_y[4:0], s0_x[4:0]};

  // In a picture whose deblocking is disabled every boundary strength is 0, which a QP code of 0
  // gives (qp bits 13:7, qp_cb 23:17 and qp_cr 30:24 of both edge fields). The active CTRL changes
  // at the edge that loads the picture's first block into stage 0, so the mask follows stage 0.
  wire [30:0] edge_kept = dbf_disable ? 31'h0001_c07f : 31'h7fff_ffff;

  assign s0_left    = s0_left_field & edge_kept;
  assign es_wr_data = s0_top & edge_kept;

  // Line-buffer word steps: one position, 16 positions (half a CTU) and 32 positions
  wire [1:0] slot_next     = (cur_s == 2'd2) ? 2'd0 : cur_s + 2'd1;
  wire       slot_carry    = (cur_s == 2'd2);
  wire [1:0] half_slot     = (ctu_s == 2'd2) ? 2'd0 : ctu_s + 2'd1;
  wire [9:0] half_word     = ctu_m + 10'd5 + {9'd0, (ctu_s == 2'd2)};
  wire [1:0] next_ctu_slot = (ctu_s == 2'd0) ? 2'd2 : ctu_s - 2'd1;
  wire [9:0] next_ctu_word = ctu_m + 10'd10 + {9'd0, (ctu_s != 2'd0)};

  // Next drain row
  wire [4:0] next_yp = yp + 5'd1;

  // Advance the sequencer after every step
  always @(posedge clk) begin
    if (rst_q) begin
      mode             <= MODE_IDLE;
      drain_step       <= FLUSH_ALL;
      hold_left        <= 3'd0;
      cx               <= 6'd0;
      cy               <= 6'd0;
      vpdu             <= 2'd0;
      k                <= 4'd0;
      i                <= 4'd0;
      n_par            <= 1'b0;
      ctu_m            <= 10'd0;
      ctu_s            <= 2'd0;
      vpdu_m           <= 10'd0;
      vpdu_s           <= 2'd0;
      cur_m            <= 10'd0;
      cur_s            <= 2'd0;
      readout_position <= 11'd0;
      gap_left         <= 3'd0;
      w_row            <= 5'd16;
      h_vpdu           <= 5'd16;
      last_vpdu        <= 1'b0;
    end else if (emit || (slot_end && (mode == MODE_GAP || (draining && hold_left != 3'd0)))) begin
      case (mode)
        MODE_IDLE, MODE_PIC: begin
          if (idle) begin
            wb        <= load_wb;
            hb        <= load_hb;
            cx_last   <= load_wb[10:5] - {5'd0, (load_wb[4:0] == 5'd0)};
            cy_last   <= load_hb[10:5] - {5'd0, (load_hb[4:0] == 5'd0)};
            vpdu_last <= {(load_hb[4:0] == 5'd0) | (load_hb[4:0] > 5'd16), (load_wb[4:0] == 5'd0) | (load_wb[4:0] > 5'd16)};
            cut       <= (load_hb > 11'd32) & (load_hb[4:0] != 5'd0);
            mode      <= MODE_PIC;
          end
          if (i != w_cur[3:0] - 4'd1) begin
            i     <= i + 4'd1;
            cur_s <= slot_next;
            cur_m <= cur_m + {9'd0, slot_carry};
            if (idle) begin
              w_row     <= w_cur;
              h_vpdu    <= h_cur;
              last_vpdu <= (load_wb <= 11'd16) & (load_hb <= 11'd16);
            end
          end else if (k != h_cur[3:0] - 4'd1) begin
            i     <= 4'd0;
            k     <= k + 4'd1;
            cur_m <= vpdu_m;
            cur_s <= vpdu_s;
          end else if (pic_end) begin
            mode       <= MODE_DRAIN;
            drain_step <= FLUSH_ALL;
            i          <= 4'd0;
            k          <= 4'd0;
            vpdu       <= 2'd0;
            cx         <= 6'd0;
            cy         <= next_cy;
            n_par      <= ~n_par;
            cur_m      <= 10'd0;
            cur_s      <= 2'd0;
            vpdu_m     <= 10'd0;
            vpdu_s     <= 2'd0;
          end else begin
            i         <= 4'd0;
            k         <= 4'd0;
            vpdu      <= next_vpdu;
            cx        <= next_cx;
            cy        <= next_cy;
            w_row     <= next_w;
            h_vpdu    <= next_h;
            last_vpdu <= (next_cx == cx_last) & (next_cy == cy_last) & (next_vpdu == vpdu_last);
            if (next_ctu) begin
              n_par <= ~n_par;
              if (ctu_row_end) begin
                ctu_m  <= 10'd0;
                ctu_s  <= 2'd0;
                vpdu_m <= 10'd0;
                vpdu_s <= 2'd0;
                cur_m  <= 10'd0;
                cur_s  <= 2'd0;
              end else begin
                ctu_m  <= next_ctu_word;
                ctu_s  <= next_ctu_slot;
                vpdu_m <= next_ctu_word;
                vpdu_s <= next_ctu_slot;
                cur_m  <= next_ctu_word;
                cur_s  <= next_ctu_slot;
              end
            end else begin
              vpdu_m <= next_vpdu[0] ? half_word : ctu_m;
              vpdu_s <= next_vpdu[0] ? half_slot : ctu_s;
              cur_m  <= next_vpdu[0] ? half_word : ctu_m;
              cur_s  <= next_vpdu[0] ? half_slot : ctu_s;
            end
          end
        end

        MODE_DRAIN: begin
          if (hold_left != 3'd0) begin
            hold_left <= hold_left - 3'd1;
          end else begin
            case (drain_step)
              FLUSH_ALL: begin
                i <= i + 4'd1;
                if (i == 4'd15) begin
                  vpdu <= {1'b0, ~vpdu[0]};
                  if (vpdu[0]) begin
                    drain_step <= cut ? ROWS_ABOVE : ROWS_LAST;
                    vpdu       <= cut ? {last_rows[4], 1'b0} : 2'd0;
                    k          <= cut ? last_rows[3:0] : 4'd0;
                  end
                end
              end

              ROWS_ABOVE, ROWS_LAST: begin
                if (i != 4'd2) begin
                  i     <= i + 4'd1;
                  cur_s <= slot_next;
                end else begin
                  i     <= 4'd0;
                  cur_s <= 2'd0;
                  vpdu  <= {next_yp[4], 1'b0};
                  k     <= next_yp[3:0];
                  if (rows_done) begin
                    vpdu <= 2'd0;
                    k    <= 4'd0;
                    if (drain_step == ROWS_ABOVE) begin
                      drain_step <= ROWS_LAST;
                      hold_left  <= HOLD_SLOTS;
                    end else begin
                      drain_step <= FLUSH_LAST;
                    end
                  end
                end
              end

              default: begin
                i <= i + 4'd1;
                if (i == 4'd2) begin
                  mode     <= MODE_GAP;
                  gap_left <= GAP_SLOTS;
                end
              end
            endcase
          end
        end

        MODE_GAP: begin
          gap_left <= gap_left - 3'd1;
          if (gap_left == 3'd1) begin
            mode             <= MODE_READ;
            readout_position <= 11'd0;
            cur_m            <= 10'd0;
            cur_s            <= 2'd0;
          end
        end

        MODE_READ: begin
          readout_position <= readout_position + 11'd1;
          cur_s            <= slot_next;
          cur_m            <= cur_m + {9'd0, slot_carry};
          if (readout_position == wb - 11'd1)
            mode <= MODE_WAIT;
        end

        default: begin
        end
      endcase
    end else if (mode == MODE_WAIT && picture_sent) begin
      mode   <= MODE_IDLE;
      cx     <= 6'd0;
      cy     <= 6'd0;
      vpdu   <= 2'd0;
      k      <= 4'd0;
      i      <= 4'd0;
      n_par  <= 1'b0;
      ctu_m  <= 10'd0;
      ctu_s  <= 2'd0;
      vpdu_m <= 10'd0;
      vpdu_s <= 2'd0;
      cur_m  <= 10'd0;
      cur_s  <= 2'd0;
    end
  end

endmodule
