# clock tree, routing, GDS and the sign-off views
ROUTE_COMMON := flow/route_settings.tcl flow/corners.tcl flow/report.tcl flow/clock_balance.tcl
FINAL_DIR := $(FLOW_DIR)/final
FINAL_DEF := $(FINAL_DIR)/$(TOP).def
FINAL_GDS := $(FINAL_DIR)/$(TOP).gds
HANDOFF_DIR ?= build/handoff
REPORT_DIR := $(FLOW_DIR)/reports
SIGNOFF_CONFIG := signoff/$(TOP).toml
ECO_CHANGES := eco/changes.json

.PHONY: bank-read-nets bank-read-nets-bad timing-study clock-latency cts global_route route route-hold final views views-check views-check-bad antenna-strict antenna-strict-bad signoff-timing signoff-route clock-tree clock-tree-bad \
	recovery-removal recovery-removal-bad eco-slack eco-slack-bad utilization utilization-bad pulse-width pulse-width-bad eco density density-bad \
	fill-check fill-check-bad

$(eval $(call stage,9_cts,$(FLOW_DIR)/7_repair.odb $(OUTLINE) $(ROUTE_COMMON)))
$(eval $(call stage,10_cts_repair,$(FLOW_DIR)/9_cts.odb $(ROUTE_COMMON)))
$(eval $(call stage,11_global_route,$(FLOW_DIR)/10_cts_repair.odb $(ROUTE_COMMON)))
$(eval $(call stage,12_detail_route,$(FLOW_DIR)/11_global_route.odb $(ROUTE_COMMON)))
$(eval $(call stage,12_route_hold,$(FLOW_DIR)/12_detail_route.odb $(ROUTE_COMMON) flow/spef_corner.py))
$(eval $(call stage,13_final,$(FLOW_DIR)/12_route_hold.odb $(ROUTE_COMMON)))
$(eval $(call stage,14_eco,$(FLOW_DIR)/13_final.odb $(FLOW_DIR)/eco_changes.tcl $(ROUTE_COMMON)))

$(FLOW_DIR)/eco_changes.tcl: $(ECO_CHANGES) flow/eco_changes.py
	mkdir -p $(FLOW_DIR)
	$(PYTHON) flow/eco_changes.py $(ECO_CHANGES) --out $@

cts: $(FLOW_DIR)/10_cts_repair.odb
global_route: $(FLOW_DIR)/11_global_route.odb
route: $(FLOW_DIR)/12_detail_route.odb
route-hold: $(FLOW_DIR)/12_route_hold.odb
eco: $(FLOW_DIR)/14_eco.odb

# the ECO stage writes the final DEF, so the GDS is remade whenever that stage runs
$(FINAL_DEF): $(FLOW_DIR)/14_eco.odb ;
$(FLOW_DIR)/13_final.def: $(FLOW_DIR)/13_final.odb ;

# GDS: the routed DEF with the cells' own layouts
GDS_LEFS := $(SYNTH_TECH_LEF) $(SYNTH_STDCELL_LEF) $(SYNTH_MACRO_LEFS)
GDS_CELLS := $(call kit_view,gds,sg13g2_stdcell.gds,sg13g2_stdcell) \
	$(foreach m,$(SRAM_MASTERS),$(call kit_view,gds,$(m).gds,sg13g2_sram))

# DEF, GDS, log
merge_gds = $(PYTHON) flow/merge_gds.py --def $(1) --tech $(PLATFORM_DIR)/sg13g2.lyt \
	--lef $(GDS_LEFS) --gds $(GDS_CELLS) --out $(2) > $(3) 2>&1 || (cat $(3); exit 1)

MERGED_GDS := $(FINAL_DIR)/$(TOP).merged.gds

$(MERGED_GDS): $(FINAL_DEF) flow/merge_gds.py
	$(call merge_gds,$(FINAL_DEF),$@,$(LOGS)/merge_gds.log)

# fill on the layers that the block owns, kept wider from the clock nets and the SRAM inputs
FILL_NETS := $(FINAL_DIR)/$(TOP).fill_nets.txt
FILL_OUTLINE := $(basename $(OUTLINE)).json

$(FILL_NETS): $(FINAL_DEF) flow/fill_nets.tcl $(SDC_FUNC)
	$(LAYOUT_ENV) FILL_DEF=$(FINAL_DEF) FILL_NETS=$@ $(call run_layout,flow/fill_nets.tcl,$(LOGS)/fill_nets.log)

