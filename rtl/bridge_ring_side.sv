// Ring side of the register bridge: raises the request level and holds the access.
module bridge_ring_side (
  input  logic        clk_ring,
  input  logic        rst_n,
  input  logic        core_ready,          // rst_core_n through a reset synchronizer in clk_ring

  // RING NODE
  input  logic        access_start,
  input  logic        access_write,
  input  logic [15:0] access_address,
  input  logic [31:0] access_wdata,
  output logic        access_done,
  output logic [1:0]  access_status,
  output logic [31:0] access_rdata,

  // CROSSING
  output logic        request,
  output logic        request_write,
  output logic [15:0] request_address,
  output logic [31:0] request_wdata,
  input  logic        acknowledge,         // clk_core level
  input  logic [1:0]  response_status,     // held by the core side while acknowledge is high
  input  logic [31:0] response_rdata
);

  localparam logic [1:0] STATUS_CORE_RESET = 2'd2;

  typedef enum logic [1:0] {
    SETTLE,
    IDLE,
    LAUNCH,
    WAIT
  } state_t;

  state_t     state;
  logic       settle_count;
  logic       core_ready_ring;
  logic       acknowledge_ring;
  logic       launch_ready;

  sync_bit #(.STAGES(2)) u_acknowledge_sync (
    .clk  (clk_ring),
    .rst_n(rst_n),
    .d    (acknowledge),
    .q    (acknowledge_ring)
  );

  // The flag falls asynchronously with rst_core_n, so it is registered before
  // the state machine reads it.
  always_ff @(posedge clk_ring or negedge rst_n) begin
    if (!rst_n) begin
      core_ready_ring <= 1'b0;
    end else begin
      core_ready_ring <= core_ready;
    end
  end

  // An acknowledge left high from before a ring reset is taken as served: a
  // new request is raised only after the level has been seen low.
  assign launch_ready = !acknowledge_ring;

  always_ff @(posedge clk_ring or negedge rst_n) begin
    if (!rst_n) begin
      state <= SETTLE;
      settle_count <= 1'b0;
      request <= 1'b0;
      access_done <= 1'b0;
      access_status <= '0;
      access_rdata <= '0;
    end else begin
      access_done <= 1'b0;
      case (state)
        SETTLE: begin
          settle_count <= 1'b1;
          if (settle_count) begin
            state <= IDLE;
          end
        end
        IDLE: begin
          if (access_start) begin
            state <= LAUNCH;
          end
        end
        LAUNCH: begin
          if (!core_ready_ring) begin
            state <= IDLE;
            access_done <= 1'b1;
            access_status <= STATUS_CORE_RESET;
            access_rdata <= '0;
          end else if (launch_ready) begin
            state <= WAIT;
            request <= 1'b1;
          end
        end
        WAIT: begin
          if (!core_ready_ring) begin
            state <= IDLE;
            request <= 1'b0;
            access_done <= 1'b1;
            access_status <= STATUS_CORE_RESET;
            access_rdata <= '0;
          end else if (acknowledge_ring) begin
            state <= IDLE;
            request <= 1'b0;
            access_done <= 1'b1;
            access_status <= response_status;
            access_rdata <= response_rdata;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // HELD ACCESS
  always_ff @(posedge clk_ring) begin
    if (access_start) begin
      request_write <= access_write;
      request_address <= access_address;
      request_wdata <= access_wdata;
    end
  end

endmodule
