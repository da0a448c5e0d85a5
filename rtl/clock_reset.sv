// Clock divider and resets of both domains. The register clock is clk gated by
// an enable that toggles every cycle, so it rises on every second edge of clk.
// Each reset is retimed on both edges by a synchronizer on its own clock, whose
// output gates its domain's ready and valid ports and, registered, resets its
// logic. A third synchronizer sees the two resets together and, once they have
// been low for 12 cycles and the register domain's reset has reached its reset
// register, holds the divider with reg_clk low, which gives the divider a fixed
// phase when the first of them is released.
module clock_reset
  import ink_split_pkg::*;
(
  input  logic               clk,
  input  logic               core_rst_n,
  input  logic               reg_rst_n,
  input  logic               test_mode,

  output logic               reg_clk,

  // Core domain
  output logic               core_rst_sync_n,
  output logic               core_reset_n,
  output logic [ENGINES-1:0] engine_rst_n,

  // Register domain
  output logic               reg_rst_sync_n,
  output logic               reg_reset_n,
  output logic               core_reset_seen,
  output logic               reg_running
);

  logic either_rst_n;
  logic either_sync_n;
  logic [11:0] both_low;
  logic divider_run_n;
  logic divider_phase;
  logic divider_enable;
  logic core_running;

  // Divider hold
  // reg_clk runs on for 12 cycles after both resets are seen low, and until the register
  // domain's synchronizer output and reset register are both low. None of these flops is
  // reset, and at power-up any of them, and the run-on register, can start in any state.
  // With both low the register domain's ports are closed, reg_running falls, and the reset
  // register resets the register domain on the first reg_clk edge after the restart, which
  // is the first edge at which the synchronizer's output can rise. The synchronizer's first
  // stage stays out of the hold, since it may feed nothing but the second stage; a stale 1
  // in it from power-up reaches the output for one reg_clk cycle after the restart.
  assign either_rst_n = core_rst_n | reg_rst_n;

  reset_sync u_divider_reset_sync (
    .clk(clk),
    .rst_n(either_rst_n),
    .sync_rst_n(either_sync_n)
  );

  always_ff @(posedge clk) begin
    both_low <= {both_low[10:0], ~either_sync_n};
  end

  assign divider_run_n = either_sync_n | ~&both_low | reg_rst_sync_n | reg_reset_n;

  // Divider
  // The phase flop is cleared while the divider is held and in test mode, so
  // the first gated edge comes on the second clk edge after either ends.
  always_ff @(posedge clk) begin
    divider_phase <= divider_run_n & ~test_mode & ~divider_phase;
  end

  assign divider_enable = divider_phase & divider_run_n;

  clock_gate u_reg_clock_gate (
    .clk(clk),
    .enable(divider_enable),
    .test_enable(test_mode),
    .gated_clk(reg_clk)
  );

  // Core reset
  reset_sync u_core_reset_sync (
    .clk(clk),
    .rst_n(core_rst_n),
    .sync_rst_n(core_rst_sync_n)
  );

  always_ff @(posedge clk) begin
    core_reset_n <= core_rst_sync_n;
    engine_rst_n <= {ENGINES{core_reset_n}};
  end

  // Register reset
  reset_sync u_reg_reset_sync (
    .clk(reg_clk),
    .rst_n(reg_rst_n),
    .sync_rst_n(reg_rst_sync_n)
  );

  always_ff @(posedge reg_clk) begin
    reg_reset_n <= reg_rst_sync_n;
  end

  // Core reset as the register domain sees it
  sync_bit u_core_reset_sync_bit (
    .clk(reg_clk),
    .async_in(core_rst_sync_n),
    .sync_out(core_running)
  );

  assign core_reset_seen = ~core_running;

  // Register reset as the core domain sees it
  // While both resets are asserted reg_clk stops, but only with the synchronizer's output
  // low, so reg_running is low within two clk edges and stays low until that output rises
  // on a reg_clk edge at which the reset register resets the register domain. The core
  // domain takes no request from it before then.
  sync_bit u_reg_reset_sync_bit (
    .clk(clk),
    .async_in(reg_rst_sync_n),
    .sync_out(reg_running)
  );

endmodule
