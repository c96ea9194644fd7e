SIGNOFF_CONFIG := signoff/gowanda_rfc.toml
SIGNOFF_JOBS ?= 8

.PHONY: bench mutants model early ci signoff-function signoff

# testbench on the RTL, as sign-off runs it
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff/bench

# testbench with mutants and coverage
signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants -j $(SIGNOFF_JOBS) --out build/signoff/function

# protocol models, outside CI
model:
	sh models/run.sh

# constraints and taps on the placed design
early: $(FLOW_DIR)/placed.def
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/placed.def -j $(SIGNOFF_JOBS) --out build/signoff/early

# what every landing must pass
ci: signoff-function ci-place early

# whole sign-off, one at a time on the machine
signoff:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --out build/signoff/gowanda_rfc