$(FINAL_GDS): $(MERGED_GDS) $(FILL_NETS) $(FILL_OUTLINE) flow/fill.py
	$(PYTHON) flow/fill.py --gds $(MERGED_GDS) --def $(FINAL_DEF) --tech $(PLATFORM_DIR)/sg13g2.lyt \
		--lef $(GDS_LEFS) --nets $(FILL_NETS) --outline $(FILL_OUTLINE) --macros $(SRAM_MASTERS) \
		--threads $(THREADS) --out $@ > $(LOGS)/fill.log 2>&1 || (cat $(LOGS)/fill.log; exit 1)
	grep "^fill " $(LOGS)/fill.log

final: $(FINAL_GDS)

# densities of the filled layers against the kit's rules, and the merged layout without fill,
# which must fail them
density: $(FINAL_GDS) scripts/density.py
	mkdir -p $(REPORT_DIR)
	$(PYTHON) scripts/density.py --gds $(FINAL_GDS) --jobs $(THREADS) --report $(REPORT_DIR)/density.txt

density-bad: $(MERGED_GDS) scripts/density.py
	mkdir -p $(REPORT_DIR)
	$(call expect_failure,$(PYTHON) scripts/density.py --gds $(MERGED_GDS) --jobs $(THREADS) \
		--report $(REPORT_DIR)/density_unfilled.txt)

# where fill may go: nothing near the keep-out nets, in the PLL keep-out, on TopMetal2, over a
# macro below Metal5 or below the top cell, and no Activ or GatPoly over a cell; then a copy of
# the filled GDS that breaks each rule once
FILL_CHECK = $(PYTHON) scripts/fill_check.py --def $(FINAL_DEF) --tech $(PLATFORM_DIR)/sg13g2.lyt \
	--lef $(GDS_LEFS) --nets $(FILL_NETS) --outline $(FILL_OUTLINE) --macros $(SRAM_MASTERS)
FILL_BAD_DIR := $(FLOW_DIR)/fill_bad
FILL_BAD_RULES := "fill below the top cell" "fill on TopMetal2" "fill in the PLL keep-out" \
	"GatPoly fill over a cell outline" "Metal3 fill over a macro" "Metal2 fill within"

fill-check: $(FINAL_GDS) scripts/fill_check.py
	mkdir -p $(REPORT_DIR)
	$(FILL_CHECK) --gds $(FINAL_GDS) > $(REPORT_DIR)/fill_check.txt 2>&1; status=$$?; \
		grep -v "^Warning" $(REPORT_DIR)/fill_check.txt; exit $$status

fill-check-bad: $(FINAL_GDS) scripts/fill_check.py tests/cases/fill/break_fill.py
	mkdir -p $(FILL_BAD_DIR)
	$(PYTHON) tests/cases/fill/break_fill.py --gds $(FINAL_GDS) --def $(FINAL_DEF) --tech $(PLATFORM_DIR)/sg13g2.lyt \
		--lef $(GDS_LEFS) --nets $(FILL_NETS) --outline $(FILL_OUTLINE) --macro $(firstword $(SRAM_MASTERS)) \
		--out $(FILL_BAD_DIR)/$(TOP).gds > $(FILL_BAD_DIR)/break_fill.log 2>&1
	$(call expect_failure,$(FILL_CHECK) --gds $(FILL_BAD_DIR)/$(TOP).gds > $(FILL_BAD_DIR)/fill_check.txt 2>&1)
	grep "^FAIL" $(FILL_BAD_DIR)/fill_check.txt
	for rule in $(FILL_BAD_RULES); do grep -q "^FAIL  $$rule" $(FILL_BAD_DIR)/fill_check.txt || \
		{ echo "error: the check missed: $$rule"; exit 1; }; done

# hand-off views, each written in a session of its own from VIEW_DB
VIEW_DB ?= $(FLOW_DIR)/14_eco.odb
VIEW_DIR ?= $(FLOW_DIR)/views
VIEW_NAMES := parasitics abstract slow typ fast func func-100 shift
VIEW_STAMPS := $(foreach v,$(VIEW_NAMES),$(VIEW_DIR)/.$(v))
SPEF_CORNERS := slow typ fast
SCAN_DESCRIPTION := $(HANDOFF_DIR)/$(TOP).scan.json
HANDOFF_SDCS := $(HANDOFF_DIR)/$(TOP).func.sdc $(HANDOFF_DIR)/$(TOP).shift.sdc
HANDOFF_FILES := $(addprefix $(HANDOFF_DIR)/$(TOP),.gds .lef _slow.lib _typ.lib _fast.lib .v .scan.json .scan.rst \
	$(foreach c,$(SPEF_CORNERS),_$(c).spef) .func.sdc .shift.sdc .func.resolved.sdc .func-100.resolved.sdc .shift.resolved.sdc)
