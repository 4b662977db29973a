// Correlator lane: block schedule, state prefetch and write-back, NCOs, correlator and lag update.
module lane #(
  parameter int LAGS = 16
) (
  input  logic        clk_core,
  input  logic        clk_root,
  input  logic        rst_n,
  input  logic        test_mode,

  // SAMPLE PORT
  input  logic        smp_valid,
  input  logic [7:0]  smp_data,
  input  logic        smp_epoch,
  input  logic        smp_gap,

  // SLOT CONTROL
  input  logic [23:0] slot_active,
  input  logic [23:0] start_pending,
  output logic        serve_starts,
  output logic        bank_dropped,
  output logic [23:0] epoch_number,
  output logic [31:0] block_count,
  output logic [15:0] slot_cycles,
  output logic [15:0] block_cycles,
  output logic        lane_busy,
  output logic        bank_complete,
  output logic        lane_holding,      // lane_slot's words 8s to 8s+3 not yet written back
  output logic [4:0]  lane_slot,

  // STATE MEMORY
  output logic        sm_req,
  output logic        sm_write,
  output logic [7:0]  sm_addr,
  output logic [63:0] sm_wdata,
  input  logic        sm_rvalid,
  input  logic [63:0] sm_rdata,

  // LAG MEMORY
  output logic        lag_men,
  output logic        lag_wen,
  output logic        lag_ren,
  output logic [8:0]  lag_addr,
  output logic [63:0] lag_din,
  input  logic [63:0] lag_dout,
  input  logic        lag_read_req,
  input  logic [8:0]  lag_read_addr,
  output logic        lag_read_done,
  output logic [63:0] lag_read_data,

  // LOOP ENGINE JOBS
  output logic        job_valid,
  output logic [4:0]  job_slot,
  output logic [23:0] job_epoch,
  output logic [31:0] job_early_i,
  output logic [31:0] job_early_q,
  output logic [31:0] job_prompt_i,
  output logic [31:0] job_prompt_q,
  output logic [31:0] job_late_i,
  output logic [31:0] job_late_q,
  output logic [31:0] job_noise_i,
  output logic [31:0] job_noise_q,
  output logic [63:0] job_carrier_phase,
  output logic [63:0] job_code_phase
);

  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_START,
    PHASE_HEAD,
    PHASE_SLOT,
    PHASE_TAIL
  } phase_t;

  function automatic logic [4:0] lowest_slot(input logic [23:0] mask);
    lowest_slot = 5'd0;
    for (int s = 23; s >= 0; s--) begin
      if (mask[s]) begin
        lowest_slot = 5'(s);
      end
    end
  endfunction

  // SAMPLE BUFFER
  logic [5:0] sample_index;
  logic [3:0]      read_bank_copy;     // one copy for each two bits of the sample
  logic [3:0][5:0] read_index_copy;
  logic [7:0] read_sample;
  logic       ready_bank;
  logic       ready_mark_valid;
  logic [5:0] ready_mark_index;

  sample_buffer u_sample_buffer (
    .clk_core        (clk_core),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .smp_valid       (smp_valid),
    .smp_data        (smp_data),
    .smp_epoch       (smp_epoch),
    .smp_gap         (smp_gap),
    .read_bank       (read_bank_copy),
    .read_index      (read_index_copy),
    .read_sample     (read_sample),
    .bank_complete   (bank_complete),
    .ready_bank      (ready_bank),
    .ready_mark_valid(ready_mark_valid),
    .ready_mark_index(ready_mark_index),
    .bank_dropped    (bank_dropped),
    .epoch_number    (epoch_number),
    .block_count     (block_count)
  );

  // LANE CLOCK
  phase_t phase;
  logic   block_pending;
  logic   clk_lane;

  clock_gate u_lane_gate (
    .clk        (clk_root),
    .enable     (block_pending || bank_complete || phase != PHASE_IDLE),
    .test_enable(test_mode),
    .gated_clk  (clk_lane)
  );

  // BLOCK START
  // A complete bank is taken in one cycle (the ready bank and its mark go
  // into registers) and the block starts in the next, from flops. The slots
  // of the block are those active, or with a start pending at a mark, in
  // the start cycle, which is also the cycle of serve_starts.
  logic        block_mark;
  logic [23:0] slot_set;
  logic        take_bank;
  logic        start_block;

  assign take_bank   = phase == PHASE_IDLE && block_pending;
  assign slot_set    = slot_active | (start_pending & {24{block_mark}});
  assign start_block = phase == PHASE_START && slot_set != 24'd0;

  always_ff @(posedge clk_lane or negedge rst_n) begin
    if (!rst_n) begin
      serve_starts <= 1'b0;
    end else begin
      serve_starts <= take_bank && ready_mark_valid;
    end
  end

  // SCHEDULE
  logic [6:0]  step;
  logic [23:0] remaining;
  logic [23:0] starting;
  logic [4:0]  current_slot;
  logic [4:0]  next_slot;
  logic [4:0]  out_slot;
  logic        has_out;
  logic        has_next;
  logic [5:0]  mark_index;
  logic [23:0] block_epoch;
  logic        swap_load;
  logic        issue;
  logic        prefetch_launch;

  assign prefetch_launch = swap_load && remaining != 24'd0;

  always_ff @(posedge clk_lane or negedge rst_n) begin
    if (!rst_n) begin
      block_pending <= 1'b0;
    end else if (bank_complete) begin
      block_pending <= 1'b1;
    end else if (phase == PHASE_IDLE) begin
      block_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk_lane or negedge rst_n) begin
    if (!rst_n) begin
      phase        <= PHASE_IDLE;
      step         <= '0;
      remaining    <= '0;
      starting     <= '0;
      current_slot <= '0;
      next_slot    <= '0;
      out_slot     <= '0;
      has_out      <= 1'b0;
      has_next     <= 1'b0;
      block_mark   <= 1'b0;
      mark_index   <= '0;
      block_epoch  <= '0;
    end else begin
      case (phase)
        PHASE_IDLE: begin
          if (take_bank) begin
            phase       <= PHASE_START;
            block_mark  <= ready_mark_valid;
            mark_index  <= ready_mark_index;
            block_epoch <= epoch_number;
          end
        end
        PHASE_START: begin
          phase     <= phase_t'(start_block ? PHASE_HEAD : PHASE_IDLE);
          step      <= '0;
          next_slot <= lowest_slot(slot_set);
          remaining <= slot_set;
          starting  <= start_pending & {24{block_mark}};
          has_out   <= 1'b0;
        end
        PHASE_HEAD: begin
          step <= step + 7'd1;
          // The first slot of the set is the one being read
          if (step == 7'd0) begin
            remaining <= remaining & (remaining - 24'd1);
          end
          if (step == 7'd7) begin
            phase        <= PHASE_SLOT;
            step         <= '0;
            current_slot <= next_slot;
            has_next     <= 1'b0;
          end
        end
        PHASE_SLOT: begin
          step <= step + 7'd1;
          if (prefetch_launch) begin
            next_slot <= lowest_slot(remaining);
            remaining <= remaining & (remaining - 24'd1);
            has_next  <= 1'b1;
          end
          if (step == 7'd67) begin
            step     <= '0;
            out_slot <= current_slot;
            has_out  <= 1'b1;
            if (has_next) begin
              current_slot <= next_slot;
              has_next     <= 1'b0;
            end else begin
              phase <= PHASE_TAIL;
            end
          end
        end
        default: begin
          step <= step + 7'd1;
          if (step == 7'd3) begin
            phase <= PHASE_IDLE;
          end
        end
      endcase
    end
  end

  // STATE MEMORY ACCESS
  // The outgoing slot is written back from the NCO registers during the swap,
  // before the next slot's words are read, so no forwarding is needed.
  logic       write_back;
  logic [2:0] read_word;

  assign read_word = phase == PHASE_HEAD ? step[2:0] : {~step[2], step[1:0]};
  assign sm_write  = write_back;

  // STEP DECODE
  // The swap, sample issue and memory request of each step are decoded in
  // the step before into flops, because they fan out to the NCOs, the
  // correlator, the unit clock gates and the state memory inputs.
  logic write_back_next;
  logic read_next;

  assign write_back_next = (phase == PHASE_SLOT && (step == 7'd67 || (has_out && step < 7'd3)))
                        || (phase == PHASE_TAIL && step != 7'd3);
  assign read_next       = start_block
                        || (phase == PHASE_HEAD && step < 7'd5)
                        || (phase == PHASE_SLOT && step == 7'd3 && remaining != 24'd0)
                        || (phase == PHASE_SLOT && has_next && step >= 7'd4 && step < 7'd9);

  always_ff @(posedge clk_lane or negedge rst_n) begin
    if (!rst_n) begin
      swap_load  <= 1'b0;
      issue      <= 1'b0;
      write_back <= 1'b0;
      sm_req     <= 1'b0;
    end else begin
      swap_load  <= phase == PHASE_SLOT && step == 7'd2;
      issue      <= phase == PHASE_SLOT && step >= 7'd3 && step != 7'd67;
      write_back <= write_back_next;
      sm_req     <= write_back_next || read_next;
    end
  end

  always_comb begin
    if (write_back) begin
      sm_addr = {out_slot, 1'b0, step[1:0]};
    end else if (read_word == 3'd5) begin
      sm_addr = {3'b110, next_slot};
    end else begin
      sm_addr = {next_slot, read_word};
    end
  end

  // SLOT IN THE LANE
  // A slot is held from its swap until its write-back has ended, in the
  // fourth cycle of the next swap or of the tail. The register port refuses
  // the slot's lane words meanwhile, because a final close can turn the slot
  // IDLE before the write-back.
  always_ff @(posedge clk_lane or negedge rst_n) begin
    if (!rst_n) begin
      lane_holding <= 1'b0;
      lane_slot    <= '0;
    end else begin
      lane_holding <= (phase == PHASE_SLOT && (step >= 7'd3 || has_out)) || (phase == PHASE_TAIL && step != 7'd3);
      lane_slot    <= (phase == PHASE_TAIL || (phase == PHASE_SLOT && step < 7'd3)) ? out_slot : current_slot;
    end
  end

  // PREFETCH BUFFER
  logic [2:0]  prefetch_count;
  logic [63:0] prefetch_carrier;
  logic [53:0] prefetch_code;
  logic [53:0] prefetch_generator;
  logic [63:0] prefetch_replica;
  logic [63:0] prefetch_rates;
  logic [56:0] prefetch_settings;

  always_ff @(posedge clk_lane or negedge rst_n) begin
    if (!rst_n) begin
      prefetch_count <= '0;
    end else if (phase == PHASE_START || prefetch_launch) begin
      prefetch_count <= '0;
    end else if (sm_rvalid) begin
      prefetch_count <= prefetch_count + 3'd1;
    end
  end

  always_ff @(posedge clk_lane) begin
    if (sm_rvalid) begin
      case (prefetch_count)
        3'd0:    prefetch_carrier   <= sm_rdata;
        3'd1:    prefetch_code      <= sm_rdata[53:0];
        3'd2:    prefetch_generator <= sm_rdata[53:0];
        3'd3:    prefetch_replica   <= sm_rdata;
        3'd4:    prefetch_rates     <= sm_rdata;
        default: prefetch_settings  <= sm_rdata[56:0];
      endcase
    end
  end

  // NCO BANK
  logic                clk_nco;
  logic [63:0]         carrier_phase;
  logic signed [2:0]   cos_value;
  logic signed [2:0]   sin_value;
  logic                chip;
  logic [53:0]         code_phase;
  logic [53:0]         generator;
  logic [63:0]         replica;

  clock_gate u_nco_gate (
    .clk        (clk_root),
    .enable     (swap_load || issue),
    .test_enable(test_mode),
    .gated_clk  (clk_nco)
  );

  carrier_nco u_carrier_nco (
    .clk       (clk_nco),
    .rst_n     (rst_n),
    .load      (swap_load),
    .advance   (issue),
    .load_phase(prefetch_carrier),
    .load_rate (prefetch_rates[31:0]),
    .phase     (carrier_phase),
    .cos_value (cos_value),
    .sin_value (sin_value)
  );

  code_nco u_code_nco (
    .clk            (clk_nco),
    .rst_n          (rst_n),
    .load           (swap_load),
    .advance        (issue),
    .load_phase     (prefetch_code),
    .load_generator (prefetch_generator),
    .load_rate      (prefetch_rates[63:32]),
    .load_cm_initial(prefetch_settings[26:0]),
    .load_cl_initial(prefetch_settings[53:27]),
    .load_l2c       (prefetch_settings[54]),
    .chip           (chip),
    .phase          (code_phase),
    .generator      (generator)
  );

  always_comb begin
    case (step[1:0])
      2'd0:    sm_wdata = carrier_phase;
      2'd1:    sm_wdata = {10'd0, code_phase};
      2'd2:    sm_wdata = {10'd0, generator};
      default: sm_wdata = replica;
    endcase
  end

  // PHASES AT THE MARK
  logic mark_hit;

  assign mark_hit = block_mark && sample_index == mark_index;

  always_ff @(posedge clk_nco or negedge rst_n) begin
    if (!rst_n) begin
      job_carrier_phase <= '0;
      job_code_phase    <= '0;
    end else if (issue && mark_hit) begin
      job_carrier_phase <= carrier_phase;
      job_code_phase    <= {10'd0, code_phase};
    end
  end

  // SAMPLE PIPELINE
  logic              valid_s1;
  logic              first_s1;
  logic              mark_s1;
  logic              last_s1;
  logic [4:0]        slot_s1;
  logic              start_s1;
  logic [7:0]        sample_s1;
  logic signed [2:0] cos_s1;
  logic signed [2:0] sin_s1;
  logic              mark_s2;
  logic              last_s2;
  logic [4:0]        slot_s2;
  logic              start_s2;
  logic              end_event;
  logic              epoch_event;
  logic [4:0]        event_slot;

  always_ff @(posedge clk_lane or negedge rst_n) begin
    if (!rst_n) begin
      sample_index <= '0;
    end else if (swap_load) begin
      sample_index <= '0;
    end else if (issue) begin
      sample_index <= sample_index + 6'd1;
    end
  end

  // The bank read mux is addressed by copies of the bank and index, each
  // for two bits of the sample, because one index would fan out to every
  // bank flop. The keep attribute stops synthesis from merging them.
  for (genvar c = 0; c < 4; c++) begin : g_read_copy
    (* keep *)
    always_ff @(posedge clk_lane or negedge rst_n) begin
      if (!rst_n) begin
        read_bank_copy[c]  <= 1'b0;
        read_index_copy[c] <= '0;
      end else begin
        if (take_bank) begin
          read_bank_copy[c] <= ready_bank;
        end
        if (swap_load) begin
          read_index_copy[c] <= '0;
        end else if (issue) begin
          read_index_copy[c] <= read_index_copy[c] + 6'd1;
        end
      end
    end
  end

  always_ff @(posedge clk_lane or negedge rst_n) begin
    if (!rst_n) begin
      valid_s1 <= 1'b0;
      first_s1 <= 1'b0;
      mark_s1  <= 1'b0;
      last_s1  <= 1'b0;
      slot_s1  <= '0;
      start_s1 <= 1'b0;
    end else begin
      valid_s1 <= issue;
      first_s1 <= issue && sample_index == 6'd0;
      mark_s1  <= issue && mark_hit;
      last_s1  <= issue && sample_index == 6'd63;
      slot_s1  <= current_slot;
      start_s1 <= starting[current_slot];
    end
  end

  always_ff @(posedge clk_lane) begin
    if (issue) begin
      sample_s1 <= read_sample;
      cos_s1    <= cos_value;
      sin_s1    <= sin_value;
    end
  end

  always_ff @(posedge clk_lane or negedge rst_n) begin
    if (!rst_n) begin
      mark_s2     <= 1'b0;
      last_s2     <= 1'b0;
      slot_s2     <= '0;
      start_s2    <= 1'b0;
      end_event   <= 1'b0;
      epoch_event <= 1'b0;
      event_slot  <= '0;
    end else begin
      mark_s2     <= mark_s1;
      last_s2     <= last_s1;
      slot_s2     <= slot_s1;
      start_s2    <= start_s1;
      end_event   <= last_s2;
      epoch_event <= mark_s2 && !start_s2;
      event_slot  <= slot_s2;
    end
  end

  // CORRELATOR
  logic [LAGS-1:0][11:0] end_dump_i;
  logic [LAGS-1:0][11:0] end_dump_q;
  logic [3:0][11:0]      epoch_dump_i;
  logic [3:0][11:0]      epoch_dump_q;

  correlator #(
    .LAGS(LAGS)
  ) u_correlator (
    .clk         (clk_lane),
    .rst_n       (rst_n),
    .load        (swap_load),
    .load_replica(prefetch_replica),
    .load_spacing(prefetch_settings[56:55]),
    .issue       (issue),
    .chip        (chip),
    .replica     (replica),
    .valid_s1    (valid_s1),
    .first_s1    (first_s1),
    .mark_s1     (mark_s1),
    .last_s1     (last_s1),
    .sample_s1   (sample_s1),
    .cos_s1      (cos_s1),
    .sin_s1      (sin_s1),
    .end_dump_i  (end_dump_i),
    .end_dump_q  (end_dump_q),
    .epoch_dump_i(epoch_dump_i),
    .epoch_dump_q(epoch_dump_q)
  );

  // LAG UPDATE
  logic lag_busy;

  lag_update #(
    .LAGS(LAGS)
  ) u_lag_update (
    .clk_root     (clk_root),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .end_event    (end_event),
    .epoch_event  (epoch_event),
    .event_slot   (event_slot),
    .end_mark     (block_mark),
    .end_dump_i   (end_dump_i),
    .end_dump_q   (end_dump_q),
    .epoch_dump_i (epoch_dump_i),
    .epoch_dump_q (epoch_dump_q),
    .epoch_number (block_epoch),
    .lag_men      (lag_men),
    .lag_wen      (lag_wen),
    .lag_ren      (lag_ren),
    .lag_addr     (lag_addr),
    .lag_din      (lag_din),
    .lag_dout     (lag_dout),
    .lag_read_req (lag_read_req),
    .lag_read_addr(lag_read_addr),
    .lag_read_done(lag_read_done),
    .lag_read_data(lag_read_data),
    .job_valid    (job_valid),
    .job_slot     (job_slot),
    .job_epoch    (job_epoch),
    .job_early_i  (job_early_i),
    .job_early_q  (job_early_q),
    .job_prompt_i (job_prompt_i),
    .job_prompt_q (job_prompt_q),
    .job_late_i   (job_late_i),
    .job_late_q   (job_late_q),
    .job_noise_i  (job_noise_i),
    .job_noise_q  (job_noise_q),
    .busy         (lag_busy)
  );

  assign lane_busy = phase != PHASE_IDLE || block_pending || lag_busy;

  // CYCLE FIGURES
  logic [15:0] slot_timer;
  logic [15:0] block_timer;

  always_ff @(posedge clk_lane or negedge rst_n) begin
    if (!rst_n) begin
      slot_timer  <= '0;
      slot_cycles <= '0;
    end else if (phase == PHASE_SLOT && step == 7'd0) begin
      slot_timer <= 16'd1;
      if (has_out && slot_timer > slot_cycles) begin
        slot_cycles <= slot_timer;
      end
    end else begin
      slot_timer <= slot_timer + 16'd1;
    end
  end

  always_ff @(posedge clk_lane or negedge rst_n) begin
    if (!rst_n) begin
      block_timer  <= '0;
      block_cycles <= '0;
    end else if (phase == PHASE_START) begin
      block_timer <= 16'd1;
    end else begin
      block_timer <= block_timer + 16'd1;
      if (phase == PHASE_TAIL && step == 7'd3 && block_timer > block_cycles) begin
        block_cycles <= block_timer;
      end
    end
  end

endmodule
