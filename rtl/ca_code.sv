// C/A Gold code generator: chip and one-chip advance of G1 and G2.
module ca_code (
  input  logic [9:0] g1,
  input  logic [9:0] g2,
  output logic       chip,
  output logic [9:0] g1_next,
  output logic [9:0] g2_next
);

  assign chip = g1[9] ^ g2[9];

  assign g1_next = {g1[8:0], g1[2] ^ g1[9]};
  assign g2_next = {g2[8:0], g2[1] ^ g2[2] ^ g2[5] ^ g2[7] ^ g2[8] ^ g2[9]};

endmodule