# clk_core period of each view: the resolved functional constraints of both speed grades
VIEW_CORE_PERIOD_func := 11.764
VIEW_CORE_PERIOD_func-100 := 10.0

$(VIEW_DIR)/.%: $(VIEW_DB) flow/views.tcl
	mkdir -p $(HANDOFF_DIR) $(VIEW_DIR)
	$(LAYOUT_ENV) $(if $(VIEW_CORE_PERIOD_$*),CORE_PERIOD=$(VIEW_CORE_PERIOD_$*)) VIEW=$* VIEW_DB=$(VIEW_DB) \
		VIEW_DIR=$(VIEW_DIR) HANDOFF_DIR=$(HANDOFF_DIR) $(call run_layout,flow/views.tcl,$(VIEW_DIR)/view_$*.log)
	touch $@

# Each timing view is timed on its own corner's parasitics. Capacitance is scaled from the
# nominal extraction by the spread of the kit's max and min rule sets around their nominal one,
# rounded up to 12%, as sign-off takes its max and min RC.
SPEF_SCALE_slow := 1.12
SPEF_SCALE_typ := 1.0
SPEF_SCALE_fast := 0.88

$(foreach c,$(SPEF_CORNERS),$(VIEW_DIR)/.$(c)): $(VIEW_DIR)/.%: $(HANDOFF_DIR)/$(TOP)_%.spef

$(HANDOFF_DIR)/$(TOP)_%.spef: $(VIEW_DIR)/.parasitics flow/spef_corner.py
	$(PYTHON) flow/spef_corner.py --scale $(SPEF_SCALE_$*) $(VIEW_DIR)/$(TOP).spef $@

# the constraints as committed, with the reason for each exception
$(HANDOFF_SDCS): $(HANDOFF_DIR)/$(TOP).%.sdc: constraints/%.sdc
	mkdir -p $(HANDOFF_DIR)
	cp $< $@

$(SCAN_DESCRIPTION): $(FINAL_DEF) $(SDC_SHIFT) scripts/scan_description.py
	$(PYTHON) scripts/scan_description.py write --def $(FINAL_DEF) --sdc $(SDC_SHIFT) --top $(TOP) --out $@

views: $(VIEW_STAMPS) $(HANDOFF_SDCS) $(SCAN_DESCRIPTION) $(FINAL_GDS)
	cp $(FINAL_GDS) $(FINAL_DIR)/$(TOP).v $(HANDOFF_DIR)/
	$(PYTHON) scripts/release_record.py write --top $(TOP) --out $(HANDOFF_DIR) $(HANDOFF_FILES)
	$(MAKE) views-check

# the abstract, netlist and timing views against the routed DEF, and the corners in order
VIEW_CHECK = $(PYTHON) scripts/check_views.py --top $(TOP) --def $(FINAL_DEF) --lef $(HANDOFF_DIR)/$(TOP).lef \
	--netlist $(HANDOFF_DIR)/$(TOP).v --slow $(HANDOFF_DIR)/$(TOP)_slow.lib --typ $(HANDOFF_DIR)/$(TOP)_typ.lib

views-check:
	$(VIEW_CHECK) --fast $(HANDOFF_DIR)/$(TOP)_fast.lib

# the slow corner's view handed over as the fast one
views-check-bad:
	$(call expect_failure,$(VIEW_CHECK) --fast $(HANDOFF_DIR)/$(TOP)_slow.lib)

# the kit's antenna deck without the diodes that only a higher metal joins (over half an hour),
# and a kit inverter with a floating Metal1 plate on its input, which it must refuse
ANTENNA_DIR := build/antenna

antenna-strict: $(FINAL_GDS) scripts/antenna_strict.sh
	sh scripts/antenna_strict.sh $(FINAL_GDS) $(TOP) $(ANTENNA_DIR)

