// Core side of the register bridge: performs a ring access on the register bus.
module bridge_core_side (
  input  logic        clk_core,
  input  logic        rst_n,

  // CROSSING
  input  logic        request,             // clk_ring level
  input  logic        request_write,       // held by the ring side while request is high
  input  logic [15:0] request_address,
  input  logic [31:0] request_wdata,
  output logic        acknowledge,
  output logic [1:0]  response_status,
  output logic [31:0] response_rdata,

  // REGISTER BUS
  output logic        bus_request,
  output logic        bus_write,
  output logic [15:0] bus_address,
  output logic [31:0] bus_wdata,
  input  logic        bus_done,
  input  logic [1:0]  bus_status,
  input  logic [31:0] bus_rdata
);

  typedef enum logic [1:0] {
    SETTLE,
    IDLE,
    BUSY,
    RELEASE
  } state_t;

  state_t state;
  logic   settle_count;
  logic   request_core;
  logic   abandoned;

  sync_bit #(.STAGES(2)) u_request_sync (
    .clk  (clk_core),
    .rst_n(rst_n),
    .d    (request),
    .q    (request_core)
  );

  // After reset a request level that is already high is taken as served: the
  // ring side answered it with CORE_RESET, so it must not be performed now.
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      state <= SETTLE;
      settle_count <= 1'b0;
      acknowledge <= 1'b0;
      abandoned <= 1'b0;
      bus_request <= 1'b0;
    end else begin
      bus_request <= 1'b0;
      case (state)
        SETTLE: begin
          settle_count <= 1'b1;
          if (settle_count) begin
            state <= RELEASE;
          end
        end
        IDLE: begin
          if (request_core) begin
            state <= BUSY;
            abandoned <= 1'b0;
            bus_request <= 1'b1;
          end
        end
        BUSY: begin
          // A request that falls before the answer was dropped by a ring reset,
          // so its answer is not returned and cannot meet a later request.
          if (!request_core) begin
            abandoned <= 1'b1;
          end
          if (bus_done) begin
            if (abandoned || !request_core) begin
              state <= IDLE;
            end else begin
              state <= RELEASE;
              acknowledge <= 1'b1;
            end
          end
        end
        RELEASE: begin
          if (!request_core) begin
            state <= IDLE;
            acknowledge <= 1'b0;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // HELD ACCESS AND ANSWER
  always_ff @(posedge clk_core) begin
    if (state == IDLE && request_core) begin
      bus_write <= request_write;
      bus_address <= request_address;
      bus_wdata <= request_wdata;
    end
  end

  always_ff @(posedge clk_core) begin
    if (state == BUSY && bus_done) begin
      response_status <= bus_status;
      response_rdata <= bus_rdata;
    end
  end

endmodule
