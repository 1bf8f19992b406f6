// Merges the four slices' L2 streams onto the L2 port. Each slice pushes into a
// two-entry queue under credits. A round-robin pick takes one head that can go,
// an L2 request only while an L2 credit is held, and the address is built over
// the next two cycles. An entry stays in its queue until its request is sent, so
// the data is read from the queue at the output and never carried down the pipe.
// The slice's credit is returned at the pick: the entry is read on the third
// edge after it, and the slice's next request lands in it on the fourth at the
// earliest (the credit register, the slice's credit port register, its request
// port register and the entry).
// Clear-value reads are answered from the descriptor table on the read-data bus,
// and a flush marker that reaches the output reports its slice's share.
module l2_arbiter (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_enable,
  input  logic                running,
  input  logic                sync_rst_n,

  input  logic [3:0]          slice_valid,
  input  logic [3:0][2:0]     slice_kind,
  input  logic [3:0][2:0]     slice_surface,
  input  logic [3:0][7:0]     slice_layer,
  input  logic [3:0][9:0]     slice_tile_x,
  input  logic [3:0][9:0]     slice_tile_y,
  input  logic [3:0][3:0]     slice_beat,
  input  logic [3:0][5:0]     slice_tag,
  input  logic [3:0][255:0]   slice_data,
  output logic [3:0]          slice_credit,
  output logic [3:0]          slice_rsp_valid,
  output logic [5:0]          slice_rsp_tag,
  output logic [255:0]        slice_rsp_data,
  output logic [3:0]          flush_report,

  output logic [7:0]          pick_select,
  input  logic [15:0]         address_pitch,
  input  logic [23:0]         address_layer_stride,
  output logic [2:0]          base_surface,
  input  logic [39:5]         address_data_base,
  input  logic [39:0]         address_meta_base,
  output logic [2:0]          clear_surface,
  input  logic [31:0]         clear_depth,
  input  logic [7:0]          clear_stencil,

  output logic                l2_req_valid,
  output logic                l2_req_write,
  output logic [39:0]         l2_req_addr,
  output logic [31:0]         l2_req_be,
  output logic [255:0]        l2_req_data,
  output logic [7:0]          l2_req_tag,
  input  logic                l2_req_credit,
  input  logic                l2_rsp_valid,
  input  logic [7:0]          l2_rsp_tag,
  input  logic [255:0]        l2_rsp_data
);

  // The queue entries are the slice port registers: a request lands in its
  // entry on the edge after the slice's own port register sends it.
  logic [3:0]        port_valid;
  logic [3:0][2:0]   port_kind;
  logic [3:0][2:0]   port_surface;
  logic [3:0][7:0]   port_layer;
  logic [3:0][9:0]   port_tile_x;
  logic [3:0][9:0]   port_tile_y;
  logic [3:0][3:0]   port_beat;
  logic [3:0][5:0]   port_tag;
  logic [3:0][255:0] port_data;

  assign port_valid = running ? slice_valid : 4'd0;
  assign port_kind = slice_kind;
  assign port_surface = slice_surface;
  assign port_layer = slice_layer;
  assign port_tile_x = slice_tile_x;
  assign port_tile_y = slice_tile_y;
  assign port_beat = slice_beat;
  assign port_tag = slice_tag;
  assign port_data = slice_data;

  // queues
  logic [7:0] queue_valid;
  logic [7:0] queue_issued;
  logic [3:0]      write_pointer;
  logic [3:0]      issue_pointer;

  // entry 2k+j is entry j of slice k
  logic [7:0][2:0]   queue_kind;
  logic [7:0][2:0]   queue_surface;
  logic [7:0][7:0]   queue_layer;
  logic [7:0][9:0]   queue_tile_x;
  logic [7:0][9:0]   queue_tile_y;
  logic [7:0][3:0]   queue_beat;
  logic [7:0][5:0]   queue_tag;
  logic [7:0][255:0] queue_data;

  for (genvar k = 0; k < 4; k++) begin : g_queue
    for (genvar j = 0; j < 2; j++) begin : g_entry
      logic entry_clk;
      logic entry_write;

      // The entry that the write pointer names takes the port on every edge
      // while it is free, so the gate enable comes from registers alone and no
      // slice output reaches it. Icarus misreads a genvar compared inside a
      // port connection, so the enable is a net of its own.
      assign entry_write = write_pointer[k] == j && !queue_valid[2 * k + j];

      clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (entry_write),
        .test_enable (test_enable),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        queue_kind[2 * k + j] <= port_kind[k];
        queue_surface[2 * k + j] <= port_surface[k];
        queue_layer[2 * k + j] <= port_layer[k];
        queue_tile_x[2 * k + j] <= port_tile_x[k];
        queue_tile_y[2 * k + j] <= port_tile_y[k];
        queue_beat[2 * k + j] <= port_beat[k];
        queue_tag[2 * k + j] <= port_tag[k];
        queue_data[2 * k + j] <= port_data[k];
      end
    end
  end

  // heads
  logic [5:0]      l2_credit_count;
  logic            clear_busy;
  logic [3:0]      head_valid;
  logic [3:0][2:0] head_kind;
  logic [3:0][2:0] head_surface;
  logic [3:0][7:0] head_layer;
  logic [3:0][9:0] head_tile_x;
  logic [3:0][9:0] head_tile_y;
  logic [3:0][3:0] head_beat;
  logic [3:0]      can_go;

  for (genvar k = 0; k < 4; k++) begin : g_head
    logic [2:0] head;

    assign head = {k[1:0], issue_pointer[k]};
    assign head_valid[k] = queue_valid[head] && !queue_issued[head];
    assign head_kind[k] = queue_kind[head];
    assign head_surface[k] = queue_surface[head];
    assign head_layer[k] = queue_layer[head];
    assign head_tile_x[k] = queue_tile_x[head];
    assign head_tile_y[k] = queue_tile_y[head];
    assign head_beat[k] = queue_beat[head];

    // kind 0 to 3 go to L2, 4 is a clear-value read and 5 a flush marker
    always_comb begin
      if (!head_kind[k][2]) begin
        can_go[k] = head_valid[k] && l2_credit_count != 6'd0;
      end else if (!head_kind[k][0]) begin
        can_go[k] = head_valid[k] && !clear_busy;
      end else begin
        can_go[k] = head_valid[k];
      end
    end
  end

  // round-robin pick
  logic [1:0] round_robin;
  logic       pick;
  logic [1:0] winner;
  logic       winner_entry;
  logic [2:0] pick_kind;
  logic       take_credit;
  logic       pick_clear;

  always_comb begin
    pick = 1'b0;
    winner = round_robin;
    for (int i = 3; i >= 0; i--) begin
      if (can_go[round_robin + 2'(i)]) begin
        pick = 1'b1;
        winner = round_robin + 2'(i);
      end
    end
  end

  assign winner_entry = issue_pointer[winner];
  assign pick_kind = head_kind[winner];
  assign take_credit = pick && !pick_kind[2];
  assign pick_clear = pick && pick_kind[2] && !pick_kind[0];

  // The grant and each head's surface are one-hot, so no decode follows the pick
  // on its way to the descriptor table.
  logic [3:0]      grant;
  logic [3:0][7:0] head_select;

  always_comb begin
    grant = '0;
    for (int i = 3; i >= 0; i--) begin
      if (can_go[round_robin + 2'(i)]) begin
        grant = 4'd1 << (round_robin + 2'(i));
      end
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_head_select
    assign head_select[k] = 8'd1 << head_surface[k];
  end

  always_comb begin
    pick_select = '0;
    for (int k = 0; k < 4; k++) begin
      pick_select = pick_select | ({8{grant[k]}} & head_select[k]);
    end
  end

  // The pitch and layer stride are read from the descriptor table as the pick is
  // made, the base addresses a cycle later, because only the index needs its
  // operands in the descriptor stage.

  // descriptor stage
  logic        base_valid;
  logic [1:0]  base_slice;
  logic [7:0]  base_select;
  logic [2:0]  base_kind;
  logic [7:0]  base_layer;
  logic [9:0]  base_tile_x;
  logic [9:0]  base_tile_y;
  logic [3:0]  base_beat;
  logic [15:0] base_pitch;
  logic [23:0] base_layer_stride;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      base_valid <= 1'b0;
    end else begin
      base_valid <= pick;
    end
  end

  always_ff @(posedge clk) begin
    base_slice <= winner;
    base_select <= 8'd1 << {winner, winner_entry};
    base_kind <= pick_kind;
    base_layer <= head_layer[winner];
    base_tile_x <= head_tile_x[winner];
    base_tile_y <= head_tile_y[winner];
    base_beat <= head_beat[winner];
    base_surface <= head_surface[winner];
    base_pitch <= address_pitch;
    base_layer_stride <= address_layer_stride;
  end

  // The tile index, layer * stride + tile_y * pitch + tile_x, is reduced here to a
  // sum and a carry word and resolved in the address stage, so this stage has no
  // carry chain. Every row is non-negative and the index fits 33 bits, so no
  // carry is lost off the top and the two words add up to the index exactly.
  function automatic logic [1:0][32:0] compress(input logic [32:0] a, input logic [32:0] b, input logic [32:0] c);
    compress[0] = a ^ b ^ c;
    compress[1] = {(a[31:0] & b[31:0]) | (a[31:0] & c[31:0]) | (b[31:0] & c[31:0]), 1'b0};
  endfunction

  logic [18:0][32:0] index_rows;
  logic [12:0][32:0] index_level1;
  logic [8:0][32:0]  index_level2;
  logic [5:0][32:0]  index_level3;
  logic [3:0][32:0]  index_level4;
  logic [2:0][32:0]  index_level5;
  logic [1:0][32:0]  index_level6;
  logic [34:0]       data_row_high;
  logic [34:0]       data_row_low;
  logic [34:0]       data_row_carry;
  logic [34:0]       data_sum;
  logic [34:0]       data_carry;
  logic [1:0][39:0]  data_level1;
  logic [1:0][39:0]  data_level2;
  logic [1:0][39:0]  meta_level1;

  for (genvar i = 0; i < 8; i++) begin : g_layer_row
    assign index_rows[i] = base_layer[i] ? 33'(base_layer_stride) << i : 33'd0;
  end

  for (genvar i = 0; i < 10; i++) begin : g_tile_row
    assign index_rows[8 + i] = base_tile_y[i] ? 33'(base_pitch) << i : 33'd0;
  end

  assign index_rows[18] = 33'(base_tile_x);

  for (genvar g = 0; g < 6; g++) begin : g_level1
    assign index_level1[2 * g +: 2] = compress(index_rows[3 * g], index_rows[3 * g + 1], index_rows[3 * g + 2]);
  end
  assign index_level1[12] = index_rows[18];

  for (genvar g = 0; g < 4; g++) begin : g_level2
    assign index_level2[2 * g +: 2] = compress(index_level1[3 * g], index_level1[3 * g + 1], index_level1[3 * g + 2]);
  end
  assign index_level2[8] = index_level1[12];

  for (genvar g = 0; g < 3; g++) begin : g_level3
    assign index_level3[2 * g +: 2] = compress(index_level2[3 * g], index_level2[3 * g + 1], index_level2[3 * g + 2]);
  end

  for (genvar g = 0; g < 2; g++) begin : g_level4
    assign index_level4[2 * g +: 2] = compress(index_level3[3 * g], index_level3[3 * g + 1], index_level3[3 * g + 2]);
  end

  assign index_level5[1:0] = compress(index_level4[0], index_level4[1], index_level4[2]);
  assign index_level5[2] = index_level4[3];
  assign index_level6 = compress(index_level5[0], index_level5[1], index_level5[2]);

  // Ten times the index plus the beat starts here. Bit 0 of the carry word is
  // always 0, which takes the beat's bit 3 as eight; its bits 2 to 0 fill the
  // empty low bits of eight times the sum.
  assign data_row_high = {index_level6[0][31:0], base_beat[2:0]};
  assign data_row_low = {1'b0, index_level6[0], 1'b0};
  assign data_row_carry = {index_level6[1][31:1], base_beat[3], 3'd0};
  assign data_sum = data_row_high ^ data_row_low ^ data_row_carry;
  assign data_carry = {(data_row_high[33:0] & data_row_low[33:0])
                     | (data_row_high[33:0] & data_row_carry[33:0])
                     | (data_row_low[33:0] & data_row_carry[33:0]), 1'b0};

  // Each address is reduced here to a sum and a carry word too, so that the
  // address stage has one carry chain and nothing ahead of it. The data address
  // counts from bit 5 and takes twice the carry word, for ten times the index,
  // and its base; the metadata address is its base plus the index. Carries off
  // bit 39 fall off, as the data address's 35-bit sum's did.
  function automatic logic [1:0][39:0] compress_address(input logic [39:0] a, input logic [39:0] b, input logic [39:0] c);
    compress_address[0] = a ^ b ^ c;
    compress_address[1] = {(a[38:0] & b[38:0]) | (a[38:0] & c[38:0]) | (b[38:0] & c[38:0]), 1'b0};
  endfunction

  assign data_level1 = compress_address({data_sum, 5'd0}, {data_carry, 5'd0}, 40'({index_level6[1], 6'd0}));
  assign data_level2 = compress_address(data_level1[0], data_level1[1], {address_data_base, 5'd0});
  assign meta_level1 = compress_address(address_meta_base, 40'(index_level6[0]), 40'(index_level6[1]));

  // index stage
  logic        index_valid;
  logic [1:0]  index_slice;
  logic [7:0]  index_select;
  logic [2:0]  index_kind;
  logic [39:0] index_address_sum;
  logic [39:0] index_address_carry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      index_valid <= 1'b0;
    end else begin
      index_valid <= base_valid;
    end
  end

  always_ff @(posedge clk) begin
    index_slice <= base_slice;
    index_select <= base_select;
    index_kind <= base_kind;
    index_address_sum <= base_kind[1] ? meta_level1[0] : data_level2[0];
    index_address_carry <= base_kind[1] ? meta_level1[1] : data_level2[1];
  end

  // address stage
  logic [255:0] entry_data;
  logic [5:0]   entry_tag;
  logic [2:0]   entry_surface;
  logic [39:0]  address;
  logic         send;
  logic         output_clk;

  // The entry is selected one-hot by {slice, entry}.
  always_comb begin
    entry_data = '0;
    entry_tag = '0;
    entry_surface = '0;
    for (int i = 0; i < 8; i++) begin
      entry_data = entry_data | ({256{index_select[i]}} & queue_data[i]);
      entry_tag = entry_tag | ({6{index_select[i]}} & queue_tag[i]);
      entry_surface = entry_surface | ({3{index_select[i]}} & queue_surface[i]);
    end
  end
  // A data address's bits 4 to 0 come out 0; a metadata address's select its byte.
  assign address = index_address_sum + index_address_carry;
  assign send = index_valid && !index_kind[2];

  clock_gate u_output_clock_gate (
    .clk         (clk),
    .enable      (send),
    .test_enable (test_enable),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    l2_req_addr <= {address[39:5], 5'd0};
    l2_req_be <= index_kind[1:0] == 2'd3 ? 32'd1 << address[4:0] : '1;
    l2_req_data <= index_kind[1] ? {32{entry_data[7:0]}} : entry_data;
  end

  // Write flag and tag are reset so that no control output is unknown before the first request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l2_req_write <= 1'b0;
      l2_req_tag <= '0;
    end else if (send) begin
      l2_req_write <= index_kind[0];
      l2_req_tag <= {index_slice, entry_tag};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l2_req_valid <= 1'b0;
      slice_credit <= '0;
      flush_report <= '0;
    end else begin
      // Falls with the link, a cycle ahead of the arbiter's own reset
      l2_req_valid <= send && sync_rst_n;
      for (int k = 0; k < 4; k++) begin
        slice_credit[k] <= pick && winner == k;
        flush_report[k] <= index_valid && index_kind[2] && index_kind[0] && index_slice == k;
      end
    end
  end

  // queue state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_valid <= '0;
      queue_issued <= '0;
      write_pointer <= '0;
      issue_pointer <= '0;
      round_robin <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        if (port_valid[k]) begin
          queue_valid[{k[1:0], write_pointer[k]}] <= 1'b1;
          write_pointer[k] <= !write_pointer[k];
        end
        if (pick && winner == k) begin
          queue_issued[{k[1:0], issue_pointer[k]}] <= 1'b1;
          issue_pointer[k] <= !issue_pointer[k];
        end
      end
      for (int i = 0; i < 8; i++) begin
        if (index_valid && index_select[i]) begin
          queue_valid[i] <= 1'b0;
          queue_issued[i] <= 1'b0;
        end
      end
      if (pick) begin
        round_robin <= winner + 2'd1;
      end
    end
  end

  // L2 credits, none while the link is down
  logic credit_in;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_in <= 1'b0;
      l2_credit_count <= '0;
    end else begin
      credit_in <= running && l2_req_credit;
      if (!running) begin
        l2_credit_count <= '0;
      end else begin
        l2_credit_count <= l2_credit_count + {5'd0, credit_in} - {5'd0, take_credit};
      end
    end
  end

  // clear-value answer
  logic       pending_valid;
  logic [1:0] pending_slice;
  logic [5:0] pending_tag;
  logic [2:0] pending_surface;
  logic       deliver;

  // An L2 beat can't be refused, so the answer waits for a cycle without one.
  assign deliver = pending_valid && !l2_rsp_valid;
  assign clear_surface = pending_surface;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
      clear_busy <= 1'b0;
    end else begin
      pending_valid <= (index_valid && index_kind[2] && !index_kind[0]) || (pending_valid && !deliver);
      clear_busy <= pick_clear || (clear_busy && !deliver);
    end
  end

  always_ff @(posedge clk) begin
    if (index_valid && index_kind[2] && !index_kind[0]) begin
      pending_slice <= index_slice;
      pending_tag <= entry_tag;
      pending_surface <= entry_surface;
    end
  end

  // read-data bus
  logic bus_clk;

  clock_gate u_bus_clock_gate (
    .clk         (clk),
    .enable      (l2_rsp_valid || pending_valid),
    .test_enable (test_enable),
    .gated_clk   (bus_clk)
  );

  always_ff @(posedge bus_clk) begin
    slice_rsp_tag <= l2_rsp_valid ? l2_rsp_tag[5:0] : pending_tag;
    slice_rsp_data <= l2_rsp_valid ? l2_rsp_data : {216'd0, clear_stencil, clear_depth};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_rsp_valid <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        slice_rsp_valid[k] <= l2_rsp_valid ? l2_rsp_tag[7:6] == k : deliver && pending_slice == k;
      end
    end
  end

endmodule