antenna-strict-bad:
	$(PYTHON) scripts/antenna_case.py --out $(ANTENNA_DIR)-bad/antenna_case.gds
	$(call expect_failure,sh scripts/antenna_strict.sh $(ANTENNA_DIR)-bad/antenna_case.gds antenna_case $(ANTENNA_DIR)-bad)

# every bank SRAM output straight into its capture register, and a netlist with one buffered
bank-read-nets: $(FLOW_DIR)/final/$(TOP).v scripts/bank_read_nets.py
	$(PYTHON) scripts/bank_read_nets.py $(FLOW_DIR)/final/$(TOP).v

bank-read-nets-bad: $(FLOW_DIR)/final/$(TOP).v scripts/bank_read_nets.py
	mkdir -p $(FLOW_DIR)/bank-read-nets-bad
	$(PYTHON) tests/cases/bank_read/insert_buffer.py $(FLOW_DIR)/final/$(TOP).v $(FLOW_DIR)/bank-read-nets-bad/buffered.v
	$(call expect_failure,$(PYTHON) scripts/bank_read_nets.py $(FLOW_DIR)/bank-read-nets-bad/buffered.v)

# sign-off runs between layouts, each in a folder of its own
signoff-timing: $(FINAL_DEF)
	signoff run $(SIGNOFF_CONFIG) --only slack,electrical,clocks --out build/signoff_timing

signoff-route: $(FINAL_GDS)
	signoff run $(SIGNOFF_CONFIG) --only timing,layout --out build/signoff_route

# the specification's targets that sign-off does not measure, on the flow's own extraction or,
# with CHECK_PARASITICS=build/signoff_route/parasitics, on sign-off's for the same layout
CHECK_SPEF := $(if $(CHECK_PARASITICS),CHECK_SPEF_SLOW=$(CHECK_PARASITICS)/slow_1p08V_125C.spef \
	CHECK_SPEF_TYP=$(CHECK_PARASITICS)/typ_1p20V_25C.spef CHECK_SPEF_FAST=$(CHECK_PARASITICS)/fast_1p32V_m40C.spef)

clock-tree: $(FLOW_DIR)/14_eco.odb scripts/clock_tree.tcl scripts/load_layout.tcl
	$(LAYOUT_ENV) $(CHECK_SPEF) $(call run_layout,scripts/clock_tree.tcl,$(LOGS)/clock_tree.log)

# mean latencies at three corners for the integration notes; sign-off's parasitics only
clock-latency: $(FLOW_DIR)/14_eco.odb scripts/clock_latency.tcl
	$(LAYOUT_ENV) $(CHECK_SPEF) $(call run_layout,scripts/clock_latency.tcl,$(LOGS)/clock_latency.log)

# CHECK_CORE_PERIOD and CHECK_TAG time a check at one speed grade and name its report for it
CHECK_GRADE = $(if $(CHECK_CORE_PERIOD),CORE_PERIOD=$(CHECK_CORE_PERIOD)) CHECK_TAG=$(CHECK_TAG)

recovery-removal: $(FLOW_DIR)/14_eco.odb scripts/recovery_removal.tcl scripts/load_layout.tcl
	$(LAYOUT_ENV) $(CHECK_SPEF) $(CHECK_GRADE) $(call run_layout,scripts/recovery_removal.tcl,$(LOGS)/recovery_removal$(CHECK_TAG).log)

eco-slack: $(FLOW_DIR)/14_eco.odb scripts/eco_slack.tcl scripts/load_layout.tcl
	$(LAYOUT_ENV) $(CHECK_SPEF) $(call run_layout,scripts/eco_slack.tcl,$(LOGS)/eco_slack.log)

# every endpoint of the change held to 5 ns of slack, which it does not have at the fast corner
eco-slack-bad: $(FLOW_DIR)/14_eco.odb
	! ( $(LAYOUT_ENV) CHECK_MARGIN=5.0 $(call run_layout,scripts/eco_slack.tcl,$(LOGS)/eco_slack_bad.log) )

pulse-width: $(FLOW_DIR)/14_eco.odb scripts/pulse_width.tcl scripts/load_layout.tcl
	$(LAYOUT_ENV) $(CHECK_SPEF) $(CHECK_GRADE) $(call run_layout,scripts/pulse_width.tcl,$(LOGS)/pulse_width$(CHECK_TAG).log)

