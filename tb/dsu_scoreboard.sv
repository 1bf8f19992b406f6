// Predicts each accepted request's response and checks what the unit returns
module dsu_scoreboard
  import dsu_tb_pkg::*;
(
  input logic         clk,
  input logic         rst_n,
  input logic         req_valid,
  input logic         req_ready,
  input logic [419:0] req_data,
  input logic         rsp_valid,
  input logic         rsp_ready,
  input logic [329:0] rsp_data
);

  bit offered = 0;
  logic [329:0] offered_data;
  longint last_progress = 0;

  function automatic void check_response(logic [329:0] seen);
    expect_t head;
    if (expected.size() == 0) begin
      fail($sformatf("response with tag %h and no request waiting", seen[327:320]));
      return;
    end
    head = expected.pop_front();
    answered_count++;
    if (head.is_range) begin
      if (seen[327:320] !== head.data[327:320] || seen[319:64] !== '0)
        fail($sformatf("range response %0d is %h", head.number, seen));
      else if (seen[329:328] == STATUS_MISS && seen[63:0] === '0)
        range_misses++;
      else if (seen[329:328] != STATUS_OKAY)
        fail($sformatf("range response %0d has status %0d", head.number, seen[329:328]));
      else if (order_key(seen[31:0]) > head.low_key || order_key(seen[63:32]) < head.high_key)
        fail($sformatf("range response %0d gives [%h, %h], which does not hold the tile's depths (keys %h to %h)",
                       head.number, seen[31:0], seen[63:32], head.low_key, head.high_key));
      else
        range_hits++;
    end else if (seen !== head.data) begin
      fail($sformatf("response %0d (tag %h) is status %0d %h/%h, expected status %0d %h/%h", head.number,
                     head.data[327:320], seen[329:328], seen[319:256], seen[255:0], head.data[329:328],
                     head.data[319:256], head.data[255:0]));
    end
  endfunction

  always @(posedge clk) begin
    if (armed) begin

      // Accepted requests
      if (req_valid && req_ready) begin
        expected.push_back(predict(unpack_request(req_data)));
        accepted_count++;
        writes_forbidden = 0;
        last_progress = cycle;
      end

      // Responses hold until taken, unless a core reset drops them
      if (offered && rst_n && (!rsp_valid || rsp_data !== offered_data))
        fail("rsp_valid or rsp_data changed before the response was taken");

      // A flush answered with nothing behind it leaves L2 alone
      if (rsp_valid && expected.size() == 1 && expected[0].is_flush && !writes_forbidden) begin
        writes_forbidden = 1;
        writes_forbidden_from = cycle;
      end

      // A flush counts as answered from the edge that first shows its response
      if (rsp_valid && expected.size() > 0 && expected[0].is_flush && expected[0].number != flush_answered_number) begin
        flush_answered_number = expected[0].number;
        flush_answered_cycle = cycle;
      end

      // Edges from acceptance to a fresh rsp_valid
      if (rsp_valid && !offered && expected.size() > 0)
        last_latency = int'(cycle - expected[0].accepted) - 1;

      if (rsp_valid && rsp_ready) begin
        check_response(rsp_data);
        last_progress = cycle;
      end
      offered = rsp_valid && !rsp_ready && rst_n;
      offered_data = rsp_data;
    end else begin
      offered = 0;
      last_progress = cycle;
    end
  end

  // Every response due, with a bound on the wait
  task automatic drain(input int most_edges = 20000);
    longint start = cycle;
    while (expected.size() > 0 && cycle - start < most_edges)
      @(posedge clk);
    if (expected.size() > 0)
      fail($sformatf("%0d responses still missing after %0d cycles", expected.size(), most_edges));
  endtask

endmodule
