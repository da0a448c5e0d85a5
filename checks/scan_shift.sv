`timescale 1ns/1ps
// Scan shift through every chain of one level's netlist (TOP defined: ink_split, else strip_engine)
module scan_shift_tb;

`ifdef TOP
  localparam int CHAINS = 16;
`else
  localparam int CHAINS = 4;
`endif
  localparam realtime PERIOD = 5.0;

  logic clk = 1'b0;
  logic test_mode;
  logic scan_en;
  logic [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;

`ifdef TOP
  ink_split dut (
    .clk(clk), .core_rst_n(1'b1), .reg_rst_n(1'b1), .test_mode(test_mode), .scan_en(scan_en),
    .scan_in(scan_in), .scan_out(scan_out),
    .pix_valid(1'b0), .pix_ready(), .pix_data('0),
    .drop_valid(), .drop_ready(1'b0), .drop_data(),
    .axi_clk(),
    .axi_awvalid(1'b0), .axi_awready(), .axi_awaddr('0),
    .axi_wvalid(1'b0), .axi_wready(), .axi_wdata('0), .axi_wstrb('0),
    .axi_bvalid(), .axi_bready(1'b0), .axi_bresp(),
    .axi_arvalid(1'b0), .axi_arready(), .axi_araddr('0),
    .axi_rvalid(), .axi_rready(1'b0), .axi_rdata(), .axi_rresp()
  );
`else
  strip_engine dut (
    .clk(clk), .rst_n(1'b1), .test_mode(test_mode), .scan_en(scan_en),
    .scan_in(scan_in), .scan_out(scan_out),
    .px_valid(1'b0), .px_live(1'b0), .px_first(1'b0), .px_data('0),
    .dr_valid(), .dr_data(),
    .cfg_valid(1'b0), .cfg_addr('0), .cfg_data('0),
    .crv_req(1'b0), .crv_we(1'b0), .crv_addr('0), .crv_wdata('0), .crv_ack(), .crv_rdata(),
    .st_idle()
  );
`endif

  always #(PERIOD / 2) clk = ~clk;

  // Each chain gets max_length zeros, a walking one and then max_length + random_bits random
  // bits, so that random_bits of them come out of a chain of max_length
  int max_length = 4096;
  int random_bits = -1;
  int scan_flops = -1;
  int cycles;
  logic [CHAINS-1:0] applied [];
  logic [CHAINS-1:0] seen [];

  int length [CHAINS];
  logic inverted [CHAINS];
  int failures = 0;
  int total = 0;

  initial begin
    void'($value$plusargs("max_length=%d", max_length));
    void'($value$plusargs("random_bits=%d", random_bits));
    void'($value$plusargs("scan_flops=%d", scan_flops));
    if (random_bits < 0)
      random_bits = max_length;
    cycles = 2 * max_length + random_bits + 1;
    applied = new[cycles];
    seen = new[cycles];
    for (int t = 0; t < cycles; t++)
      applied[t] = t < max_length ? '0 : t == max_length ? '1 : CHAINS'($urandom());

    // Shift, sampling each output just before the edge that takes the next input
    test_mode = 1'b1;
    scan_en = 1'b1;
    scan_in = '0;
    for (int t = 0; t < cycles; t++) begin
      @(negedge clk);
      seen[t] = scan_out;
      scan_in = applied[t];
    end

    // The walking one gives the length, and the zeros ahead of it the polarity
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int mismatches = 0;
      length[chain] = 0;
      inverted[chain] = seen[max_length][chain];
      if ($isunknown(inverted[chain])) begin
        $display("FAIL chain %0d: scan_out unknown after %0d zeros", chain, max_length);
        failures++;
        continue;
      end
      for (int t = max_length + 1; t < 2 * max_length + 1 && length[chain] == 0; t++)
        if (seen[t][chain] !== inverted[chain])
          length[chain] = t - max_length;
      if (length[chain] == 0) begin
        $display("FAIL chain %0d: the walking one did not come out within %0d cycles", chain, max_length);
        failures++;
        continue;
      end

      for (int t = length[chain]; t < cycles; t++)
        if (seen[t][chain] !== (applied[t - length[chain]][chain] ^ inverted[chain]))
          mismatches++;
      total += length[chain];
      if (mismatches != 0 || inverted[chain] != length[chain][0]) begin
        $display("FAIL chain %0d: %0d flops, %s, %0d of %0d bits wrong", chain, length[chain],
                 inverted[chain] ? "inverted" : "not inverted", mismatches, cycles - length[chain]);
        failures++;
      end else begin
        $display("PASS chain %0d: %0d flops, %s, %0d bits", chain, length[chain],
                 inverted[chain] ? "inverted" : "not inverted", cycles - length[chain]);
      end
    end

    // Every scan flop on one chain
    if (total != scan_flops) begin
      $display("FAIL chains: %0d flops on the chains, %0d scan flops in the netlist", total, scan_flops);
      failures++;
    end else begin
      $display("PASS chains: %0d flops on the chains, %0d scan flops in the netlist", total, scan_flops);
    end
    $display("SCAN %s", failures == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