utilization: $(FLOW_DIR)/14_eco.odb scripts/utilization.tcl
	$(LAYOUT_ENV) CHECK_AREA=$(AREA_REPORT) $(call run_layout,scripts/utilization.tcl,$(LOGS)/utilization.log)

# setup endpoints by path group at both grades, from the functional mode at the slow corner; the
# 100 MHz grade against the 85 MHz one
STUDY_DIR := build/study
STUDY_PERIODS := 11.764 10.0
timing-study: $(FLOW_DIR)/14_eco.odb scripts/timing_study.tcl scripts/timing_study.py scripts/load_layout.tcl
	for period in $(STUDY_PERIODS); do \
		$(LAYOUT_ENV) $(CHECK_SPEF) CORE_PERIOD=$$period STUDY_OUT=$(STUDY_DIR)/$$period \
			$(call run_layout,scripts/timing_study.tcl,$(LOGS)/timing_study_$$period.log) || exit 1; \
	done
	$(PYTHON) scripts/timing_study.py --at $(STUDY_DIR)/10.0/endpoints.tsv --base $(STUDY_DIR)/11.764/endpoints.tsv \
		> $(STUDY_DIR)/groups.txt
	$(PYTHON) scripts/wire_by_unit.py $(FINAL_DEF) > $(STUDY_DIR)/wire.txt
	$(PYTHON) scripts/engine_stages.py $(FINAL_DEF) --png $(STUDY_DIR)/engine_stages.png > $(STUDY_DIR)/stages.txt
	cat $(STUDY_DIR)/groups.txt $(STUDY_DIR)/wire.txt $(STUDY_DIR)/stages.txt

# each check must refuse a layout that misses its limit, here limits that no layout of this
# design meets: 50 ps of skew, 5 ns of recovery and removal slack, 60% starting utilization and
# clock pulses of 49.9% of the period
clock-tree-bad: $(FLOW_DIR)/14_eco.odb
	! ( $(LAYOUT_ENV) CHECK_SKEW=0.05 $(call run_layout,scripts/clock_tree.tcl,$(LOGS)/clock_tree_bad.log) )

recovery-removal-bad: $(FLOW_DIR)/14_eco.odb
	! ( $(LAYOUT_ENV) CHECK_MARGIN=5.0 $(call run_layout,scripts/recovery_removal.tcl,$(LOGS)/recovery_removal_bad.log) )

pulse-width-bad: $(FLOW_DIR)/14_eco.odb
	! ( $(LAYOUT_ENV) CHECK_PULSE=0.499 $(call run_layout,scripts/pulse_width.tcl,$(LOGS)/pulse_width_bad.log) )

utilization-bad: $(FLOW_DIR)/14_eco.odb
	! ( $(LAYOUT_ENV) CHECK_AREA=$(AREA_REPORT) CHECK_TARGET=0.6 $(call run_layout,scripts/utilization.tcl,$(LOGS)/utilization_bad.log) )

# picture of the routed layout for the README, downscaled
layout-picture: $(FINAL_DEF) flow/picture.tcl
	mkdir -p build/pictures
	PICTURE_DEF=$(FINAL_DEF) PICTURE_PNG=build/pictures/routed_full.png PICTURE_SIGNALS=1 QT_QPA_PLATFORM=offscreen \
		openroad -no_splash -exit flow/picture.tcl > build/pictures/routed.log 2>&1
	convert build/pictures/routed_full.png -resize 720x -colors 128 doc/layout.png

# feed points for signoff/gowanda_rfc.toml [power], where the chip's TopMetal2 straps cross ours
power-sources: $(FINAL_DEF)
	$(PYTHON) flow/power_sources.py --def $(FINAL_DEF) --pitch 200 --offset 50

# engineering changes: a change list is applied to the release's routed database in a folder of
# its own, name and list. Release 1.3 is the routed database with the empty list.
ECO_DIR := $(FLOW_DIR)/eco
ECO_CASES := tests/cases/eco
RELEASE_BASE_DIR := $(ECO_DIR)/release_1_3
RELEASE_BASE_GDS := $(RELEASE_BASE_DIR)/final/$(TOP).gds
BASE_LAYERS = $(PYTHON) scripts/base_layers.py --lyp $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp \
	--threads $(THREADS) --reference $(RELEASE_BASE_GDS)

define eco_variant
$(ECO_DIR)/$(1)/eco_changes.tcl: $(2) flow/eco_changes.py
	mkdir -p $$(@D)
	$(PYTHON) flow/eco_changes.py $(2) --out $$@

