[[coverage.exclude]]
module = "rfc_clkrst"
text = ["if (fft_drained_count != 2'd3) begin"]
reason = "the drain count reaches 3 only at the edge that moves the clk_fft stop controller out of draining, and it is cleared at the next edge, so it is never 3 while draining"
