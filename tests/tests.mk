SIGNOFF_CONFIG := signoff/gowanda_rfc.toml
SIGNOFF_JOBS ?= 8
# --record renews runs/signoff.csv from the run
SIGNOFF_RECORD ?=
BENCH_DIR ?= build/signoff/bench

.PHONY: bench mutants model early ci signoff-function signoff

# testbench on the RTL, as sign-off runs it
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench -j $(SIGNOFF_JOBS) --out $(BENCH_DIR)

# the bench's issue cases with cover counts from the issue and commit registers, which the
# sign-off build leaves out, at both multiplier counts
BENCH_COVER_DIR ?= $(CHECK_DIR)/bench-cover
BENCH_COVER_TESTS := symbols window

.PHONY: bench-cover
bench-cover:
	for count in 8 12; do \
		$(PYTHON) scripts/simulation_inputs.py files --out $(BENCH_COVER_DIR)/$$count --design design.json --bench \
			--define RFC_BENCH_PROBES --define RFC_MULT_COUNT=$$count || exit 1; \
		for test in $(BENCH_COVER_TESTS); do \
			log=$(BENCH_COVER_DIR)/$$count/$$test.log; \
			timeout $(CHECK_TIMEOUT) $(call simulate_zero_delay,$(BENCH_COVER_DIR)/$$count/files.f,$(SIMULATION_MODELS),gowanda_rfc_tb,1,+test=$$test +seed=1,$$log); \
			status=$$?; grep -E '^(probes|BENCH)' $$log; \
			if [ $$status -ne 0 ] || ! grep -q '^BENCH PASS' $$log; then echo "MULT_COUNT $$count $$test: FAIL"; exit 1; fi; \
		done; \
	done

# the workload run's update rate at both multiplier counts, each held to the bound that the bench
# derives from CAPABILITY
BENCH_RATE_DIR ?= $(CHECK_DIR)/bench-rate
BENCH_RATE_ARGS := +test=workload +seed=1

.PHONY: bench-rate bench-rate-bad bench-window-mutant-bad

# run folder, plusargs
run_rate = timeout $(CHECK_TIMEOUT) $(call simulate_zero_delay,$(1)/files.f,$(SIMULATION_MODELS),gowanda_rfc_tb,1,$(2),$(1)/simulation.log); \
	status=$$?; grep -E '^(rate|BENCH)|CAPABILITY' $(1)/simulation.log; \
	test $$status -eq 0 && grep -q '^BENCH PASS' $(1)/simulation.log

bench-rate:
	for count in 8 12; do \
		$(PYTHON) scripts/simulation_inputs.py files --out $(BENCH_RATE_DIR)/$$count --design design.json --bench \
			--define RFC_MULT_COUNT=$$count || exit 1; \
		( $(call run_rate,$(BENCH_RATE_DIR)/$$count,$(BENCH_RATE_ARGS)) ) || { echo "MULT_COUNT $$count: FAIL"; exit 1; }; \
		grep -q "from 85 MHz and MULT_COUNT $$count$$" $(BENCH_RATE_DIR)/$$count/simulation.log || exit 1; \
	done

# clk_core at 11.780 ns, 0.13% under 85 MHz, then a sequencer that refuses one tone slot in 1024
bench-rate-bad:
	$(PYTHON) scripts/simulation_inputs.py files --out $(BENCH_RATE_DIR)-bad/clock --design design.json --bench
	$(call expect_failure,$(call run_rate,$(BENCH_RATE_DIR)-bad/clock,$(BENCH_RATE_ARGS) +period_ns=11.780))
	grep "^BENCH FAIL: update rate .* is under 63.7500" $(BENCH_RATE_DIR)-bad/clock/simulation.log
	mkdir -p $(BENCH_RATE_DIR)-bad/slot
	patch -s -o - rtl/rfc_sequencer.sv tests/cases/rate/sequencer_lost_slot.patch > $(BENCH_RATE_DIR)-bad/slot/rfc_sequencer.sv
	$(PYTHON) scripts/simulation_inputs.py files --out $(BENCH_RATE_DIR)-bad/slot --design design.json --bench \
		--replace rtl/rfc_sequencer.sv=$(BENCH_RATE_DIR)-bad/slot/rfc_sequencer.sv
	$(call expect_failure,$(call run_rate,$(BENCH_RATE_DIR)-bad/slot,$(BENCH_RATE_ARGS)))
	grep "^BENCH FAIL: update rate .* is under 63.7500" $(BENCH_RATE_DIR)-bad/slot/simulation.log