$(ECO_DIR)/$(1)/14_eco.odb: $(FLOW_DIR)/13_final.odb $(ECO_DIR)/$(1)/eco_changes.tcl flow/14_eco.tcl $(STAGE_COMMON) $(ROUTE_COMMON)
	ln -sfn $$(abspath $(FLOW_DIR)/13_final.odb) $(ECO_DIR)/$(1)/13_final.odb
	$(LAYOUT_ENV) FLOW_RESULTS=$(ECO_DIR)/$(1) $$(call run_layout,flow/14_eco.tcl,$(ECO_DIR)/$(1)/14_eco.log)

$(ECO_DIR)/$(1)/final/$(TOP).def: $(ECO_DIR)/$(1)/14_eco.odb ;

$(ECO_DIR)/$(1)/final/$(TOP).merged.gds: $(ECO_DIR)/$(1)/final/$(TOP).def flow/merge_gds.py
	$$(call merge_gds,$$<,$$@,$(ECO_DIR)/$(1)/merge_gds.log)

# filled as the release is, since Activ and GatPoly fill are base layers too
$(ECO_DIR)/$(1)/final/$(TOP).fill_nets.txt: $(ECO_DIR)/$(1)/final/$(TOP).def flow/fill_nets.tcl $(SDC_FUNC)
	$(LAYOUT_ENV) FILL_DEF=$$< FILL_NETS=$$@ $$(call run_layout,flow/fill_nets.tcl,$(ECO_DIR)/$(1)/fill_nets.log)

$(ECO_DIR)/$(1)/final/$(TOP).gds: $(ECO_DIR)/$(1)/final/$(TOP).merged.gds $(ECO_DIR)/$(1)/final/$(TOP).fill_nets.txt \
		$(FILL_OUTLINE) flow/fill.py
	$(PYTHON) flow/fill.py --gds $$< --def $(ECO_DIR)/$(1)/final/$(TOP).def --tech $(PLATFORM_DIR)/sg13g2.lyt \
		--lef $(GDS_LEFS) --nets $(ECO_DIR)/$(1)/final/$(TOP).fill_nets.txt --outline $(FILL_OUTLINE) \
		--macros $(SRAM_MASTERS) --threads $(THREADS) --out $$@ > $(ECO_DIR)/$(1)/fill.log 2>&1 || \
		(cat $(ECO_DIR)/$(1)/fill.log; exit 1)
endef

$(eval $(call eco_variant,release_1_3,eco/release-1.3.json))
$(eval $(call eco_variant,resize,$(ECO_CASES)/resize.json))

.PHONY: eco-checks eco-unchanged eco-unchanged-bad eco-release eco-release-bad eco-base-layers \
	eco-base-layers-bad eco-metal-only-bad eco-names-bad eco-spare-reset-bad eco-equivalence eco-equivalence-bad \
	eco-equivalence-layout-bad

eco-checks: eco-unchanged eco-unchanged-bad eco-release eco-release-bad eco-base-layers eco-base-layers-bad \
	eco-metal-only-bad eco-names-bad eco-spare-reset-bad eco-equivalence eco-equivalence-bad \
	eco-equivalence-layout-bad

# With the empty list of release 1.2, the final DEF must equal the routed one, comment lines aside.
# before, after, work folder
same_def = mkdir -p $(3) && sed '/^\#/d' $(1) > $(3)/before.def && sed '/^\#/d' $(2) > $(3)/after.def && \
	test -s $(3)/before.def && if cmp -s $(3)/before.def $(3)/after.def; then echo "$(2) equals $(1)"; \
	else diff $(3)/before.def $(3)/after.def | head -n 20; echo "error: $(2) differs from $(1)"; exit 1; fi

eco-unchanged: $(FLOW_DIR)/13_final.def $(RELEASE_BASE_DIR)/final/$(TOP).def
	$(call same_def,$(FLOW_DIR)/13_final.def,$(RELEASE_BASE_DIR)/final/$(TOP).def,$(ECO_DIR)/unchanged)

