[tasks]
room room_bad: room_scope
skid skid_bad: skid_scope
reset reset_bad stop_ack: reset_scope
room_bad skid_bad reset_bad: bad

[options]
mode prove
depth 3
bad: depth 48
multiclock on
aigsmt z3
timeout 1800
bad: expect fail

[engines]
smtbmc z3

[script]
room_scope: read_slang --top mutant_miter rfc_pkg.sv rfc_sync.sv sram_2p_256x32_free.sv rfc_fifo_out.sv rfc_fifo_out_mutant.sv rfc_sequencer.sv room_miter.sv
skid_scope: read_slang --top mutant_miter rfc_pkg.sv rfc_sync.sv rfc_reset_sync.sv clock_gate_latch.sv sram_2p_256x32_free.sv rfc_clkrst.sv rfc_input.sv rfc_fifo_out.sv rfc_fifo_out_mutant.sv rfc_output.sv skid_miter.sv
reset_scope: read_slang --top mutant_miter rfc_sync.sv rfc_reset_sync.sv clock_gate_latch.sv rfc_clkrst.sv rfc_clkrst_mutant.sv reset_miter.sv
~bad: read_verilog -formal mutant_harness.v
bad: read_verilog -formal -DPORTS_ONLY mutant_harness.v
hierarchy -top mutant_harness
proc
flatten
setundef -undriven -anyseq

[files]
../../rtl/rfc_pkg.sv
../../rtl/rfc_sync.sv
mutant_harness.v
room_scope: ../../rtl/rfc_fifo_out.sv
room_scope: $MUTANT_DIR/rfc_fifo_out_mutant.sv
room_scope: sram_2p_256x32_free.sv
room_scope: ../../rtl/rfc_sequencer.sv
room_scope: room_miter.sv
skid_scope: ../../rtl/rfc_fifo_out.sv
skid_scope: $MUTANT_DIR/rfc_fifo_out_mutant.sv
skid_scope: sram_2p_256x32_free.sv
skid_scope: ../../rtl/rfc_reset_sync.sv
skid_scope: ../../rtl/rfc_clkrst.sv
skid_scope: ../../rtl/rfc_input.sv
skid_scope: ../../rtl/rfc_output.sv
skid_scope: clock_gate_latch.sv
skid_scope: skid_miter.sv
reset_scope: ../../rtl/rfc_reset_sync.sv
reset_scope: ../../rtl/rfc_clkrst.sv
reset_scope: $MUTANT_DIR/rfc_clkrst_mutant.sv
reset_scope: clock_gate_latch.sv
reset_scope: reset_miter.sv
