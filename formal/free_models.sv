// Formal models: the clock gate cell, and SRAMs that return any word on a read

// Latch and AND, which formalff -declockgate turns into clock enables
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule

// Any word on a read, held until the next read
module fakeram7_64x256 (
  output logic [255:0] rd_out,
  input  logic [5:0]   addr_in,
  input  logic         we_in,
  input  logic [255:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [255:0] free_data;

  always_ff @(posedge clk) begin
    if (ce_in && !we_in) begin
      rd_out <= free_data;
    end
  end

endmodule

module fakeram7_128x64 (
  output logic [63:0] rd_out,
  input  logic [6:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] free_data;

  always_ff @(posedge clk) begin
    if (ce_in && !we_in) begin
      rd_out <= free_data;
    end
  end

endmodule

module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] free_data;

  always_ff @(posedge clk) begin
    if (ce_in && !we_in) begin
      rd_out <= free_data;
    end
  end

endmodule
