// One error-line memory
module line_ram (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         read_enable,
  input  logic         write_enable,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  fakeram_256x128 u_ram (
    .clk     (clk),
    .ce_in   (read_enable | write_enable),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

  // Assertions hold once the reset has been seen at two edges in a row, since the
  // state before it, the top's included, is arbitrary
  logic reset_seen = 1'b0;
  logic checking = 1'b0;
  always_ff @(posedge clk) begin
    reset_seen <= !rst_n;
    if (!rst_n && reset_seen) begin
      checking <= 1'b1;
    end
  end

  // Single port: the read and write phases must never meet
  assert property (@(posedge clk) disable iff (!rst_n || !checking) !(read_enable && write_enable));

endmodule