# one SRAM moved by a site
eco-unchanged-bad: $(FLOW_DIR)/13_final.def
	mkdir -p $(ECO_DIR)/unchanged-bad
	awk -v instance=u_bank0.u_sram.u_sram -f $(ECO_CASES)/move_instance.awk $(FLOW_DIR)/13_final.def \
		> $(ECO_DIR)/unchanged-bad/moved.def
	$(call expect_failure,$(call same_def,$(FLOW_DIR)/13_final.def,$(ECO_DIR)/unchanged-bad/moved.def,$(ECO_DIR)/unchanged-bad))

# The GDS and netlist of release 1.3, built from this tree with the empty list, have the SHA-256 of
# the release record, so the layouts compared below stand on the released base. A resized layout
# must differ.
RELEASE_SHA256 := eco/release-1.3.sha256
same_sha256 = cd $(1) && sha256sum --check $(abspath $(RELEASE_SHA256))

eco-release: $(RELEASE_BASE_GDS)
	$(call same_sha256,$(RELEASE_BASE_DIR)/final)

eco-release-bad: $(ECO_DIR)/resize/final/$(TOP).gds
	$(call expect_failure,$(call same_sha256,$(ECO_DIR)/resize/final))

# a metal-only change leaves every base layer of the release as it was, and a resize does not
eco-base-layers: $(FINAL_GDS) $(RELEASE_BASE_GDS) scripts/base_layers.py
	$(BASE_LAYERS) --layout $(FINAL_GDS)

eco-base-layers-bad: $(RELEASE_BASE_GDS) $(ECO_DIR)/resize/final/$(TOP).gds scripts/base_layers.py
	$(call expect_failure,$(BASE_LAYERS) --layout $(ECO_DIR)/resize/final/$(TOP).gds)

eco-metal-only-bad:
	mkdir -p $(ECO_DIR)/metal-only-bad
	$(call expect_failure,$(PYTHON) flow/eco_changes.py $(ECO_CASES)/resize_metal_only.json \
		--out $(ECO_DIR)/metal-only-bad/eco_changes.tcl 2> $(ECO_DIR)/metal-only-bad/refusal.txt)
	cat $(ECO_DIR)/metal-only-bad/refusal.txt
	grep -q "metal-only list refuses" $(ECO_DIR)/metal-only-bad/refusal.txt

# lists that name an instance, pin, net or master that the design lacks: the stage must refuse each
ECO_NAME_CASES := missing_instance missing_pin missing_net missing_master

eco-names-bad: $(FLOW_DIR)/13_final.odb
	for case in $(ECO_NAME_CASES); do \
		dir=$(ECO_DIR)/$$case; rm -rf $$dir; mkdir -p $$dir; \
		$(PYTHON) flow/eco_changes.py $(ECO_CASES)/$$case.json --out $$dir/eco_changes.tcl || exit 1; \
		ln -sfn $(abspath $(FLOW_DIR)/13_final.odb) $$dir/13_final.odb; \
		$(call expect_failure,$(LAYOUT_ENV) FLOW_RESULTS=$$dir $(call run_layout,flow/14_eco.tcl,$$dir/14_eco.log)); \
		grep "^eco refused" $$dir/14_eco.log || exit 1; \
		! test -e $$dir/14_eco.odb || exit 1; \
	done

# A spare flop taken into use with its reset left on the tie is refused by the list check. The
# stage then takes a clk_apb flop's reset from a clk_apb reset net, and refuses a clk_core reset
# net and a tie. The reset nets have made-up names, so the second list is written from the layout.
eco-spare-reset-bad: $(FLOW_DIR)/13_final.odb $(FLOW_DIR)/13_final.def $(ECO_CASES)/spare_reset_case.py
	dir=$(ECO_DIR)/spare-reset-kept; rm -rf $$dir; mkdir -p $$dir; \
	$(call expect_failure,$(PYTHON) flow/eco_changes.py $(ECO_CASES)/spare_flop_reset_kept.json \
		--out $$dir/eco_changes.tcl 2> $$dir/refusal.txt); \
	cat $$dir/refusal.txt; grep -q "spare_registers_0_flop_0 is taken into use" $$dir/refusal.txt
	dir=$(ECO_DIR)/spare-reset-domains; rm -rf $$dir; mkdir -p $$dir; \
	$(PYTHON) $(ECO_CASES)/spare_reset_case.py $(FLOW_DIR)/13_final.def $$dir/changes.json || exit 1; \
	core_net=$$($(PYTHON) -c 'import json, sys; print(json.load(sys.stdin)["changes"][2]["net"])' < $$dir/changes.json); \
	$(PYTHON) flow/eco_changes.py $$dir/changes.json --out $$dir/eco_changes.tcl || exit 1; \
	ln -sfn $(abspath $(FLOW_DIR)/13_final.odb) $$dir/13_final.odb; \
	$(call expect_failure,$(LAYOUT_ENV) FLOW_RESULTS=$$dir $(call run_layout,flow/14_eco.tcl,$$dir/14_eco.log)); \
	grep "^eco refused" $$dir/14_eco.log; \
	test $$(grep -c "^eco refused" $$dir/14_eco.log) -eq 2 || exit 1; \
	grep -q "^eco refused: $$core_net resets no register of the clock of spare_registers_0_flop_1" $$dir/14_eco.log || exit 1; \
	grep -q "^eco refused: spare_registers_0_high_0, the new reset of spare_input_0_flop_0, is a tie" $$dir/14_eco.log || exit 1; \
	! test -e $$dir/14_eco.odb

