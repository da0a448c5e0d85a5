`timescale 1ns/1ps
// Four-state run of ink_split: no control output unknown after both resets
module four_state_tb;

  localparam realtime PERIOD = 0.952;
  localparam realtime SETTLE = 0.2;
  localparam int RESET_CYCLES = 16;
  localparam int BUS_TIMEOUT = 200;

  logic clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic reg_rst_n = 1'b1;
  logic axi_awvalid = 1'b0;
  logic [15:0] axi_awaddr = '0;
  logic axi_wvalid = 1'b0;
  logic [31:0] axi_wdata = '0;
  logic [3:0] axi_wstrb = '0;
  logic axi_arvalid = 1'b0;
  logic [15:0] axi_araddr = '0;
  wire pix_ready, drop_valid, axi_clk;
  wire axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid;
  wire [1:0] axi_bresp, axi_rresp;
  wire [31:0] axi_rdata;
  wire [127:0] drop_data;
  wire [15:0] scan_out;

  ink_split dut (
    .clk(clk), .core_rst_n(core_rst_n), .reg_rst_n(reg_rst_n),
    .test_mode(1'b0), .scan_en(1'b0), .scan_in('0), .scan_out(scan_out),
    .pix_valid(1'b0), .pix_ready(pix_ready), .pix_data('0),
    .drop_valid(drop_valid), .drop_ready(1'b1), .drop_data(drop_data),
    .axi_clk(axi_clk),
    .axi_awvalid(axi_awvalid), .axi_awready(axi_awready), .axi_awaddr(axi_awaddr),
    .axi_wvalid(axi_wvalid), .axi_wready(axi_wready), .axi_wdata(axi_wdata), .axi_wstrb(axi_wstrb),
    .axi_bvalid(axi_bvalid), .axi_bready(1'b1), .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid), .axi_arready(axi_arready), .axi_araddr(axi_araddr),
    .axi_rvalid(axi_rvalid), .axi_rready(1'b1), .axi_rdata(axi_rdata), .axi_rresp(axi_rresp)
  );

  always #(PERIOD / 2) clk = ~clk;

  // Outputs under watch
  localparam int OUTPUTS = 11;
  localparam string NAMES [OUTPUTS] = '{"pix_ready", "drop_valid", "axi_awready", "axi_wready",
    "axi_bvalid", "axi_arready", "axi_rvalid", "axi_clk", "axi_bresp", "axi_rresp", "drop_data"};
  int samples [OUTPUTS];
  int unknown [OUTPUTS];
  realtime first_unknown [OUTPUTS];
  bit checking = 1'b0;
  bit write_answered = 1'b0;
  bit read_answered = 1'b0;
  int failures = 0;

  function automatic void watch(int index, logic [127:0] value);
    samples[index]++;
    if ($isunknown(value)) begin
      if (unknown[index] == 0)
        first_unknown[index] = $realtime;
      unknown[index]++;
    end
  endfunction

  // Every half cycle of clk from the release on
  always @(clk) begin
    if (checking) begin
      #SETTLE;
      watch(0, pix_ready);
      watch(1, drop_valid);
      watch(2, axi_awready);
      watch(3, axi_wready);
      watch(4, axi_bvalid);
      watch(5, axi_arready);
      watch(6, axi_rvalid);
      watch(7, axi_clk);
      if (axi_bvalid === 1'b1)
        write_answered = 1'b1;
      if (axi_rvalid === 1'b1)
        read_answered = 1'b1;
      if (write_answered)
        watch(8, axi_bresp);
      if (read_answered)
        watch(9, axi_rresp);
      if (drop_valid === 1'b1)
        watch(10, drop_data);
    end
  end

  // Bus transfers, driven after a falling edge of axi_clk and sampled just after
  task automatic bus_write(input logic [15:0] address, input logic [31:0] data);
    logic ready;
    @(negedge axi_clk);
    axi_awaddr = address;
    axi_wdata = data;
    axi_wstrb = 4'hF;
    axi_awvalid = 1'b1;
    axi_wvalid = 1'b1;
    for (int cycle = 0; cycle < BUS_TIMEOUT && ready !== 1'b1; cycle++) begin
      #SETTLE;
      ready = axi_awready & axi_wready;
      if (ready !== 1'b1)
        @(negedge axi_clk);
    end
    @(negedge axi_clk);
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    if (ready !== 1'b1) begin
      $display("FAIL bus: write to 0x%04h not taken", address);
      failures++;
      return;
    end
    for (int cycle = 0; cycle < BUS_TIMEOUT; cycle++) begin
      #SETTLE;
      if (axi_bvalid === 1'b1) begin
        $display("INFO write to 0x%04h answered with %b", address, axi_bresp);
        return;
      end
      @(negedge axi_clk);
    end
    $display("FAIL bus: write to 0x%04h not answered", address);
    failures++;
  endtask

  task automatic bus_read(input logic [15:0] address);
    logic ready;
    @(negedge axi_clk);
    axi_araddr = address;
    axi_arvalid = 1'b1;
    for (int cycle = 0; cycle < BUS_TIMEOUT && ready !== 1'b1; cycle++) begin
      #SETTLE;
      ready = axi_arready;
      if (ready !== 1'b1)
        @(negedge axi_clk);
    end
    @(negedge axi_clk);
    axi_arvalid = 1'b0;
    if (ready !== 1'b1) begin
      $display("FAIL bus: read of 0x%04h not taken", address);
      failures++;
      return;
    end
    for (int cycle = 0; cycle < BUS_TIMEOUT; cycle++) begin
      #SETTLE;
      if (axi_rvalid === 1'b1) begin
        $display("INFO read of 0x%04h answered with %b, data 0x%08h", address, axi_rresp, axi_rdata);
        return;
      end
      @(negedge axi_clk);
    end
    $display("FAIL bus: read of 0x%04h not answered", address);
    failures++;
  endtask

  initial begin
    // Both resets together for their minimum length, from a power-up state
    repeat (2) @(negedge clk);
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk);
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    checking = 1'b1;

    // Settings of a small page, its start, and reads of status and ID
    bus_write(16'h0010, 32'd64);
    bus_write(16'h0014, 32'd8);
    bus_write(16'h0018, 32'd1);
    bus_write(16'h0004, 32'd1);
    bus_read(16'h0008);
    bus_read(16'h0000);
    repeat (32) @(negedge clk);
    checking = 1'b0;

    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown[index] != 0) begin
        $display("FAIL %s: unknown at %0d of %0d samples, first at %0.3f ns", NAMES[index],
                 unknown[index], samples[index], first_unknown[index]);
        failures++;
      end else if (samples[index] == 0 && NAMES[index] == "drop_data") begin
        $display("PASS drop_data: drop_valid never high");
      end else if (samples[index] == 0) begin
        $display("FAIL %s: never sampled", NAMES[index]);
        failures++;
      end else begin
        $display("PASS %s: known at all %0d samples", NAMES[index], samples[index]);
      end
    end
    $display("FOUR_STATE %s", failures == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
