Output FIFO mutant survivors
============================

The mutant check of the sign-off command (``make signoff-function`` at 8b6410e)
caught every mutant of the drawn set and 18 of the 20 control mutants. The two survivors are
lost resets in the output FIFO::

    92,control,survived,,rtl/rfc_fifo_out.sv:166: u_fifo_out.skid_valid is never reset
    97,control,survived,,rtl/rfc_fifo_out.sv:91: u_fifo_out.out_room_core is never reset

In the mutated netlist the flop keeps its next-state logic and only its reset pin is unused,
so it goes on being clocked while its domain is in reset. The patches in ``tests/cases/mutants``
make the same change in the RTL.

Cause
-----

skid_valid. While rst_fft_n holds the clk_fft domain in reset, the bypass register and the
read data valid flag are cleared, so out_pop_ready is high and nothing is captured. A full skid
register is therefore popped at the first gated clk_fft edge inside the reset, into an output
stage that is itself held in reset, and the mutant's skid_valid falls there. The gate cannot be
closed at that edge, because a full skid register means a word or a bypass word is on tone_out
in the same cycle, so the clk_fft side is not drained. The internal reset lasts at least one
edge, and after it the mutant's state equals the design's. The testbench already resets the
clk_fft domain at twelve positions while engine-path words leave between bypass words
(``fft_reset_behind_bypass`` in the resets run). With a probe on the RTL, 12 of the 16 clk_fft
resets of that run (seed 3) were asserted with the skid register full, half of them with a
bypass word waiting, and the run passed on the mutant. No port can show this mutant, so no
testbench case can catch it.

out_room_core. The flag is reloaded at every gclk_core edge from retained pointers, and the
sequencer reads it only in the tone issue condition, together with cfg_valid. A core reset
clears cfg_valid, and a configuration set is taken no earlier than the third gclk_core edge
after the reset ends, by which time the flag has been reloaded in both versions. No port can
show this mutant either.

Proofs
------

Each mutant is proved equal to the design in a miter of two copies of a part of the block,
connected as in ``rtl/gowanda_rfc.sv`` (``tests/formal``). Every input is shared and free, the
output FIFO SRAM wrappers are replaced by one free read data input for both copies, and their
inputs are compared as outputs, so equal SRAM inputs stand for equal read data. Every reset is
asserted and every clock low in the first step, and the clocks then run freely (multiclock).

============== ========================================= ======================================
Mutant         Miter                                     Compared
============== ========================================= ======================================
97, room flag  rfc_sequencer and rfc_fifo_out            every output of the pair except
                                                         out_room_core, and the SRAM inputs
92, skid flag  rfc_clkrst, rfc_input, rfc_fifo_out and   every net that leaves for a port or
               rfc_output, with a latch model of the     another unit, and the SRAM inputs
               root gate cell
============== ========================================= ======================================

The skid proof needs the reset synchronizer, the clock stop controller and the root gate,
because with a free rst_fft_n and a free gated clock the reset could end without a clock edge
and the mutant would differ. It holds scan_en at 0, the functional mode.

A first attempt with abc pdr on the room miter alone timed out after 1800 s at frame 12, with
about 1,900 clauses, most of them equalities between the copies' data registers. Both miters
now also state the relation between the copies: every register equal, except the mutant flop,
which may differ only in the conditions described above. The skid relation adds two facts of
the design, that a full skid register has a word on tone_out and that a closed gate has an
empty skid register. The relation is asserted, not assumed, and smtbmc with z3 proves it
together with the outputs by induction at depth 3::

    make mutant-proofs CHECK_DIR=/var/cache/gowanda_build/mutants/checks
    room with out_room_never_reset: PASS 0 10 (status, code, seconds)
    skid with skid_valid_never_reset: PASS 0 4 (status, code, seconds)

The same miters were seen to fail on visible mutants, out_room_core stuck at 0 and skid_valid
held through the reset (``make mutant-proofs-bad``). These tasks check the outputs alone to a
depth of 48 steps and expect a counterexample::

    room_bad with out_room_stuck_low: FAIL 0 3 (status, code, seconds)
    failed assertion ... at mutant_harness.v:21.5-21.21 step 6
    skid_bad with skid_valid_held_in_reset: FAIL 0 28 (status, code, seconds)
    failed assertion ... at mutant_harness.v:21.5-21.21 step 12

In the skid counterexample the held flag survives the power-on reset and tone_out_valid rises
in the mutant after the reset ends. The held form is also caught by the testbench: the resets
run fails at its first clk_fft reset with a full skid register::

    BENCH FAIL: bypass word 0000000000000000 matches no word that may still take the bypass (at 87021.510 ns, test resets, seed 3)

A good task that ends undecided fails as well: the room task on the stuck mutant ended UNKNOWN
and make stopped, and the room_bad task on the equivalent mutant ended in a time-out.

Results
-------

========================= ============================= ======================================
Mutant                    Before                        After
========================= ============================= ======================================
92, skid_valid reset      survived, no proof            proved equal at the miter's outputs,
                                                        4 s; not visible at any port
97, out_room_core reset   survived, no proof            proved equal at the pair's outputs,
                                                        10 s; not visible at any port
========================= ============================= ======================================

Both RTL mutants also passed all eleven testbench runs in Verilator, as the sign-off's mutated
netlist did, and the netlist with mutant 92 or 97 selected passed the resets run at seeds 3, 13
and 23.

Not checked
-----------

The sign-off command still counts both as survivors (18 of 20 control mutants, within its bar),
because its own proof gives up after about a minute on the whole design. The proofs cover the
functional mode only, and rest on the part of the block in each miter: the units outside it are
taken to answer equal inputs with equal outputs, and they see only the compared nets. The root
gate is modelled from the kit cell's function, not read from the kit.
