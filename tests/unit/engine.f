rtl/rfc_pkg.sv
rtl/rfc_mult.sv
rtl/rfc_recip.sv
rtl/rfc_engine.sv
tests/unit/engine_tb.sv
