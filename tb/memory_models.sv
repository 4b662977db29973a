// Kit SRAM models with a stuck output bit that the bench can place at one word.
module memory_fault_model #(
  parameter int ADDR_BITS = 9
) (
  input  logic                 A_CLK,
  input  logic                 A_MEN,
  input  logic                 A_WEN,
  input  logic                 A_REN,
  input  logic [ADDR_BITS-1:0] A_ADDR,
  input  logic [63:0]          A_DIN,
  input  logic                 A_DLY,
  output logic [63:0]          A_DOUT,
  input  logic [63:0]          A_BM,
  input  logic                 A_BIST_CLK,
  input  logic                 A_BIST_EN,
  input  logic                 A_BIST_MEN,
  input  logic                 A_BIST_WEN,
  input  logic                 A_BIST_REN,
  input  logic [ADDR_BITS-1:0] A_BIST_ADDR,
  input  logic [63:0]          A_BIST_DIN,
  input  logic [63:0]          A_BIST_BM,
  input  int                   index
);

  logic [63:0]          core_dout;
  logic                 clock;
  logic                 read;
  logic [ADDR_BITS-1:0] word;
  logic [63:0]          stuck_mask = '0;
  logic [63:0]          stuck_data = '0;

  SRAM_1P_behavioral_bm_bist #(
    .P_DATA_WIDTH(64),
    .P_ADDR_WIDTH(ADDR_BITS)
  ) u_core (
    .A_CLK      (A_CLK),
    .A_MEN      (A_MEN),
    .A_WEN      (A_WEN),
    .A_REN      (A_REN),
    .A_ADDR     (A_ADDR),
    .A_DLY      (A_DLY),
    .A_DIN      (A_DIN),
    .A_DOUT     (core_dout),
    .A_BM       (A_BM),
    .A_BIST_CLK (A_BIST_CLK),
    .A_BIST_EN  (A_BIST_EN),
    .A_BIST_MEN (A_BIST_MEN),
    .A_BIST_WEN (A_BIST_WEN),
    .A_BIST_REN (A_BIST_REN),
    .A_BIST_ADDR(A_BIST_ADDR),
    .A_BIST_DIN (A_BIST_DIN),
    .A_BIST_BM  (A_BIST_BM)
  );

  // PORT SELECT
  // The same selection as the core's, so the fault follows every read that loads the core's output.
  assign clock = A_BIST_EN ? A_BIST_CLK : A_CLK;
  assign read = A_BIST_EN ? (A_BIST_MEN && A_BIST_REN) : (A_MEN && A_REN);
  assign word = A_BIST_EN ? A_BIST_ADDR : A_ADDR;

  // STUCK BIT
  // The fault is sampled at the read edge, because a bench method that changes it wakes no assignment.
  always @(posedge clock) begin
    if (read) begin
      if (index == memory_fault_pkg::target && int'(word) == memory_fault_pkg::address) begin
        stuck_mask <= 64'd1 << memory_fault_pkg::position;
        stuck_data <= {64{memory_fault_pkg::value}};
        memory_fault_pkg::hits++;
      end else begin
        stuck_mask <= '0;
      end
    end
  end

  assign A_DOUT = (core_dout & ~stuck_mask) | (stuck_data & stuck_mask);

endmodule

module RM_IHPSG13_1P_256x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);

  int index;

  initial index = memory_fault_pkg::enrol($sformatf("%m"));

  memory_fault_model #(
    .ADDR_BITS(8)
  ) u_model (
    .index(index),
    .*
  );

endmodule

module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [8:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [8:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);

  int index;

  initial index = memory_fault_pkg::enrol($sformatf("%m"));

  memory_fault_model #(
    .ADDR_BITS(9)
  ) u_model (
    .index(index),
    .*
  );

endmodule
