// Observation framer: record buffers, framer FIFO, history blocks and the obs_ output stage.
module framer (
  input  logic         clk_core,
  input  logic         rst_n,
  input  logic         test_mode,

  // RECORD WORDS
  input  logic [3:0]   record_valid,
  input  logic [7:0]   record_index,       // partition p in 2p+1:2p
  input  logic [255:0] record_data,        // partition p in 64p+63:64p

  // HISTORY UNITS
  input  logic [3:0]   block_waiting,
  output logic [3:0]   block_grant,
  input  logic [3:0]   block_accept,
  input  logic [3:0]   read_issue,
  output logic         read_credit,
  input  logic [3:0]   word_valid,
  input  logic [255:0] word_data,

  // OBSERVATION PORT
  output logic         obs_valid,
  output logic [63:0]  obs_data,
  input  logic         obs_ready,

  // COUNTERS
  output logic [3:0]   record_drop,
  output logic         word_sent
);

  localparam logic [3:0] KIND_EPOCH = 4'd1;
  localparam int BLOCK_WORDS = 21;

  logic framer_clk;                        // unit clock, gated at the end of the file

  // RECORD BUFFERS
  logic [3:0]             buffer_full;
  logic [3:0]             buffer_filling;
  logic [11:0][63:0]      buffer_word;     // word k of partition p at 3p + k
  logic [3:0]             buffer_release;

  always_ff @(posedge framer_clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_full <= '0;
      buffer_filling <= '0;
      record_drop <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        record_drop[p] <= 1'b0;
        if (buffer_release[p]) begin
          buffer_full[p] <= 1'b0;
        end
        if (record_valid[p]) begin
          case (record_index[2*p +: 2])
            2'd0: begin
              if (buffer_full[p]) begin
                buffer_filling[p] <= 1'b0;
                record_drop[p] <= 1'b1;
              end else begin
                buffer_filling[p] <= 1'b1;
              end
            end
            2'd2: begin
              if (buffer_filling[p]) begin
                buffer_filling[p] <= 1'b0;
                buffer_full[p] <= 1'b1;
              end
            end
            default: begin
            end
          endcase
        end
      end
    end
  end

  always_ff @(posedge framer_clk) begin
    for (int p = 0; p < 4; p++) begin
      for (int k = 0; k < 3; k++) begin
        if (record_valid[p] && record_index[2*p +: 2] == 2'(k) && (k == 0 ? !buffer_full[p] : buffer_filling[p])) begin
          buffer_word[3*p + k] <= record_data[64*p +: 64];
        end
      end
    end
  end

  // DRAIN
  // Buffers are drained round robin, one whole record at a time, and only
  // when the FIFO has room for all three words. Words still in the drain
  // pipeline count against the FIFO.
  logic [4:0]  fifo_used;                  // words in the drain pipeline or the FIFO
  logic        drain_busy;
  logic [1:0]  drain_partition;
  logic [1:0]  drain_word;
  logic [11:0] drain_select;               // one-hot buffer word, 3p + k
  logic [1:0]  drain_last;
  logic        drain_start;
  logic [1:0]  drain_choice;
  logic        drain_found;

  always_comb begin
    drain_found = 1'b0;
    drain_choice = '0;
    for (int i = 4; i >= 1; i--) begin
      if (buffer_full[2'(drain_last + 2'(i))]) begin
        drain_found = 1'b1;
        drain_choice = 2'(drain_last + 2'(i));
      end
    end
  end

  assign drain_start = !drain_busy && drain_found && fifo_used <= 5'd13;

  always_ff @(posedge framer_clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_busy <= 1'b0;
      drain_partition <= '0;
      drain_word <= '0;
      drain_select <= '0;
      drain_last <= 2'd3;
    end else if (drain_start) begin
      drain_busy <= 1'b1;
      drain_partition <= drain_choice;
      drain_word <= '0;
      drain_select <= 12'b1 << (4'd3 * 4'(drain_choice));
    end else if (drain_busy) begin
      drain_word <= drain_word + 2'd1;
      drain_select <= drain_select << 1;
      if (drain_word == 2'd2) begin
        drain_busy <= 1'b0;
        drain_select <= '0;
        drain_last <= drain_partition;
      end
    end
  end

  always_comb begin
    buffer_release = '0;
    buffer_release[drain_partition] = drain_busy && drain_word == 2'd2;
  end

  // SIDE REGISTERS
  // Partitions 0 and 1 sit at the west end of the band and 2 and 3 at the
  // east end. Each pair's word is registered on its own side, so the wire
  // across the band to the FIFO gets a whole cycle. The one-hot select
  // keeps the wide mux free of a shared decoder in the middle of the band.
  logic [1:0]       side_load;
  logic [1:0][63:0] side_source;
  logic [1:0][63:0] side_word;
  logic             side_valid;
  logic             side_east;
  logic             side_header;
  logic [1:0]       side_partition;

  always_comb begin
    for (int side = 0; side < 2; side++) begin
      side_load[side] = drain_select[6*side +: 6] != 6'd0;
      side_source[side] = '0;
      for (int k = 0; k < 6; k++) begin
        side_source[side] = side_source[side] | (drain_select[6*side + k] ? buffer_word[6*side + k] : 64'd0);
      end
    end
  end

  always_ff @(posedge framer_clk) begin
    for (int side = 0; side < 2; side++) begin
      if (side_load[side]) begin
        side_word[side] <= side_source[side];
      end
    end
  end

  always_ff @(posedge framer_clk) begin
    if (drain_busy) begin
      side_east <= drain_partition[1];
      side_header <= drain_word == 2'd0;
      side_partition <= drain_partition;
    end
  end

  // PUSH REGISTER
  logic        push_valid;
  logic [63:0] push_word;
  logic [63:0] side_selected;

  assign side_selected = side_word[side_east];

  always_ff @(posedge framer_clk or negedge rst_n) begin
    if (!rst_n) begin
      side_valid <= 1'b0;
      push_valid <= 1'b0;
    end else begin
      side_valid <= drain_busy;
      push_valid <= side_valid;
    end
  end

  always_ff @(posedge framer_clk) begin
    if (side_valid) begin
      push_word <= side_header ? {KIND_EPOCH, side_partition, side_selected[57:0]} : side_selected;
    end
  end

  // FRAMER FIFO
  // One-hot pointers keep the entry enables and the head read one gate deep.
  logic [15:0][63:0] fifo_entry;
  logic [15:0]       write_slot;
  logic [15:0]       read_slot;
  logic [4:0]        fifo_count;           // words written and not yet read
  logic              pop_fifo;
  logic [63:0]       fifo_head;
  logic              fifo_clk;

  clock_gate u_fifo_clock_gate (
    .clk        (framer_clk),
    .enable     (push_valid),
    .test_enable(test_mode),
    .gated_clk  (fifo_clk)
  );

  always_ff @(posedge fifo_clk) begin
    for (int i = 0; i < 16; i++) begin
      if (push_valid && write_slot[i]) begin
        fifo_entry[i] <= push_word;
      end
    end
  end

  always_ff @(posedge framer_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_slot <= 16'd1;
      read_slot <= 16'd1;
      fifo_count <= '0;
      fifo_used <= '0;
    end else begin
      if (push_valid) begin
        write_slot <= {write_slot[14:0], write_slot[15]};
      end
      if (pop_fifo) begin
        read_slot <= {read_slot[14:0], read_slot[15]};
      end
      fifo_count <= fifo_count + 5'(push_valid) - 5'(pop_fifo);
      fifo_used <= fifo_used + 5'(drain_busy) - 5'(pop_fifo);
    end
  end

  always_comb begin
    fifo_head = '0;
    for (int i = 0; i < 16; i++) begin
      fifo_head = fifo_head | (read_slot[i] ? fifo_entry[i] : 64'd0);
    end
  end

  // HISTORY BLOCKS
  // A block is granted only when no record is waiting anywhere and its
  // buffer is empty, so the block gets all four read credits at its start.
  typedef enum logic [1:0] {
    BLOCK_IDLE,
    BLOCK_GRANT,
    BLOCK_ACTIVE
  } block_state_t;

  block_state_t      block_state;
  logic [1:0]        block_partition;
  logic [1:0]        block_last;
  logic [4:0]        block_left;
  logic              grant_start;
  logic [1:0]        grant_choice;
  logic              grant_found;
  logic [3:0][63:0]  block_entry;
  logic [1:0]        block_head;
  logic [1:0]        block_tail;
  logic [2:0]        block_count;
  logic [2:0]        outstanding;          // words in the block buffer or in flight
  logic              block_word_in;
  logic [63:0]       block_word_data;
  logic              pop_block;

  always_comb begin
    grant_found = 1'b0;
    grant_choice = '0;
    for (int i = 4; i >= 1; i--) begin
      if (block_waiting[2'(block_last + 2'(i))]) begin
        grant_found = 1'b1;
        grant_choice = 2'(block_last + 2'(i));
      end
    end
  end

  assign grant_start = block_state == BLOCK_IDLE && grant_found && fifo_used == 5'd0 && !drain_busy
                    && buffer_full == 4'd0;

  always_ff @(posedge framer_clk or negedge rst_n) begin
    if (!rst_n) begin
      block_state <= BLOCK_IDLE;
      block_partition <= '0;
      block_last <= 2'd3;
      block_left <= '0;
      block_grant <= '0;
    end else begin
      block_grant <= '0;
      case (block_state)
        BLOCK_IDLE: begin
          if (grant_start) begin
            block_state <= BLOCK_GRANT;
            block_partition <= grant_choice;
            block_grant[grant_choice] <= 1'b1;
          end
        end
        BLOCK_GRANT: begin
          block_last <= block_partition;
          block_left <= 5'(BLOCK_WORDS);
          if (block_accept[block_partition]) begin
            block_state <= BLOCK_ACTIVE;
          end else begin
            block_state <= BLOCK_IDLE;
          end
        end
        BLOCK_ACTIVE: begin
          if (pop_block) begin
            block_left <= block_left - 5'd1;
            if (block_left == 5'd1) begin
              block_state <= BLOCK_IDLE;
            end
          end
        end
        default: begin
          block_state <= BLOCK_IDLE;
        end
      endcase
    end
  end

  assign block_word_in = word_valid[block_partition];
  assign block_word_data = word_data[64*block_partition +: 64];
  assign read_credit = outstanding < 3'd4;

  always_ff @(posedge framer_clk or negedge rst_n) begin
    if (!rst_n) begin
      block_head <= '0;
      block_tail <= '0;
      block_count <= '0;
      outstanding <= '0;
    end else begin
      if (block_word_in) begin
        block_tail <= block_tail + 2'd1;
      end
      if (pop_block) begin
        block_head <= block_head + 2'd1;
      end
      block_count <= block_count + 3'(block_word_in) - 3'(pop_block);
      outstanding <= outstanding + 3'(read_issue != 4'd0) - 3'(pop_block);
    end
  end

  always_ff @(posedge framer_clk) begin
    for (int i = 0; i < 4; i++) begin
      if (block_word_in && block_tail == 2'(i)) begin
        block_entry[i] <= block_word_data;
      end
    end
  end

  // HEAD REGISTER
  // The next word is read ahead from the FIFO or the block buffer, so both
  // read muxes end at this register.
  logic        head_valid;
  logic [63:0] head_data;
  logic        head_load;
  logic        block_mode;
  logic        skid_valid;

  assign block_mode = block_state == BLOCK_ACTIVE;
  assign head_load = !head_valid || !skid_valid;
  assign pop_block = head_load && block_mode && block_count != 3'd0;
  assign pop_fifo = head_load && !block_mode && fifo_count != 5'd0;

  always_ff @(posedge framer_clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (head_load) begin
      head_valid <= pop_block || pop_fifo;
    end
  end

  // Reset, because the output register follows it while obs_valid is low
  always_ff @(posedge framer_clk or negedge rst_n) begin
    if (!rst_n) begin
      head_data <= '0;
    end else if (pop_block) begin
      head_data <= block_entry[block_head];
    end else if (pop_fifo) begin
      head_data <= fifo_head;
    end
  end

  // OUTPUT SKID BUFFER
  // obs_ready only enables the output register and sets the skid flag. The
  // head moves on whenever the skid register is empty, and a word that it
  // offers while the receiver stalls waits in the skid register.
  logic [63:0] skid_data;
  logic        obs_load;

  assign obs_load = !obs_valid || obs_ready;

  always_ff @(posedge framer_clk or negedge rst_n) begin
    if (!rst_n) begin
      obs_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      obs_valid <= !obs_load || skid_valid || head_valid;
      skid_valid <= !obs_load && (skid_valid || head_valid);
    end
  end

  always_ff @(posedge framer_clk) begin
    if (!skid_valid) begin
      skid_data <= head_data;
    end
  end

  always_ff @(posedge framer_clk or negedge rst_n) begin
    if (!rst_n) begin
      obs_data <= '0;
    end else if (obs_load) begin
      obs_data <= skid_valid ? skid_data : head_data;
    end
  end

  always_ff @(posedge framer_clk or negedge rst_n) begin
    if (!rst_n) begin
      word_sent <= 1'b0;
    end else begin
      word_sent <= obs_valid && obs_ready;
    end
  end

  // UNIT CLOCK
  // The framer is clocked while a record, a history block or an output word is
  // anywhere in it, and for one cycle after, in which the output and skid
  // registers take the head register's value as they would ungated.
  logic framer_busy;
  logic busy_last;

  assign framer_busy = record_valid != 4'd0 || block_waiting != 4'd0 || word_valid != 4'd0 || read_issue != 4'd0
                    || buffer_full != 4'd0 || fifo_used != 5'd0 || block_state != BLOCK_IDLE
                    || block_count != 3'd0 || outstanding != 3'd0 || head_valid || obs_valid;

  always_ff @(posedge framer_clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_last <= 1'b0;
    end else begin
      busy_last <= framer_busy;
    end
  end

  clock_gate u_unit_clock_gate (
    .clk        (clk_core),
    .enable     (framer_busy || busy_last),
    .test_enable(test_mode),
    .gated_clk  (framer_clk)
  );

endmodule
