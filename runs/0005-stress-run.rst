Stress run with the gated-clock monitor
=======================================

This run gives the sustained-workload result of the requirements on the RTL and on the final
netlist of the routed design (``build/flow/final/gowanda_rfc.v``, working tree on 671d611). The
testbench's stress run stops and restarts each stoppable clock 16 times and resets each domain
alone 4 times, at random phases within 50,000 core cycles, with traffic throughout. Every
delivered word is checked against the testbench's model, and the pulse-width monitor measures
every high and low phase of both gated clocks against 45% of the period. It was run with
``make stress-rtl stress-netlist`` (seed 11) and again with ``STRESS_SEED=3`` and ``STRESS_SEED=4``.

On the netlist the monitor watches the output of each root gate. The script finds the two
sg13g2_slgcp_1 cells whose clock input leads back, through buffers and delay cells only, to
clk_core and clk_fft, and passes their GCLK nets to the testbench::

    clk_core: root gate \u_clkrst.u_core_gate.u_gate, GCLK net _00618_
    clk_fft: root gate \u_clkrst.u_fft_gate.u_gate, GCLK net _00619_

Results
-------

Both runs pass. The summary of the netlist run::

    stress on netlist, seed 11
      events within 574940 ns of 588200 ns (50,000 core cycles)
      words: 14848 sent, 13602 through the engine, 1237 bypassed, 9 dropped in fft resets, every delivered word matched the model
      stops: clk_core 16 and 16 restarts, clk_fft 16 and 16 restarts
      resets: rst_por_n 1, rst_core_n 4, rst_fft_n 4, rst_apb_n 4
      gated clk_core: 53715 pulses, shortest phase 50.00% of the period
      gated clk_fft: 44498 pulses, shortest phase 50.00% of the period
      bench monitor: 53715 and 44498 pulses, 0 under 45% or unknown

=============================== ================== ================== ================== ==================
Figure                          RTL, seed 11       Netlist, seed 11   Netlist, seed 3    Netlist, seed 4
=============================== ================== ================== ================== ==================
Words sent                      14,848             14,848             14,965             14,230
Through the engine, bypassed    13,602, 1,237      13,602, 1,237      13,802, 1,153      12,776, 1,443
Stops of clk_core, clk_fft      16, 16             16, 16             16, 16             16, 16
Domain resets (core, fft, apb)  4, 4, 4            4, 4, 4            4, 4, 4            4, 4, 4
Gated pulses, clk_core          53,715             53,715             53,189             51,914
Gated pulses, clk_fft           44,498             44,498             44,901             43,258
Shortest gated phase            50.00%             50.00%             50.00%             50.00%
Wall time                       6 s                28 s               34 s               25 s
=============================== ================== ================== ================== ==================

The check was seen to fail on a gate without its latch. With both root gates replaced by an
AND of clock and enable (``make stress-rtl-bad stress-netlist-bad``), each of the 32 stops cut
the last pulse to nothing::

    BENCH FAIL: gated clk_core high phase of 0.000 ns ending at 128028.519 ns, under 45% of 11.764 ns
    FAIL: 32 bench failures, 32 of them on a gated clock

Not checked
-----------

The simulation runs at zero delay with the timing blocks of the kit's cell models off, so it
shows that the latch of each root gate keeps every pulse whole, not the duty cycle that the
clock tree delivers. The clock tree buffers after the gates were not monitored. The SRAMs are the
kit's behavioural models.

The four-state check of the same netlist (``make xcheck-netlist``) fails. scan_out[1], scan_out[2]
and scan_out[6] are unknown after rst_por_n, the last of them until 49.3 us, because chains 1, 2
and 6 end on engine flops without a reset (``u_engine.p_new_frac[13][10]``,
``u_engine.sum_q[25]`` and ``u_engine.tone[11][1]``), which become known only once the state
clear has passed through the engine. The RTL passes the same check, and the scan shift check of
this netlist passes on all eight chains. Ending every chain on a flop with a reset is the
expected fix, in the scan stitching.
