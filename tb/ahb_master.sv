// AHB-Lite master for the register block, one transfer at a time
module ahb_master
  import dsu_tb_pkg::*;
(
  input  logic        hclk,
  input  logic        hrst_n,
  output logic        ahb_hsel,
  output logic [11:0] ahb_haddr,
  output logic [1:0]  ahb_htrans,
  output logic        ahb_hwrite,
  output logic [2:0]  ahb_hsize,
  output logic [31:0] ahb_hwdata,
  output logic        ahb_hready,
  input  logic        ahb_hreadyout,
  input  logic        ahb_hresp,
  input  logic [31:0] ahb_hrdata
);

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;

  localparam logic [11:0] COMMIT = 12'h030;
  localparam logic [11:0] STATUS = 12'h034;

  int reset_edges = 0;
  int commits_started = 0;
  logic sampled_hreadyout;
  logic sampled_hresp;
  logic [31:0] sampled_hrdata;

  assign ahb_hready = ahb_hreadyout;

  initial begin
    ahb_hsel = 0;
    ahb_haddr = '0;
    ahb_htrans = IDLE;
    ahb_hwrite = 0;
    ahb_hsize = 3'b010;
    ahb_hwdata = '0;
  end

  // Outputs sampled on the rising edge, response rules
  always @(posedge hclk) begin
    sampled_hreadyout = ahb_hreadyout;
    sampled_hresp = ahb_hresp;
    sampled_hrdata = ahb_hrdata;
    reset_edges = hrst_n ? 0 : reset_edges + 1;
    if (reset_edges >= 2 && (!ahb_hreadyout || ahb_hresp))
      fail("AHB response is not OKAY and ready while hrst_n is low");
    if (reset_edges == 0 && !ahb_hreadyout && !ahb_hresp)
      fail("ahb_hreadyout low without an ERROR response");
  end

  // Inputs change on the falling edge, half a cycle away from the edge that samples them.
  // at_once starts the address phase without waiting, for a caller already on a falling edge.
  task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata, input logic [2:0] size,
                          output logic [31:0] rdata, output bit error, input bit at_once = 0);
    if (!at_once)
      @(negedge hclk);
    ahb_hsel = 1;
    ahb_haddr = address;
    ahb_htrans = NONSEQ;
    ahb_hwrite = write;
    ahb_hsize = size;
    @(negedge hclk);
    if (!sampled_hreadyout)
      fail("AHB address phase while the bus is not ready");
    ahb_hsel = 0;
    ahb_htrans = IDLE;
    ahb_hwrite = 0;
    ahb_hwdata = write ? wdata : 32'h0;
    @(negedge hclk);
    rdata = sampled_hrdata;
    error = sampled_hresp;
    if (!sampled_hreadyout) begin
      @(negedge hclk);
      if (!sampled_hreadyout || !sampled_hresp)
        fail("ERROR response of the register block is not two cycles long");
    end else if (sampled_hresp) begin
      fail("ERROR response without its first cycle");
    end
  endtask

  // Reads of one register in every hclk cycle, each address phase in the data phase of the one
  // before, until stop_reading is set. Each value is kept with the time it was taken.
  bit stop_reading = 0;
  logic [31:0] read_values [$];
  real read_times [$];

  task automatic read_every_cycle(input logic [11:0] address);
    read_values.delete();
    read_times.delete();
    @(negedge hclk);
    ahb_hsel = 1;
    ahb_haddr = address;
    ahb_htrans = NONSEQ;
    ahb_hwrite = 0;
    ahb_hsize = 3'b010;
    @(negedge hclk);
    do begin
      @(negedge hclk);
      if (!sampled_hreadyout || sampled_hresp)
        fail($sformatf("AHB read of %h in back-to-back reads got an ERROR response", address));
      read_values.push_back(sampled_hrdata);
      read_times.push_back($realtime);
    end while (!stop_reading);
    ahb_hsel = 0;
    ahb_htrans = IDLE;
    @(negedge hclk);
    read_values.push_back(sampled_hrdata);
    read_times.push_back($realtime);
    stop_reading = 0;
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] value, input bit expect_error = 0);
    logic [31:0] unused;
    bit error;
    transfer(1, address, value, 3'b010, unused, error);
    if (error != expect_error)
      fail($sformatf("AHB write of %h to %h: response %s, expected %s", value, address,
                     error ? "ERROR" : "OKAY", expect_error ? "ERROR" : "OKAY"));
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] value, input bit at_once = 0);
    bit error;
    transfer(0, address, 32'h0, 3'b010, value, error, at_once);
    if (error)
      fail($sformatf("AHB read of %h got an ERROR response", address));
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] seen;
    read(address, seen);
    if (seen !== value)
      fail($sformatf("register %h reads %h, expected %h", address, seen, value));
  endtask

  task automatic stage(input descriptor_t descriptor, input bit expect_error = 0);
    write(12'h000, {descriptor.data_base[31:5], 5'd0}, expect_error);
    write(12'h004, {24'd0, descriptor.data_base[39:32]}, expect_error);
    write(12'h008, descriptor.meta_base[31:0], expect_error);
    write(12'h00C, {24'd0, descriptor.meta_base[39:32]}, expect_error);
    write(12'h010, {16'd0, descriptor.pitch}, expect_error);
    write(12'h014, {8'd0, descriptor.layer_stride}, expect_error);
    write(12'h018, {5'd0, descriptor.height, 5'd0, descriptor.width}, expect_error);
    write(12'h01C, {23'd0, descriptor.layers}, expect_error);
    write(12'h020, descriptor.clear_depth, expect_error);
    write(12'h024, {24'd0, descriptor.clear_stencil}, expect_error);
    write(12'h028, {31'd0, descriptor.enable}, expect_error);
  endtask

  task automatic expect_staged(input descriptor_t descriptor);
    expect_read(12'h000, {descriptor.data_base[31:5], 5'd0});
    expect_read(12'h004, {24'd0, descriptor.data_base[39:32]});
    expect_read(12'h008, descriptor.meta_base[31:0]);
    expect_read(12'h00C, {24'd0, descriptor.meta_base[39:32]});
    expect_read(12'h010, {16'd0, descriptor.pitch});
    expect_read(12'h014, {8'd0, descriptor.layer_stride});
    expect_read(12'h018, {5'd0, descriptor.height, 5'd0, descriptor.width});
    expect_read(12'h01C, {23'd0, descriptor.layers});
    expect_read(12'h020, descriptor.clear_depth);
    expect_read(12'h024, {24'd0, descriptor.clear_stencil});
    expect_read(12'h028, {31'd0, descriptor.enable});
  endtask

  task automatic start_commit(input int slot);
    write(COMMIT, 32'(slot));
    commits_started++;
  endtask

  task automatic expect_busy(input bit busy);
    logic [31:0] status;
    read(STATUS, status);
    if (status[0] != busy || status[2])
      fail($sformatf("STATUS reads %h, expected busy %b with the core running", status, busy));
  endtask

  task automatic wait_not_busy(input int most_edges = 20000);
    logic [31:0] status;
    for (int edges = 0; edges < most_edges; edges += 4) begin
      read(STATUS, status);
      if (!status[0])
        return;
    end
    fail("STATUS.busy never cleared after a commit");
  endtask

endmodule
