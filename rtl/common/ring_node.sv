// ============================================================================
// ring_node.sv : register ring stop, one cycle of delay
// ============================================================================

module ring_node (
  input  logic        clk,
  input  logic        srst_n,
  input  logic        in_valid,
  input  logic [7:0]  in_data,
  output logic        out_valid,
  output logic [7:0]  out_data,
  output logic [7:0]  reg_addr,
  output logic        reg_write,
  output logic [15:0] reg_wdata,
  input  logic [15:0] reg_rdata
);

  logic [1:0] byte_index;
  logic       byte0;
  logic       byte1;
  logic       byte2;
  logic       byte3;
  logic       write_frame;
  logic       acknowledged;
  logic [3:0] hop_count;
  logic       target;
  logic       target_read;
  logic       target_write;
  logic [7:0] held_byte;
  logic [7:0] out_next;

  // ==========================================================================
  // Frame position
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!srst_n || !in_valid) begin
      byte_index <= 2'd0;
    end else begin
      byte_index <= byte_index + 2'd1;
    end
  end

  assign byte0 = in_valid && (byte_index == 2'd0);
  assign byte1 = in_valid && (byte_index == 2'd1);
  assign byte2 = in_valid && (byte_index == 2'd2);
  assign byte3 = in_valid && (byte_index == 2'd3);

  // ==========================================================================
  // Header
  // ==========================================================================

  assign write_frame  = in_data[7];
  assign acknowledged = in_data[6];
  assign hop_count    = in_data[3:0];
  assign target       = !acknowledged && (hop_count == 4'd0);

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      target_read  <= 1'b0;
      target_write <= 1'b0;
    end else if (byte0) begin
      target_read  <= target && !write_frame;
      target_write <= target && write_frame;
    end
  end

  // ==========================================================================
  // Register access
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (byte1 && (target_read || target_write)) begin
      reg_addr <= in_data;
    end
  end

  // Byte 2 keeps the read's high byte or the write's low byte
  always_ff @(posedge clk) begin
    if (byte2) begin
      held_byte <= target_read ? reg_rdata[15:8] : in_data;
    end
  end

  assign reg_write = srst_n && byte3 && target_write;
  assign reg_wdata = {in_data, held_byte};

  // ==========================================================================
  // Output stream
  // ==========================================================================

  always_comb begin
    out_next = in_data;
    if (byte0 && target) begin
      out_next[6] = 1'b1;
    end
    if (byte0 && !acknowledged && !target) begin
      out_next[3:0] = hop_count - 4'd1;
    end
    if (byte2 && target_read) begin
      out_next = reg_rdata[7:0];
    end
    if (byte3 && target_read) begin
      out_next = held_byte;
    end
  end

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      out_valid <= 1'b0;
      out_data  <= 8'd0;
    end else begin
      out_valid <= in_valid;
      out_data  <= in_valid ? out_next : 8'd0;
    end
  end

endmodule
