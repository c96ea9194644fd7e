// free inputs, reset in the first step, and no output of the miter may differ
// A visible mutant breaks the state relation first, so the bad cases check the outputs alone.
module mutant_harness;
  wire start;
  wire functional;
  wire differ;
  wire relation;

  mutant_miter u_miter (
    .start(start),
    .functional(functional),
    .differ(differ),
    .relation(relation)
  );

  always @* begin
    if ($initstate) begin
      assume (start);
    end
    assume (functional);
    assert (!differ);
`ifndef PORTS_ONLY
    assert (relation);
`endif
  end
endmodule
