// AHB-Lite slave on hclk with the staging descriptor, the commit request and the
// status. OKAY transfers complete without wait states, and read data comes from
// the registers in the data phase. A COMMIT write raises commit_req, which stays
// high until the core's acknowledge is seen, and the unit is busy until one hclk
// cycle after that acknowledge has fallen again. A core reset seen while the
// acknowledge is high, or in that cycle, may have cleared the acknowledge and the
// copied slot, so the request is raised again once the acknowledge has fallen and
// the commit runs after the reset. The staging descriptor, the slot, the request
// and the status reset only while the core is in reset too, so an AHB reset alone
// leaves a commit in progress intact. No data-phase write takes effect while
// hrst_n is low.
module register_block (
  input  logic        hclk,
  input  logic        hrst_n,
  input  logic        test_enable,

  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  input  logic        core_running,
  input  logic        commit_ack,
  output logic        commit_req,
  output logic [2:0]  commit_slot,

  output logic [39:5] data_base,
  output logic [39:0] meta_base,
  output logic [15:0] pitch,
  output logic [23:0] layer_stride,
  output logic [10:0] width,
  output logic [10:0] height,
  output logic [8:0]  layers,
  output logic [31:0] clear_depth,
  output logic [7:0]  clear_stencil,
  output logic        enable
);

  localparam logic [3:0] DATA_BASE_LO = 4'h0;
  localparam logic [3:0] DATA_BASE_HI = 4'h1;
  localparam logic [3:0] META_BASE_LO = 4'h2;
  localparam logic [3:0] META_BASE_HI = 4'h3;
  localparam logic [3:0] PITCH = 4'h4;
  localparam logic [3:0] LAYER_STRIDE = 4'h5;
  localparam logic [3:0] EXTENT = 4'h6;
  localparam logic [3:0] LAYERS = 4'h7;
  localparam logic [3:0] CLEAR_DEPTH = 4'h8;
  localparam logic [3:0] CLEAR_STENCIL = 4'h9;
  localparam logic [3:0] ENABLE = 4'hA;
  localparam logic [3:0] COMMIT = 4'hC;
  localparam logic [3:0] STATUS = 4'hD;

  // core side levels
  logic ack_seen;
  logic ack_tail;
  logic commit_again;
  logic running_seen;
  logic core_resetting;
  logic clear_all;

  sync_2ff u_ack_sync (
    .clk (hclk),
    .d   (commit_ack),
    .q   (ack_seen)
  );

  sync_2ff u_running_sync (
    .clk (hclk),
    .d   (core_running),
    .q   (running_seen)
  );

  assign core_resetting = !running_seen;
  assign clear_all = !hrst_n && core_resetting;

  // address phase
  logic       data_valid;
  logic       data_write;
  logic       data_mapped;
  logic [3:0] data_word;
  logic       error_first;
  logic       error_second;
  logic       commit_pending;
  logic       busy;
  logic       start;
  logic       mapped;
  logic [3:0] word;
  logic       guarded;
  logic       error;

  // A COMMIT write still in its data phase already counts as busy.
  assign commit_pending = data_valid && data_write && data_mapped && data_word == COMMIT;
  assign busy = commit_req || ack_seen || ack_tail || commit_again;

  assign start = ahb_hsel && ahb_htrans[1] && ahb_hready;
  assign mapped = ahb_haddr[11:6] == 6'd0;
  assign word = ahb_haddr[5:2];
  assign guarded = mapped && (word <= ENABLE || word == COMMIT);
  assign error = ahb_hsize != 3'b010 || (ahb_hwrite && guarded && (busy || commit_pending));

  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      data_valid <= 1'b0;
      error_first <= 1'b0;
      error_second <= 1'b0;
    end else begin
      data_valid <= start && !error;
      error_first <= start && error;
      error_second <= error_first;
    end
  end

  always_ff @(posedge hclk) begin
    if (start) begin
      data_write <= ahb_hwrite;
      data_mapped <= mapped;
      data_word <= word;
    end
  end

  assign ahb_hreadyout = !error_first;
  assign ahb_hresp = error_first || error_second;

  // data phase writes
  logic [15:0] register_write;

  for (genvar r = 0; r < 16; r++) begin : g_write
    assign register_write[r] = hrst_n && data_valid && data_write && data_mapped && data_word == r;
  end

  // staging registers
  logic [10:0] staging_clk;

  for (genvar r = 0; r <= 10; r++) begin : g_staging_clock
    clock_gate u_clock_gate (
      .clk         (hclk),
      .enable      (register_write[r] || clear_all),
      .test_enable (test_enable),
      .gated_clk   (staging_clk[r])
    );
  end

  always_ff @(posedge staging_clk[DATA_BASE_LO]) begin
    data_base[31:5] <= clear_all ? '0 : ahb_hwdata[31:5];
  end

  always_ff @(posedge staging_clk[DATA_BASE_HI]) begin
    data_base[39:32] <= clear_all ? '0 : ahb_hwdata[7:0];
  end

  always_ff @(posedge staging_clk[META_BASE_LO]) begin
    meta_base[31:0] <= clear_all ? '0 : ahb_hwdata;
  end

  always_ff @(posedge staging_clk[META_BASE_HI]) begin
    meta_base[39:32] <= clear_all ? '0 : ahb_hwdata[7:0];
  end

  always_ff @(posedge staging_clk[PITCH]) begin
    pitch <= clear_all ? '0 : ahb_hwdata[15:0];
  end

  always_ff @(posedge staging_clk[LAYER_STRIDE]) begin
    layer_stride <= clear_all ? '0 : ahb_hwdata[23:0];
  end

  always_ff @(posedge staging_clk[EXTENT]) begin
    width <= clear_all ? '0 : ahb_hwdata[10:0];
    height <= clear_all ? '0 : ahb_hwdata[26:16];
  end

  always_ff @(posedge staging_clk[LAYERS]) begin
    layers <= clear_all ? '0 : ahb_hwdata[8:0];
  end

  always_ff @(posedge staging_clk[CLEAR_DEPTH]) begin
    clear_depth <= clear_all ? '0 : ahb_hwdata;
  end

  always_ff @(posedge staging_clk[CLEAR_STENCIL]) begin
    clear_stencil <= clear_all ? '0 : ahb_hwdata[7:0];
  end

  always_ff @(posedge staging_clk[ENABLE]) begin
    enable <= clear_all ? 1'b0 : ahb_hwdata[0];
  end

  // commit request and status
  logic reset_seen;

  always_ff @(posedge hclk) begin
    ack_tail <= ack_seen;
  end

  always_ff @(posedge hclk) begin
    if (clear_all) begin
      commit_req <= 1'b0;
      commit_again <= 1'b0;
      commit_slot <= '0;
      reset_seen <= 1'b1;
    end else begin
      if (ack_seen) begin
        commit_req <= 1'b0;
      end else if (register_write[COMMIT] || commit_again || (ack_tail && core_resetting)) begin
        commit_req <= 1'b1;
      end
      if (ack_seen && core_resetting) begin
        commit_again <= 1'b1;
      end else if (!ack_seen) begin
        commit_again <= 1'b0;
      end
      if (register_write[COMMIT]) begin
        commit_slot <= ahb_hwdata[2:0];
      end
      if (core_resetting) begin
        reset_seen <= 1'b1;
      end else if (register_write[STATUS] && ahb_hwdata[1]) begin
        reset_seen <= 1'b0;
      end
    end
  end

  // read data
  always_comb begin
    ahb_hrdata = '0;
    if (data_mapped) begin
      case (data_word)
        DATA_BASE_LO: ahb_hrdata = {data_base[31:5], 5'd0};
        DATA_BASE_HI: ahb_hrdata = {24'd0, data_base[39:32]};
        META_BASE_LO: ahb_hrdata = meta_base[31:0];
        META_BASE_HI: ahb_hrdata = {24'd0, meta_base[39:32]};
        PITCH: ahb_hrdata = {16'd0, pitch};
        LAYER_STRIDE: ahb_hrdata = {8'd0, layer_stride};
        EXTENT: ahb_hrdata = {5'd0, height, 5'd0, width};
        LAYERS: ahb_hrdata = {23'd0, layers};
        CLEAR_DEPTH: ahb_hrdata = clear_depth;
        CLEAR_STENCIL: ahb_hrdata = {24'd0, clear_stencil};
        ENABLE: ahb_hrdata = {31'd0, enable};
        COMMIT: ahb_hrdata = {29'd0, commit_slot};
        STATUS: ahb_hrdata = {29'd0, core_resetting, reset_seen, busy};
        default: ahb_hrdata = '0;
      endcase
    end
  end

endmodule
