// Request side of the top. Accepted requests wait in a two-entry skid, so that
// req_ready is a register. The head is checked against the descriptor table,
// hashed to a slice and numbered in one cycle, then sent on the payload bus that
// all four slices share, with one valid each. Errors, range queries and flushes
// are answered by the top and leave the skid only while their sequence number
// lies inside the return window. A commit drains the skid and injects a flush.
module request_crossbar (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         sync_rst_n,
  input  logic         running,
  input  logic         bist_mode,

  input  logic         req_valid,
  output logic         req_ready,
  input  logic [419:0] req_data,

  input  logic         stop,
  input  logic         inject_flush,
  output logic         flush_injected,
  output logic         drained,

  input  logic [6:0]   next_seq,

  input  logic [7:0]       bound_enable,
  input  logic [7:0][10:0] bound_width,
  input  logic [7:0][10:0] bound_height,
  input  logic [7:0][8:0]  bound_layers,

  output logic [7:0]       check_select,
  input  logic [4:0]       check_meta_base,
  input  logic [4:0]       check_layer_stride,
  input  logic [4:0]       check_pitch,

  input  logic [3:0]   slice_credit,
  output logic [3:0]   out_slice_valid,
  output logic         out_issue,
  output logic         out_store,
  output logic         out_top_valid,
  output logic [1:0]   out_top_kind,
  output logic [1:0]   out_op,
  output logic [6:0]   out_seq,
  output logic [7:0]   out_tag,
  output logic [2:0]   out_surface,
  output logic [7:0]   out_layer,
  output logic [9:0]   out_tile_x,
  output logic [9:0]   out_tile_y,
  output logic [2:0]   out_row,
  output logic [7:0]   out_depth_mask,
  output logic [7:0]   out_stencil_mask,
  output logic [7:0]   out_stencil_wmask,
  output logic [4:0]   out_meta_offset,
  output logic [255:0] out_depth,
  output logic [63:0]  out_stencil
);

  localparam logic [1:0] OP_LOAD = 2'd0;
  localparam logic [1:0] OP_STORE = 2'd1;
  localparam logic [1:0] OP_QUERY = 2'd2;
  localparam logic [1:0] OP_FLUSH = 2'd3;

  localparam logic [1:0] TOP_ERROR = 2'd0;
  localparam logic [1:0] TOP_QUERY = 2'd1;
  localparam logic [1:0] TOP_FLUSH = 2'd2;
  localparam logic [1:0] TOP_SILENT = 2'd3;

  // The slice hash, the reserved-bit check, the one-hot surface and the low bits
  // of the descriptor's metadata fields are taken at the port, which shortens the
  // check stage that follows. The table can't change while the skid holds a
  // request, because a commit copies its descriptor only once the skid has drained.
  logic       in_bad;
  logic [7:0] in_select;
  logic [1:0] in_slice;

  assign in_bad = |req_data[419:389] || req_data[330];
  assign in_select = 8'd1 << req_data[333:331];
  assign check_select = in_select;
  assign in_slice = req_data[343:342] + {req_data[352], 1'b0} + req_data[335:334];

  // skid entries
  logic       accept;
  logic       write_pointer;
  logic       read_pointer;
  logic [1:0] count;
  logic [1:0] entry_write;
  logic [1:0] entry_clk;

  logic [1:0]        skid_bad;
  logic [1:0][7:0]   skid_select;
  logic [1:0][4:0]   skid_meta_base;
  logic [1:0][4:0]   skid_layer_stride;
  logic [1:0][4:0]   skid_pitch;
  logic [1:0][1:0]   skid_slice;
  logic [1:0][1:0]   skid_op;
  logic [1:0][7:0]   skid_tag;
  logic [1:0][2:0]   skid_surface;
  logic [1:0][7:0]   skid_layer;
  logic [1:0][9:0]   skid_tile_x;
  logic [1:0][9:0]   skid_tile_y;
  logic [1:0][2:0]   skid_row;
  logic [1:0][7:0]   skid_depth_mask;
  logic [1:0][7:0]   skid_stencil_mask;
  logic [1:0][7:0]   skid_stencil_wmask;
  logic [1:0][255:0] skid_depth;
  logic [1:0][63:0]  skid_stencil;

  assign accept = req_valid && req_ready;

  for (genvar e = 0; e < 2; e++) begin : g_skid
    // The gate opens for the free entry under the write pointer whether or not a
    // request comes, so that req_valid from the port never reaches the gate's
    // enable: the gate's clock runs well ahead of the registers. What a free entry
    // takes without a request is never read.
    assign entry_write[e] = req_ready && write_pointer == e;

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (entry_write[e]),
      .test_enable (test_enable),
      .gated_clk   (entry_clk[e])
    );

    always_ff @(posedge entry_clk[e]) begin
      skid_bad[e] <= in_bad;
      skid_select[e] <= in_select;
      skid_meta_base[e] <= check_meta_base;
      skid_layer_stride[e] <= check_layer_stride;
      skid_pitch[e] <= check_pitch;
      skid_slice[e] <= in_slice;
      skid_op[e] <= req_data[329:328];
      skid_tag[e] <= req_data[327:320];
      skid_surface[e] <= req_data[333:331];
      skid_layer[e] <= req_data[341:334];
      skid_tile_x[e] <= req_data[351:342];
      skid_tile_y[e] <= req_data[361:352];
      skid_row[e] <= req_data[364:362];
      skid_depth_mask[e] <= req_data[372:365];
      skid_stencil_mask[e] <= req_data[380:373];
      skid_stencil_wmask[e] <= req_data[388:381];
      skid_depth[e] <= req_data[255:0];
      skid_stencil[e] <= req_data[319:256];
    end
  end

  // Both entries are checked at once and the head's result is picked last, which
  // keeps the read pointer's wide fan-out off the check. Each entry is compared
  // with the bounds of all eight slots, and its surface picks one result, so the
  // table read is not in front of the compares.
  logic [1:0]      entry_error;
  logic [1:0][4:0] entry_meta_offset;

  for (genvar e = 0; e < 2; e++) begin : g_check
    logic [7:0] slot_in_range;
    logic       in_range;

    for (genvar s = 0; s < 8; s++) begin : g_slot
      assign slot_in_range[s] = bound_enable[s]
                             && {1'b0, skid_tile_x[e]} < bound_width[s]
                             && {1'b0, skid_tile_y[e]} < bound_height[s]
                             && {1'b0, skid_layer[e]} < bound_layers[s];
    end

    assign in_range = |(skid_select[e] & slot_in_range);
    assign entry_error[e] = skid_bad[e] || (skid_op[e] != OP_FLUSH && !in_range);
    assign entry_meta_offset[e] = skid_meta_base[e]
                                + skid_layer[e][4:0] * skid_layer_stride[e]
                                + skid_tile_y[e][4:0] * skid_pitch[e]
                                + skid_tile_x[e][4:0];
  end

  // head
  logic         head_valid;
  logic         error;
  logic [4:0]   meta_offset;
  logic [1:0]   head_slice;
  logic [1:0]   head_op;
  logic [7:0]   head_layer;
  logic [9:0]   head_tile_x;
  logic [9:0]   head_tile_y;

  assign head_valid = count != 2'd0;
  assign error = entry_error[read_pointer];
  assign meta_offset = entry_meta_offset[read_pointer];
  assign head_slice = skid_slice[read_pointer];
  assign head_op = skid_op[read_pointer];
  assign head_layer = skid_layer[read_pointer];
  assign head_tile_x = skid_tile_x[read_pointer];
  assign head_tile_y = skid_tile_y[read_pointer];

  // room
  logic [6:0] issue_seq;
  logic [6:0] outstanding;
  logic       window_room;
  logic       bound_room;
  logic [3:0] credit_left;
  logic       all_credit;

  // At most 32 requests are outstanding, so a slice comparing with a next_seq that
  // is a few cycles old never mistakes a number for one 128 later. Top responses
  // are issued only inside the return window, so their entry is always free.
  assign outstanding = issue_seq - next_seq;
  assign window_room = outstanding < 7'd8;
  assign bound_room = outstanding < 7'd32;
  assign all_credit = &credit_left;

  // issue
  logic       slice_op;
  logic       flush_op;
  logic       to_slice;
  logic       good_go;
  logic       head_issue;
  logic       issue;
  logic [3:0] take;

  assign slice_op = head_op == OP_LOAD || head_op == OP_STORE;
  assign flush_op = head_op == OP_FLUSH;
  assign to_slice = !error && slice_op;

  // The error is known last, so every decision is made for a good head first and
  // the error only picks the outcome.
  always_comb begin
    if (slice_op) begin
      good_go = credit_left[head_slice] && bound_room;
    end else if (flush_op) begin
      good_go = all_credit && window_room;
    end else begin
      good_go = window_room;
    end
  end

  assign head_issue = head_valid && (error ? window_room : good_go);
  assign flush_injected = inject_flush && all_credit && window_room;
  assign issue = head_issue || flush_injected;

  for (genvar k = 0; k < 4; k++) begin : g_take
    logic good_take;

    assign good_take = head_valid && good_go && (flush_op || (slice_op && head_slice == k));
    assign take[k] = flush_injected || (!error && good_take);
  end

  // skid control
  logic [1:0] count_next;

  assign count_next = count + {1'b0, accept} - {1'b0, head_issue};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      req_ready <= 1'b0;
    end else begin
      count <= count_next;
      write_pointer <= write_pointer ^ accept;
      read_pointer <= read_pointer ^ head_issue;
      req_ready <= sync_rst_n && running && !stop && !bist_mode && count_next != 2'd2;
    end
  end

  assign drained = count == 2'd0 && !req_ready && outstanding == 7'd0;

  // slice credits
  logic [3:0]      credit_return;
  logic [3:0][3:0] credit;

  // Issue decides late in the cycle, so it only picks between two sums.
  for (genvar k = 0; k < 4; k++) begin : g_credit
    logic [3:0] credit_kept;
    logic [3:0] credit_used;

    assign credit_left[k] = credit[k] != 4'd0;
    assign credit_kept = credit[k] + {3'd0, credit_return[k]};
    assign credit_used = credit_kept - 4'd1;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit_return[k] <= 1'b0;
        credit[k] <= 4'd8;
      end else begin
        credit_return[k] <= running && slice_credit[k];
        credit[k] <= take[k] ? credit_used : credit_kept;
      end
    end
  end

  // issue register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_seq <= '0;
      out_slice_valid <= '0;
      out_issue <= 1'b0;
      out_store <= 1'b0;
      out_top_valid <= 1'b0;
    end else begin
      issue_seq <= issue_seq + {6'd0, issue};
      out_slice_valid <= take;
      out_issue <= issue;
      out_store <= head_issue && !error && head_op == OP_STORE;
      out_top_valid <= flush_injected || (head_issue && !to_slice);
    end
  end

  // payload bus
  logic payload_clk;

  clock_gate u_payload_clock_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (test_enable),
    .gated_clk   (payload_clk)
  );

  always_ff @(posedge payload_clk) begin
    if (flush_injected) begin
      out_top_kind <= TOP_SILENT;
      out_op <= OP_FLUSH;
    end else begin
      out_top_kind <= error ? TOP_ERROR : head_op == OP_QUERY ? TOP_QUERY : TOP_FLUSH;
      out_op <= head_op;
    end
    out_seq <= issue_seq;
    out_tag <= skid_tag[read_pointer];
    out_surface <= skid_surface[read_pointer];
    out_layer <= head_layer;
    out_tile_x <= head_tile_x;
    out_tile_y <= head_tile_y;
    out_row <= skid_row[read_pointer];
    out_depth_mask <= skid_depth_mask[read_pointer];
    out_stencil_mask <= skid_stencil_mask[read_pointer];
    out_stencil_wmask <= skid_stencil_wmask[read_pointer];
    out_meta_offset <= meta_offset;
    out_depth <= skid_depth[read_pointer];
    out_stencil <= skid_stencil[read_pointer];
  end

endmodule
