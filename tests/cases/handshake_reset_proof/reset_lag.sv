// A reset net as one register sees it: its fall may arrive one step late, its rise arrives at once
module reset_lag (
  input  logic reset_n,
  output logic seen_n
);

  (* anyseq *) logic late;
  logic before = 1'b0;

  always @($global_clock) before <= reset_n;

  assign seen_n = reset_n || (before && late);

endmodule
