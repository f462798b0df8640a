// Induction proof of a record queue mutant (tests/formal/mutant_proof.py, method "pair").
//
// The queue as written and its mutant copy (module ldpc_record_queue_mutant) share every input,
// all free in every cycle. The first assertion is the claim: the two copies' outputs are equal
// in every cycle. The others strengthen it until it is inductive: both copies hold the same
// pointers, fill, kinds and banks; the fill never passes the depth and the tail is the head plus
// the fill; and every entry between the head and the tail holds the same count in both copies.
// Counts outside that window may differ, since no output reads them.
//
// The queue's inputs are free here, so a proof holds in any design that instantiates the queue.
module record_queue_pair
  import ldpc_pkg::*;
(
  input logic       clk,
  input logic       reset,
  input logic       flush,
  input logic       push,
  input logic [1:0] push_kind,
  input logic       push_bank,
  input logic       pop
);

  logic       valid_a, valid_b;
  logic [1:0] kind_a, kind_b;
  logic       bank_a, bank_b;

  ldpc_record_queue u_a (
    .clk, .reset, .flush, .push, .push_kind, .push_bank, .pop,
    .head_valid (valid_a), .head_kind (kind_a), .head_bank (bank_a)
  );

  ldpc_record_queue_mutant u_b (
    .clk, .reset, .flush, .push, .push_kind, .push_bank, .pop,
    .head_valid (valid_b), .head_kind (kind_b), .head_bank (bank_b)
  );

  logic [2:0] offset [8];

  always_comb begin
    assert ({valid_a, kind_a, bank_a} == {valid_b, kind_b, bank_b});
  end

  // The invariants. With CLAIM_ONLY they are left out, to tell a false invariant from a
  // difference at the outputs.
`ifndef CLAIM_ONLY
  always_comb begin
    assert (u_a.head == u_b.head && u_a.tail == u_b.tail && u_a.used == u_b.used);
    assert (u_a.used <= 4'd8);
    assert (u_a.tail == u_a.head + u_a.used[2:0]);
    for (int i = 0; i < 8; i++) begin
      assert (u_a.kind[i] == u_b.kind[i] && u_a.bank[i] == u_b.bank[i]);
      offset[i] = 3'(i) - u_a.head;
      assert (!(4'(offset[i]) < u_a.used) || u_a.count[i] == u_b.count[i]);
    end
  end
`endif

endmodule
