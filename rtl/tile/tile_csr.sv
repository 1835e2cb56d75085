// ============================================================================
// tile_csr.sv : tile registers, counters and clock-domain crossings
// ============================================================================

module tile_csr
  import msched_pkg::*;
(
  // Ring side
  input  logic             ring_clock,
  input  logic             ring_reset_n,
  input  logic [7:0]       reg_addr,
  input  logic             reg_write,
  input  logic [15:0]      reg_wdata,
  output logic [15:0]      reg_rdata,

  // Core side
  input  logic             clk,
  input  logic             reset_n,
  input  logic             slot_boundary,
  input  logic             pm_valid,
  input  logic [PORTS-1:0] pm_match,
  output logic             seed_enable,
  output logic             pair_enable
);

  localparam logic [7:0] ADDR_ID         = 8'h00;
  localparam logic [7:0] ADDR_CTRL       = 8'h01;
  localparam logic [7:0] ADDR_SCRATCH    = 8'h03;
  localparam logic [7:0] ADDR_SNAP       = 8'h04;
  localparam logic [7:0] ADDR_PAIR_COUNT = 8'h05;
  localparam logic [7:0] ADDR_LAST_MATCH = 8'h06;

  localparam logic [1:0] CTRL_RESET      = 2'b11;
  localparam int         PAIR_BITS       = $clog2(PORTS + 1);

  // Ring domain
  logic                 ctrl_write;
  logic                 scratch_write;
  logic                 snap_write;
  logic [1:0]           ring_ctrl;
  logic [15:0]          scratch;
  logic                 ring_running;
  logic                 ctrl_update;
  logic                 snap_request;
  logic                 snap_ack_sync;
  logic                 snap_busy;
  logic                 snap_done;
  logic [15:0]          ring_pair_count;
  logic [PAIR_BITS-1:0] ring_last_pairs;

  // Core domain
  logic                 ring_running_sync;
  logic                 ctrl_update_sync;
  logic                 ctrl_update_late;
  logic                 ctrl_update_seen;
  logic                 ctrl_update_edge;
  logic [1:0]           held_ctrl;
  logic [1:0]           core_ctrl;
  logic [PAIR_BITS-1:0] match_pairs;
  logic [15:0]          pair_count;
  logic [PAIR_BITS-1:0] last_pairs;
  logic                 snap_request_sync;
  logic                 snap_take;
  logic                 snap_ack;
  logic [15:0]          snap_pair_count;
  logic [PAIR_BITS-1:0] snap_last_pairs;

  // ==========================================================================
  // Ring domain: registers
  // ==========================================================================

  assign ctrl_write    = reg_write && (reg_addr == ADDR_CTRL);
  assign scratch_write = reg_write && (reg_addr == ADDR_SCRATCH);
  assign snap_write    = reg_write && (reg_addr == ADDR_SNAP);

  // The update flag toggles on every CTRL write and once after a ring reset,
  // so the core also takes the reset value.
  always_ff @(posedge ring_clock) begin
    if (!ring_reset_n) begin
      ring_ctrl    <= CTRL_RESET;
      scratch      <= '0;
      ring_running <= 1'b0;
      ctrl_update  <= 1'b0;
    end else begin
      ring_running <= 1'b1;
      if (ctrl_write) begin
        ring_ctrl <= reg_wdata[1:0];
      end
      if (scratch_write) begin
        scratch <= reg_wdata;
      end
      if (ctrl_write || !ring_running) begin
        ctrl_update <= !ctrl_update;
      end
    end
  end

  // ==========================================================================
  // Ring domain: snapshot handshake
  // ==========================================================================

  sync_2ff u_snap_ack_sync (
    .clk (ring_clock),
    .d   (snap_ack),
    .q   (snap_ack_sync)
  );

  assign snap_done = snap_busy && (snap_ack_sync == snap_request);

  // A ring reset takes the request to the acknowledged state and clears busy,
  // so a snapshot that was pending is never copied, whatever the core did
  // with it. A write while busy joins the pending snapshot.
  always_ff @(posedge ring_clock) begin
    if (!ring_reset_n) begin
      snap_request <= snap_ack_sync;
      snap_busy    <= 1'b0;
    end else if (snap_write && !snap_busy) begin
      snap_request <= !snap_request;
      snap_busy    <= 1'b1;
    end else if (snap_done) begin
      snap_busy <= 1'b0;
    end
  end

  always_ff @(posedge ring_clock) begin
    if (!ring_reset_n) begin
      ring_pair_count <= '0;
      ring_last_pairs <= '0;
    end else if (snap_done) begin
      ring_pair_count <= snap_pair_count;
      ring_last_pairs <= snap_last_pairs;
    end
  end

  // ==========================================================================
  // Ring domain: read data
  // ==========================================================================

  always_comb begin
    case (reg_addr)
      ADDR_ID:         reg_rdata = TILE_ID;
      ADDR_CTRL:       reg_rdata = {14'd0, ring_ctrl};
      ADDR_SCRATCH:    reg_rdata = scratch;
      ADDR_SNAP:       reg_rdata = {15'd0, snap_busy};
      ADDR_PAIR_COUNT: reg_rdata = ring_pair_count;
      ADDR_LAST_MATCH: reg_rdata = 16'(ring_last_pairs);
      default:         reg_rdata = '0;
    endcase
  end

  // ==========================================================================
  // Core domain: configuration
  // ==========================================================================

  // The synchronizers, the held copy and the slot-boundary load are outside
  // the core reset, so a core reset neither loses a write in flight nor loads
  // a ring register that may be changing.
  sync_2ff u_ring_running_sync (
    .clk (clk),
    .d   (ring_running),
    .q   (ring_running_sync)
  );

  sync_2ff u_ctrl_update_sync (
    .clk (clk),
    .d   (ctrl_update),
    .q   (ctrl_update_sync)
  );

  // The flag is timed one cycle behind the synchronized ring state. A ring
  // reset can toggle it on its first edge, and that toggle is then never
  // taken, so the reset value comes only with the toggle after the release.
  always_ff @(posedge clk) begin
    ctrl_update_late <= ctrl_update_sync;
    ctrl_update_seen <= ctrl_update_late;
  end

  assign ctrl_update_edge = ctrl_update_late != ctrl_update_seen;

  // ring_ctrl is stable from its toggle until the next write, 40 ns later.
  // While both domains are in reset, as at power-up, the copy takes the reset
  // value, because the ring's toggle only comes after its reset is released.
  always_ff @(posedge clk) begin
    if (!reset_n && !ring_running_sync) begin
      held_ctrl <= CTRL_RESET;
    end else if (ctrl_update_edge && ring_running_sync) begin
      held_ctrl <= ring_ctrl;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_boundary) begin
      core_ctrl <= held_ctrl;
    end
  end

  assign seed_enable = core_ctrl[0];
  assign pair_enable = core_ctrl[1];

  // ==========================================================================
  // Core domain: pair counters
  // ==========================================================================

  always_comb begin
    match_pairs = '0;
    for (int input_index = 0; input_index < PORTS; input_index++) begin
      match_pairs = match_pairs + PAIR_BITS'(pm_match[input_index]);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pair_count <= '0;
      last_pairs <= '0;
    end else if (pm_valid) begin
      pair_count <= pair_count + 16'(match_pairs);
      last_pairs <= match_pairs;
    end
  end

  // ==========================================================================
  // Core domain: snapshot
  // ==========================================================================

  sync_2ff u_snap_request_sync (
    .clk (clk),
    .d   (snap_request),
    .q   (snap_request_sync)
  );

  assign snap_take = slot_boundary && (snap_request_sync != snap_ack);

  // The acknowledge and the copy are outside the core reset, so a snapshot
  // copied before a core reset still completes with its copy. A ring reset
  // clears the acknowledge through the synchronized ring state early enough
  // for the ring's request to follow it before that reset ends.
  always_ff @(posedge clk) begin
    if (!ring_running_sync) begin
      snap_ack <= 1'b0;
    end else if (snap_take) begin
      snap_ack <= snap_request_sync;
    end
  end

  always_ff @(posedge clk) begin
    if (snap_take) begin
      snap_pair_count <= pair_count;
      snap_last_pairs <= last_pairs;
    end
  end

endmodule
