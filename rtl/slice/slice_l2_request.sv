// L2 requests of the slice into its two-entry queue at the top, under credits,
// with the port register on every output. Sources are served by fixed priority:
// write-back beats, metadata, the flush marker, then fill reads. Each source
// issues its own requests in order, so the slice's stream keeps the order in
// which writes and reads to one address were decided.
module slice_l2_request (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         clock_test_enable,

  input  logic         writeback_valid,
  input  logic [30:0]  writeback_key,
  input  logic [3:0]   writeback_beat,
  input  logic [255:0] writeback_data,
  output logic         writeback_grant,

  input  logic         meta_valid,
  input  logic         meta_write,
  input  logic [30:0]  meta_key,
  input  logic [7:0]   meta_byte,
  input  logic [5:0]   meta_tag,
  output logic         meta_grant,

  input  logic         marker_valid,
  output logic         marker_grant,

  input  logic         fill_valid,
  input  logic         fill_clear,
  input  logic [30:0]  fill_key,
  input  logic [3:0]   fill_beat,
  input  logic [5:0]   fill_tag,
  output logic         fill_grant,

  input  logic         credit,

  output logic         l2_req_valid,
  output logic [2:0]   l2_req_kind,
  output logic [2:0]   l2_req_surface,
  output logic [7:0]   l2_req_layer,
  output logic [9:0]   l2_req_tile_x,
  output logic [9:0]   l2_req_tile_y,
  output logic [3:0]   l2_req_beat,
  output logic [5:0]   l2_req_tag,
  output logic [255:0] l2_req_data
);

  localparam logic [2:0] KIND_DATA_READ = 3'd0;
  localparam logic [2:0] KIND_DATA_WRITE = 3'd1;
  localparam logic [2:0] KIND_META_READ = 3'd2;
  localparam logic [2:0] KIND_META_WRITE = 3'd3;
  localparam logic [2:0] KIND_CLEAR_READ = 3'd4;
  localparam logic [2:0] KIND_MARKER = 3'd5;

  logic [1:0]   credits;
  logic         issue;
  logic [2:0]   kind;
  logic [30:0]  key;
  logic [3:0]   beat;
  logic [5:0]   tag;
  logic [255:0] data;
  logic         data_clk;

  // Credits. A credit that the port register holds can be spent in the same
  // cycle, so a request lands in the top's queue on the fourth edge after the
  // pick that returned its credit.
  assign issue = (credits != 2'd0 || credit) && (writeback_valid || meta_valid || marker_valid || fill_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= 2'd2;
    end else begin
      credits <= credits - {1'b0, issue} + {1'b0, credit};
    end
  end

  // Source choice
  always_comb begin
    writeback_grant = 1'b0;
    meta_grant = 1'b0;
    marker_grant = 1'b0;
    fill_grant = 1'b0;
    kind = KIND_DATA_READ;
    key = fill_key;
    beat = fill_beat;
    tag = fill_tag;
    data = '0;
    if (writeback_valid) begin
      writeback_grant = issue;
      kind = KIND_DATA_WRITE;
      key = writeback_key;
      beat = writeback_beat;
      tag = 6'd0;
      data = writeback_data;
    end else if (meta_valid) begin
      meta_grant = issue;
      kind = meta_write ? KIND_META_WRITE : KIND_META_READ;
      key = meta_key;
      beat = 4'd0;
      tag = meta_tag;
      data = {248'd0, meta_byte};
    end else if (marker_valid) begin
      marker_grant = issue;
      kind = KIND_MARKER;
      key = '0;
      beat = 4'd0;
      tag = 6'd0;
    end else begin
      fill_grant = issue;
      kind = fill_clear ? KIND_CLEAR_READ : KIND_DATA_READ;
    end
  end

  // Port register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l2_req_valid <= 1'b0;
      l2_req_kind <= KIND_DATA_READ;
      {l2_req_surface, l2_req_layer, l2_req_tile_y, l2_req_tile_x} <= '0;
      l2_req_beat <= 4'd0;
      l2_req_tag <= 6'd0;
    end else begin
      l2_req_valid <= issue;
      if (issue) begin
        l2_req_kind <= kind;
        {l2_req_surface, l2_req_layer, l2_req_tile_y, l2_req_tile_x} <= key;
        l2_req_beat <= beat;
        l2_req_tag <= tag;
      end
    end
  end

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (clock_test_enable),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    l2_req_data <= data;
  end

endmodule
