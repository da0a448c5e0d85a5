// Flow control: the output buffer at the east edge and the credits that keep it
// from overflowing. Nothing stalls the spine, so a token may only enter when the
// buffer has a place for the drop beat that it will bring. Every token from the
// tenth of a page on takes a credit when it enters and gives it back when its
// beat leaves on the drop port, and pix_ready and the drain tokens are decided a
// cycle ahead from the credits that will be left.
module flow_control
  import ink_split_pkg::*;
(
  input  logic         clk,
  input  logic         reset_n,
  input  logic         core_rst_sync_n,

  // Page control
  input  logic         page_start,
  output logic         page_end,

  // Pixel port
  input  logic         pix_valid,
  output logic         pix_ready,

  // Distributor
  input  logic         beats_open_next,
  input  logic         drains_open_next,
  output logic         drain_issue,

  // Merged beats
  input  logic         beat_valid,
  input  logic [127:0] beat_data,

  // Drop port
  output logic         drop_valid,
  input  logic         drop_ready,
  output logic [127:0] drop_data
);

  // The round trip from pix_ready to a returned credit is 10 cycles in the
  // top plus the engine latency, so 32 entries keep one beat a cycle for
  // engine latencies up to 22 cycles.
  localparam int unsigned ENTRIES = 32;
  localparam int unsigned STORE = ENTRIES - 1;
  localparam int unsigned INDEX_BITS = 5;
  localparam int unsigned CREDIT_BITS = 6;

  logic                        ready;
  logic                        accept;
  logic                        issue;
  logic                        admit_next;

  logic [CREDIT_BITS-1:0]      credit;
  logic [3:0]                  free_left;
  logic                        paid;
  logic                        paid_next;
  logic                        consume;
  logic                        returned;
  logic                        credit_left;
  logic                        room_next;
  logic                        tail;

  logic                        head_valid;
  logic                        pop;
  logic                        head_free;
  logic                        head_from_store;
  logic                        head_from_beat;
  logic                        to_store;
  logic [STORE-1:0][127:0]     store;
  logic [INDEX_BITS-1:0]       write_index;
  logic [INDEX_BITS-1:0]       read_index;
  logic [INDEX_BITS-1:0]       stored;

  // Ports
  assign pix_ready = ready & core_rst_sync_n;
  assign drop_valid = head_valid & core_rst_sync_n;
  assign accept = pix_valid & pix_ready;
  assign pop = drop_valid & drop_ready;
  assign issue = accept | drain_issue;

  // Admission
  if (LANES == 2) begin : g_half_rate
    logic admit;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        admit <= 1'b0;
      end else begin
        admit <= ~admit;
      end
    end

    assign admit_next = ~admit;
  end else begin : g_full_rate
    assign admit_next = 1'b1;
  end

  // Credits
  // A returned beat is registered here before it reaches the count, because
  // the count sits at the west end with pix_ready.
  assign paid = (free_left == 4'd0);
  assign paid_next = paid | ((free_left == 4'd1) & issue);
  assign consume = issue & paid;
  assign credit_left = returned | (consume ? (credit >= CREDIT_BITS'(2)) : (credit >= CREDIT_BITS'(1)));
  assign room_next = ~paid_next | credit_left;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      returned <= 1'b0;
    end else begin
      returned <= pop;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credit <= CREDIT_BITS'(ENTRIES);
      free_left <= 4'(SKEW_TOKENS);
    end else if (page_start) begin
      credit <= CREDIT_BITS'(ENTRIES);
      free_left <= 4'(SKEW_TOKENS);
    end else begin
      credit <= credit + CREDIT_BITS'(returned) - CREDIT_BITS'(consume);
      if (issue & ~paid) begin
        free_left <= free_left - 4'd1;
      end
    end
  end

  // Token admission
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ready <= 1'b0;
      drain_issue <= 1'b0;
    end else begin
      ready <= beats_open_next & admit_next & room_next;
      drain_issue <= drains_open_next & admit_next & room_next;
    end
  end

  // Page end
  // Once the last drain token has entered, the page is over when every
  // credit has come back.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tail <= 1'b0;
      page_end <= 1'b0;
    end else begin
      page_end <= tail & returned & (credit == CREDIT_BITS'(ENTRIES - 1));
      if (drain_issue & ~drains_open_next) begin
        tail <= 1'b1;
      end else if (page_end) begin
        tail <= 1'b0;
      end
    end
  end

  // Output buffer
  // The head entry is the drop port's register and the rest is a ring. Every
  // merged beat is written into the ring, and only the write index moves with
  // the drop port, so drop_ready does not reach the ring's write enables.
  assign head_free = ~head_valid | pop;
  assign head_from_store = head_free & (stored != '0);
  assign head_from_beat = head_free & (stored == '0) & beat_valid;
  assign to_store = beat_valid & ~head_from_beat;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head_valid <= 1'b0;
      write_index <= '0;
      read_index <= '0;
      stored <= '0;
    end else begin
      head_valid <= (head_valid & ~pop) | head_from_store | head_from_beat;
      if (to_store) begin
        write_index <= (write_index == INDEX_BITS'(STORE - 1)) ? '0 : write_index + 1'b1;
      end
      if (head_from_store) begin
        read_index <= (read_index == INDEX_BITS'(STORE - 1)) ? '0 : read_index + 1'b1;
      end
      stored <= stored + INDEX_BITS'(to_store) - INDEX_BITS'(head_from_store);
    end
  end

  always_ff @(posedge clk) begin
    if (head_free) begin
      drop_data <= (stored != '0) ? store[read_index] : beat_data;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      store[write_index] <= beat_data;
    end
  end

endmodule
