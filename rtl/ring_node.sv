// Register ring node: frame assembly, forwarding, execution and responses.
module ring_node (
  input  logic        clk_ring,
  input  logic        rst_n,

  // RING PORTS
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid,

  // ACCESS
  output logic        access_start,
  output logic        access_write,
  output logic [15:0] access_address,
  output logic [31:0] access_wdata,
  input  logic        access_done,
  input  logic [1:0]  access_status,
  input  logic [31:0] access_rdata
);

  localparam logic [1:0] STATUS_BUSY = 2'd3;

  // INPUT BYTES
  logic [7:0]  in_data;
  logic        in_valid;
  logic [63:0] frame;                      // byte 0 in 63:56
  logic [2:0]  byte_count;
  logic        frame_done;
  logic        idle_seen;                  // framing may start

  always_ff @(posedge clk_ring or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_data <= '0;
    end else begin
      in_valid <= ring_in_valid;
      in_data <= ring_in_data;
    end
  end

  // The link has no start marker, so after a reset the count starts only at
  // a byte that follows an idle cycle. The idle is taken from the port, because
  // in_valid is low from its reset and not from the link.
  always_ff @(posedge clk_ring or negedge rst_n) begin
    if (!rst_n) begin
      idle_seen <= 1'b0;
    end else if (!ring_in_valid) begin
      idle_seen <= 1'b1;
    end
  end

  // A byte with valid low between the first and the eighth drops the frame
  always_ff @(posedge clk_ring or negedge rst_n) begin
    if (!rst_n) begin
      byte_count <= '0;
      frame_done <= 1'b0;
    end else if (in_valid && idle_seen) begin
      byte_count <= byte_count + 3'd1;
      frame_done <= byte_count == 3'd7;
    end else begin
      byte_count <= '0;
      frame_done <= 1'b0;
    end
  end

  always_ff @(posedge clk_ring) begin
    if (in_valid) begin
      frame <= {frame[55:0], in_data};
    end
  end

  // FRAME DECODE
  logic [1:0]  frame_operation;
  logic [3:0]  frame_hop;
  logic        frame_request;
  logic        frame_local;
  logic        new_forward;
  logic        new_access;
  logic        new_busy;
  logic [63:0] forward_data;
  logic [63:0] busy_data;
  logic        access_held;

  assign frame_operation = frame[61:60];
  assign frame_hop = frame[59:56];
  assign frame_request = !frame_operation[1];
  assign frame_local = frame_request && frame_hop == 4'd0;
  assign new_forward = frame_done && !frame_local;
  assign new_access = frame_done && frame_local && !access_held;
  assign new_busy = frame_done && frame_local && access_held;

  assign forward_data = frame_request ? {frame[63:60], frame_hop - 4'd1, frame[55:0]} : frame;
  assign busy_data = {STATUS_BUSY, 1'b1, frame_operation[0], 4'd0, frame[55:40],
                      frame_operation[0] ? frame[39:8] : 32'd0, frame[7:0]};

  // ACCESS
  logic [7:0]  access_tag;
  logic        response_full;
  logic [63:0] response_data;
  logic [31:0] response_word;

  always_ff @(posedge clk_ring or negedge rst_n) begin
    if (!rst_n) begin
      access_start <= 1'b0;
    end else begin
      access_start <= new_access;
    end
  end

  always_ff @(posedge clk_ring) begin
    if (new_access) begin
      access_write <= frame_operation[0];
      access_address <= frame[55:40];
      access_wdata <= frame[39:8];
      access_tag <= frame[7:0];
    end
  end

  assign response_word = access_write ? access_wdata : access_rdata;

  always_ff @(posedge clk_ring) begin
    if (access_done) begin
      response_data <= {access_status, 1'b1, access_write, 4'd0, access_address, response_word, access_tag};
    end
  end

  // OUTPUT
  // Forwarded frames go first, then the access response, then a BUSY answer.
  // Each local frame leaves one frame slot free, so the single BUSY buffer is
  // never overwritten while the upstream node keeps the link rate.
  logic [63:0] forward_frame;
  logic        forward_full;
  logic [63:0] busy_frame;
  logic        busy_full;
  logic [63:0] send_frame;
  logic [2:0]  send_left;
  logic        send_idle;
  logic        take_forward;
  logic        take_response;
  logic        take_busy;
  logic [63:0] next_frame;

  assign send_idle = send_left == 3'd0;
  assign take_forward = send_idle && forward_full;
  assign take_response = send_idle && !forward_full && response_full;
  assign take_busy = send_idle && !forward_full && !response_full && busy_full;

  always_comb begin
    if (forward_full) begin
      next_frame = forward_frame;
    end else if (response_full) begin
      next_frame = response_data;
    end else begin
      next_frame = busy_frame;
    end
  end

  always_ff @(posedge clk_ring or negedge rst_n) begin
    if (!rst_n) begin
      forward_full <= 1'b0;
      busy_full <= 1'b0;
      response_full <= 1'b0;
      access_held <= 1'b0;
    end else begin
      forward_full <= (forward_full && !take_forward) || new_forward;
      busy_full <= (busy_full && !take_busy) || new_busy;
      response_full <= (response_full && !take_response) || access_done;
      access_held <= (access_held && !take_response) || new_access;
    end
  end

  always_ff @(posedge clk_ring) begin
    if (new_forward) begin
      forward_frame <= forward_data;
    end
  end

  always_ff @(posedge clk_ring) begin
    if (new_busy && !busy_full) begin
      busy_frame <= busy_data;
    end
  end

  always_ff @(posedge clk_ring or negedge rst_n) begin
    if (!rst_n) begin
      send_left <= '0;
      ring_out_valid <= 1'b0;
      ring_out_data <= '0;
    end else if (!send_idle) begin
      send_left <= send_left - 3'd1;
      ring_out_valid <= 1'b1;
      ring_out_data <= send_frame[63:56];
    end else if (forward_full || response_full || busy_full) begin
      send_left <= 3'd7;
      ring_out_valid <= 1'b1;
      ring_out_data <= next_frame[63:56];
    end else begin
      ring_out_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk_ring) begin
    if (!send_idle) begin
      send_frame <= {send_frame[55:0], 8'd0};
    end else if (forward_full || response_full || busy_full) begin
      send_frame <= {next_frame[55:0], 8'd0};
    end
  end

endmodule
