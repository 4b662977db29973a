// Partition register port: address decode, memory access and settings.
module register_port (
  input  logic        clk,
  input  logic        rst_n,

  // REQUEST, FROM THE PORT REGISTERS
  input  logic        req,
  input  logic        write,
  input  logic [11:0] addr,
  input  logic [31:0] wdata,

  // ANSWER
  output logic        ack,
  output logic        err,
  output logic [31:0] rdata,
  output logic        busy,

  // STATE MEMORY
  output logic        mem_req,
  output logic        mem_write,
  output logic [7:0]  mem_addr,
  output logic [63:0] mem_wdata,
  output logic [1:0]  mem_halves,
  input  logic        mem_grant,
  input  logic        mem_rvalid,
  input  logic [63:0] mem_rdata,

  // LAG MEMORY READS
  output logic        lag_read_req,
  output logic [8:0]  lag_read_addr,
  input  logic        lag_read_done,
  input  logic [63:0] lag_read_data,

  // SLOTS
  output logic        command_valid,
  output logic [4:0]  command_slot,
  output logic [1:0]  command_code,
  input  logic        command_accept,
  input  logic [23:0] slot_active,
  input  logic [23:0] start_pending,
  output logic [4:0]  status_slot,
  input  logic [15:0] status_word,
  input  logic        status_claim,      // the loop engine has the status view

  // PARTITION STATE
  input  logic [23:0] epoch_number,
  input  logic [31:0] block_count,
  input  logic [15:0] slot_cycles,
  input  logic [15:0] block_cycles,
  input  logic        lane_busy,
  input  logic        loop_busy,
  input  logic        loop_closing,      // loop engine still writing words of loop_slot
  input  logic [4:0]  loop_slot,
  input  logic        lane_holding,      // lane still to write back words of lane_slot
  input  logic [4:0]  lane_slot,
  input  logic        model_pending,

  // MBIST
  output logic        mbist_start,
  input  logic        state_mbist_busy,
  input  logic        state_mbist_done,
  input  logic        state_mbist_fail,
  input  logic        lag_mbist_busy,
  input  logic        lag_mbist_done,
  input  logic        lag_mbist_fail,

  // LOOP SETTINGS
  output logic [15:0] gain_k1,
  output logic [15:0] gain_k2,
  output logic [15:0] gain_k3,
  output logic [15:0] gain_kf1,
  output logic [15:0] gain_kf2,
  output logic [15:0] gain_kd1,
  output logic [15:0] gain_kd2,
  output logic [4:0]  disc_shift,
  output logic [15:0] lock_min
);

  typedef enum logic [2:0] {
    IDLE,
    MEMORY,
    MEMORY_READ,
    LAG,
    STATUS,
    COMMAND,
    MBIST
  } state_t;

  state_t      state;
  logic        mbist_busy;
  logic [23:0] slot_busy;
  logic [31:0] slot_word_busy;
  logic [7:0]  word;
  logic        half;
  logic        slot_word_free;
  logic        at_state;
  logic        at_lag;
  logic        at_register;
  logic        at_status;
  logic        at_gain;
  logic        at_command;
  logic        command_wait;
  logic        state_refused;
  logic        mbist_allowed;
  logic        mbist_allowed_q;         // mbist_allowed in the request cycle
  logic        at_mbist_start;
  logic        answer_now;
  logic        answer_err;
  logic [31:0] answer_data;

  // DECODE
  assign mbist_busy = state_mbist_busy || lag_mbist_busy;
  assign slot_busy = slot_active | start_pending;
  assign word = addr[8:1];
  assign half = addr[0];
  // The final close of a stopped slot writes its loop words after the slot
  // has turned IDLE, and the lane can write its lane words back later still,
  // so those words stay refused until each is done.
  assign slot_word_busy = {8'd0, slot_busy};
  assign slot_word_free = (word >= 8'd192) || (!slot_word_busy[word[7:3]] && !(loop_closing && loop_slot == word[7:3]) && !(lane_holding && lane_slot == word[7:3] && !word[2]));
  assign at_state = addr[11:9] == 3'b000;
  assign at_lag = addr[11:10] == 2'b01;
  assign at_register = addr[11:4] == 8'h80;
  assign at_gain = addr[11:4] == 8'h81;
  assign at_status = addr[11:5] == 7'b1000_010 && addr[4:0] < 5'd24;
  assign state_refused = mbist_busy || (write && (word >= 8'd240 || !slot_word_free));
  assign mbist_allowed = !mbist_busy && slot_busy == '0 && !model_pending && !lane_busy && !loop_busy;
  assign at_mbist_start = at_register && addr[3:0] == 4'h4 && write && wdata[0];

  // A slot command waits while the loop engine holds the status view,
  // because the engine writes the slot's command field back at its close.
  assign at_command = write && addr == 12'h800;
  assign command_wait = at_command && status_claim;
  assign command_valid = at_command && !status_claim && ((state == IDLE && req) || state == COMMAND);
  assign command_slot = wdata[4:0];
  assign command_code = wdata[6:5];
  assign status_slot = addr[4:0];

  // Requests answered in the next cycle
  always_comb begin
    answer_now = 1'b1;
    answer_err = 1'b1;
    answer_data = 32'd0;
    if (at_state) begin
      answer_now = state_refused || (!write && word >= 8'd240);
      answer_err = state_refused;
    end else if (at_lag) begin
      answer_now = write || mbist_busy;
    end else if (at_register) begin
      case (addr[3:0])
        4'h0: answer_err = !(write && command_accept);
        4'h1: begin
          answer_err = write;
          answer_data = {8'd0, slot_busy};
        end
        4'h2: begin
          answer_err = write;
          answer_data = {8'd0, epoch_number};
        end
        4'h3: begin
          answer_err = write;
          answer_data = block_count;
        end
        4'h4: begin
          answer_err = 1'b0;
          answer_data = {28'd0, lag_mbist_fail, state_mbist_fail, state_mbist_done && lag_mbist_done, mbist_busy};
        end
        4'h5: begin
          answer_err = write;
          answer_data = {16'd0, slot_cycles};
        end
        4'h6: begin
          answer_err = write;
          answer_data = {16'd0, block_cycles};
        end
        default: answer_err = 1'b1;
      endcase
    end else if (at_gain) begin
      answer_err = addr[3:0] > 4'h8;
      case (addr[3:0])
        4'h0: answer_data = {16'd0, gain_k1};
        4'h1: answer_data = {16'd0, gain_k2};
        4'h2: answer_data = {16'd0, gain_k3};
        4'h3: answer_data = {16'd0, gain_kf1};
        4'h4: answer_data = {16'd0, gain_kf2};
        4'h5: answer_data = {16'd0, gain_kd1};
        4'h6: answer_data = {16'd0, gain_kd2};
        4'h7: answer_data = {27'd0, disc_shift};
        4'h8: answer_data = {16'd0, lock_min};
        default: answer_data = 32'd0;
      endcase
    end else if (at_status) begin
      answer_now = write;
    end
    // A refused read already has zero data, so only writes clear it here.
    if (write) begin
      answer_data = 32'd0;
    end
  end

  // ACCESS SEQUENCE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      ack <= 1'b0;
      err <= 1'b0;
      mbist_start <= 1'b0;
    end else begin
      ack <= 1'b0;
      mbist_start <= 1'b0;
      case (state)
        IDLE: begin
          if (req) begin
            if (command_wait) begin
              state <= COMMAND;
            end else if (at_mbist_start) begin
              state <= MBIST;
            end else if (answer_now) begin
              ack <= 1'b1;
              err <= answer_err;
            end else if (at_lag) begin
              state <= LAG;
            end else if (at_status) begin
              state <= STATUS;
            end else begin
              state <= MEMORY;
            end
          end
        end
        MEMORY: begin
          if (mem_grant) begin
            if (write) begin
              state <= IDLE;
              ack <= 1'b1;
              err <= 1'b0;
            end else begin
              state <= MEMORY_READ;
            end
          end
        end
        MEMORY_READ: begin
          if (mem_rvalid) begin
            state <= IDLE;
            ack <= 1'b1;
            err <= 1'b0;
          end
        end
        LAG: begin
          if (lag_read_done) begin
            state <= IDLE;
            ack <= 1'b1;
            err <= 1'b0;
          end
        end
        COMMAND: begin
          if (!status_claim) begin
            state <= IDLE;
            ack <= 1'b1;
            err <= !command_accept;
          end
        end
        // The start condition was taken into a register in the request
        // cycle, and the start and its answer follow one cycle later.
        MBIST: begin
          state <= IDLE;
          ack <= 1'b1;
          err <= !mbist_allowed_q;
          mbist_start <= mbist_allowed_q;
        end
        default: begin
          if (!status_claim) begin
            state <= IDLE;
            ack <= 1'b1;
            err <= 1'b0;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    // An access that waits starts from zero data, which is its answer if it
    // is a write.
    if (state == IDLE && req) begin
      rdata <= answer_now ? answer_data : 32'd0;
    end else if (state == MEMORY_READ && mem_rvalid) begin
      rdata <= half ? mem_rdata[63:32] : mem_rdata[31:0];
    end else if (state == LAG && lag_read_done) begin
      rdata <= half ? lag_read_data[63:32] : lag_read_data[31:0];
    end else if (state == STATUS && !status_claim) begin
      rdata <= {16'd0, status_word};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mbist_allowed_q <= 1'b0;
    end else begin
      mbist_allowed_q <= mbist_allowed;
    end
  end

  assign busy = state != IDLE || ack;

  // MEMORY REQUESTS
  // Address and data come straight from the port registers, which hold
  // them until the answer.
  assign mem_req = state == MEMORY;
  assign mem_write = write;
  assign mem_addr = word;
  assign mem_wdata = {wdata, wdata};
  assign mem_halves = half ? 2'b10 : 2'b01;
  assign lag_read_req = state == LAG;
  assign lag_read_addr = addr[9:1];

  // SETTINGS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gain_k1 <= 16'd0;
      gain_k2 <= 16'd0;
      gain_k3 <= 16'd0;
      gain_kf1 <= 16'd0;
      gain_kf2 <= 16'd0;
      gain_kd1 <= 16'd0;
      gain_kd2 <= 16'd0;
      disc_shift <= 5'd8;
      lock_min <= 16'd64;
    end else if (state == IDLE && req && write && at_gain) begin
      case (addr[3:0])
        4'h0: gain_k1 <= wdata[15:0];
        4'h1: gain_k2 <= wdata[15:0];
        4'h2: gain_k3 <= wdata[15:0];
        4'h3: gain_kf1 <= wdata[15:0];
        4'h4: gain_kf2 <= wdata[15:0];
        4'h5: gain_kd1 <= wdata[15:0];
        4'h6: gain_kd2 <= wdata[15:0];
        4'h7: disc_shift <= wdata[4:0];
        4'h8: lock_min <= wdata[15:0];
        default: ;
      endcase
    end
  end

endmodule
