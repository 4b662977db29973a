// One antenna-band partition: sample buffer, correlator lane and loop engine for 24 slots.
module harar_part #(
  parameter int LAGS = 12
) (
  input  logic        clk_core,
  input  logic        rst_core_n,

  // SAMPLE PORT
  input  logic        smp_valid,
  input  logic [7:0]  smp_data,          // I in 7:4, Q in 3:0, two's complement
  input  logic        smp_epoch,
  input  logic        smp_gap,

  // REGISTER PORT
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [11:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic        cfg_err,
  output logic [31:0] cfg_rdata,

  // MODEL PORT
  input  logic        mdl_valid,
  input  logic [4:0]  mdl_slot,
  input  logic [31:0] mdl_carrier_rate,
  input  logic [31:0] mdl_code_rate,
  output logic        mdl_ready,

  // OBSERVATION PORT
  output logic        trk_valid,
  output logic [63:0] trk_data,
  output logic [23:0] trk_active,

  // TEST
  input  logic        test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [3:0]  scan_out
);

  // PORT REGISTERS
  logic        cfg_req_q;
  logic        cfg_write_q;
  logic [11:0] cfg_addr_q;
  logic [31:0] cfg_wdata_q;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      cfg_req_q <= 1'b0;
      cfg_write_q <= 1'b0;
      cfg_addr_q <= 12'd0;
      cfg_wdata_q <= 32'd0;
    end else begin
      cfg_req_q <= cfg_req;
      if (cfg_req) begin
        cfg_write_q <= cfg_write;
        cfg_addr_q <= cfg_addr;
        cfg_wdata_q <= cfg_wdata;
      end
    end
  end

  // The smp_ inputs are registered in the lane's sample buffer and the
  // mdl_ inputs in the model port. The flow stitches the scan chains, so
  // scan_out is tied low here and scan_in and scan_en have no load.
  assign scan_out = 4'd0;

  // CLOCKS
  logic clk_root;
  logic clk_loop;
  logic root_enable;
  logic loop_enable;
  logic lane_busy;
  logic bank_complete;
  logic lane_holding;
  logic [4:0] lane_slot;
  logic bank_dropped;
  logic state_men;
  logic loop_busy;
  logic register_busy;
  logic model_pending;
  logic state_mbist_busy;
  logic lag_mbist_busy;
  logic job_valid;
  logic [23:0] slot_active;
  logic [23:0] start_pending;

  // The root gate opens for a pending start, job, access or MBIST run, and for the
  // last sample of a bank or a dropped bank while any slot is active. Between
  // blocks it stays closed, because the slots' work starts only from a full bank.
  // A granted model write reaches the memory one edge after its request clears,
  // so the registered memory enable holds the gate on for that edge.
  assign root_enable = ((bank_complete || bank_dropped) && (|slot_active)) || (|start_pending) || lane_busy || loop_busy || cfg_req_q || register_busy || model_pending || state_men || state_mbist_busy || lag_mbist_busy;
  assign loop_enable = loop_busy || job_valid;

  part_clocking u_clocking (
    .clk_core   (clk_core),
    .test_mode  (test_mode),
    .root_enable(root_enable),
    .loop_enable(loop_enable),
    .clk_root   (clk_root),
    .clk_loop   (clk_loop)
  );

  // STATE MEMORY
  logic        sm_lane_req;
  logic        sm_lane_write;
  logic [7:0]  sm_lane_addr;
  logic [63:0] sm_lane_wdata;
  logic        sm_lane_rvalid;
  logic        sm_loop_req;
  logic        sm_loop_write;
  logic [7:0]  sm_loop_addr;
  logic [63:0] sm_loop_wdata;
  logic        sm_loop_grant;
  logic        sm_loop_rvalid;
  logic        sm_model_req;
  logic [7:0]  sm_model_addr;
  logic [63:0] sm_model_wdata;
  logic        sm_model_grant;
  logic        sm_reg_req;
  logic        sm_reg_write;
  logic [7:0]  sm_reg_addr;
  logic [63:0] sm_reg_wdata;
  logic [1:0]  sm_reg_halves;
  logic        sm_reg_grant;
  logic        sm_reg_rvalid;
  logic [63:0] sm_rdata;
  logic        state_wen;
  logic        state_ren;
  logic [7:0]  state_addr;
  logic [63:0] state_din;
  logic [63:0] state_mask;
  logic [63:0] state_dout;
  logic        state_func_block;
  logic        state_bist_en;
  logic        state_bist_men;
  logic        state_bist_wen;
  logic        state_bist_ren;
  logic [7:0]  state_bist_addr;
  logic [63:0] state_bist_din;
  logic        mbist_start;
  logic        state_mbist_done;
  logic        state_mbist_fail;

  state_arbiter u_arbiter (
    .clk         (clk_root),
    .rst_n       (rst_core_n),
    .hold        (state_mbist_busy || lag_mbist_busy),
    .block_men   (state_func_block),
    .bist_en     (state_bist_en),
    .lane_req    (sm_lane_req),
    .lane_write  (sm_lane_write),
    .lane_addr   (sm_lane_addr),
    .lane_wdata  (sm_lane_wdata),
    .lane_rvalid (sm_lane_rvalid),
    .loop_req    (sm_loop_req),
    .loop_write  (sm_loop_write),
    .loop_addr   (sm_loop_addr),
    .loop_wdata  (sm_loop_wdata),
    .loop_grant  (sm_loop_grant),
    .loop_rvalid (sm_loop_rvalid),
    .model_req   (sm_model_req),
    .model_addr  (sm_model_addr),
    .model_wdata (sm_model_wdata),
    .model_grant (sm_model_grant),
    .reg_req     (sm_reg_req),
    .reg_write   (sm_reg_write),
    .reg_addr    (sm_reg_addr),
    .reg_wdata   (sm_reg_wdata),
    .reg_halves  (sm_reg_halves),
    .reg_grant   (sm_reg_grant),
    .reg_rvalid  (sm_reg_rvalid),
    .rdata       (sm_rdata),
    .mem_men     (state_men),
    .mem_wen     (state_wen),
    .mem_ren     (state_ren),
    .mem_addr    (state_addr),
    .mem_din     (state_din),
    .mem_mask    (state_mask),
    .mem_dout    (state_dout)
  );

  sram_256x64 u_state_mem (
    .clk      (clk_root),
    .men      (state_men),
    .wen      (state_wen),
    .ren      (state_ren),
    .addr     (state_addr),
    .din      (state_din),
    .mask     (state_mask),
    .dout     (state_dout),
    .bist_en  (state_bist_en),
    .bist_men (state_bist_men),
    .bist_wen (state_bist_wen),
    .bist_ren (state_bist_ren),
    .bist_addr(state_bist_addr),
    .bist_din (state_bist_din)
  );

  mbist_engine #(
    .ADDR_BITS(8),
    .WORDS    (256)
  ) u_state_mbist (
    .clk       (clk_root),
    .rst_n     (rst_core_n),
    .start     (mbist_start),
    .busy      (state_mbist_busy),
    .done      (state_mbist_done),
    .fail      (state_mbist_fail),
    .func_block(state_func_block),
    .bist_en   (state_bist_en),
    .bist_men  (state_bist_men),
    .bist_wen  (state_bist_wen),
    .bist_ren  (state_bist_ren),
    .bist_addr (state_bist_addr),
    .bist_din  (state_bist_din),
    .bist_dout (sm_rdata)
  );

  // LAG MEMORY
  logic        lag_men;
  logic        lag_wen;
  logic        lag_ren;
  logic [8:0]  lag_addr;
  logic [63:0] lag_din;
  logic [63:0] lag_dout;
  logic        lag_func_block;
  logic        lag_bist_en;
  logic        lag_bist_men;
  logic        lag_bist_wen;
  logic        lag_bist_ren;
  logic [8:0]  lag_bist_addr;
  logic [63:0] lag_bist_din;
  logic [63:0] lag_bist_dout;
  logic        lag_mbist_done;
  logic        lag_mbist_fail;

  sram_512x64 u_lag_mem (
    .clk      (clk_root),
    .men      (lag_men && !lag_func_block),
    .wen      (lag_wen),
    .ren      (lag_ren),
    .addr     (lag_addr),
    .din      (lag_din),
    .mask     ({64{1'b1}}),
    .dout     (lag_dout),
    .bist_en  (lag_bist_en),
    .bist_men (lag_bist_men),
    .bist_wen (lag_bist_wen),
    .bist_ren (lag_bist_ren),
    .bist_addr(lag_bist_addr),
    .bist_din (lag_bist_din)
  );

  // The lane keeps its own register at the lag memory output, so the
  // MBIST engine gets a second one that loads only during a run.
  always_ff @(posedge clk_root) begin
    if (lag_bist_en) begin
      lag_bist_dout <= lag_dout;
    end
  end

  mbist_engine #(
    .ADDR_BITS(9),
    .WORDS    (512)
  ) u_lag_mbist (
    .clk       (clk_root),
    .rst_n     (rst_core_n),
    .start     (mbist_start),
    .busy      (lag_mbist_busy),
    .done      (lag_mbist_done),
    .fail      (lag_mbist_fail),
    .func_block(lag_func_block),
    .bist_en   (lag_bist_en),
    .bist_men  (lag_bist_men),
    .bist_wen  (lag_bist_wen),
    .bist_ren  (lag_bist_ren),
    .bist_addr (lag_bist_addr),
    .bist_din  (lag_bist_din),
    .bist_dout (lag_bist_dout)
  );

  // LANE
  logic        serve_starts;
  logic [23:0] epoch_number;
  logic [31:0] block_count;
  logic [15:0] slot_cycles;
  logic [15:0] block_cycles;
  logic        lag_read_req;
  logic [8:0]  lag_read_addr;
  logic        lag_read_done;
  logic [63:0] lag_read_data;
  logic [4:0]  job_slot;
  logic [23:0] job_epoch;
  logic [31:0] job_early_i;
  logic [31:0] job_early_q;
  logic [31:0] job_prompt_i;
  logic [31:0] job_prompt_q;
  logic [31:0] job_late_i;
  logic [31:0] job_late_q;
  logic [31:0] job_noise_i;
  logic [31:0] job_noise_q;
  logic [63:0] job_carrier_phase;
  logic [63:0] job_code_phase;

  lane #(
    .LAGS(LAGS)
  ) u_lane (
    .clk_core         (clk_core),
    .clk_root         (clk_root),
    .rst_n            (rst_core_n),
    .test_mode        (test_mode),
    .smp_valid        (smp_valid),
    .smp_data         (smp_data),
    .smp_epoch        (smp_epoch),
    .smp_gap          (smp_gap),
    .slot_active      (slot_active),
    .start_pending    (start_pending),
    .serve_starts     (serve_starts),
    .bank_dropped     (bank_dropped),
    .epoch_number     (epoch_number),
    .block_count      (block_count),
    .slot_cycles      (slot_cycles),
    .block_cycles     (block_cycles),
    .lane_busy        (lane_busy),
    .bank_complete    (bank_complete),
    .lane_holding     (lane_holding),
    .lane_slot        (lane_slot),
    .sm_req           (sm_lane_req),
    .sm_write         (sm_lane_write),
    .sm_addr          (sm_lane_addr),
    .sm_wdata         (sm_lane_wdata),
    .sm_rvalid        (sm_lane_rvalid),
    .sm_rdata         (sm_rdata),
    .lag_men          (lag_men),
    .lag_wen          (lag_wen),
    .lag_ren          (lag_ren),
    .lag_addr         (lag_addr),
    .lag_din          (lag_din),
    .lag_dout         (lag_dout),
    .lag_read_req     (lag_read_req),
    .lag_read_addr    (lag_read_addr),
    .lag_read_done    (lag_read_done),
    .lag_read_data    (lag_read_data),
    .job_valid        (job_valid),
    .job_slot         (job_slot),
    .job_epoch        (job_epoch),
    .job_early_i      (job_early_i),
    .job_early_q      (job_early_q),
    .job_prompt_i     (job_prompt_i),
    .job_prompt_q     (job_prompt_q),
    .job_late_i       (job_late_i),
    .job_late_q       (job_late_q),
    .job_noise_i      (job_noise_i),
    .job_noise_q      (job_noise_q),
    .job_carrier_phase(job_carrier_phase),
    .job_code_phase   (job_code_phase)
  );

  // SLOTS
  logic        command_valid;
  logic [4:0]  command_slot;
  logic [1:0]  command_code;
  logic        command_accept;
  logic        status_claim;
  logic        status_claim_next;
  logic        loop_closing;
  logic [4:0]  loop_slot;
  logic [15:0] status_word;
  logic        status_first;
  logic        status_write;
  logic [1:0]  write_mode;
  logic [3:0]  write_lock_count;
  logic        write_locked;
  logic [4:0]  write_history;
  logic [4:0]  read_slot;

  // The loop engine and SLOT_STATUS reads share one view of the slot flops.
  // The register port waits out the three cycles in which the engine has it.
  slot_control u_slots (
    .clk              (clk_root),
    .rst_n            (rst_core_n),
    .mbist_busy       (state_mbist_busy || lag_mbist_busy),
    .command_valid    (command_valid),
    .command_slot     (command_slot),
    .command_code     (command_code),
    .command_accept   (command_accept),
    .serve_starts     (serve_starts),
    .bank_dropped     (bank_dropped),
    .slot_active      (slot_active),
    .start_pending    (start_pending),
    .claim_next       (status_claim_next),
    .loop_slot        (loop_slot),
    .read_slot        (read_slot),
    .status_word      (status_word),
    .status_first     (status_first),
    .status_write     (status_write),
    .write_mode       (write_mode),
    .write_lock_count (write_lock_count),
    .write_locked     (write_locked),
    .write_history    (write_history)
  );

  // REGISTER PORT
  logic        answer_ack;
  logic        answer_err;
  logic [31:0] answer_rdata;
  logic [15:0] gain_k1;
  logic [15:0] gain_k2;
  logic [15:0] gain_k3;
  logic [15:0] gain_kf1;
  logic [15:0] gain_kf2;
  logic [15:0] gain_kd1;
  logic [15:0] gain_kd2;
  logic [4:0]  disc_shift;
  logic [15:0] lock_min;

  register_port u_registers (
    .clk             (clk_root),
    .rst_n           (rst_core_n),
    .req             (cfg_req_q),
    .write           (cfg_write_q),
    .addr            (cfg_addr_q),
    .wdata           (cfg_wdata_q),
    .ack             (answer_ack),
    .err             (answer_err),
    .rdata           (answer_rdata),
    .busy            (register_busy),
    .mem_req         (sm_reg_req),
    .mem_write       (sm_reg_write),
    .mem_addr        (sm_reg_addr),
    .mem_wdata       (sm_reg_wdata),
    .mem_halves      (sm_reg_halves),
    .mem_grant       (sm_reg_grant),
    .mem_rvalid      (sm_reg_rvalid),
    .mem_rdata       (sm_rdata),
    .lag_read_req    (lag_read_req),
    .lag_read_addr   (lag_read_addr),
    .lag_read_done   (lag_read_done),
    .lag_read_data   (lag_read_data),
    .command_valid   (command_valid),
    .command_slot    (command_slot),
    .command_code    (command_code),
    .command_accept  (command_accept),
    .slot_active     (slot_active),
    .start_pending   (start_pending),
    .status_slot     (read_slot),
    .status_word     (status_word),
    .status_claim    (status_claim),
    .epoch_number    (epoch_number),
    .block_count     (block_count),
    .slot_cycles     (slot_cycles),
    .block_cycles    (block_cycles),
    .lane_busy       (lane_busy),
    .loop_busy       (loop_busy),
    .loop_closing    (loop_closing),
    .loop_slot       (loop_slot),
    .lane_holding    (lane_holding),
    .lane_slot       (lane_slot),
    .model_pending   (model_pending),
    .mbist_start     (mbist_start),
    .state_mbist_busy(state_mbist_busy),
    .state_mbist_done(state_mbist_done),
    .state_mbist_fail(state_mbist_fail),
    .lag_mbist_busy  (lag_mbist_busy),
    .lag_mbist_done  (lag_mbist_done),
    .lag_mbist_fail  (lag_mbist_fail),
    .gain_k1         (gain_k1),
    .gain_k2         (gain_k2),
    .gain_k3         (gain_k3),
    .gain_kf1        (gain_kf1),
    .gain_kf2        (gain_kf2),
    .gain_kd1        (gain_kd1),
    .gain_kd2        (gain_kd2),
    .disc_shift      (disc_shift),
    .lock_min        (lock_min)
  );

  // Output data registers are reset too, so no port is unknown after reset.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      cfg_ack <= 1'b0;
      cfg_err <= 1'b0;
      cfg_rdata <= 32'd0;
    end else begin
      cfg_ack <= answer_ack;
      if (answer_ack) begin
        cfg_err <= answer_err;
        cfg_rdata <= answer_rdata;
      end
    end
  end

  // MODEL PORT
  model_port u_model (
    .clk             (clk_core),
    .rst_n           (rst_core_n),
    .mdl_valid       (mdl_valid),
    .mdl_slot        (mdl_slot),
    .mdl_carrier_rate(mdl_carrier_rate),
    .mdl_code_rate   (mdl_code_rate),
    .mdl_ready       (mdl_ready),
    .mem_req         (sm_model_req),
    .mem_addr        (sm_model_addr),
    .mem_wdata       (sm_model_wdata),
    .mem_grant       (sm_model_grant)
  );

  assign model_pending = sm_model_req;

  // LOOP ENGINE
  logic        record_valid;
  logic [63:0] record_data;

  loop_engine u_loop (
    .clk              (clk_loop),
    .rst_n            (rst_core_n),
    .job_valid        (job_valid),
    .job_slot         (job_slot),
    .job_epoch        (job_epoch),
    .job_early_i      (job_early_i),
    .job_early_q      (job_early_q),
    .job_prompt_i     (job_prompt_i),
    .job_prompt_q     (job_prompt_q),
    .job_late_i       (job_late_i),
    .job_late_q       (job_late_q),
    .job_noise_i      (job_noise_i),
    .job_noise_q      (job_noise_q),
    .job_carrier_phase(job_carrier_phase),
    .job_code_phase   (job_code_phase),
    .busy             (loop_busy),
    .gain_k1          (gain_k1),
    .gain_k2          (gain_k2),
    .gain_k3          (gain_k3),
    .gain_kf1         (gain_kf1),
    .gain_kf2         (gain_kf2),
    .gain_kd1         (gain_kd1),
    .gain_kd2         (gain_kd2),
    .disc_shift       (disc_shift),
    .lock_min         (lock_min),
    .status_claim     (status_claim),
    .status_claim_next(status_claim_next),
    .status_slot      (loop_slot),
    .closing          (loop_closing),
    .status_word      (status_word),
    .status_first     (status_first),
    .status_write     (status_write),
    .write_mode       (write_mode),
    .write_lock_count (write_lock_count),
    .write_locked     (write_locked),
    .write_history    (write_history),
    .mem_req          (sm_loop_req),
    .mem_write        (sm_loop_write),
    .mem_addr         (sm_loop_addr),
    .mem_wdata        (sm_loop_wdata),
    .mem_grant        (sm_loop_grant),
    .mem_rvalid       (sm_loop_rvalid),
    .mem_rdata        (sm_rdata),
    .record_valid     (record_valid),
    .record_data      (record_data)
  );

  // OBSERVATION PORT
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      trk_valid <= 1'b0;
      trk_data <= 64'd0;
      trk_active <= 24'd0;
    end else begin
      trk_valid <= record_valid;
      if (record_valid) begin
        trk_data <= record_data;
      end
      if (trk_active != (slot_active | start_pending)) begin
        trk_active <= slot_active | start_pending;
      end
    end
  end

endmodule
