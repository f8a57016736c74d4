// Simulation model of the kit's AND-OR gate
module AO21x1_ASAP7_75t_R (
  input  logic A1,
  input  logic A2,
  input  logic B,
  output logic Y
);

  assign Y = (A1 & A2) | B;

endmodule