# a sequencer whose window interlock misses tone bit 9 in table entry 8, so a window read returns the
# state before an update that was in flight when the read arrived
bench-window-mutant-bad:
	mkdir -p $(CHECK_DIR)/$@
	patch -s -o - rtl/rfc_sequencer.sv tests/cases/mutants/sequencer_window_match_entry8_bit9.patch > $(CHECK_DIR)/$@/rfc_sequencer.sv
	$(PYTHON) scripts/simulation_inputs.py files --out $(CHECK_DIR)/$@ --design design.json --bench \
		--replace rtl/rfc_sequencer.sv=$(CHECK_DIR)/$@/rfc_sequencer.sv
	$(call expect_failure,$(call run_rate,$(CHECK_DIR)/$@,+test=window +seed=7))
	grep "^BENCH FAIL: window read of line .* came after [01] of 2 updates" $(CHECK_DIR)/$@/simulation.log

# the two tests of the reset mends on the RTL without each mend: a window access that issues ahead of
# a restarted state clear, and a configuration set that crosses twice after an APB reset
.PHONY: bench-window-clear-bad bench-config-reset-bad

bench-window-clear-bad:
	mkdir -p $(CHECK_DIR)/$@
	patch -s -o - rtl/rfc_sequencer.sv tests/cases/mutants/sequencer_window_unsettled.patch > $(CHECK_DIR)/$@/rfc_sequencer.sv
	$(PYTHON) scripts/simulation_inputs.py files --out $(CHECK_DIR)/$@ --design design.json --bench \
		--replace rtl/rfc_sequencer.sv=$(CHECK_DIR)/$@/rfc_sequencer.sv
	$(call expect_failure,$(call run_rate,$(CHECK_DIR)/$@,+test=window_clear +seed=13))
	grep "^BENCH FAIL: attempt [0-9]*: window \(read\|write\) of line [0-3] tone [0-9]* ended without error .* before the state clear had finished" \
		$(CHECK_DIR)/$@/simulation.log

bench-config-reset-bad:
	mkdir -p $(CHECK_DIR)/$@
	patch -s -o - rtl/rfc_regs.sv tests/cases/mutants/regs_cfg_load_in_reset.patch > $(CHECK_DIR)/$@/rfc_regs.sv
	$(PYTHON) scripts/simulation_inputs.py files --out $(CHECK_DIR)/$@ --design design.json --bench \
		--replace rtl/rfc_regs.sv=$(CHECK_DIR)/$@/rfc_regs.sv
	$(call expect_failure,$(call run_rate,$(CHECK_DIR)/$@,+test=config_reset +seed=14))
	grep "^BENCH FAIL: attempt [0-9]*: config_pending still reads 1 after the symbol" $(CHECK_DIR)/$@/simulation.log

# counters held at 0xFFFF: the RTL and the final netlist must pass, and the RTL with the saturation
# of release 1.1 taken out, whose counters wrap, must fail on BYPASS_COUNT
SATURATION_ARGS := +test=saturation +seed=12

.PHONY: bench-saturation bench-saturation-netlist bench-saturation-bad

bench-saturation:
	$(PYTHON) scripts/simulation_inputs.py files --out $(CHECK_DIR)/$@ --bench --design design.json
	$(call run_rate,$(CHECK_DIR)/$@,$(SATURATION_ARGS))

bench-saturation-netlist: $(CHECK_NETLIST)
	$(PYTHON) scripts/simulation_inputs.py files --out $(CHECK_DIR)/$@ --netlist $(CHECK_NETLIST) --bench
	$(call run_rate,$(CHECK_DIR)/$@,$(SATURATION_ARGS))

bench-saturation-bad:
	rm -rf $(CHECK_DIR)/$@ && mkdir -p $(CHECK_DIR)/$@ && cp -r rtl $(CHECK_DIR)/$@/rtl
	patch -s -d $(CHECK_DIR)/$@ -p1 -R < eco/release-1.1.patch
	$(PYTHON) scripts/simulation_inputs.py files --out $(CHECK_DIR)/$@ --design design.json --bench \
		--replace rtl/rfc_input.sv=$(CHECK_DIR)/$@/rtl/rfc_input.sv --replace rtl/rfc_regs.sv=$(CHECK_DIR)/$@/rtl/rfc_regs.sv
	$(call expect_failure,$(call run_rate,$(CHECK_DIR)/$@,$(SATURATION_ARGS)))
	grep "^BENCH FAIL: BYPASS_COUNT reads 0000.... after [0-9]* bypass words, expected 0000ffff" $(CHECK_DIR)/$@/simulation.log

# testbench with mutants and coverage
signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/function

# protocol models, outside CI
model:
	sh models/run.sh

# constraints and taps on the placed design
early: $(FLOW_DIR)/placed.def
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/placed.def -j $(SIGNOFF_JOBS) --out build/signoff/early

# design description of the 100 MHz grade, which signoff/grade-100.toml names
GRADE_100_DESIGN := build/grade-100/design.json
$(GRADE_100_DESIGN): design.json scripts/design_grade.py
	mkdir -p $(@D)
	$(PYTHON) scripts/design_grade.py --period 10.0 --out $@

