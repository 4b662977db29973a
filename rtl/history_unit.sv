// Prompt history of one partition: writes each record's prompt and reads completed blocks for the framer.
module history_unit #(
  parameter logic [1:0] PARTITION = 2'd0
) (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        memory_test,         // top MBIST run in progress

  // RECORD WORDS
  input  logic        record_valid,
  input  logic [1:0]  record_index,        // 0 header, 1 carrier, 2 code, 3 prompt
  input  logic [63:0] record_data,

  // FRAMER
  output logic        block_waiting,
  input  logic        block_grant,
  output logic        block_accept,        // with block_grant: the block starts
  input  logic        read_credit,
  output logic        read_issue,
  output logic        word_valid,
  output logic [63:0] word_data,
  output logic        drop,
  output logic        idle,

  // HISTORY MEMORY
  output logic        sram_men,
  output logic        sram_wen,
  output logic        sram_ren,
  output logic [8:0]  sram_addr,
  output logic [63:0] sram_din,
  input  logic [63:0] sram_dout,
  output logic [63:0] read_word            // sram_dout registered once, also for the MBIST compare
);

  localparam logic [3:0] KIND_HISTORY = 4'd2;

  // UNIT CLOCK
  logic unit_enable;
  logic unit_clk;
  logic activity;
  logic activity_last;

  clock_gate u_clock_gate (
    .clk        (clk_core),
    .enable     (unit_enable),
    .test_enable(test_mode),
    .gated_clk  (unit_clk)
  );

  // RECORD
  logic [63:0] header;
  logic [4:0]  record_slot;
  logic [4:0]  record_position;
  logic        record_usable;
  logic        header_arrives;
  logic        prompt_arrives;
  logic        header_write;
  logic [4:0]  header_slot;
  logic [4:0]  arriving_slot;
  logic [4:0]  arriving_position;
  logic [8:0]  prompt_address;

  // BLOCKS
  logic [23:0] pending;
  logic [4:0]  last_slot;
  logic        candidate_valid;
  logic [4:0]  candidate_slot;
  logic        start_block;
  logic        block_active;
  logic [4:0]  block_slot;
  logic [4:0]  block_count;                // reads issued: header, then prompts 0 to 19
  logic [8:0]  block_address;
  logic [2:0]  read_pipe;
  logic [2:0]  first_pipe;
  logic        write_now;

  assign arriving_slot = record_data[4:0];
  assign arriving_position = record_data[15:11];
  assign header_arrives = record_valid && record_index == 2'd0;
  assign prompt_arrives = record_valid && record_index == 2'd3 && record_usable;
  assign prompt_address = {record_slot, 4'd0} + {2'd0, record_slot, 2'd0} + {4'd0, record_position};

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      record_usable <= 1'b0;
      record_slot <= '0;
      record_position <= '0;
      last_slot <= 5'd23;
    end else if (header_arrives) begin
      record_usable <= arriving_slot < 5'd24 && arriving_position < 5'd20;
      record_slot <= arriving_slot;
      record_position <= arriving_position;
      if (arriving_slot < 5'd24) begin
        last_slot <= arriving_slot;
      end
    end
  end

  always_ff @(posedge unit_clk) begin
    if (header_arrives) begin
      header <= record_data;
    end
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      header_write <= 1'b0;
      header_slot <= '0;
    end else begin
      header_write <= prompt_arrives && record_position == 5'd19;
      if (prompt_arrives) begin
        header_slot <= record_slot;
      end
    end
  end

  // PENDING BLOCKS
  // A record for a slot with a block that has not started drops the block,
  // because the record's prompt will overwrite part of it. The check is made
  // at the header, three cycles before the prompt is written, and a block
  // that starts in that cycle wins.
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
      drop <= 1'b0;
    end else begin
      drop <= 1'b0;
      for (int s = 0; s < 24; s++) begin
        if (header_write && header_slot == 5'(s)) begin
          pending[s] <= 1'b1;
        end else if (start_block && candidate_slot == 5'(s)) begin
          pending[s] <= 1'b0;
        end else if (header_arrives && arriving_slot == 5'(s) && pending[s]) begin
          pending[s] <= 1'b0;
          drop <= 1'b1;
        end
      end
    end
  end

  // Blocks of one partition go oldest first: records arrive in slot order in
  // every epoch, so the oldest pending block is the first one after the slot
  // of the last record.
  logic [47:0] pending_twice;
  logic [23:0] pending_rotated;
  logic [4:0]  first_offset;
  logic        first_found;
  logic [5:0]  first_sum;

  assign pending_twice = {pending, pending};
  assign pending_rotated = pending_twice[6'(last_slot) + 6'd1 +: 24];

  always_comb begin
    first_found = 1'b0;
    first_offset = '0;
    for (int i = 23; i >= 0; i--) begin
      if (pending_rotated[i]) begin
        first_found = 1'b1;
        first_offset = 5'(i);
      end
    end
  end

  assign first_sum = 6'(last_slot) + 6'd1 + 6'(first_offset);

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate_valid <= 1'b0;
      candidate_slot <= '0;
    end else begin
      candidate_valid <= first_found;
      candidate_slot <= first_sum >= 6'd24 ? 5'(first_sum - 6'd24) : first_sum[4:0];
    end
  end

  assign block_waiting = candidate_valid && !block_active;
  assign block_accept = block_grant && candidate_valid && pending[candidate_slot];
  assign start_block = block_accept;

  // BLOCK READ
  // Writes take the memory first. A block starts only with four credits
  // free, so its header and first prompt are read in its first two cycles,
  // ahead of any prompt write of the same slot.
  assign write_now = prompt_arrives || header_write;
  assign read_issue = block_active && !write_now && read_credit;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      block_active <= 1'b0;
      block_slot <= '0;
      block_count <= '0;
      block_address <= '0;
    end else if (start_block) begin
      block_active <= 1'b1;
      block_slot <= candidate_slot;
      block_count <= '0;
      block_address <= {candidate_slot, 4'd0} + {2'd0, candidate_slot, 2'd0};
    end else if (read_issue) begin
      block_count <= block_count + 5'd1;
      block_active <= block_count != 5'd20;
      if (block_count != 5'd0) begin
        block_address <= block_address + 9'd1;
      end
    end
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pipe <= '0;
      first_pipe <= '0;
    end else begin
      read_pipe <= {read_pipe[1:0], read_issue};
      first_pipe <= {first_pipe[1:0], read_issue && block_count == 5'd0};
    end
  end

  // MEMORY PORT
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_men <= 1'b0;
      sram_wen <= 1'b0;
      sram_ren <= 1'b0;
    end else begin
      sram_men <= write_now || read_issue;
      sram_wen <= write_now;
      sram_ren <= !write_now && read_issue;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (prompt_arrives) begin
      sram_addr <= prompt_address;
      sram_din <= record_data;
    end else if (header_write) begin
      sram_addr <= 9'd480 + 9'(header_slot);
      sram_din <= header;
    end else if (read_issue && block_count == 5'd0) begin
      sram_addr <= 9'd480 + 9'(block_slot);
    end else if (read_issue) begin
      sram_addr <= block_address;
    end
  end

  // This flop is the only load on the memory output, so it can sit at the
  // pins. The top MBIST compares from it as well.
  always_ff @(posedge clk_core) begin
    if (read_pipe[1] || memory_test) begin
      read_word <= sram_dout;
    end
  end

  assign word_valid = read_pipe[2];
  assign word_data = first_pipe[2] ? {KIND_HISTORY, PARTITION, read_word[57:0]} : read_word;

  // CLOCK ENABLE
  // The clock stays on for one cycle after any activity, so the candidate
  // and the memory enables settle before it stops.
  assign activity = record_valid || header_write || block_active || block_grant || read_pipe != 3'd0
                 || sram_men || drop;
  assign unit_enable = activity || activity_last;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      activity_last <= 1'b0;
    end else begin
      activity_last <= activity;
    end
  end

  assign idle = pending == 24'd0 && !activity && !activity_last;

endmodule
