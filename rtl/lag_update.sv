// Lag memory client: epoch and end-of-block dump jobs, closing sums and register reads.
module lag_update #(
  parameter int LAGS = 16
) (
  input  logic                  clk_root,
  input  logic                  rst_n,
  input  logic                  test_mode,

  // DUMP EVENTS
  input  logic                  end_event,
  input  logic                  epoch_event,
  input  logic [4:0]            event_slot,
  input  logic                  end_mark,
  input  logic [LAGS-1:0][11:0] end_dump_i,
  input  logic [LAGS-1:0][11:0] end_dump_q,
  input  logic [3:0][11:0]      epoch_dump_i,
  input  logic [3:0][11:0]      epoch_dump_q,
  input  logic [23:0]           epoch_number,

  // LAG MEMORY
  output logic                  lag_men,
  output logic                  lag_wen,
  output logic                  lag_ren,
  output logic [8:0]            lag_addr,
  output logic [63:0]           lag_din,
  input  logic [63:0]           lag_dout,

  // REGISTER READS
  input  logic                  lag_read_req,
  input  logic [8:0]            lag_read_addr,
  output logic                  lag_read_done,
  output logic [63:0]           lag_read_data,

  // CLOSING SUMS
  output logic                  job_valid,
  output logic [4:0]            job_slot,
  output logic [23:0]           job_epoch,
  output logic [31:0]           job_early_i,
  output logic [31:0]           job_early_q,
  output logic [31:0]           job_prompt_i,
  output logic [31:0]           job_prompt_q,
  output logic [31:0]           job_late_i,
  output logic [31:0]           job_late_q,
  output logic [31:0]           job_noise_i,
  output logic [31:0]           job_noise_q,

  output logic                  busy
);

  typedef enum logic [1:0] {
    JOB_NONE,
    JOB_EPOCH,
    JOB_END,
    JOB_READ
  } job_t;

  function automatic logic [4:0] epoch_lag(input logic [1:0] index);
    case (index)
      2'd0:    epoch_lag = 5'd0;
      2'd1:    epoch_lag = 5'(LAGS / 2 - 1);
      2'd2:    epoch_lag = 5'(LAGS / 2);
      default: epoch_lag = 5'(LAGS / 2 + 1);
    endcase
  endfunction

  // PENDING JOBS
  logic       end_pending;
  logic [4:0] end_slot;
  logic       end_with_mark;
  logic       epoch_pending;
  logic [4:0] epoch_slot;
  logic [8:0] read_address;

  job_t       job;
  logic       take_epoch;
  logic       take_end;
  logic       take_read;

  // An epoch dump arrives after the end-of-block dump of the previous slot,
  // and never after the end-of-block dump of its own slot.
  assign take_epoch = job == JOB_NONE && epoch_pending && (!end_pending || end_slot == epoch_slot);
  assign take_end   = job == JOB_NONE && end_pending && !take_epoch;
  // A register read is held until its answer, so no new read starts in the
  // cycle of lag_read_done, while the request is still high.
  assign take_read  = job == JOB_NONE && lag_read_req && !lag_read_done && !epoch_pending && !end_pending;

  // CLOCK
  logic clk_lag;
  logic lag_enable;

  // The last write of a job reaches the memory one cycle after the job ends, so
  // the root gate is held on until the memory enable falls.
  assign busy       = job != JOB_NONE || end_pending || epoch_pending || lag_men;
  assign lag_enable = busy || end_event || epoch_event || lag_read_req || lag_men || job_valid || lag_read_done;

  clock_gate u_lag_gate (
    .clk        (clk_root),
    .enable     (lag_enable),
    .test_enable(test_mode),
    .gated_clk  (clk_lag)
  );

  always_ff @(posedge clk_lag or negedge rst_n) begin
    if (!rst_n) begin
      end_pending   <= 1'b0;
      end_slot      <= '0;
      end_with_mark <= 1'b0;
    end else if (end_event) begin
      end_pending   <= 1'b1;
      end_slot      <= event_slot;
      end_with_mark <= end_mark;
    end else if (take_end) begin
      end_pending   <= 1'b0;
    end
  end

  always_ff @(posedge clk_lag or negedge rst_n) begin
    if (!rst_n) begin
      epoch_pending <= 1'b0;
      epoch_slot    <= '0;
    end else if (epoch_event) begin
      epoch_pending <= 1'b1;
      epoch_slot    <= event_slot;
    end else if (take_epoch) begin
      epoch_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk_lag or negedge rst_n) begin
    if (!rst_n) begin
      read_address <= '0;
    end else if (take_read) begin
      read_address <= lag_read_addr;
    end
  end

  // JOB SEQUENCE
  logic [5:0] step;
  logic [4:0] read_index;
  logic [4:0] write_index;
  logic [4:0] slot;
  logic       mark;
  logic [8:0] base;
  logic       access;
  logic       write;
  logic       done;
  logic [4:0] slot_select;

  always_comb begin
    access = 1'b0;
    write  = 1'b0;
    done   = 1'b0;
    case (job)
      JOB_EPOCH: begin
        access = step < 6'd4;
        done   = step == 6'd6;
      end
      // A job with a mark writes the dump alone and skips the reads, but
      // keeps the same write steps.
      JOB_END: begin
        if (step[0]) begin
          access = step >= 6'd3;
          write  = 1'b1;
        end else begin
          access = !mark && read_index < 5'(LAGS);
        end
        done = access && write && write_index == 5'(LAGS - 1);
      end
      JOB_READ: begin
        access = step == 6'd0;
        done   = step == 6'd2;
      end
      default: begin
      end
    endcase
  end

  assign slot_select = take_epoch ? epoch_slot : end_slot;

  always_ff @(posedge clk_lag or negedge rst_n) begin
    if (!rst_n) begin
      job         <= JOB_NONE;
      step        <= '0;
      read_index  <= '0;
      write_index <= '0;
      slot        <= '0;
      mark        <= 1'b0;
      base        <= '0;
    end else if (job == JOB_NONE) begin
      step        <= '0;
      read_index  <= '0;
      write_index <= '0;
      slot        <= slot_select;
      mark        <= end_with_mark;
      base        <= 9'(slot_select * LAGS);
      if (take_epoch) begin
        job <= JOB_EPOCH;
      end else if (take_end) begin
        job <= JOB_END;
      end else if (take_read) begin
        job <= JOB_READ;
      end
    end else begin
      step <= step + 6'd1;
      if (access && !write) begin
        read_index <= read_index + 5'd1;
      end
      if (access && write) begin
        write_index <= write_index + 5'd1;
      end
      if (done) begin
        job <= JOB_NONE;
      end
    end
  end

  // DATAPATH
  // The dump word of each add is selected one step ahead into a register,
  // by one-hot pointers, so the add starts at flops (this word and the
  // running sum at the memory output).
  logic [63:0]     lag_q;
  logic [LAGS-1:0] end_pointer;          // dump word of the next write
  logic [3:0]      epoch_pointer;        // epoch dump word of the next add
  logic [11:0]     addend_i_next;
  logic [11:0]     addend_q_next;
  logic [11:0]     addend_i;
  logic [11:0]     addend_q;
  logic            start_zero;           // the sum is the dump alone
  logic [3:0]      capture;              // closing sum of epoch lag n in this step
  logic [31:0]     sum_i;
  logic [31:0]     sum_q;
  logic [4:0]      lag_index;
  logic [8:0]      address;

  always_ff @(posedge clk_lag or negedge rst_n) begin
    if (!rst_n) begin
      end_pointer   <= '0;
      epoch_pointer <= '0;
      start_zero    <= 1'b0;
      capture       <= '0;
    end else begin
      if (job == JOB_NONE) begin
        end_pointer <= LAGS'(1);
      end else if (access && write) begin
        end_pointer <= end_pointer << 1;
      end
      if (job == JOB_NONE) begin
        epoch_pointer <= 4'd1;
      end else if (step >= 6'd2) begin
        epoch_pointer <= epoch_pointer << 1;
      end
      start_zero <= (job == JOB_NONE) ? take_end && end_with_mark : job == JOB_END && mark;
      for (int n = 0; n < 4; n++) begin
        capture[n] <= job == JOB_EPOCH && step == 6'(n + 2);
      end
    end
  end

  always_comb begin
    addend_i_next = '0;
    addend_q_next = '0;
    if (job == JOB_EPOCH) begin
      for (int n = 0; n < 4; n++) begin
        addend_i_next = addend_i_next | (epoch_dump_i[n] & {12{epoch_pointer[n]}});
        addend_q_next = addend_q_next | (epoch_dump_q[n] & {12{epoch_pointer[n]}});
      end
    end else begin
      for (int k = 0; k < LAGS; k++) begin
        addend_i_next = addend_i_next | (end_dump_i[k] & {12{end_pointer[k]}});
        addend_q_next = addend_q_next | (end_dump_q[k] & {12{end_pointer[k]}});
      end
    end
  end

  always_ff @(posedge clk_lag) begin
    addend_i <= addend_i_next;
    addend_q <= addend_q_next;
  end

  // The add takes the running sum as it leaves the memory register, and a
  // job with a mark takes the dump alone after the add, so the wide select
  // of start_zero does not sit in front of the carry chain.
  assign sum_i = start_zero ? 32'(signed'(addend_i)) : lag_q[31:0] + 32'(signed'(addend_i));
  assign sum_q = start_zero ? 32'(signed'(addend_q)) : lag_q[63:32] + 32'(signed'(addend_q));

  always_comb begin
    if (job == JOB_EPOCH) begin
      lag_index = epoch_lag(step[1:0]);
    end else if (write) begin
      lag_index = write_index;
    end else begin
      lag_index = read_index;
    end
  end

  assign address = job == JOB_READ ? read_address : base + 9'(lag_index);

  // MEMORY PINS
  always_ff @(posedge clk_lag or negedge rst_n) begin
    if (!rst_n) begin
      lag_men <= 1'b0;
      lag_ren <= 1'b0;
      lag_wen <= 1'b0;
    end else begin
      lag_men <= access;
      lag_ren <= access && !write;
      lag_wen <= access && write;
    end
  end

  always_ff @(posedge clk_lag or negedge rst_n) begin
    if (!rst_n) begin
      lag_addr <= '0;
    end else if (access) begin
      lag_addr <= address;
    end
  end

  always_ff @(posedge clk_lag or negedge rst_n) begin
    if (!rst_n) begin
      lag_din <= '0;
    end else if (access && write) begin
      lag_din <= {sum_q, sum_i};
    end
  end

  // Read data goes straight into this flop at the memory pins, with no
  // enable or mux ahead of it, because the SRAM leaves about 1 ns of the period.
  always_ff @(posedge clk_lag) begin
    lag_q <= lag_dout;
  end

  // REGISTER READ ANSWER
  always_ff @(posedge clk_lag or negedge rst_n) begin
    if (!rst_n) begin
      lag_read_done <= 1'b0;
    end else begin
      lag_read_done <= job == JOB_READ && done;
    end
  end

  assign lag_read_data = lag_q;

  // CLOSING SUMS
  always_ff @(posedge clk_lag or negedge rst_n) begin
    if (!rst_n) begin
      job_noise_i  <= '0;
      job_noise_q  <= '0;
      job_early_i  <= '0;
      job_early_q  <= '0;
      job_prompt_i <= '0;
      job_prompt_q <= '0;
      job_late_i   <= '0;
      job_late_q   <= '0;
    end else begin
      if (capture[0]) begin
        job_noise_i <= sum_i;
        job_noise_q <= sum_q;
      end
      if (capture[1]) begin
        job_early_i <= sum_i;
        job_early_q <= sum_q;
      end
      if (capture[2]) begin
        job_prompt_i <= sum_i;
        job_prompt_q <= sum_q;
      end
      if (capture[3]) begin
        job_late_i <= sum_i;
        job_late_q <= sum_q;
      end
    end
  end

  always_ff @(posedge clk_lag or negedge rst_n) begin
    if (!rst_n) begin
      job_valid <= 1'b0;
      job_slot  <= '0;
      job_epoch <= '0;
    end else begin
      job_valid <= job == JOB_EPOCH && done;
      if (job == JOB_EPOCH && done) begin
        job_slot  <= slot;
        job_epoch <= epoch_number;
      end
    end
  end

endmodule