# what every landing must pass
ci: signoff-function ci-place early

# the whole layout, sign-off at each speed grade, one run at a time on the machine, and the project's
# own checks, each of which runs even where another fails (-k); make still ends with the failure.
# The checks that time the layout or simulate at the core period run once for each grade.
SIGNOFF_GRADES := 85 100
GRADE_PERIOD_85 := 11.764
GRADE_PERIOD_100 := 10.0
GRADE_CHECKS := stress-rtl stress-netlist recovery-removal pulse-width

signoff: final views $(RELEASE_BASE_DEF) $(GRADE_100_DESIGN)
	status=0; for grade in $(SIGNOFF_GRADES); do \
		signoff run $(SIGNOFF_CONFIG) -D grade=$$grade -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) \
			--out build/signoff/gowanda_rfc-$$grade || status=1; \
	done; \
	$(MAKE) -k CHECK_PARASITICS=build/signoff/gowanda_rfc-85/parasitics scan-shift xcheck clock-tree clock-latency utilization \
		mutant-proofs unit eco-unchanged eco-release eco-base-layers eco-equivalence bench-saturation-netlist \
		density fill-check floorplan-release cycle-compare cycle-compare-bad bank-read-nets bank-read-nets-bad \
		bench-window-clear-bad bench-config-reset-bad || status=1; \
	$(foreach grade,$(SIGNOFF_GRADES),$(MAKE) -k CHECK_PARASITICS=build/signoff/gowanda_rfc-$(grade)/parasitics \
		CHECK_TAG=-$(grade) CHECK_CORE_PERIOD=$(GRADE_PERIOD_$(grade)) $(GRADE_CHECKS) || status=1;) \
	exit $$status

