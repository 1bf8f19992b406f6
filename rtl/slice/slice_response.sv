// Response stream of the slice: a three-entry output FIFO and the port
// register. Execute and the write-back engine reserve a place a cycle before
// they write it, and execute wins. A load's row comes unregistered from the
// tile buffer in that next cycle. A response leaves only inside the top's
// return window, a range update at any time, both in FIFO order.
module slice_response (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         clock_test_enable,

  output logic         slot_free,
  input  logic         execute_reserve,
  input  logic         execute_load,
  input  logic [6:0]   execute_seq,
  input  logic [7:0]   execute_tag,
  input  logic [255:0] read_depth,
  input  logic [63:0]  read_stencil,

  input  logic         range_valid,
  input  logic [30:0]  range_key,
  input  logic [31:0]  range_min,
  input  logic [31:0]  range_max,
  output logic         range_grant,

  input  logic [6:0]   next_seq,

  output logic         rsp_valid,
  output logic         rsp_kind,
  output logic [6:0]   rsp_seq,
  output logic [7:0]   rsp_tag,
  output logic [255:0] rsp_depth,
  output logic [63:0]  rsp_stencil
);

  localparam int WINDOW = 8;

  typedef struct packed {
    logic         kind;
    logic [6:0]   seq;
    logic [7:0]   tag;
    logic [63:0]  stencil;
    logic [255:0] depth;
  } response_t;

  logic [1:0]  free_places;
  logic        push_valid;
  logic        push_kind;
  logic        push_load;
  logic [6:0]  push_seq;
  logic [7:0]  push_tag;
  response_t   push_entry;
  response_t   fifo [3];
  logic [1:0]  write_place;
  logic [1:0]  read_place;
  logic [1:0]  count;
  response_t   head;
  logic [6:0]  distance;
  logic        pop;
  logic        output_clk;

  // Reservation
  // The FIFO takes one write a cycle, so a range update waits for a cycle
  // without an execute reservation, however many places are free.
  assign slot_free = free_places != 2'd0;
  assign range_grant = range_valid && !execute_reserve && free_places != 2'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_places <= 2'd3;
      push_valid <= 1'b0;
    end else begin
      free_places <= free_places - {1'b0, execute_reserve} - {1'b0, range_grant} + {1'b0, pop};
      push_valid <= execute_reserve || range_grant;
    end
    push_kind <= !execute_reserve;
    push_load <= execute_load;
    push_seq <= execute_seq;
    push_tag <= execute_tag;
  end

  // FIFO write, one cycle after the reservation
  // The range fields are still held by the write-back engine in this cycle.
  always_comb begin
    push_entry.kind = push_kind;
    push_entry.seq = push_seq;
    push_entry.tag = push_tag;
    push_entry.stencil = '0;
    push_entry.depth = '0;
    if (push_kind) begin
      push_entry.seq = '0;
      push_entry.tag = '0;
      push_entry.depth[94:0] = {range_key, range_max, range_min};
    end else if (push_load) begin
      push_entry.stencil = read_stencil;
      push_entry.depth = read_depth;
    end
  end

  for (genvar place = 0; place < 3; place++) begin : g_place
    logic      load_enable;
    logic      place_clk;
    response_t stored;

    assign load_enable = push_valid && write_place == 2'(place);

    clock_gate u_gate (
      .clk         (clk),
      .enable      (load_enable),
      .test_enable (clock_test_enable),
      .gated_clk   (place_clk)
    );

    always_ff @(posedge place_clk) begin
      stored <= push_entry;
    end

    assign fifo[place] = stored;
  end

  // FIFO read
  assign head = fifo[read_place];
  assign distance = head.seq - next_seq;
  assign pop = count != 2'd0 && (head.kind || distance < 7'(WINDOW));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_place <= 2'd0;
      read_place <= 2'd0;
      count <= 2'd0;
    end else begin
      if (push_valid) begin
        write_place <= write_place == 2'd2 ? 2'd0 : write_place + 2'd1;
      end
      if (pop) begin
        read_place <= read_place == 2'd2 ? 2'd0 : read_place + 2'd1;
      end
      count <= count + {1'b0, push_valid} - {1'b0, pop};
    end
  end

  // Port register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
      rsp_kind <= 1'b0;
      rsp_seq <= 7'd0;
      rsp_tag <= 8'd0;
    end else begin
      rsp_valid <= pop;
      if (pop) begin
        rsp_kind <= head.kind;
        rsp_seq <= head.seq;
        rsp_tag <= head.tag;
      end
    end
  end

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (pop),
    .test_enable (clock_test_enable),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    rsp_depth <= head.depth;
    rsp_stencil <= head.stencil;
  end

endmodule
