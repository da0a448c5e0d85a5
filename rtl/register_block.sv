// Register block: the bus registers on reg_clk and their partner on clk.
// Settings, status and refusals are decided on the register side, and a START,
// a write of a curve word's dark half and every curve read are passed to the
// core side on a request level, which the core side answers with an
// acknowledge level. On a START the core side copies the settings, writes them
// to all engines over cfg_* and then starts the page. A curve access goes to one
// engine over crv_*.
module register_block
  import ink_split_pkg::*;
(
  // Register side
  input  logic                     reg_clk,
  input  logic                     reg_reset_n,
  input  logic                     reg_rst_sync_n,
  input  logic                     core_reset_seen,

  input  logic                     axi_awvalid,
  output logic                     axi_awready,
  input  logic [15:0]              axi_awaddr,
  input  logic                     axi_wvalid,
  output logic                     axi_wready,
  input  logic [31:0]              axi_wdata,
  input  logic [3:0]               axi_wstrb,
  output logic                     axi_bvalid,
  input  logic                     axi_bready,
  output logic [1:0]               axi_bresp,
  input  logic                     axi_arvalid,
  output logic                     axi_arready,
  input  logic [15:0]              axi_araddr,
  output logic                     axi_rvalid,
  input  logic                     axi_rready,
  output logic [31:0]              axi_rdata,
  output logic [1:0]               axi_rresp,

  // Core side
  input  logic                     clk,
  input  logic                     core_reset_n,
  input  logic                     core_rst_sync_n,
  input  logic                     reg_running,
  output logic                     page_start,
  input  logic                     page_end,
  output logic [12:0]              strip_width,
  output logic [6:0]               overlap,
  output logic [15:0]              row_groups,
  output logic [63:0]              stitch_mask,

  // Engines
  output logic                     cfg_valid,
  output logic [4:0]               cfg_addr,
  output logic [31:0]              cfg_data,
  output logic [ENGINES-1:0]       crv_req,
  output logic                     crv_we,
  output logic [7:0]               crv_addr,
  output logic [63:0]              crv_wdata,
  input  logic [ENGINES-1:0]       crv_ack,
  input  logic [ENGINES-1:0][63:0] crv_rdata,
  input  logic [ENGINES-1:0]       st_idle
);

  localparam logic [31:0] ID_VALUE = {24'h494B00, 8'(LANES)};

  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CONTROL = 16'h0004;
  localparam logic [15:0] ADDR_STATUS = 16'h0008;
  localparam logic [15:0] ADDR_ERROR = 16'h000C;
  localparam logic [15:0] ADDR_WIDTH = 16'h0010;
  localparam logic [15:0] ADDR_OVERLAP = 16'h0014;
  localparam logic [15:0] ADDR_GROUPS = 16'h0018;
  localparam logic [15:0] ADDR_INK_LIMIT = 16'h001C;
  localparam logic [15:0] ADDR_MASK_LOW = 16'h0020;
  localparam logic [15:0] ADDR_MASK_HIGH = 16'h0024;

  localparam int unsigned START_REFUSED = 0;
  localparam int unsigned CURVE_REFUSED = 1;
  localparam int unsigned SETTING_REFUSED = 2;

  // Bus transfer
  logic        access_valid;
  logic        access_write;
  logic [15:0] access_addr;
  logic [31:0] access_wdata;
  logic [3:0]  access_strb;
  logic        access_done;
  logic        access_error;
  logic [31:0] access_rdata;

  // Register side state
  logic [12:0]      width_setting;
  logic [6:0]       overlap_setting;
  logic [15:0]      groups_setting;
  logic [12:0]      ink_limit_setting;
  logic [63:0]      mask_setting;
  logic [7:1][28:0] volume_setting;
  logic [7:1][23:0] threshold_setting;
  logic [2:0]       error_flags;
  logic [31:0]      holding;
  logic             core_request;
  logic             request_start;
  logic             ack_seen;
  logic             busy_seen;

  // Core side state
  logic             core_ack;
  logic             page_busy;
  logic [63:0]      curve_rdata;

  axi_slave u_axi_slave (
    .clk(reg_clk),
    .reset_n(reg_reset_n),
    .rst_sync_n(reg_rst_sync_n),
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
    .access_valid(access_valid),
    .access_write(access_write),
    .access_addr(access_addr),
    .access_wdata(access_wdata),
    .access_strb(access_strb),
    .access_done(access_done),
    .access_error(access_error),
    .access_rdata(access_rdata)
  );

  // Address decode
  logic       hit_id;
  logic       hit_control;
  logic       hit_status;
  logic       hit_error;
  logic       hit_width;
  logic       hit_overlap;
  logic       hit_groups;
  logic       hit_ink_limit;
  logic       hit_mask_low;
  logic       hit_mask_high;
  logic       hit_ladder;
  logic       hit_volume;
  logic       hit_threshold;
  logic       hit_curve;
  logic       mapped;
  logic [2:0] ladder_index;
  logic [2:0] curve_engine;
  logic [7:0] curve_word;
  logic       curve_dark;

  assign hit_id = (access_addr == ADDR_ID);
  assign hit_control = (access_addr == ADDR_CONTROL);
  assign hit_status = (access_addr == ADDR_STATUS);
  assign hit_error = (access_addr == ADDR_ERROR);
  assign hit_width = (access_addr == ADDR_WIDTH);
  assign hit_overlap = (access_addr == ADDR_OVERLAP);
  assign hit_groups = (access_addr == ADDR_GROUPS);
  assign hit_ink_limit = (access_addr == ADDR_INK_LIMIT);
  assign hit_mask_low = (access_addr == ADDR_MASK_LOW);
  assign hit_mask_high = (access_addr == ADDR_MASK_HIGH);

  // Ladder entries 1 to 7 from 0x0048 to 0x007C
  assign ladder_index = access_addr[5:3];
  assign hit_ladder = (access_addr[15:6] == 10'd1) & (ladder_index != 3'd0) & (access_addr[1:0] == 2'b00);
  assign hit_volume = hit_ladder & ~access_addr[2];
  assign hit_threshold = hit_ladder & access_addr[2];

  // Curve words from 0x1000 to 0x4FFC, 0x800 bytes an engine
  assign hit_curve = (access_addr[15:12] >= 4'h1) & (access_addr[15:12] <= 4'h4) & (access_addr[1:0] == 2'b00);
  assign curve_engine = 3'(access_addr[14:11] - 4'd2);
  assign curve_word = access_addr[10:3];
  assign curve_dark = access_addr[2];

  assign mapped = hit_id | hit_control | hit_status | hit_error | hit_width | hit_overlap | hit_groups | hit_ink_limit
                | hit_mask_low | hit_mask_high | hit_ladder | hit_curve;

  // Refusals
  logic bus_refused;
  logic width_bad;
  logic overlap_bad;
  logic groups_bad;
  logic setting_refused;
  logic start_write;
  logic start_refused;
  logic curve_refused;
  logic needs_core;
  logic local_answer;
  logic core_answer;
  logic raise_request;

  assign bus_refused = ~mapped | (access_write & (access_strb != 4'hF));
  assign width_bad = (access_wdata[2:0] != 3'd0) | (access_wdata < 32'(MIN_WIDTH)) | (access_wdata > 32'(MAX_WIDTH));
  assign overlap_bad = (access_wdata > 32'(MAX_OVERLAP));
  assign groups_bad = (access_wdata[15:0] == 16'd0);
  assign setting_refused = ~bus_refused & access_write
                         & ((hit_width & width_bad) | (hit_overlap & overlap_bad) | (hit_groups & groups_bad));
  assign start_write = ~bus_refused & access_write & hit_control & access_wdata[0];
  assign start_refused = start_write & (busy_seen | core_reset_seen | (13'(overlap_setting) > (width_setting >> 1)));
  assign curve_refused = ~bus_refused & hit_curve & (busy_seen | core_reset_seen);
  assign needs_core = (start_write & ~start_refused)
                    | (~bus_refused & hit_curve & ~curve_refused & (~access_write | curve_dark));

  // A transfer for the core side waits until the acknowledge of the one
  // before has fallen, and is never passed on once the reset has asserted.
  assign local_answer = access_valid & ~core_request & ~needs_core;
  assign core_answer = access_valid & core_request & (ack_seen | core_reset_seen);
  assign raise_request = access_valid & ~core_request & needs_core & ~ack_seen & reg_rst_sync_n;

  assign access_done = local_answer | core_answer;
  assign access_error = core_request ? ~ack_seen : (bus_refused | setting_refused | start_refused | curve_refused);

  // Ladder entry of the transfer
  logic [28:0] ladder_volume;
  logic [23:0] ladder_threshold;

  always_comb begin
    ladder_volume = '0;
    ladder_threshold = '0;
    for (int k = 1; k < 8; k++) begin
      if (ladder_index == 3'(k)) begin
        ladder_volume = volume_setting[k];
        ladder_threshold = threshold_setting[k];
      end
    end
  end

  // Read data
  always_comb begin
    access_rdata = '0;
    if (core_request) begin
      if (ack_seen) begin
        access_rdata = curve_dark ? curve_rdata[63:32] : curve_rdata[31:0];
      end
    end else if (hit_id) begin
      access_rdata = ID_VALUE;
    end else if (hit_status) begin
      access_rdata = {30'd0, core_reset_seen, busy_seen};
    end else if (hit_error) begin
      access_rdata = {29'd0, error_flags};
    end else if (hit_width) begin
      access_rdata = {19'd0, width_setting};
    end else if (hit_overlap) begin
      access_rdata = {25'd0, overlap_setting};
    end else if (hit_groups) begin
      access_rdata = {16'd0, groups_setting};
    end else if (hit_ink_limit) begin
      access_rdata = {19'd0, ink_limit_setting};
    end else if (hit_mask_low) begin
      access_rdata = mask_setting[31:0];
    end else if (hit_mask_high) begin
      access_rdata = mask_setting[63:32];
    end else if (hit_volume) begin
      access_rdata = {ladder_volume[28], 3'd0, ladder_volume[27:0]};
    end else if (hit_threshold) begin
      access_rdata = {8'd0, ladder_threshold};
    end
  end

  // Register writes
  logic local_write;

  assign local_write = local_answer & access_write & ~bus_refused & ~setting_refused & ~start_refused & ~curve_refused;

  always_ff @(posedge reg_clk) begin
    if (!reg_reset_n) begin
      width_setting <= 13'(MAX_WIDTH);
      overlap_setting <= 7'(MAX_OVERLAP);
      groups_setting <= 16'd1;
      ink_limit_setting <= 13'd8191;
      mask_setting <= '0;
      volume_setting <= '0;
      threshold_setting <= '0;
      holding <= '0;
    end else if (local_write) begin
      if (hit_width) begin
        width_setting <= access_wdata[12:0];
      end
      if (hit_overlap) begin
        overlap_setting <= access_wdata[6:0];
      end
      if (hit_groups) begin
        groups_setting <= access_wdata[15:0];
      end
      if (hit_ink_limit) begin
        ink_limit_setting <= access_wdata[12:0];
      end
      if (hit_mask_low) begin
        mask_setting[31:0] <= access_wdata;
      end
      if (hit_mask_high) begin
        mask_setting[63:32] <= access_wdata;
      end
      for (int k = 1; k < 8; k++) begin
        if (hit_volume & (ladder_index == 3'(k))) begin
          volume_setting[k] <= {access_wdata[31], access_wdata[27:0]};
        end
        if (hit_threshold & (ladder_index == 3'(k))) begin
          threshold_setting[k] <= access_wdata[23:0];
        end
      end
      if (hit_curve) begin
        holding <= access_wdata;
      end
    end
  end

  // Error flags
  always_ff @(posedge reg_clk) begin
    if (!reg_reset_n) begin
      error_flags <= '0;
    end else if (local_answer) begin
      if (local_write & hit_error) begin
        error_flags <= error_flags & ~access_wdata[2:0];
      end
      if (start_refused) begin
        error_flags[START_REFUSED] <= 1'b1;
      end
      if (curve_refused) begin
        error_flags[CURVE_REFUSED] <= 1'b1;
      end
      if (setting_refused) begin
        error_flags[SETTING_REFUSED] <= 1'b1;
      end
    end
  end

  // Core request
  always_ff @(posedge reg_clk) begin
    if (!reg_reset_n) begin
      core_request <= 1'b0;
      request_start <= 1'b0;
    end else if (raise_request) begin
      core_request <= 1'b1;
      request_start <= start_write;
    end else if (core_answer) begin
      core_request <= 1'b0;
    end
  end

  // Core state seen from the register side
  // The acknowledge and the page state are registered here first, so the
  // paths that leave clk flops and end on reg_clk are one gate long.
  always_ff @(posedge reg_clk) begin
    if (!reg_reset_n) begin
      ack_seen <= 1'b0;
      busy_seen <= 1'b0;
    end else begin
      ack_seen <= core_ack;
      busy_seen <= page_busy;
    end
  end

  // Core side
  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_CONFIG,
    CORE_CURVE_SEND,
    CORE_CURVE_WAIT
  } core_state_t;

  core_state_t      core_state;
  logic             core_take;
  logic             take_start;
  logic             take_curve;
  logic             engines_idle;
  logic [3:0]       config_index;
  logic             config_last;
  logic [2:0]       selected_engine;
  logic             curve_answered;
  logic             abandoned;

  logic [12:0]      ink_limit;
  logic [7:1][28:0] volume;
  logic [7:1][23:0] threshold;
  logic [7:1]       within_limit;

  // Nothing is taken once the core reset has asserted, although the registered
  // reset reaches this logic only two edges later.
  assign core_take = core_request & ~core_ack & (core_state == CORE_IDLE) & core_rst_sync_n & reg_running;
  assign take_start = core_take & request_start;
  assign take_curve = core_take & ~request_start;
  assign config_last = (config_index == 4'd15);
  assign curve_answered = (core_state == CORE_CURVE_WAIT) & crv_ack[selected_engine];

  always_ff @(posedge clk) begin
    engines_idle <= &st_idle;
  end

  // Settings copy
  // The register side holds every setting still while the START waits, so the
  // copy is one ordinary path from reg_clk to clk.
  always_ff @(posedge clk) begin
    if (take_start) begin
      strip_width <= width_setting;
      overlap <= overlap_setting;
      row_groups <= groups_setting;
      stitch_mask <= mask_setting;
      ink_limit <= ink_limit_setting;
      volume <= volume_setting;
      threshold <= threshold_setting;
    end
  end

  // Ink limit
  for (genvar k = 1; k < 8; k++) begin : g_limit
    assign within_limit[k] = (13'(volume[k][11:0]) + 13'(volume[k][23:12])) <= ink_limit;
  end

  // Sequencer
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      core_state <= CORE_IDLE;
      config_index <= '0;
      page_start <= 1'b0;
      crv_req <= '0;
    end else begin
      page_start <= 1'b0;
      crv_req <= '0;
      case (core_state)
        CORE_IDLE: begin
          config_index <= '0;
          if (take_start) begin
            core_state <= CORE_CONFIG;
          end else if (take_curve) begin
            core_state <= CORE_CURVE_SEND;
          end
        end
        CORE_CONFIG: begin
          if (engines_idle) begin
            config_index <= config_index + 4'd1;
            if (config_last) begin
              page_start <= 1'b1;
              core_state <= CORE_IDLE;
            end
          end
        end
        CORE_CURVE_SEND: begin
          if (engines_idle) begin
            crv_req[selected_engine] <= 1'b1;
            core_state <= CORE_CURVE_WAIT;
          end
        end
        CORE_CURVE_WAIT: begin
          if (crv_ack[selected_engine]) begin
            core_state <= CORE_IDLE;
          end
        end
        default: begin
          core_state <= CORE_IDLE;
        end
      endcase
    end
  end

  // Settings broadcast
  // Addresses 0 to 15 go out one a cycle, and 8, which has no setting, is
  // skipped.
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      cfg_valid <= 1'b0;
    end else begin
      cfg_valid <= (core_state == CORE_CONFIG) & engines_idle & (config_index != 4'd8);
    end
  end

  logic [28:0] config_volume;
  logic        config_within_limit;
  logic [23:0] config_threshold;

  always_comb begin
    config_volume = '0;
    config_within_limit = 1'b0;
    config_threshold = '0;
    for (int k = 1; k < 8; k++) begin
      if (config_index[2:0] == 3'(k)) begin
        config_volume = volume[k];
        config_within_limit = within_limit[k];
        config_threshold = threshold[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    cfg_addr <= {1'b0, config_index};
    if (config_index == 4'd0) begin
      cfg_data <= {19'd0, strip_width};
    end else if (config_index[3]) begin
      cfg_data <= {8'd0, config_threshold};
    end else begin
      cfg_data <= {config_volume[28] & config_within_limit, 3'd0, config_volume[27:0]};
    end
  end

  // Curve access
  always_ff @(posedge clk) begin
    if (take_curve) begin
      selected_engine <= curve_engine;
      crv_we <= access_write;
      crv_addr <= curve_word;
      crv_wdata <= {access_wdata, holding};
    end
  end

  always_ff @(posedge clk) begin
    if (curve_answered) begin
      curve_rdata <= crv_rdata[selected_engine];
    end
  end

  // Acknowledge
  // An access whose request fell before the engine answered belongs to a
  // register side that has been reset since, so it is finished without an
  // acknowledge.
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      abandoned <= 1'b0;
    end else if (take_curve) begin
      abandoned <= 1'b0;
    end else if (~core_request) begin
      abandoned <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      core_ack <= 1'b0;
    end else if (core_ack) begin
      core_ack <= core_request;
    end else begin
      core_ack <= take_start | (curve_answered & core_request & ~abandoned);
    end
  end

  // Page state
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      page_busy <= 1'b0;
    end else if (take_start) begin
      page_busy <= 1'b1;
    end else if (page_end) begin
      page_busy <= 1'b0;
    end
  end

endmodule