# The final netlist against the RTL, and against the RTL with the saturating counters of release 1.1
# taken out, which must fail. Work folder, patch options, netlist. The proof runs in two steps, the
# RTL against the synthesis netlist of rtl/ and that netlist against the final one, since in one
# step the prover left up to 159 engine compare points undecided at its budget; both steps are
# full proofs, so the final netlist equals the RTL.
eco_equivalence = dir=$(1); rm -rf $$dir && mkdir -p $$dir/rtl_synthesis/in $$dir/synthesis_layout/in && \
	cp -r rtl $$dir/rtl && \
	$(if $(2),patch -d $$dir -p1 $(2) &&) \
	$(let RTL_FILES,$(patsubst rtl/%,$(1)/rtl/%,$(RTL_FILES)),$(call reference,$(1)/rtl_synthesis/in/reference.v)) && \
	$(PYTHON) flow/strip_port.py scan_out < $(NETLIST) > $$dir/rtl_synthesis/in/netlist.v && \
	( $(call equivalence,$(1)/rtl_synthesis) ) && echo "$(1): the RTL equals the synthesis netlist" && \
	$(PYTHON) flow/strip_port.py scan_out < $(NETLIST) > $$dir/synthesis_layout/reference.v && \
	$(call netlist_reference,$$dir/synthesis_layout/reference.v,$$dir/synthesis_layout/in/reference.v) && \
	$(PYTHON) flow/strip_port.py scan_out < $(3) > $$dir/synthesis_layout/in/netlist.v && \
	( $(call equivalence,$(1)/synthesis_layout) ) && echo "$(1): the synthesis netlist equals $(3)"

SATURATION_PATCH := eco/release-1.1.patch

eco-equivalence: $(FINAL_DEF) $(NETLIST)
	$(call eco_equivalence,$(ECO_DIR)/equivalence,,$(FINAL_DIR)/$(TOP).v)

# A check that runs out of time fails too, so only a difference found counts here.
eco-equivalence-bad: $(FINAL_DEF) $(NETLIST)
	( $(call eco_equivalence,$(ECO_DIR)/equivalence-bad,-R < $(SATURATION_PATCH),$(FINAL_DIR)/$(TOP).v) ); status=$$?; \
		echo "equivalence against the RTL with wrapping counters: status $$status"; test $$status -eq $(equivalence_differs)

# The second step must find a final netlist with one register's input tied to 0.
eco-equivalence-layout-bad: $(FINAL_DEF) $(NETLIST) $(ECO_CASES)/tie_register_input.py
	mkdir -p $(ECO_DIR)/equivalence-layout-bad
	$(PYTHON) $(ECO_CASES)/tie_register_input.py 'u_regs.force_bypass$$_DFFE_PP0P_' < $(FINAL_DIR)/$(TOP).v \
		> $(ECO_DIR)/equivalence-layout-bad/tied.v
	( $(call eco_equivalence,$(ECO_DIR)/equivalence-layout-bad/check,,$(ECO_DIR)/equivalence-layout-bad/tied.v) ) \
		> $(ECO_DIR)/equivalence-layout-bad/steps.txt; status=$$?; cat $(ECO_DIR)/equivalence-layout-bad/steps.txt; \
		echo "equivalence against a final netlist with one register input tied: status $$status"; \
		test $$status -eq $(equivalence_differs) && grep -q "the RTL equals the synthesis netlist" $(ECO_DIR)/equivalence-layout-bad/steps.txt
