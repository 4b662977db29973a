// Doppler model engine: advances the rate polynomials of every active slot at each epoch tick.
module model_engine (
  input  logic         clk_core,
  input  logic         rst_n,
  input  logic [3:0]   port_reset_n,       // reset copy of partition p
  input  logic         test_mode,
  input  logic         memory_test,        // top MBIST run in progress
  input  logic         epoch_tick,         // registered at the port
  input  logic [95:0]  slot_active,        // trk_active of partition p in 24p+23:24p

  // COEFFICIENT QUEUE
  input  logic         access_request,
  input  logic         access_write,       // held by the register bus until access_done
  input  logic [9:0]   access_address,
  input  logic [31:0]  access_wdata,
  output logic         access_done,
  output logic [31:0]  access_rdata,
  output logic         idle,

  // MODEL PORTS
  output logic [3:0]   mdl_valid,
  output logic [19:0]  mdl_slot,           // partition p in 5p+4:5p
  output logic [127:0] mdl_carrier_rate,   // partition p in 32p+31:32p
  output logic [127:0] mdl_code_rate,
  input  logic [3:0]   mdl_ready,

  // COEFFICIENT MEMORY
  output logic         sram_men,
  output logic         sram_wen,
  output logic         sram_ren,
  output logic [8:0]   sram_addr,
  output logic [63:0]  sram_din,
  output logic [63:0]  sram_mask,
  input  logic [63:0]  sram_dout,
  output logic [63:0]  read_word           // sram_dout registered once, also for the MBIST compare
);

  // UNIT CLOCK
  logic engine_enable;
  logic engine_clk;

  clock_gate u_clock_gate (
    .clk        (clk_core),
    .enable     (engine_enable),
    .test_enable(test_mode),
    .gated_clk  (engine_clk)
  );

  // PASS ORDER
  // The pass takes the next active slot of partitions 0 to 3 in turn, so the
  // k-th active slot of every partition is served in round k, in the order in
  // which the partitions' lanes process them. A partition with no slot left
  // costs one cycle and no memory access.
  logic        tick_pending;
  logic        pass_active;
  logic        start_pass;
  logic [23:0] remaining [4];
  logic [23:0] remaining_here;
  logic        slot_here;
  logic [1:0]  position_partition;
  logic [4:0]  position_slot;
  logic [8:0]  position_base;              // 5 x (24p + s)
  logic        remaining_after;
  logic        position_ready;
  logic        boundary;
  logic        advance;
  logic        start_slot;
  logic        start_access;

  // SLOT AND ACCESS SEQUENCE
  logic        slot_busy;
  logic [2:0]  phase;
  logic [1:0]  work_partition;
  logic [4:0]  work_slot;
  logic [8:0]  work_base;
  logic        access_pending;
  logic        access_busy;
  logic [1:0]  access_phase;

  // DATAPATH
  logic [63:0] carrier_rate;
  logic [63:0] carrier_step;
  logic [63:0] code_rate;
  logic [63:0] new_carrier_rate;
  logic [63:0] new_carrier_step;
  logic [63:0] new_code_rate;

  // NEXT SLOT OF THIS PARTITION
  assign remaining_here = remaining[position_partition];
  assign slot_here = remaining_here != 24'd0;

  always_comb begin
    position_slot = 5'd0;
    for (int slot = 23; slot >= 0; slot--) begin
      if (remaining_here[slot]) begin
        position_slot = 5'(slot);
      end
    end
  end

  assign position_base = 9'(120 * position_partition) + 9'(5 * position_slot);

  always_comb begin
    remaining_after = 1'b0;
    for (int p = 0; p < 4; p++) begin
      if (2'(p) == position_partition) begin
        remaining_after = remaining_after || ((remaining[p] & ~(24'd1 << position_slot)) != 24'd0);
      end else begin
        remaining_after = remaining_after || (remaining[p] != 24'd0);
      end
    end
  end

  assign start_pass = !pass_active && tick_pending;
  assign boundary = !slot_busy && !access_busy;
  assign start_access = boundary && access_pending;
  assign position_ready = !slot_here || !mdl_valid[position_partition];
  assign advance = boundary && !access_pending && pass_active && position_ready;
  assign start_slot = advance && slot_here;

  assign engine_enable = epoch_tick || tick_pending || pass_active || slot_busy || access_request
                      || access_pending || access_busy || access_done || sram_men;

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      tick_pending <= 1'b0;
      pass_active <= 1'b0;
      position_partition <= '0;
      for (int p = 0; p < 4; p++) begin
        remaining[p] <= '0;
      end
    end else begin
      tick_pending <= epoch_tick || (tick_pending && !start_pass);
      if (start_pass) begin
        pass_active <= 1'b1;
        position_partition <= '0;
        for (int p = 0; p < 4; p++) begin
          remaining[p] <= slot_active[24*p +: 24];
        end
      end else if (advance) begin
        pass_active <= remaining_after;
        position_partition <= position_partition + 2'd1;
        if (slot_here) begin
          remaining[position_partition] <= remaining_here & ~(24'd1 << position_slot);
        end
      end
    end
  end

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_busy <= 1'b0;
      phase <= '0;
      work_partition <= '0;
      work_slot <= '0;
      work_base <= '0;
    end else if (start_slot) begin
      slot_busy <= 1'b1;
      phase <= 3'd1;
      work_partition <= position_partition;
      work_slot <= position_slot;
      work_base <= position_base;
    end else if (slot_busy) begin
      phase <= phase + 3'd1;
      slot_busy <= phase != 3'd7;
    end
  end

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      access_pending <= 1'b0;
      access_busy <= 1'b0;
      access_phase <= '0;
      access_done <= 1'b0;
      access_rdata <= '0;
    end else begin
      access_pending <= access_request || (access_pending && !start_access);
      access_done <= 1'b0;
      if (start_access) begin
        access_busy <= 1'b1;
        access_phase <= 2'd1;
      end else if (access_busy) begin
        access_phase <= access_phase + 2'd1;
        if (access_phase == 2'd3) begin
          access_busy <= 1'b0;
          access_done <= 1'b1;
          if (access_write) begin
            access_rdata <= '0;
          end else begin
            access_rdata <= access_address[0] ? read_word[63:32] : read_word[31:0];
          end
        end
      end
    end
  end

  // MEMORY PORT
  // Reads of words 0 to 4 go out in phases 0 to 4 and return three cycles
  // later. Writes of words 0, 1 and 3 follow in phases 5 to 7.
  // This flop is the only load on the memory output, so it can sit at the
  // pins. The top MBIST compares from it as well.
  always_ff @(posedge clk_core) begin
    if (engine_enable || memory_test) begin
      read_word <= sram_dout;
    end
  end

  always_ff @(posedge engine_clk) begin
    if (slot_busy && phase == 3'd3) begin
      carrier_rate <= read_word;
    end
    if (slot_busy && phase == 3'd4) begin
      carrier_step <= read_word;
      new_carrier_rate <= carrier_rate + read_word;
    end
    if (slot_busy && phase == 3'd5) begin
      new_carrier_step <= carrier_step + read_word;
    end
    if (slot_busy && phase == 3'd6) begin
      code_rate <= read_word;
    end
  end

  assign new_code_rate = code_rate + read_word;

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_men <= 1'b0;
      sram_wen <= 1'b0;
      sram_ren <= 1'b0;
    end else begin
      sram_men <= start_slot || slot_busy || start_access;
      sram_wen <= (slot_busy && phase >= 3'd5) || (start_access && access_write);
      sram_ren <= start_slot || (slot_busy && phase <= 3'd4) || (start_access && !access_write);
    end
  end

  always_ff @(posedge engine_clk) begin
    if (start_slot) begin
      sram_addr <= position_base;
      sram_mask <= '1;
    end else if (slot_busy) begin
      case (phase)
        3'd5:    sram_addr <= work_base;
        3'd6:    sram_addr <= work_base + 9'd1;
        3'd7:    sram_addr <= work_base + 9'd3;
        default: sram_addr <= work_base + 9'(phase);
      endcase
    end else if (start_access) begin
      sram_addr <= access_address[9:1];
      sram_mask <= access_address[0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};
    end
  end

  always_ff @(posedge engine_clk) begin
    if (slot_busy && phase == 3'd5) begin
      sram_din <= new_carrier_rate;
    end else if (slot_busy && phase == 3'd6) begin
      sram_din <= new_carrier_step;
    end else if (slot_busy && phase == 3'd7) begin
      sram_din <= new_code_rate;
    end else if (start_access && access_write) begin
      sram_din <= {access_wdata, access_wdata};
    end
  end

  // MODEL PORTS
  // Each partition's model registers sit at its ports, at one end of the band,
  // on a clock gate and the reset copy of that partition. The gate passes the
  // edge that loads them and every edge while they hold rates that the partition
  // has not taken, which may be long after the engine has stopped.
  logic [3:0] model_load;                  // p's registers load on this edge
  logic [3:0] model_held;                  // copy of mdl_valid
  logic [3:0] model_enable;
  logic [3:0] model_clk;

  for (genvar p = 0; p < 4; p++) begin : g_model_port
    // The gate stands in the middle of the band, where its clock pin comes early
    // by the delay of its branch to the ports. Its enable therefore comes from two
    // registers beside it, and not from the ports or through the engine's logic:
    // the load, decided in phase 6 for phase 7, and a copy of mdl_valid.
    always_ff @(posedge clk_core or negedge port_reset_n[p]) begin
      if (!port_reset_n[p]) begin
        model_load[p] <= 1'b0;
        model_held[p] <= 1'b0;
      end else begin
        model_load[p] <= slot_busy && phase == 3'd6 && work_partition == 2'(p);
        if (model_load[p]) begin
          model_held[p] <= 1'b1;
        end else if (mdl_ready[p]) begin
          model_held[p] <= 1'b0;
        end
      end
    end

    assign model_enable[p] = model_load[p] || model_held[p];

    clock_gate u_model_gate (
      .clk        (clk_core),
      .enable     (model_enable[p]),
      .test_enable(test_mode),
      .gated_clk  (model_clk[p])
    );

    always_ff @(posedge model_clk[p] or negedge port_reset_n[p]) begin
      if (!port_reset_n[p]) begin
        mdl_valid[p] <= 1'b0;
      end else if (model_load[p]) begin
        mdl_valid[p] <= 1'b1;
      end else if (mdl_ready[p]) begin
        mdl_valid[p] <= 1'b0;
      end
    end

    always_ff @(posedge model_clk[p]) begin
      if (model_load[p]) begin
        mdl_slot[5*p +: 5] <= work_slot;
        mdl_carrier_rate[32*p +: 32] <= new_carrier_rate[63:32];
        mdl_code_rate[32*p +: 32] <= new_code_rate[63:32];
      end
    end
  end

  // IDLE FLAG
  // Registered for the MBIST start check, which sits far from the model
  // ports. A tick or an access request counts as busy in its own cycle, so
  // the flag is never later than the engine in showing work.
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      idle <= 1'b1;
    end else begin
      idle <= !epoch_tick && !access_request && !tick_pending && !pass_active && !slot_busy
           && !access_pending && !access_busy && mdl_valid == 4'd0;
    end
  end

endmodule
