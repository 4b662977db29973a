// March C- test of one SRAM through its BIST port.
module mbist_engine #(
  parameter int ADDR_BITS = 9,
  parameter int WORDS     = 512
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 start,
  output logic                 busy,
  output logic                 done,
  output logic                 fail,
  output logic                 func_block,
  output logic                 bist_en,
  output logic                 bist_men,
  output logic                 bist_wen,
  output logic                 bist_ren,
  output logic [ADDR_BITS-1:0] bist_addr,
  output logic [63:0]          bist_din,
  input  logic [63:0]          bist_dout
);

  typedef enum logic [2:0] {
    IDLE,
    PRE,
    ENTER,
    RUN,
    LEAVE,
    POST
  } phase_t;

  localparam logic [ADDR_BITS-1:0] LAST_ADDR = ADDR_BITS'(WORDS - 1);

  phase_t               phase;
  phase_t               phase_next;
  logic [2:0]           element;        // March element 0 to 5
  logic [2:0]           element_next;
  logic                 second;         // second operation of a two-operation element
  logic                 second_next;
  logic [ADDR_BITS-1:0] addr_next;
  logic                 write_one;
  logic                 pass_end;
  logic                 read_next;
  logic                 write_next;
  logic                 data_next;
  logic                 expect_one;
  logic [1:0]           compare_valid;
  logic [1:0]           compare_one;

  // NEXT OPERATION
  always_comb begin
    phase_next = phase;
    element_next = element;
    second_next = second;
    addr_next = bist_addr;
    pass_end = (element == 3'd3 || element == 3'd4) ? (bist_addr == '0) : (bist_addr == LAST_ADDR);

    case (phase)
      IDLE: begin
        if (start) begin
          phase_next = PRE;
        end
      end
      PRE: begin
        phase_next = ENTER;
        element_next = 3'd0;
        second_next = 1'b0;
        addr_next = '0;
      end
      ENTER: begin
        phase_next = RUN;
      end
      RUN: begin
        if (element != 3'd0 && element != 3'd5 && !second) begin
          second_next = 1'b1;
        end else begin
          second_next = 1'b0;
          if (!pass_end) begin
            addr_next = (element == 3'd3 || element == 3'd4) ? bist_addr - 1'b1 : bist_addr + 1'b1;
          end else if (element == 3'd5) begin
            phase_next = LEAVE;
          end else begin
            element_next = element + 3'd1;
            addr_next = (element == 3'd2 || element == 3'd3) ? LAST_ADDR : '0;
          end
        end
      end
      LEAVE: begin
        phase_next = POST;
      end
      default: begin
        phase_next = IDLE;
      end
    endcase
  end

  // Element 0 writes, element 5 reads, the others read then write.
  // Elements 1 and 3 write ones, elements 2 and 4 read ones.
  assign read_next = (phase_next == RUN) && (element_next != 3'd0) && !second_next;
  assign write_next = (phase_next == RUN) && !read_next;
  assign data_next = element_next[0];
  assign expect_one = (element == 3'd2) || (element == 3'd4);

  // CONTROL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= IDLE;
      element <= 3'd0;
      second <= 1'b0;
      bist_addr <= '0;
      bist_en <= 1'b0;
      bist_men <= 1'b0;
      bist_wen <= 1'b0;
      bist_ren <= 1'b0;
      write_one <= 1'b0;
      func_block <= 1'b0;
    end else begin
      phase <= phase_next;
      element <= element_next;
      second <= second_next;
      bist_addr <= addr_next;
      bist_en <= (phase_next == ENTER) || (phase_next == RUN) || (phase_next == LEAVE);
      bist_men <= (phase_next == RUN);
      bist_wen <= write_next;
      bist_ren <= read_next;
      write_one <= data_next;
      func_block <= (phase_next != IDLE);
    end
  end

  // The run spans exactly the cycles in which the functional port is blocked.
  assign busy = func_block;

  assign bist_din = {64{write_one}};

  // READ CHECK
  // The output register at the SRAM adds one cycle, so a read on the
  // pins in cycle c is compared in cycle c + 2.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_valid <= 2'b00;
      compare_one <= 2'b00;
    end else begin
      compare_valid <= {compare_valid[0], bist_ren & bist_men};
      compare_one <= {compare_one[0], expect_one};
    end
  end

  // RESULT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
      fail <= 1'b0;
    end else if (phase == IDLE && start) begin
      done <= 1'b0;
      fail <= 1'b0;
    end else begin
      if (phase == POST) begin
        done <= 1'b1;
      end
      if (compare_valid[1] && bist_dout != {64{compare_one[1]}}) begin
        fail <= 1'b1;
      end
    end
  end

endmodule
