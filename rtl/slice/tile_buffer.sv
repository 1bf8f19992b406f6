// Tile buffer: two depth banks and the stencil array. Slot s lives in depth
// bank s mod 2 at rows 8(s/2) to 8(s/2)+7 and in stencil rows 8s to 8s+7.
// Execute has priority on every array, and write-back reads, decompressor rows
// and fill writes share what execute leaves free, in that order. The read data
// of the arrays is used unregistered by the partial-store merge, so a merge
// writes back in the cycle after its read. Execute names the bank it will
// write and whether it merges a cycle ahead, so the wide depth write data
// multiplexers are selected from registers of their own, one for each bank
// and pixel, and the lower writers keep off that bank even if execute stalls.
// The choice between a decompressor row and fill data comes likewise from
// replicated registers, one for each bank and pixel, loaded from the fill
// engine's expand_bank_next, so each equals expand_bank in every cycle.
module tile_buffer (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         execute_read,
  input  logic         execute_write,
  input  logic         execute_merge,
  input  logic [1:0]   execute_write_bank,
  input  logic         execute_merge_next,
  input  logic [1:0]   execute_write_bank_next,
  input  logic [3:0]   execute_entry,
  input  logic [2:0]   execute_row,
  input  logic [255:0] execute_depth,
  input  logic [63:0]  execute_stencil,
  input  logic [7:0]   execute_depth_mask,
  input  logic [7:0]   execute_stencil_mask,
  input  logic [7:0]   execute_stencil_wmask,
  output logic [255:0] execute_read_depth,
  output logic [63:0]  read_stencil,

  input  logic         writeback_request,
  input  logic         writeback_stencil,
  input  logic [3:0]   writeback_entry,
  input  logic [2:0]   writeback_row,
  output logic         writeback_grant,
  output logic [255:0] writeback_read_depth,

  input  logic         expand_request,
  input  logic [3:0]   expand_entry,
  input  logic [2:0]   expand_row,
  input  logic [255:0] expand_depth,
  input  logic [1:0]   expand_bank_next,
  output logic         expand_grant,

  input  logic         fill_request,
  input  logic         fill_depth_write,
  input  logic         fill_stencil_write,
  input  logic [3:0]   fill_entry,
  input  logic [2:0]   fill_row,
  input  logic [255:0] fill_depth,
  input  logic [63:0]  fill_stencil,
  output logic         fill_grant,

  input  logic         bist_mode,
  input  logic [2:0]   bist_ce,
  input  logic         bist_we,
  input  logic [6:0]   bist_addr,
  input  logic [255:0] bist_wdata,
  output logic [255:0] bank0_rdata,
  output logic [255:0] bank1_rdata,
  output logic [63:0]  stencil_rdata
);

  logic         execute_any;
  logic [1:0]   execute_bank;
  logic         execute_bank_read;

  logic [1:0]   writeback_bank;
  logic         writeback_uses_stencil;
  logic [1:0]   expand_bank;
  logic [1:0]   fill_bank;
  logic         fill_uses_stencil;
  logic [1:0]   busy_bank;
  logic         busy_stencil;
  logic         execute_stencil_write;
  logic         writeback_bank_read;

  logic [1:0][7:0] take_read_depth;
  logic [1:0][7:0] expand_select;
  logic [1:0][7:0] take_execute_depth;
  logic [63:0]  merged_stencil;

  logic [1:0]         bank_ce;
  logic [1:0]         bank_we;
  logic [1:0][5:0]    bank_addr;
  logic [1:0][255:0]  bank_wdata;
  logic [1:0][255:0]  bank_rdata;
  logic               stencil_ce;
  logic               stencil_we;
  logic [6:0]         stencil_addr;
  logic [63:0]        stencil_wdata;

  // Arbitration
  assign execute_any = execute_read || execute_write || execute_merge;
  assign execute_bank = {2{execute_any}} & (execute_entry[0] ? 2'b10 : 2'b01);
  assign execute_stencil_write = |execute_write_bank;

  // A lower user that asks for an array loses it only to a higher user that is
  // granted it, or to execute, so each grant is taken from the requests alone.
  always_comb begin
    writeback_bank = '0;
    writeback_uses_stencil = 1'b0;
    if (writeback_request) begin
      if (writeback_stencil) begin
        writeback_uses_stencil = 1'b1;
      end else begin
        writeback_bank = writeback_entry[0] ? 2'b10 : 2'b01;
      end
    end
    writeback_grant = writeback_request
                      && (writeback_bank & execute_bank) == 2'b00
                      && !(writeback_uses_stencil && execute_any);

    expand_bank = {2{expand_request}} & (expand_entry[0] ? 2'b10 : 2'b01);
    expand_grant = expand_request && (expand_bank & (execute_bank | execute_write_bank | writeback_bank)) == 2'b00;

    busy_bank = execute_bank | execute_write_bank | writeback_bank | expand_bank;
    busy_stencil = execute_any || execute_stencil_write || writeback_uses_stencil;

    fill_bank = {2{fill_depth_write}} & (fill_entry[0] ? 2'b10 : 2'b01);
    fill_uses_stencil = fill_stencil_write;
    fill_grant = fill_request
                 && (fill_bank & busy_bank) == 2'b00
                 && !(fill_uses_stencil && busy_stencil);
  end

  // Depth write data selects
  // A partial store's head stays in place through its merge cycle, so its
  // depth mask is already valid in the cycle before.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take_read_depth <= '0;
      take_execute_depth <= '0;
    end else begin
      take_read_depth[0] <= {8{execute_write_bank_next[0] && execute_merge_next}} & ~execute_depth_mask;
      take_read_depth[1] <= {8{execute_write_bank_next[1] && execute_merge_next}} & ~execute_depth_mask;
      take_execute_depth[0] <= {8{execute_write_bank_next[0]}} & ~({8{execute_merge_next}} & ~execute_depth_mask);
      take_execute_depth[1] <= {8{execute_write_bank_next[1]}} & ~({8{execute_merge_next}} & ~execute_depth_mask);
    end
  end

  // Decompressor row selects
  // One register drove all 512 selects across the slice, so each bank and
  // pixel has its own copy; the synthesis script keeps the copies apart by
  // their _replica name.
  for (genvar bank = 0; bank < 2; bank++) begin : g_select_bank
    for (genvar pixel = 0; pixel < 8; pixel++) begin : g_select_pixel
      logic select_replica;

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          select_replica <= 1'b0;
        end else begin
          select_replica <= expand_bank_next[bank];
        end
      end

      assign expand_select[bank][pixel] = select_replica;
    end
  end

  // Partial-store merge
  always_comb begin
    for (int pixel = 0; pixel < 8; pixel++) begin
      merged_stencil[8*pixel +: 8] = execute_stencil_mask[pixel]
                                     ? (read_stencil[8*pixel +: 8] & ~execute_stencil_wmask)
                                       | (execute_stencil[8*pixel +: 8] & execute_stencil_wmask)
                                     : read_stencil[8*pixel +: 8];
    end
  end

  // Depth bank ports
  // The users below execute are chosen by their requests alone, and execute
  // overrides them last. The write data waits for no request at all.
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    always_comb begin
      bank_ce[bank] = 1'b0;
      bank_we[bank] = 1'b0;
      bank_addr[bank] = {fill_entry[3:1], fill_row};
      if (writeback_bank[bank]) begin
        bank_ce[bank] = 1'b1;
        bank_addr[bank] = {writeback_entry[3:1], writeback_row};
      end else if (expand_bank[bank]) begin
        bank_ce[bank] = expand_grant;
        bank_we[bank] = 1'b1;
        bank_addr[bank] = {expand_entry[3:1], expand_row};
      end else if (fill_bank[bank]) begin
        bank_ce[bank] = fill_grant;
        bank_we[bank] = 1'b1;
      end
      if (execute_bank[bank]) begin
        bank_ce[bank] = 1'b1;
        bank_we[bank] = !execute_read;
        bank_addr[bank] = {execute_entry[3:1], execute_row};
      end
    end

    // A partial store reads and writes one entry, so its merge takes the
    // read data of the bank it writes, and no wire runs from one bank's read
    // data to the other's write data. take_read_depth[bank] is set only in
    // the cycle after a partial store's read, whose entry's bit 0 both chose
    // the bank written and set execute_bank_read; the queue gives no
    // full-row store bank in that read cycle, since the head does not retire.
    always_comb begin
      for (int pixel = 0; pixel < 8; pixel++) begin
        if (take_read_depth[bank][pixel]) begin
          bank_wdata[bank][32*pixel +: 32] = bank_rdata[bank][32*pixel +: 32];
        end else if (take_execute_depth[bank][pixel]) begin
          bank_wdata[bank][32*pixel +: 32] = execute_depth[32*pixel +: 32];
        end else if (expand_select[bank][pixel]) begin
          bank_wdata[bank][32*pixel +: 32] = expand_depth[32*pixel +: 32];
        end else begin
          bank_wdata[bank][32*pixel +: 32] = fill_depth[32*pixel +: 32];
        end
      end
    end
  end

  // Stencil port
  always_comb begin
    stencil_ce = 1'b0;
    stencil_we = 1'b0;
    stencil_addr = {fill_entry, fill_row};
    if (writeback_uses_stencil) begin
      stencil_ce = 1'b1;
      stencil_addr = {writeback_entry, writeback_row};
    end else if (fill_uses_stencil) begin
      stencil_ce = fill_grant;
      stencil_we = 1'b1;
    end
    if (execute_any) begin
      stencil_ce = 1'b1;
      stencil_we = !execute_read;
      stencil_addr = {execute_entry, execute_row};
    end
  end

  assign stencil_wdata = execute_stencil_write ? (execute_merge ? merged_stencil : execute_stencil) : fill_stencil;

  // Read data steering
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      execute_bank_read <= 1'b0;
      writeback_bank_read <= 1'b0;
    end else begin
      if (execute_read) begin
        execute_bank_read <= execute_entry[0];
      end
      if (writeback_grant && !writeback_uses_stencil) begin
        writeback_bank_read <= writeback_entry[0];
      end
    end
  end

  assign bank_rdata[0] = bank0_rdata;
  assign bank_rdata[1] = bank1_rdata;
  assign execute_read_depth = execute_bank_read ? bank1_rdata : bank0_rdata;
  assign writeback_read_depth = writeback_bank_read ? bank1_rdata : bank0_rdata;
  assign read_stencil = stencil_rdata;

  // Arrays
  sram_depth_bank u_bank0 (
    .clk        (clk),
    .ce         (bank_ce[0]),
    .we         (bank_we[0]),
    .addr       (bank_addr[0]),
    .wdata      (bank_wdata[0]),
    .rdata      (bank0_rdata),
    .bist_mode  (bist_mode),
    .bist_ce    (bist_ce[0]),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr[5:0]),
    .bist_wdata (bist_wdata)
  );

  sram_depth_bank u_bank1 (
    .clk        (clk),
    .ce         (bank_ce[1]),
    .we         (bank_we[1]),
    .addr       (bank_addr[1]),
    .wdata      (bank_wdata[1]),
    .rdata      (bank1_rdata),
    .bist_mode  (bist_mode),
    .bist_ce    (bist_ce[1]),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr[5:0]),
    .bist_wdata (bist_wdata)
  );

  sram_stencil u_stencil (
    .clk        (clk),
    .ce         (stencil_ce),
    .we         (stencil_we),
    .addr       (stencil_addr),
    .wdata      (stencil_wdata),
    .rdata      (stencil_rdata),
    .bist_mode  (bist_mode),
    .bist_ce    (bist_ce[2]),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata[63:0])
  );

endmodule
