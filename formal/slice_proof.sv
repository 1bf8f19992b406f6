// Induction proofs over the whole slice for three mutants of the slice draw
module slice_proof (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         req_valid,
  input  logic [1:0]   req_op,
  input  logic [6:0]   req_seq,
  input  logic [7:0]   req_tag,
  input  logic [2:0]   req_surface,
  input  logic [7:0]   req_layer,
  input  logic [9:0]   req_tile_x,
  input  logic [9:0]   req_tile_y,
  input  logic [2:0]   req_row,
  input  logic [7:0]   req_depth_mask,
  input  logic [7:0]   req_stencil_mask,
  input  logic [7:0]   req_stencil_wmask,
  input  logic [4:0]   req_meta_offset,
  input  logic [255:0] req_depth,
  input  logic [63:0]  req_stencil,
  input  logic [6:0]   rsp_next_seq,
  input  logic         l2_req_credit,
  input  logic         l2_rsp_valid,
  input  logic [5:0]   l2_rsp_tag,
  input  logic [255:0] l2_rsp_data,
  input  logic         bist_mode,
  input  logic         bist_start
);

  logic req_credit;

  dsu_slice dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .req_valid         (req_valid),
    .req_op            (req_op),
    .req_seq           (req_seq),
    .req_tag           (req_tag),
    .req_surface       (req_surface),
    .req_layer         (req_layer),
    .req_tile_x        (req_tile_x),
    .req_tile_y        (req_tile_y),
    .req_row           (req_row),
    .req_depth_mask    (req_depth_mask),
    .req_stencil_mask  (req_stencil_mask),
    .req_stencil_wmask (req_stencil_wmask),
    .req_meta_offset   (req_meta_offset),
    .req_depth         (req_depth),
    .req_stencil       (req_stencil),
    .req_credit        (req_credit),
    .rsp_next_seq      (rsp_next_seq),
    .rsp_valid         (),
    .rsp_kind          (),
    .rsp_seq           (),
    .rsp_tag           (),
    .rsp_depth         (),
    .rsp_stencil       (),
    .l2_req_valid      (),
    .l2_req_kind       (),
    .l2_req_surface    (),
    .l2_req_layer      (),
    .l2_req_tile_x     (),
    .l2_req_tile_y     (),
    .l2_req_beat       (),
    .l2_req_tag        (),
    .l2_req_data       (),
    .l2_req_credit     (l2_req_credit),
    .l2_rsp_valid      (l2_rsp_valid),
    .l2_rsp_tag        (l2_rsp_tag),
    .l2_rsp_data       (l2_rsp_data),
    .scan_en           (1'b0),
    .test_mode         (1'b0),
    .bist_mode         (bist_mode),
    .bist_start        (bist_start),
    .scan_in           (4'd0),
    .scan_out          (),
    .bist_done         (),
    .bist_fail         ()
  );

  // Reset in the first two cycles, and no request until the slice has left it
  logic [1:0] cycles = 2'd0;

  always_ff @(posedge clk) begin
    if (cycles != 2'd3) begin
      cycles <= cycles + 2'd1;
    end
  end

  // The top's credits: eight requests at most in the slice's queue
  logic [3:0] credits = 4'd8;

  always_ff @(posedge clk) begin
    credits <= credits - {3'd0, req_valid} + {3'd0, req_credit && cycles == 2'd3};
  end

  always_comb begin
    if (cycles < 2'd2) begin
      assume (!rst_n);
    end else begin
      assume (rst_n);
    end
    if (cycles != 2'd3) begin
      assume (!req_valid);
    end
    if (req_valid) begin
      assume (credits != 4'd0);
    end
    assume (!bist_mode);
  end

  localparam logic [1:0] FREE = 2'd0;
  localparam logic [1:0] WRITEBACK = 2'd1;
  localparam logic [1:0] OP_STORE = 2'd1;
  localparam logic [1:0] OP_FLUSH = 2'd3;

  logic checking;
  assign checking = cycles == 2'd3;

  // Before checking starts, the slice is in reset with every credit at the top
  always_comb begin
    if (!checking) begin
      assert (credits == 4'd8);
    end
    if (cycles == 2'd2) begin
      assert (!dut.reset_n);
    end
  end

  // Queue pointers against the credits
  logic [3:0] held;
  logic [3:0] looked_up;
  assign held = dut.u_queue.tail_now - dut.u_queue.head;
  assign looked_up = dut.u_queue.track - dut.u_queue.head;

  always_comb begin
    if (checking) begin
      assert ({1'b0, credits} + {1'b0, held} + {4'd0, dut.u_queue.req_credit} == 5'd8);
      assert (looked_up <= held);
      assert (dut.u_queue.head_valid_q == (dut.u_queue.head != dut.u_queue.track));
    end
  end

  // Queue copies: the lookup register and the head register
  logic [1:0] slot_op [8];
  for (genvar slot = 0; slot < 8; slot++) begin : g_slot
    assign slot_op[slot] = dut.u_queue.g_entry[slot].stored.op;
  end

  always_comb begin
    if (checking) begin
      if (dut.u_queue.track != dut.u_queue.tail_now) begin
        assert (dut.u_queue.lookup_q.op == slot_op[dut.u_queue.track[2:0]]);
      end
      if (dut.u_queue.head_valid_q) begin
        assert (dut.u_queue.head_q.op == slot_op[dut.u_queue.head[2:0]]);
        assert (dut.u_queue.head_q.tile == dut.u_queue.entry_tile[dut.u_queue.head[2:0]]);
      end
      if (dut.u_execute.merge_pending) begin
        assert (dut.u_queue.head_valid_q && dut.u_queue.head_q.op == OP_STORE);
      end
    end
  end

  // Every looked-up request other than a flush refers to an entry in use
  for (genvar slot = 0; slot < 8; slot++) begin : g_looked_up
    logic [3:0] distance;
    assign distance = 4'(slot) - {1'b0, dut.u_queue.head[2:0]};
    always_comb begin
      if (checking && {1'b0, distance[2:0]} < looked_up && slot_op[slot] != OP_FLUSH) begin
        assert (dut.u_tracker.state[dut.u_queue.entry_tile[slot]] != FREE);
      end
    end
  end

  // Tracker entries
  for (genvar index = 0; index < 16; index++) begin : g_entry_state
    always_comb begin
      if (checking) begin
        if (dut.u_tracker.state[index] == WRITEBACK) begin
          assert (dut.u_tracker.pending_valid[index]);
        end
        if (dut.u_tracker.pending_valid[index]) begin
          assert (dut.u_tracker.state[index] != FREE);
        end
        if (dut.u_tracker.entry_dirty[index]) begin
          assert (dut.u_tracker.state[index] != FREE);
        end
      end
    end
  end

  // Flush: the flush waits at the tracker pointer with nothing left to execute
  logic [3:0] phase;
  logic       sequencer_writeback;
  logic       flush_phase;
  logic       miss_phase;
  logic [3:0] sequencer_entry;
  assign phase = dut.u_sequencer.phase;
  assign sequencer_writeback = phase == 4'd1 || phase == 4'd2 || phase == 4'd3;
  assign flush_phase = phase == 4'd7 || phase == 4'd8 || phase == 4'd9;
  assign miss_phase = phase == 4'd0 || phase == 4'd4 || phase == 4'd5 || phase == 4'd6;
  assign sequencer_entry = dut.u_sequencer.entry;

  always_comb begin
    if (checking) begin
      assert (phase <= 4'd9);
      if (flush_phase) begin
        assert (dut.u_sequencer.flushing);
      end
      if (miss_phase) begin
        assert (!dut.u_sequencer.flushing);
      end
      assert (!(dut.u_sequencer.flushing && dut.u_sequencer.flush_waiting));
      if (dut.u_sequencer.flushing || dut.u_sequencer.flush_waiting) begin
        assert (dut.u_tracker.flush_active);
      end
      if (dut.u_tracker.flush_active) begin
        assert (dut.u_queue.track != dut.u_queue.tail_now);
        assert (dut.u_queue.lookup_q.op == OP_FLUSH);
        assert (dut.u_queue.head == dut.u_queue.track);
      end
      if (sequencer_writeback && !dut.u_sequencer.flushing) begin
        assert (dut.u_tracker.pending_valid[sequencer_entry]);
      end
      if (sequencer_writeback && dut.u_sequencer.flushing) begin
        assert (dut.u_tracker.state[sequencer_entry] != FREE);
      end
    end
  end

  // Write-back with no pending key: bit 1 of the state it starts from is set
  logic [3:0] written;
  logic [1:0] state_before;
  assign written = dut.u_tracker.writeback_entry;
  assign state_before = dut.u_tracker.allocate && dut.u_tracker.victim == written
                        ? (dut.u_tracker.victim_dirty ? 2'd1 : 2'd2)
                        : dut.u_tracker.state[written];

  always_comb begin
    if (checking && dut.u_tracker.writeback_done && !dut.u_tracker.pending_valid[written]) begin
      assert (state_before[1]);
    end
  end

  // Write-back engine and its reducer
  logic       active;
  logic [4:0] read_index;
  logic       read_pending;
  logic [3:0] read_row;
  logic       beat_valid;
  logic [3:0] beat;
  logic       depth_captured;
  logic       range_phase;
  logic       range_known;
  logic       reduced_valid;
  logic       reduced_last;
  logic       reduced_range;
  assign active = dut.u_writeback.active;
  assign read_index = dut.u_writeback.read_index;
  assign read_pending = dut.u_writeback.read_pending;
  assign read_row = dut.u_writeback.read_row;
  assign beat_valid = dut.u_writeback.beat_valid;
  assign beat = dut.u_writeback.beat;
  assign depth_captured = dut.u_writeback.depth_captured;
  assign range_phase = dut.u_writeback.range_phase;
  assign range_known = dut.u_writeback.range_known;
  assign reduced_valid = dut.u_writeback.u_reducer.reduced_valid;
  assign reduced_last = dut.u_writeback.u_reducer.reduced_last;
  assign reduced_range = dut.u_writeback.u_reducer.range_valid;

  always_comb begin
    if (checking) begin
      assert (active == (dut.u_sequencer.phase == 4'd2));
    end
    if (checking && !active) begin
      assert (!beat_valid && !range_phase && !read_pending);
    end
    if (checking && active) begin
      if (read_pending) begin
        assert (read_index != 5'd0 && {1'b0, read_row} == read_index - 5'd1);
      end
      if (depth_captured) begin
        assert (!read_pending && {1'b0, beat} + 5'd1 == read_index);
      end
      if (range_phase) begin
        assert (read_index == 5'd16 && !read_pending && !beat_valid);
      end
      if (beat_valid && beat == 4'd9) begin
        assert (read_index == 5'd16);
      end
      if (read_index >= 5'd9 || (read_index == 5'd8 && !read_pending)) begin
        assert (range_known || reduced_range || (reduced_valid && reduced_last) || (depth_captured && beat == 4'd7));
      end
      if (read_index >= 5'd10) begin
        assert (range_known || reduced_range);
      end
      if (read_index >= 5'd11) begin
        assert (range_known);
      end
    end
  end

  // A write-back's range is known before it is offered, whatever the last flag did earlier
  always_comb begin
    if (checking && range_phase && !dut.u_writeback.flush_writeback) begin
      assert (range_known);
    end
  end

  // Metadata word: wherever it is read, it equals the SRAM's read data now and a cycle ago
  logic [3:0]  meta_phase;
  logic [63:0] read_data;
  logic [63:0] read_data_before;
  assign meta_phase = dut.u_metadata.phase;
  assign read_data = dut.u_metadata.sram_rdata;

  always_ff @(posedge clk) begin
    read_data_before <= read_data;
  end

  always_comb begin
    if (checking) begin
      if (meta_phase == 4'd3 || meta_phase == 4'd4 || meta_phase == 4'd5 || meta_phase == 4'd11) begin
        assert (dut.u_metadata.word == read_data_before);
        assert (dut.u_metadata.word == read_data);
      end
    end
  end

endmodule
