// Layout patch of one core: the program counter enters bits 16 to 24 of the output word while the
// status packet is offered. Those bits were zero in the released status word, so the queue data that
// the released layout drives there only needs the new term ORed in.
module pc_status_patch (
  input  logic       offer_status,
  input  logic [8:0] fetch_pc,
  input  logic [8:0] word_in,
  output logic [8:0] word_out
);

  assign word_out = word_in | ({9{offer_status}} & fetch_pc);

endmodule
