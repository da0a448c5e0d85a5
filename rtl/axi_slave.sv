// AXI4-Lite slave that takes one transfer at a time. A write needs its address
// and data together and goes ahead of a read offered in the same cycle. The
// transfer is held on access_* until the register logic answers it, and the
// next one is taken only after the response has been accepted.
module axi_slave (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        rst_sync_n,

  // Bus
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [15:0] axi_awaddr,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [15:0] axi_araddr,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,

  // Register logic
  output logic        access_valid,
  output logic        access_write,
  output logic [15:0] access_addr,
  output logic [31:0] access_wdata,
  output logic [3:0]  access_strb,
  input  logic        access_done,
  input  logic        access_error,
  input  logic [31:0] access_rdata
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  logic       idle;
  logic       write_offer;
  logic       read_offer;
  logic       write_response;
  logic       read_response;
  logic       write_offered;
  logic       write_take;
  logic       read_take;
  logic       answered;
  logic [1:0] response;

  // Ports
  assign axi_awready = write_offer & rst_sync_n;
  assign axi_wready = write_offer & rst_sync_n;
  assign axi_arready = read_offer & rst_sync_n;
  assign axi_bvalid = write_response & rst_sync_n;
  assign axi_rvalid = read_response & rst_sync_n;

  // The response codes read 0 in reset too, because reg_clk is stopped while
  // both resets are asserted and their own reset needs its edges.
  assign axi_bresp = response & {2{rst_sync_n}};
  assign axi_rresp = response & {2{rst_sync_n}};

  // Handshakes
  assign idle = ~(write_offer | read_offer | access_valid | write_response | read_response);
  assign write_offered = axi_awvalid & axi_wvalid;
  assign write_take = axi_awready & write_offered;
  assign read_take = axi_arready & axi_arvalid;
  assign answered = access_valid & access_done;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_offer <= 1'b0;
      read_offer <= 1'b0;
      access_valid <= 1'b0;
      write_response <= 1'b0;
      read_response <= 1'b0;
    end else begin
      write_offer <= idle & write_offered;
      read_offer <= idle & ~write_offered & axi_arvalid;
      access_valid <= write_take | read_take | (access_valid & ~access_done);
      write_response <= (answered & access_write) | (write_response & ~(axi_bvalid & axi_bready));
      read_response <= (answered & ~access_write) | (read_response & ~(axi_rvalid & axi_rready));
    end
  end

  // Held transfer
  // A ready is only offered to a valid that is already up and must stay up,
  // so the fields are loaded in every offer cycle without waiting for the
  // late valid inputs.
  always_ff @(posedge clk) begin
    if (write_offer) begin
      access_write <= 1'b1;
      access_addr <= axi_awaddr;
      access_wdata <= axi_wdata;
      access_strb <= axi_wstrb;
    end else if (read_offer) begin
      access_write <= 1'b0;
      access_addr <= axi_araddr;
    end
  end

  // Response
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      response <= OKAY;
      axi_rdata <= '0;
    end else if (answered) begin
      response <= access_error ? SLVERR : OKAY;
      if (!access_write) begin
        axi_rdata <= access_rdata;
      end
    end
  end

endmodule
