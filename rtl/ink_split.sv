// Ink split block: eight strip engines on a spine with the shared logic around them
module ink_split
  import ink_split_pkg::*;
(
  input  logic         clk,
  input  logic         core_rst_n,
  input  logic         reg_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  // Pixels
  input  logic         pix_valid,
  output logic         pix_ready,
  input  logic [511:0] pix_data,

  // Drops
  output logic         drop_valid,
  input  logic         drop_ready,
  output logic [127:0] drop_data,

  // Register bus
  output logic         axi_clk,
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [15:0]  axi_awaddr,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [15:0]  axi_araddr,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp
);

  // Clocks and resets
  logic               reg_clk;
  logic               core_rst_sync_n;
  logic               core_reset_n;
  logic [ENGINES-1:0] engine_rst_n;
  logic               reg_rst_sync_n;
  logic               reg_reset_n;
  logic               core_reset_seen;
  logic               reg_running;

  // Page control and settings
  logic               page_start;
  logic               page_end;
  logic [12:0]        strip_width;
  logic [6:0]         overlap;
  logic [15:0]        row_groups;
  logic [63:0]        stitch_mask;

  // Token flow
  logic               drain_issue;
  logic               beats_open_next;
  logic               drains_open_next;
  logic               beat_valid;
  logic [127:0]       beat_data;

  // Engine ports
  logic [ENGINES-1:0]       px_valid;
  logic [ENGINES-1:0]       px_live;
  logic [ENGINES-1:0]       px_first;
  logic [ENGINES-1:0][63:0] px_data;
  logic [ENGINES-1:0]       dr_valid;
  logic [ENGINES-1:0][15:0] dr_data;
  logic                     cfg_valid;
  logic [4:0]               cfg_addr;
  logic [31:0]              cfg_data;
  logic [ENGINES-1:0]       crv_req;
  logic                     crv_we;
  logic [7:0]               crv_addr;
  logic [63:0]              crv_wdata;
  logic [ENGINES-1:0]       crv_ack;
  logic [ENGINES-1:0][63:0] crv_rdata;
  logic [ENGINES-1:0]       st_idle;
  logic [ENGINES-1:0][3:0]  engine_scan_in;
  logic [ENGINES-1:0][3:0]  engine_scan_out;

  assign axi_clk = reg_clk;

  clock_reset u_clock_reset (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .reg_rst_n(reg_rst_n),
    .test_mode(test_mode),
    .reg_clk(reg_clk),
    .core_rst_sync_n(core_rst_sync_n),
    .core_reset_n(core_reset_n),
    .engine_rst_n(engine_rst_n),
    .reg_rst_sync_n(reg_rst_sync_n),
    .reg_reset_n(reg_reset_n),
    .core_reset_seen(core_reset_seen),
    .reg_running(reg_running)
  );

  register_block u_register_block (
    .reg_clk(reg_clk),
    .reg_reset_n(reg_reset_n),
    .reg_rst_sync_n(reg_rst_sync_n),
    .core_reset_seen(core_reset_seen),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .clk(clk),
    .core_reset_n(core_reset_n),
    .core_rst_sync_n(core_rst_sync_n),
    .reg_running(reg_running),
    .page_start(page_start),
    .page_end(page_end),
    .strip_width(strip_width),
    .overlap(overlap),
    .row_groups(row_groups),
    .stitch_mask(stitch_mask),
    .cfg_valid(cfg_valid),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .crv_req(crv_req),
    .crv_we(crv_we),
    .crv_addr(crv_addr),
    .crv_wdata(crv_wdata),
    .crv_ack(crv_ack),
    .crv_rdata(crv_rdata),
    .st_idle(st_idle)
  );

  pixel_distributor u_pixel_distributor (
    .clk(clk),
    .reset_n(core_reset_n),
    .pix_valid(pix_valid),
    .pix_ready(pix_ready),
    .pix_data(pix_data),
    .page_start(page_start),
    .strip_width(strip_width),
    .overlap(overlap),
    .row_groups(row_groups),
    .drain_issue(drain_issue),
    .beats_open_next(beats_open_next),
    .drains_open_next(drains_open_next),
    .px_valid(px_valid),
    .px_live(px_live),
    .px_first(px_first),
    .px_data(px_data)
  );

  flow_control u_flow_control (
    .clk(clk),
    .reset_n(core_reset_n),
    .core_rst_sync_n(core_rst_sync_n),
    .page_start(page_start),
    .page_end(page_end),
    .pix_valid(pix_valid),
    .pix_ready(pix_ready),
    .beats_open_next(beats_open_next),
    .drains_open_next(drains_open_next),
    .drain_issue(drain_issue),
    .beat_valid(beat_valid),
    .beat_data(beat_data),
    .drop_valid(drop_valid),
    .drop_ready(drop_ready),
    .drop_data(drop_data)
  );

  drop_merger u_drop_merger (
    .clk(clk),
    .reset_n(core_reset_n),
    .page_start(page_start),
    .strip_width(strip_width),
    .overlap(overlap),
    .row_groups(row_groups),
    .stitch_mask(stitch_mask),
    .dr_valid(dr_valid),
    .dr_data(dr_data),
    .beat_valid(beat_valid),
    .beat_data(beat_data)
  );

  // Scan chains
  // Top chain k runs through chains 2 * (k % 2) and 2 * (k % 2) + 1 of engine
  // k / 2 in turn.
  for (genvar e = 0; e < ENGINES; e++) begin : g_scan
    assign engine_scan_in[e][0] = scan_in[2*e];
    assign engine_scan_in[e][1] = engine_scan_out[e][0];
    assign engine_scan_in[e][2] = scan_in[2*e+1];
    assign engine_scan_in[e][3] = engine_scan_out[e][2];
    assign scan_out[2*e] = engine_scan_out[e][1];
    assign scan_out[2*e+1] = engine_scan_out[e][3];
  end

  // Engines
  strip_engine u_engine0 (
    .clk(clk),
    .rst_n(engine_rst_n[0]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(engine_scan_in[0]),
    .scan_out(engine_scan_out[0]),
    .px_valid(px_valid[0]),
    .px_live(px_live[0]),
    .px_first(px_first[0]),
    .px_data(px_data[0]),
    .dr_valid(dr_valid[0]),
    .dr_data(dr_data[0]),
    .cfg_valid(cfg_valid),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .crv_req(crv_req[0]),
    .crv_we(crv_we),
    .crv_addr(crv_addr),
    .crv_wdata(crv_wdata),
    .crv_ack(crv_ack[0]),
    .crv_rdata(crv_rdata[0]),
    .st_idle(st_idle[0])
  );

  strip_engine u_engine1 (
    .clk(clk),
    .rst_n(engine_rst_n[1]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(engine_scan_in[1]),
    .scan_out(engine_scan_out[1]),
    .px_valid(px_valid[1]),
    .px_live(px_live[1]),
    .px_first(px_first[1]),
    .px_data(px_data[1]),
    .dr_valid(dr_valid[1]),
    .dr_data(dr_data[1]),
    .cfg_valid(cfg_valid),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .crv_req(crv_req[1]),
    .crv_we(crv_we),
    .crv_addr(crv_addr),
    .crv_wdata(crv_wdata),
    .crv_ack(crv_ack[1]),
    .crv_rdata(crv_rdata[1]),
    .st_idle(st_idle[1])
  );

  strip_engine u_engine2 (
    .clk(clk),
    .rst_n(engine_rst_n[2]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(engine_scan_in[2]),
    .scan_out(engine_scan_out[2]),
    .px_valid(px_valid[2]),
    .px_live(px_live[2]),
    .px_first(px_first[2]),
    .px_data(px_data[2]),
    .dr_valid(dr_valid[2]),
    .dr_data(dr_data[2]),
    .cfg_valid(cfg_valid),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .crv_req(crv_req[2]),
    .crv_we(crv_we),
    .crv_addr(crv_addr),
    .crv_wdata(crv_wdata),
    .crv_ack(crv_ack[2]),
    .crv_rdata(crv_rdata[2]),
    .st_idle(st_idle[2])
  );

  strip_engine u_engine3 (
    .clk(clk),
    .rst_n(engine_rst_n[3]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(engine_scan_in[3]),
    .scan_out(engine_scan_out[3]),
    .px_valid(px_valid[3]),
    .px_live(px_live[3]),
    .px_first(px_first[3]),
    .px_data(px_data[3]),
    .dr_valid(dr_valid[3]),
    .dr_data(dr_data[3]),
    .cfg_valid(cfg_valid),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .crv_req(crv_req[3]),
    .crv_we(crv_we),
    .crv_addr(crv_addr),
    .crv_wdata(crv_wdata),
    .crv_ack(crv_ack[3]),
    .crv_rdata(crv_rdata[3]),
    .st_idle(st_idle[3])
  );

  strip_engine u_engine4 (
    .clk(clk),
    .rst_n(engine_rst_n[4]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(engine_scan_in[4]),
    .scan_out(engine_scan_out[4]),
    .px_valid(px_valid[4]),
    .px_live(px_live[4]),
    .px_first(px_first[4]),
    .px_data(px_data[4]),
    .dr_valid(dr_valid[4]),
    .dr_data(dr_data[4]),
    .cfg_valid(cfg_valid),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .crv_req(crv_req[4]),
    .crv_we(crv_we),
    .crv_addr(crv_addr),
    .crv_wdata(crv_wdata),
    .crv_ack(crv_ack[4]),
    .crv_rdata(crv_rdata[4]),
    .st_idle(st_idle[4])
  );

  strip_engine u_engine5 (
    .clk(clk),
    .rst_n(engine_rst_n[5]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(engine_scan_in[5]),
    .scan_out(engine_scan_out[5]),
    .px_valid(px_valid[5]),
    .px_live(px_live[5]),
    .px_first(px_first[5]),
    .px_data(px_data[5]),
    .dr_valid(dr_valid[5]),
    .dr_data(dr_data[5]),
    .cfg_valid(cfg_valid),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .crv_req(crv_req[5]),
    .crv_we(crv_we),
    .crv_addr(crv_addr),
    .crv_wdata(crv_wdata),
    .crv_ack(crv_ack[5]),
    .crv_rdata(crv_rdata[5]),
    .st_idle(st_idle[5])
  );

  strip_engine u_engine6 (
    .clk(clk),
    .rst_n(engine_rst_n[6]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(engine_scan_in[6]),
    .scan_out(engine_scan_out[6]),
    .px_valid(px_valid[6]),
    .px_live(px_live[6]),
    .px_first(px_first[6]),
    .px_data(px_data[6]),
    .dr_valid(dr_valid[6]),
    .dr_data(dr_data[6]),
    .cfg_valid(cfg_valid),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .crv_req(crv_req[6]),
    .crv_we(crv_we),
    .crv_addr(crv_addr),
    .crv_wdata(crv_wdata),
    .crv_ack(crv_ack[6]),
    .crv_rdata(crv_rdata[6]),
    .st_idle(st_idle[6])
  );

  strip_engine u_engine7 (
    .clk(clk),
    .rst_n(engine_rst_n[7]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(engine_scan_in[7]),
    .scan_out(engine_scan_out[7]),
    .px_valid(px_valid[7]),
    .px_live(px_live[7]),
    .px_first(px_first[7]),
    .px_data(px_data[7]),
    .dr_valid(dr_valid[7]),
    .dr_data(dr_data[7]),
    .cfg_valid(cfg_valid),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .crv_req(crv_req[7]),
    .crv_we(crv_we),
    .crv_addr(crv_addr),
    .crv_wdata(crv_wdata),
    .crv_ack(crv_ack[7]),
    .crv_rdata(crv_rdata[7]),
    .st_idle(st_idle[7])
  );

endmodule