# own simulation checks at zero delay, on the RTL and on the flow's final netlist
CHECK_DIR := build/checks
CHECK_NETLIST ?= $(FLOW_DIR)/final/$(TOP).v
CHECK_CHAINS ?= $(FLOW_DIR)/scan_chains.json
CHECK_TIMEOUT ?= 600
STRESS_SEED ?= 11
SCAN_SEED ?= 1
XCHECK_SEED ?= 1
SIMULATION_MODELS := $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(foreach m,$(SRAM_MASTERS),$(KIT_REF)/sg13g2_sram/verilog/$(m).v) \
	$(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

.PHONY: stress-rtl stress-netlist stress-rtl-bad stress-netlist-bad scan-shift scan-shift-bad \
	xcheck xcheck-rtl xcheck-netlist xcheck-bad

# run folder, top modules, seed, plusargs, judged as, design, judge options
run_check = start=$$(date +%s); timeout $(CHECK_TIMEOUT) \
	$(call simulate_zero_delay,$(1)/files.f,$(SIMULATION_MODELS),$(2),$(3),$(4),$(1)/simulation.log); \
	status=$$?; $(PYTHON) scripts/simulation_result.py $(5) --log $(1)/simulation.log --status $$status \
	--seconds $$(($$(date +%s) - start)) --design $(6) --seed $(3) $(7) > $(1)/result.txt; \
	status=$$?; cat $(1)/result.txt; exit $$status

# a bad input must make the check fail
expect_failure = if ( $(1) ); then echo "error: the check passed on a bad input"; exit 1; fi

# stress run with the gated-clock monitor on both root gates, and a pulse monitor on every clock
# gate, which in a netlist is every gate cell
STRESS_TOPS := gowanda_rfc_tb stress_record
STRESS_ARGS = +test=stress +seed=$(STRESS_SEED) $(if $(CHECK_CORE_PERIOD),+period_ns=$(CHECK_CORE_PERIOD))

stress-rtl:
	$(PYTHON) scripts/simulation_inputs.py files --out $(CHECK_DIR)/$@$(CHECK_TAG) --design design.json --bench \
		--source tests/stress_record.sv --define RFC_GATED_CLOCK_MONITOR
	$(call run_check,$(CHECK_DIR)/$@$(CHECK_TAG),$(STRESS_TOPS),$(STRESS_SEED),$(STRESS_ARGS),stress,rtl)

stress-netlist: $(CHECK_NETLIST)
	$(PYTHON) scripts/simulation_inputs.py files --out $(CHECK_DIR)/$@$(CHECK_TAG) --netlist $(CHECK_NETLIST) --bench \
		--source tests/stress_record.sv --define RFC_GATED_CLOCK_MONITOR --define STRESS_GATE_CELLS \
		--gated-clocks $(CHECK_NETLIST)
	$(call run_check,$(CHECK_DIR)/$@$(CHECK_TAG),$(STRESS_TOPS),$(STRESS_SEED),$(STRESS_ARGS),stress,netlist,--netlist $(CHECK_NETLIST))

# unlatched gates, which the engine gates' monitors must see as well as the bench
stress-rtl-bad:
	$(PYTHON) scripts/simulation_inputs.py files --out $(CHECK_DIR)/$@ --design design.json --bench \
		--source tests/stress_record.sv --define RFC_GATED_CLOCK_MONITOR \
		--replace rtl/rfc_clock_gate.sv=tests/cases/clock_gate_unlatched.sv
	$(call expect_failure,$(call run_check,$(CHECK_DIR)/$@,$(STRESS_TOPS),$(STRESS_SEED),$(STRESS_ARGS),stress,rtl))
	grep -q "clock gate .*u_engine.* has a high phase of .* under 0.45" $(CHECK_DIR)/$@/result.txt

stress-netlist-bad: $(CHECK_NETLIST)
	$(PYTHON) scripts/simulation_inputs.py unlatched-gates --netlist $(CHECK_NETLIST) --out $(CHECK_DIR)/$@/$(TOP).v
	$(PYTHON) scripts/simulation_inputs.py files --out $(CHECK_DIR)/$@ --netlist $(CHECK_DIR)/$@/$(TOP).v --bench \
		--source tests/stress_record.sv --define RFC_GATED_CLOCK_MONITOR --define STRESS_GATE_CELLS \
		--gated-clocks $(CHECK_NETLIST)
	$(call expect_failure,$(call run_check,$(CHECK_DIR)/$@,$(STRESS_TOPS),$(STRESS_SEED),$(STRESS_ARGS),stress,netlist,--netlist $(CHECK_DIR)/$@/$(TOP).v))

# the hand-off scan description against the final netlist and the stitching record, then every
# chain shifted in shift mode against the description's lengths
CHECK_DESCRIPTION ?= $(SCAN_DESCRIPTION)

scan-shift: $(CHECK_NETLIST) $(CHECK_CHAINS) $(CHECK_DESCRIPTION)
	$(PYTHON) scripts/scan_description.py check --description $(CHECK_DESCRIPTION) --netlist $(CHECK_NETLIST) \
		--chains $(CHECK_CHAINS)
	$(PYTHON) scripts/simulation_inputs.py files --out $(CHECK_DIR)/$@ --netlist $(CHECK_NETLIST) \
		--source tests/scan_shift_tb.sv
	$(PYTHON) scripts/simulation_inputs.py scan-lengths --chains $(CHECK_DESCRIPTION) > $(CHECK_DIR)/$@/lengths.txt
	$(call run_check,$(CHECK_DIR)/$@,scan_shift_tb,$(SCAN_SEED),$$(cat $(CHECK_DIR)/$@/lengths.txt) +seed=$(SCAN_SEED),scan,netlist,--chains $(CHECK_DESCRIPTION))

# a wrong recorded length, a chain cut in a copy of the netlist, then a description that gives
# chain 3 one flop too few, which both the description check and the shift must refuse
SCAN_BAD_CHAINS := tests/cases/scan_chains_wrong_length.json
SCAN_BAD_DESCRIPTION := tests/cases/scan_description_wrong_length.json

scan-shift-bad: $(CHECK_NETLIST) $(CHECK_CHAINS) $(CHECK_DESCRIPTION)
	$(PYTHON) scripts/simulation_inputs.py files --out $(CHECK_DIR)/$@/length --netlist $(CHECK_NETLIST) \
		--source tests/scan_shift_tb.sv
	$(PYTHON) scripts/simulation_inputs.py scan-lengths --chains $(SCAN_BAD_CHAINS) > $(CHECK_DIR)/$@/length/lengths.txt
	$(call expect_failure,$(call run_check,$(CHECK_DIR)/$@/length,scan_shift_tb,$(SCAN_SEED),$$(cat $(CHECK_DIR)/$@/length/lengths.txt) +seed=$(SCAN_SEED),scan,netlist,--chains $(SCAN_BAD_CHAINS)))
	$(PYTHON) scripts/simulation_inputs.py cut-scan --netlist $(CHECK_NETLIST) --chains $(CHECK_CHAINS) \
		--out $(CHECK_DIR)/$@/cut/$(TOP).v
	$(PYTHON) scripts/simulation_inputs.py files --out $(CHECK_DIR)/$@/cut --netlist $(CHECK_DIR)/$@/cut/$(TOP).v \
		--source tests/scan_shift_tb.sv
	$(PYTHON) scripts/simulation_inputs.py scan-lengths --chains $(CHECK_CHAINS) > $(CHECK_DIR)/$@/cut/lengths.txt
	$(call expect_failure,$(call run_check,$(CHECK_DIR)/$@/cut,scan_shift_tb,$(SCAN_SEED),$$(cat $(CHECK_DIR)/$@/cut/lengths.txt) +seed=$(SCAN_SEED),scan,netlist,--chains $(CHECK_CHAINS)))
	$(PYTHON) scripts/simulation_inputs.py patch-json --base $(CHECK_DESCRIPTION) --patch $(SCAN_BAD_DESCRIPTION) \
		--out $(CHECK_DIR)/$@/description/$(TOP).scan.json
	$(call expect_failure,$(PYTHON) scripts/scan_description.py check --description $(CHECK_DIR)/$@/description/$(TOP).scan.json \
		--netlist $(CHECK_NETLIST) --chains $(CHECK_CHAINS) > $(CHECK_DIR)/$@/description/check.txt)
	grep "^error: chain 3: a length of" $(CHECK_DIR)/$@/description/check.txt
	$(PYTHON) scripts/simulation_inputs.py files --out $(CHECK_DIR)/$@/description --netlist $(CHECK_NETLIST) \
		--source tests/scan_shift_tb.sv
	$(PYTHON) scripts/simulation_inputs.py scan-lengths --chains $(CHECK_DIR)/$@/description/$(TOP).scan.json \
		> $(CHECK_DIR)/$@/description/lengths.txt
	$(call expect_failure,$(call run_check,$(CHECK_DIR)/$@/description,scan_shift_tb,$(SCAN_SEED),$$(cat $(CHECK_DIR)/$@/description/lengths.txt) +seed=$(SCAN_SEED),scan,netlist,--chains $(CHECK_DIR)/$@/description/$(TOP).scan.json))

# four-state run from unknown values through every reset at its minimum length
xcheck: xcheck-rtl xcheck-netlist

xcheck-rtl:
	$(PYTHON) scripts/simulation_inputs.py files --out $(CHECK_DIR)/$@ --design design.json --source tests/xcheck_tb.sv
	$(call run_check,$(CHECK_DIR)/$@,xcheck_tb,$(XCHECK_SEED),+seed=$(XCHECK_SEED),xcheck,rtl)

xcheck-netlist: $(CHECK_NETLIST)
	$(PYTHON) scripts/simulation_inputs.py files --out $(CHECK_DIR)/$@ --netlist $(CHECK_NETLIST) \
		--source tests/xcheck_tb.sv
	$(call run_check,$(CHECK_DIR)/$@,xcheck_tb,$(XCHECK_SEED),+seed=$(XCHECK_SEED),xcheck,netlist)

# the bench without its power-on resets, a netlist that ignores rst_por_n, then one whose
# scan_out[2] is unknown
xcheck-bad: $(CHECK_NETLIST)
	$(PYTHON) scripts/simulation_inputs.py files --out $(CHECK_DIR)/$@/skip --source tests/xcheck_tb.sv \
		--define XCHECK_SKIP_POWER_ON_RESET
	$(call expect_failure,$(call run_check,$(CHECK_DIR)/$@/skip,xcheck_tb,$(XCHECK_SEED),+seed=$(XCHECK_SEED),xcheck,rtl))
	$(PYTHON) scripts/simulation_inputs.py tie-port --netlist $(CHECK_NETLIST) --port rst_por_n --value "1'b1" \
		--out $(CHECK_DIR)/$@/tied/$(TOP).v
	$(PYTHON) scripts/simulation_inputs.py files --out $(CHECK_DIR)/$@/tied --netlist $(CHECK_DIR)/$@/tied/$(TOP).v \
		--source tests/xcheck_tb.sv
	$(call expect_failure,$(call run_check,$(CHECK_DIR)/$@/tied,xcheck_tb,$(XCHECK_SEED),+seed=$(XCHECK_SEED),xcheck,netlist))
	$(PYTHON) scripts/simulation_inputs.py unknown-output --netlist $(CHECK_NETLIST) --port "scan_out[2]" \
		--out $(CHECK_DIR)/$@/scan/$(TOP).v
	$(PYTHON) scripts/simulation_inputs.py files --out $(CHECK_DIR)/$@/scan --netlist $(CHECK_DIR)/$@/scan/$(TOP).v \
		--source tests/xcheck_tb.sv
	$(call expect_failure,$(call run_check,$(CHECK_DIR)/$@/scan,xcheck_tb,$(XCHECK_SEED),+seed=$(XCHECK_SEED),xcheck,netlist))
	grep -q "unknown scan_out" $(CHECK_DIR)/$@/scan/result.txt

# mutants that no port shows, proved equal to the design at the outputs of their miter from
# reset, then visible mutants in the same miters, which must fail
MUTANT_PROOF_DIR ?= $(CHECK_DIR)/mutant-proofs
MUTANT_PROOFS := room:rfc_fifo_out:out_room_never_reset skid:rfc_fifo_out:skid_valid_never_reset \
	reset:rfc_clkrst:core_reset_sync_stage2_never_reset stop_ack:rfc_clkrst:fft_stop_ack_cleared_in_run
MUTANT_PROOFS_BAD := room_bad:rfc_fifo_out:out_room_stuck_low skid_bad:rfc_fifo_out:skid_valid_held_in_reset \
	reset_bad:rfc_clkrst:core_reset_sync_stage2_reset_high

.PHONY: mutant-proofs mutant-proofs-bad

# proof task, unit, patch to rtl/<unit>.sv
# The bad tasks expect a counterexample, so sby exits 0 only on the status that its task expects
# and a timeout or an undecided proof fails either way.
run_mutant_proof = dir=$(abspath $(MUTANT_PROOF_DIR))/$(1); rm -rf $$dir; mkdir -p $$dir && \
	patch -s -o - rtl/$(2).sv tests/cases/mutants/$(3).patch > $$dir/$(2)_mutant.sv && \
	sed -i -e "s/^module $(2)\$$/module $(2)_mutant/" -e "s/^module $(2) (/module $(2)_mutant (/" $$dir/$(2)_mutant.sv && \
	grep -q "^module $(2)_mutant" $$dir/$(2)_mutant.sv && \
	(cd tests/formal && MUTANT_DIR=$$dir sby -f -d $$dir/sby mutants.sby $(1) > $$dir/sby.log 2>&1); \
	status=$$?; echo "$(1) with $(3): $$(cat $$dir/sby/status 2>/dev/null || echo no status) (status, code, seconds)"; \
	grep -h "failed assertion.* step " $$dir/sby.log 2>/dev/null | sed 's/^.*summary: *//'; \
	test $$status -eq 0

mutant-proofs:
	@for proof in $(MUTANT_PROOFS); do \
		set -- $$(echo $$proof | tr ':' ' '); \
		( $(call run_mutant_proof,$$1,$$2,$$3) ) || exit 1; \
	done

mutant-proofs-bad:
	@for proof in $(MUTANT_PROOFS_BAD); do \
		set -- $$(echo $$proof | tr ':' ' '); \
		( $(call run_mutant_proof,$$1,$$2,$$3) ) || exit 1; \
	done

# unit benches, the engine and the sequencer at both multiplier counts
UNIT_DIR ?= build/unit
UNIT_SEED ?= 1
UNIT_BENCHES := engine-8 engine-12 seq-8 seq-12 crossing clkrst-reset regs sram state-bank top-smoke top-smoke-ones

.PHONY: unit unit-bad unit-engine-gating-bad unit-sram-bad-256x32 unit-sram-bad-512x32 \
	$(addprefix unit-,$(UNIT_BENCHES))

unit: $(addprefix unit-,$(UNIT_BENCHES))

# run folder, bench sources, top module, plusargs, pass line, file list options
run_unit = $(PYTHON) scripts/simulation_inputs.py files --out $(1) $(foreach s,$(2),--source $(s)) $(6) && \
	timeout $(CHECK_TIMEOUT) $(call simulate_zero_delay,$(1)/files.f,$(SIMULATION_MODELS),$(3),$(UNIT_SEED),$(4),$(1)/simulation.log); \
	status=$$?; grep -E '^(seq_tb|engine_tb)?.*(FAIL|PASS|ERROR|error)' $(1)/simulation.log | head -20; \
	if [ $$status -eq 0 ] && grep -q '^$(5)$$' $(1)/simulation.log; then echo "$(3): PASS"; else echo "$(3): FAIL (status $$status)"; exit 1; fi

unit-engine-8 unit-engine-12: unit-engine-%:
	$(call run_unit,$(UNIT_DIR)/engine-$*,tests/unit/engine_tb.sv,engine_$*_tb,+seed=$(UNIT_SEED),BENCH PASS)

unit-seq-8 unit-seq-12: unit-seq-%:
	$(call run_unit,$(UNIT_DIR)/seq-$*,tests/unit/engine_mock.sv tests/unit/seq_tb.sv,seq_$*_tb,+seed=$(UNIT_SEED),BENCH PASS)

unit-crossing:
	$(call run_unit,$(UNIT_DIR)/crossing,tests/unit/core_mock.sv tests/unit/crossing_tb.sv,crossing_tb,+seed=$(UNIT_SEED),TEST PASSED,--replace rtl/rfc_sync.sv=tests/unit/rfc_sync_jitter.sv)

unit-clkrst-reset:
	$(call run_unit,$(UNIT_DIR)/clkrst-reset,tests/unit/clkrst_reset_tb.sv,clkrst_reset_tb,+seed=$(UNIT_SEED),CLKRST RESET PASS)

unit-regs:
	$(call run_unit,$(UNIT_DIR)/regs,tests/unit/regs_tb.sv,regs_tb,+seed=$(UNIT_SEED),REGS TB PASS)

unit-sram:
	$(call run_unit,$(UNIT_DIR)/sram,tests/unit/sram_tb.sv,sram_tb,+seed=$(UNIT_SEED),TEST PASSED)

# the port assertion of one state bank from an all-ones start
unit-state-bank:
	$(call run_unit,$(UNIT_DIR)/state-bank,tests/unit/state_bank_tb.sv,state_bank_tb,+test=ones,TEST PASSED)

unit-top-smoke:
	$(call run_unit,$(UNIT_DIR)/top-smoke,tests/unit/top_smoke_tb.sv,top_smoke_tb,+seed=$(UNIT_SEED),TOP SMOKE PASS)

# the smoke bench with every register and SRAM word of the block starting at 1
unit-top-smoke-ones:
	$(call run_unit,$(UNIT_DIR)/top-smoke-ones,tests/unit/top_smoke_tb.sv,top_smoke_tb,$(SIMULATION_ONES_START) +seed=$(UNIT_SEED),TOP SMOKE PASS)

# engine clock gates that pass every edge, which the data checks do not see
unit-engine-gating-bad:
	$(call expect_failure,$(call run_unit,$(UNIT_DIR)/engine-gating-bad,tests/unit/engine_tb.sv,engine_8_tb,+seed=$(UNIT_SEED),BENCH PASS,--replace rtl/rfc_clock_gate.sv=tests/cases/clock_gate_always_open.sv))
	grep -q "^BENCH FAIL.* gate stage_clk\[1\] pulsed" $(UNIT_DIR)/engine-gating-bad/simulation.log
	grep -q "^BENCH FAIL.* gate g_group\[0\].u_operand_gate pulsed" $(UNIT_DIR)/engine-gating-bad/simulation.log

# FIFO SRAM wrappers whose write port ignores scan_en, so the write in shift mode lands
unit-sram-bad-256x32 unit-sram-bad-512x32: unit-sram-bad-%:
	mkdir -p $(UNIT_DIR)/sram-bad-$*
	patch -s -o - rtl/rfc_sram_2p_$*.sv tests/cases/mutants/sram_2p_$*_write_in_shift.patch \
		> $(UNIT_DIR)/sram-bad-$*/rfc_sram_2p_$*.sv
	$(call expect_failure,$(call run_unit,$(UNIT_DIR)/sram-bad-$*,tests/unit/sram_tb.sv,sram_tb,+seed=$(UNIT_SEED),TEST PASSED,--replace rtl/rfc_sram_2p_$*.sv=$(UNIT_DIR)/sram-bad-$*/rfc_sram_2p_$*.sv))
	grep -q "^ERROR write in shift: rfc_sram_2p_$* read ffffffff" $(UNIT_DIR)/sram-bad-$*/simulation.log

# a wrong expected word, an engine that hides its bank writes from the sequencer, a read and a
# write in one cycle at a state bank, where the port assertion must fire, a core reset released
# early, a start from all ones with no state clear after rst_por_n, always open engine gates, and
# FIFO SRAMs written in scan shift
unit-bad: unit-engine-gating-bad unit-sram-bad-256x32 unit-sram-bad-512x32
	$(call expect_failure,$(call run_unit,$(UNIT_DIR)/engine-bad,tests/unit/engine_tb.sv,engine_12_tb,+corrupt=5,BENCH PASS))
	$(call expect_failure,$(call run_unit,$(UNIT_DIR)/seq-bad,tests/unit/engine_mock.sv tests/unit/seq_tb.sv,seq_12_tb,+hide_bank_writes,BENCH PASS))
	$(call expect_failure,$(call run_unit,$(UNIT_DIR)/state-bank-bad,tests/unit/state_bank_tb.sv,state_bank_tb,+test=collide,TEST PASSED))
	grep -q "port_shared" $(UNIT_DIR)/state-bank-bad/simulation.log
	mkdir -p $(UNIT_DIR)/clkrst-reset-bad
	patch -s -o - rtl/rfc_clkrst.sv tests/cases/mutants/core_reset_sync_stage2_reset_high.patch \
		> $(UNIT_DIR)/clkrst-reset-bad/rfc_clkrst.sv
	$(call expect_failure,$(call run_unit,$(UNIT_DIR)/clkrst-reset-bad,tests/unit/clkrst_reset_tb.sv,clkrst_reset_tb,+seed=$(UNIT_SEED),CLKRST RESET PASS,--replace rtl/rfc_clkrst.sv=$(UNIT_DIR)/clkrst-reset-bad/rfc_clkrst.sv))
	grep -q "core: domain reset" $(UNIT_DIR)/clkrst-reset-bad/simulation.log
	mkdir -p $(UNIT_DIR)/top-smoke-ones-bad
	patch -s -o - rtl/rfc_regs.sv tests/cases/mutants/regs_clear_req_reset_low.patch \
		> $(UNIT_DIR)/top-smoke-ones-bad/rfc_regs.sv
	$(call expect_failure,$(call run_unit,$(UNIT_DIR)/top-smoke-ones-bad,tests/unit/top_smoke_tb.sv,top_smoke_tb,$(SIMULATION_ONES_START) +seed=$(UNIT_SEED),TOP SMOKE PASS,--replace rtl/rfc_regs.sv=$(UNIT_DIR)/top-smoke-ones-bad/rfc_regs.sv))

# the ports cycle by cycle at 85 MHz against the RTL of release 1.2, which retiming inside the
# pipeline stages must keep: every bench run on both RTLs, traced at the port clocks' edges. The
# reference carries the two reset mends of release 1.3 (a window access waits for the sequencer's
# synchronizers to settle, and no configuration set is loaded during an APB reset), which change
# the cycles after a reset.
CYCLE_COMPARE_DIR := build/cycle_compare
CYCLE_COMPARE_BASE := 7edf9a3
CYCLE_COMPARE_BASE_PATCH := tests/cases/cycle_compare/release-1.2-reset-mends.patch
# commit whose RTL takes the place of rtl/, which is compared by default
CYCLE_COMPARE_NEW ?=
CYCLE_COMPARE_BAD := ac28669
CYCLE_COMPARE_ARGS := +period_ns=11.764
CYCLE_COMPARE_TOPS := gowanda_rfc_tb cycle_trace

.PHONY: cycle-compare cycle-compare-bad

# folder, commit or nothing for rtl/, patch of the commit's RTL or nothing
cycle_compare_files = rm -rf $(1) && mkdir -p $(1) && \
	$(if $(2),$(PYTHON) scripts/cycle_compare.py extract --commit $(2) $(if $(3),--patch $(3)) --out $(1)/commit &&) \
	$(PYTHON) scripts/simulation_inputs.py files --out $(1) --design $(if $(2),$(1)/commit/design.json,design.json) \
		--bench --source tests/cycle_trace.sv

# reference folder, candidate folder
# Runs go one at a time, each on the simulator's own threads, and every run is compared even
# after a difference.
cycle_compare = $(PYTHON) scripts/cycle_compare.py runs --design design.json > $(2)/runs.txt || exit 1; \
	status=0; \
	while IFS='|' read -r name plusargs <&3; do \
		for side in $(1) $(2); do \
			mkdir -p $$side/$$name; \
			timeout $(CHECK_TIMEOUT) $(call simulate_zero_delay,$$side/files.f,$(SIMULATION_MODELS),$(CYCLE_COMPARE_TOPS),1,$$plusargs $(CYCLE_COMPARE_ARGS),$$side/$$name/simulation.log); \
		done; \
		$(PYTHON) scripts/cycle_compare.py compare --name $$name $(1)/$$name/simulation.log $(2)/$$name/simulation.log \
			> $(2)/$$name/compare.txt || status=1; \
		cat $(2)/$$name/compare.txt; \
	done 3< $(2)/runs.txt; \
	exit $$status

cycle-compare:
	$(call cycle_compare_files,$(CYCLE_COMPARE_DIR)/mended,$(CYCLE_COMPARE_BASE),$(CYCLE_COMPARE_BASE_PATCH))
	$(call cycle_compare_files,$(CYCLE_COMPARE_DIR)/new,$(CYCLE_COMPARE_NEW))
	$(call cycle_compare,$(CYCLE_COMPARE_DIR)/mended,$(CYCLE_COMPARE_DIR)/new)

# the RTL of release 1.3, whose engine is two stages deeper, so a window command can end a clk_apb
# cycle later and a word from the engine leaves later
cycle-compare-bad:
	$(call cycle_compare_files,$(CYCLE_COMPARE_DIR)/base,$(CYCLE_COMPARE_BASE))
	$(call cycle_compare_files,$(CYCLE_COMPARE_DIR)/bad,$(CYCLE_COMPARE_BAD))
	$(call expect_failure,$(call cycle_compare,$(CYCLE_COMPARE_DIR)/base,$(CYCLE_COMPARE_DIR)/bad))
	grep "^workload-1: clk_apb trace line [0-9]* differs: reference apb [0-9]* write 02c ready 1 pslverr 0, candidate apb [0-9]* write 02c ready 1 pslverr 0$$" \
		$(CYCLE_COMPARE_DIR)/bad/workload-1/compare.txt
	grep "^crossing_config_reset-4_14: clk_fft trace line 1 differs: reference fft [0-9]* tone_out 1 \([0-9a-f]*\), candidate fft [0-9]* tone_out 1 \1$$" \
		$(CYCLE_COMPARE_DIR)/bad/crossing_config_reset-4_14/compare.txt
