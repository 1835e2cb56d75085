// ============================================================================
// top_csr.sv : top ring registers and clock-domain crossings
// ============================================================================

module top_csr
  import msched_pkg::*;
(
  // Core domain
  input  logic                          clk,
  input  logic                          srst_n,
  input  logic [PHASE_BITS-1:0]         phase,
  input  logic [15:0]                   slot_count,
  input  logic [NUM_MODULES-1:0][15:0]  error_count,
  output logic                          match_enable,
  output logic [NUM_MODULES-1:0]        im_enable,

  // Ring domain
  input  logic                          ring_clk,
  input  logic                          ring_srst_n,
  input  logic [7:0]                    reg_addr,
  input  logic                          reg_write,
  input  logic [15:0]                   reg_wdata,
  output logic [15:0]                   reg_rdata
);

  localparam logic [7:0] ADDR_ID        = 8'h00;
  localparam logic [7:0] ADDR_CTRL      = 8'h01;
  localparam logic [7:0] ADDR_IM_ENABLE = 8'h02;
  localparam logic [7:0] ADDR_SCRATCH   = 8'h03;
  localparam logic [7:0] ADDR_SNAP      = 8'h04;
  localparam logic [7:0] ADDR_SLOTS     = 8'h05;
  localparam logic [7:0] ADDR_ERRORS    = 8'h08;

  // ==========================================================================
  // Ring-domain registers
  // ==========================================================================

  logic                         ring_match_enable;
  logic [NUM_MODULES-1:0]       ring_im_enable;
  logic [15:0]                  scratch;
  logic                         ring_running;
  logic                         update_toggle;
  logic                         snap_request;
  logic                         snap_busy;
  logic                         snap_ack_sync;
  logic [15:0]                  ring_slot_count;
  logic [NUM_MODULES-1:0][15:0] ring_error_count;

  logic write_ctrl;
  logic write_im_enable;
  logic write_snap;
  logic snap_done;

  assign write_ctrl      = reg_write && (reg_addr == ADDR_CTRL);
  assign write_im_enable = reg_write && (reg_addr == ADDR_IM_ENABLE);
  assign write_snap      = reg_write && (reg_addr == ADDR_SNAP);

  always_ff @(posedge ring_clk) begin
    if (!ring_srst_n) begin
      ring_match_enable <= 1'b1;
      ring_im_enable    <= '1;
      scratch           <= '0;
    end else begin
      if (write_ctrl) begin
        ring_match_enable <= reg_wdata[0];
      end
      if (write_im_enable) begin
        ring_im_enable <= reg_wdata[NUM_MODULES-1:0];
      end
      if (reg_write && reg_addr == ADDR_SCRATCH) begin
        scratch <= reg_wdata;
      end
    end
  end

  // The update flag toggles on every configuration write and once after a
  // ring reset, so the core also takes the reset values.
  always_ff @(posedge ring_clk) begin
    if (!ring_srst_n) begin
      ring_running  <= 1'b0;
      update_toggle <= 1'b0;
    end else begin
      ring_running <= 1'b1;
      if (write_ctrl || write_im_enable || !ring_running) begin
        update_toggle <= !update_toggle;
      end
    end
  end

  // Snapshot request. A SNAP write while busy is ignored, so the request and
  // acknowledge toggles stay one step apart.
  assign snap_done = snap_busy && (snap_ack_sync == snap_request);

  always_ff @(posedge ring_clk) begin
    // A ring reset takes the request to the acknowledged state, so the
    // handshake starts consistent whatever the core's acknowledge holds.
    if (!ring_srst_n) begin
      snap_request <= snap_ack_sync;
      snap_busy    <= 1'b0;
    end else if (write_snap && !snap_busy) begin
      snap_request <= !snap_request;
      snap_busy    <= 1'b1;
    end else if (snap_done) begin
      snap_busy <= 1'b0;
    end
  end

  // ==========================================================================
  // Core-domain configuration and snapshot
  // ==========================================================================

  logic                         slot_boundary;
  logic                         ring_running_sync;
  logic                         update_sync;
  logic                         update_late;
  logic                         update_seen;
  logic                         update_edge;
  logic                         held_match_enable;
  logic [NUM_MODULES-1:0]       held_im_enable;
  logic                         snap_request_sync;
  logic                         snap_ack;
  logic [15:0]                  core_slot_count;
  logic [NUM_MODULES-1:0][15:0] core_error_count;

  // The synchronizers, the held copies, the loads and the snapshot copy are
  // outside the core reset, so a core reset neither loses a write or request
  // in flight nor disturbs a snapshot that the ring may be copying.
  sync_2ff u_ring_running_sync (
    .clk (clk),
    .d   (ring_running),
    .q   (ring_running_sync)
  );

  sync_2ff u_update_sync (
    .clk (clk),
    .d   (update_toggle),
    .q   (update_sync)
  );

  sync_2ff u_snap_request_sync (
    .clk (clk),
    .d   (snap_request),
    .q   (snap_request_sync)
  );

  // The flag is timed one cycle behind the synchronized ring state. A ring
  // reset can toggle it on its first edge, and that toggle is then never
  // taken, so the reset values come only with the toggle after the release.
  always_ff @(posedge clk) begin
    update_late <= update_sync;
    update_seen <= update_late;
  end

  assign update_edge = update_late != update_seen;

  // The enables are stable from their toggle until the next write, 40 ns
  // later. While both domains are in reset, as at power-up, the copies take
  // the reset values, because the ring's toggle only comes after its reset
  // is released.
  always_ff @(posedge clk) begin
    if (!srst_n && !ring_running_sync) begin
      held_match_enable <= 1'b1;
      held_im_enable    <= '1;
    end else if (update_edge && ring_running_sync) begin
      held_match_enable <= ring_match_enable;
      held_im_enable    <= ring_im_enable;
    end
  end

  assign slot_boundary = srst_n && (phase == '0);

  always_ff @(posedge clk) begin
    if (slot_boundary) begin
      match_enable <= held_match_enable;
      im_enable    <= held_im_enable;
    end
  end

  // A request raised during a core reset is served at the start of slot 0.
  // A ring reset clears the acknowledge through the synchronized ring state
  // early enough for the ring's request to follow it before that reset ends.
  always_ff @(posedge clk) begin
    if (!ring_running_sync) begin
      snap_ack <= 1'b0;
    end else if (slot_boundary && (snap_request_sync != snap_ack)) begin
      snap_ack <= snap_request_sync;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_boundary && (snap_request_sync != snap_ack)) begin
      core_slot_count  <= slot_count;
      core_error_count <= error_count;
    end
  end

  // ==========================================================================
  // Snapshot return
  // ==========================================================================

  sync_2ff u_snap_ack_sync (
    .clk (ring_clk),
    .d   (snap_ack),
    .q   (snap_ack_sync)
  );

  always_ff @(posedge ring_clk) begin
    if (!ring_srst_n) begin
      ring_slot_count  <= '0;
      ring_error_count <= '0;
    end else if (snap_done) begin
      ring_slot_count  <= core_slot_count;
      ring_error_count <= core_error_count;
    end
  end

  // ==========================================================================
  // Read mux
  // ==========================================================================

  always_comb begin
    reg_rdata = '0;
    case (reg_addr)
      ADDR_ID:        reg_rdata = TOP_ID;
      ADDR_CTRL:      reg_rdata[0] = ring_match_enable;
      ADDR_IM_ENABLE: reg_rdata[NUM_MODULES-1:0] = ring_im_enable;
      ADDR_SCRATCH:   reg_rdata = scratch;
      ADDR_SNAP:      reg_rdata[0] = snap_busy;
      ADDR_SLOTS:     reg_rdata = ring_slot_count;
      default: begin
        if (reg_addr[7:3] == ADDR_ERRORS[7:3]) begin
          reg_rdata = ring_error_count[reg_addr[2:0]];
        end
      end
    endcase
  end

endmodule
