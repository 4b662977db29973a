// Slot commands, start-pending flops and per-slot status.
module slot_control (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        mbist_busy,

  // COMMANDS FROM THE REGISTER PORT
  input  logic        command_valid,
  input  logic [4:0]  command_slot,
  input  logic [1:0]  command_code,
  output logic        command_accept,

  // LANE
  input  logic        serve_starts,
  input  logic        bank_dropped,
  output logic [23:0] slot_active,
  output logic [23:0] start_pending,

  // STATUS OF ONE SLOT, FOR THE LOOP ENGINE AND SLOT_STATUS
  input  logic        claim_next,        // the loop engine takes the view next cycle
  input  logic [4:0]  loop_slot,
  input  logic [4:0]  read_slot,
  output logic [15:0] status_word,
  output logic        status_first,
  input  logic        status_write,
  input  logic [1:0]  write_mode,
  input  logic [3:0]  write_lock_count,
  input  logic        write_locked,
  input  logic [4:0]  write_history
);

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] CLOSED = 2'd1;
  localparam logic [1:0] OPEN = 2'd3;
  localparam logic [1:0] START_CLOSED = 2'd0;
  localparam logic [1:0] START_OPEN = 2'd1;
  localparam logic [1:0] HAND_OVER = 2'd2;
  localparam logic [1:0] STOP = 2'd3;

  logic [1:0] mode [24];
  logic [1:0] command [24];            // 0 none, 2 hand over, 3 stop
  logic       start_open [24];
  logic [3:0] lock_count [24];
  logic       locked [24];
  logic [4:0] history [24];
  logic       first [24];
  logic       gap [24];

  logic       slot_valid;
  logic [1:0] selected_mode;
  logic       selected_pending;

  // STATUS SELECT
  // The view is selected one cycle ahead into a one-hot register, so the
  // status mux and the status write decode start at a flop. A slot number
  // of 24 or more selects nothing.
  logic [23:0] status_select;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_select <= '0;
    end else begin
      status_select <= 24'd1 << (claim_next ? loop_slot : read_slot);
    end
  end

  // COMMAND ACCEPTANCE
  assign slot_valid = command_slot < 5'd24;
  assign selected_mode = slot_valid ? mode[command_slot] : IDLE;
  assign selected_pending = slot_valid ? start_pending[command_slot] : 1'b0;

  always_comb begin
    command_accept = 1'b0;
    if (command_valid && slot_valid) begin
      case (command_code)
        START_CLOSED,
        START_OPEN: command_accept = selected_mode == IDLE && !selected_pending && !mbist_busy;
        HAND_OVER: command_accept = selected_mode == CLOSED;
        default: command_accept = selected_mode != IDLE || selected_pending;
      endcase
    end
  end

  // PER-SLOT STATE
  for (genvar s = 0; s < 24; s++) begin : g_slot
    logic command_here;
    logic status_here;
    logic serve_here;

    assign command_here = command_accept && command_slot == 5'(s);
    assign status_here = status_write && status_select[s];
    assign serve_here = serve_starts && start_pending[s];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        mode[s] <= IDLE;
        command[s] <= 2'd0;
        start_pending[s] <= 1'b0;
        start_open[s] <= 1'b0;
        lock_count[s] <= 4'd0;
        locked[s] <= 1'b0;
        history[s] <= 5'd0;
        first[s] <= 1'b0;
        gap[s] <= 1'b0;
      end else begin
        // Start served by the lane
        if (serve_here) begin
          mode[s] <= start_open[s] ? OPEN : CLOSED;
          start_pending[s] <= 1'b0;
          command[s] <= 2'd0;
          lock_count[s] <= 4'd0;
          locked[s] <= 1'b0;
          history[s] <= 5'd0;
          first[s] <= 1'b1;
        end

        // Epoch close
        if (status_here) begin
          mode[s] <= write_mode;
          command[s] <= 2'd0;
          lock_count[s] <= write_lock_count;
          locked[s] <= write_locked;
          history[s] <= write_history;
          first[s] <= 1'b0;
        end

        // Register command
        // A stop that meets the serve of its start becomes a pending
        // stop, because the lane already counts the slot in this block.
        if (command_here) begin
          case (command_code)
            START_CLOSED,
            START_OPEN: begin
              start_pending[s] <= 1'b1;
              start_open[s] <= command_code == START_OPEN;
            end
            HAND_OVER: begin
              if (command[s] != STOP) begin
                command[s] <= HAND_OVER;
              end
            end
            default: begin
              if (mode[s] != IDLE || serve_here) begin
                command[s] <= STOP;
              end else begin
                start_pending[s] <= 1'b0;
              end
            end
          endcase
        end

        // Gap flag, set by a dropped bank and cleared by the record
        // A bank dropped in the cycle of a final close leaves the flag set
        // on the IDLE slot, so a start keeps it for the first record.
        if (bank_dropped && mode[s] != IDLE) begin
          gap[s] <= 1'b1;
        end else if (status_here) begin
          gap[s] <= 1'b0;
        end
      end
    end

    assign slot_active[s] = mode[s] != IDLE;
  end

  // STATUS VIEW
  always_comb begin
    status_word = 16'd0;
    status_first = 1'b0;
    for (int s = 0; s < 24; s++) begin
      if (status_select[s]) begin
        status_word = status_word | {gap[s], history[s], locked[s], lock_count[s], command[s], start_pending[s], mode[s]};
        status_first = status_first | first[s];
      end
    end
  end

endmodule
