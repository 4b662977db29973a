// Core-side register bus: routes a ring access to a partition, the top registers or the coefficients.
module register_bus (
  input  logic         clk_core,
  input  logic         rst_n,
  input  logic [3:0]   port_reset_n,       // reset copy of partition p
  input  logic         test_mode,

  // BRIDGE
  input  logic         bus_request,
  input  logic         bus_write,
  input  logic [15:0]  bus_address,
  input  logic [31:0]  bus_wdata,
  output logic         bus_done,
  output logic [1:0]   bus_status,
  output logic [31:0]  bus_rdata,

  // PARTITION REGISTER PORTS
  output logic [3:0]   cfg_req,
  output logic [3:0]   cfg_write,
  output logic [47:0]  cfg_addr,           // partition p in 12p+11:12p
  output logic [127:0] cfg_wdata,          // partition p in 32p+31:32p
  input  logic [3:0]   cfg_ack,
  input  logic [3:0]   cfg_err,
  input  logic [127:0] cfg_rdata,

  // TOP REGISTERS
  output logic         register_request,
  output logic         register_write,
  output logic [11:0]  register_address,
  output logic         register_start,     // write data bit 0
  input  logic         register_done,
  input  logic         register_error,
  input  logic [31:0]  register_rdata,

  // COEFFICIENT QUEUE
  output logic         coefficient_request,
  output logic         coefficient_write,
  output logic [9:0]   coefficient_address,
  output logic [31:0]  coefficient_wdata,
  input  logic         coefficient_done,
  input  logic [31:0]  coefficient_rdata,

  input  logic         mbist_busy
);

  localparam logic [1:0] STATUS_OK      = 2'd0;
  localparam logic [1:0] STATUS_REFUSED = 2'd1;
  localparam logic [11:0] SLOT_CMD      = 12'h800;

  typedef enum logic [1:0] {
    IDLE,
    PARTITION,
    REGISTERS,
    COEFFICIENTS
  } state_t;

  state_t      state;
  logic [1:0]  partition;
  logic [3:0]  target;
  logic        slot_start;
  logic        refuse;

  // Answers from the partitions are registered once at the top
  logic [3:0]   answer_valid;
  logic [3:0]   answer_error;
  logic [127:0] answer_rdata;

  // DECODE
  assign target = bus_address[15:12];
  assign slot_start = bus_write && bus_address[11:0] == SLOT_CMD && !bus_wdata[6];

  // Slot starts and coefficient accesses are refused while the top MBIST runs
  always_comb begin
    refuse = 1'b1;
    if (target < 4'd4) begin
      refuse = mbist_busy && slot_start;
    end else if (target == 4'd4) begin
      refuse = 1'b0;
    end else if (target == 4'd5) begin
      refuse = mbist_busy || bus_address[11:10] != 2'd0;
    end
  end

  // SEQUENCE
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      partition <= '0;
      bus_done <= 1'b0;
      bus_status <= STATUS_OK;
      bus_rdata <= '0;
      register_request <= 1'b0;
      coefficient_request <= 1'b0;
    end else begin
      bus_done <= 1'b0;
      register_request <= 1'b0;
      coefficient_request <= 1'b0;
      case (state)
        IDLE: begin
          if (bus_request) begin
            partition <= target[1:0];
            if (refuse) begin
              bus_done <= 1'b1;
              bus_status <= STATUS_REFUSED;
              bus_rdata <= '0;
            end else if (target < 4'd4) begin
              state <= PARTITION;
            end else if (target == 4'd4) begin
              state <= REGISTERS;
              register_request <= 1'b1;
            end else begin
              state <= COEFFICIENTS;
              coefficient_request <= 1'b1;
            end
          end
        end
        PARTITION: begin
          if (answer_valid[partition]) begin
            state <= IDLE;
            bus_done <= 1'b1;
            bus_status <= answer_error[partition] ? STATUS_REFUSED : STATUS_OK;
            bus_rdata <= answer_rdata[32*partition +: 32];
          end
        end
        REGISTERS: begin
          if (register_done) begin
            state <= IDLE;
            bus_done <= 1'b1;
            bus_status <= register_error ? STATUS_REFUSED : STATUS_OK;
            bus_rdata <= register_rdata;
          end
        end
        COEFFICIENTS: begin
          if (coefficient_done) begin
            state <= IDLE;
            bus_done <= 1'b1;
            bus_status <= STATUS_OK;
            bus_rdata <= coefficient_rdata;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // PARTITION PORT REGISTERS
  // Each partition's request and answer registers sit at its ports, at one end
  // of the band, on a clock gate and the reset copy of that partition. The gate
  // passes the edge that takes the bus request, every edge until the answer has
  // been taken, and each edge while the partition raises its acknowledge, so every
  // edge on which one of these registers could change still reaches it.
  logic [3:0] port_enable;
  logic [3:0] port_clk;

  for (genvar p = 0; p < 4; p++) begin : g_port
    assign port_enable[p] = (bus_request && target == 4'(p)) || (state == PARTITION && partition == 2'(p))
                          || cfg_ack[p] || answer_valid[p];

    clock_gate u_port_gate (
      .clk        (clk_core),
      .enable     (port_enable[p]),
      .test_enable(test_mode),
      .gated_clk  (port_clk[p])
    );

    always_ff @(posedge port_clk[p] or negedge port_reset_n[p]) begin
      if (!port_reset_n[p]) begin
        cfg_req[p] <= 1'b0;
        cfg_write[p] <= 1'b0;
        cfg_addr[12*p +: 12] <= '0;
        answer_valid[p] <= 1'b0;
      end else begin
        cfg_req[p] <= state == IDLE && bus_request && target == 4'(p) && !refuse;
        if (bus_request && target == 4'(p)) begin
          cfg_write[p] <= bus_write;
          cfg_addr[12*p +: 12] <= bus_address[11:0];
        end
        answer_valid[p] <= cfg_ack[p];
      end
    end

    always_ff @(posedge port_clk[p]) begin
      if (bus_request && target == 4'(p)) begin
        cfg_wdata[32*p +: 32] <= bus_wdata;
      end
      if (cfg_ack[p]) begin
        answer_error[p] <= cfg_err[p];
        answer_rdata[32*p +: 32] <= cfg_rdata[32*p +: 32];
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (bus_request && target == 4'd4) begin
      register_write <= bus_write;
      register_address <= bus_address[11:0];
      register_start <= bus_wdata[0];
    end
  end

  always_ff @(posedge clk_core) begin
    if (bus_request && target == 4'd5) begin
      coefficient_write <= bus_write;
      coefficient_address <= bus_address[9:0];
      coefficient_wdata <= bus_wdata;
    end
  end

endmodule
