TOP := gowanda_rfc
.DEFAULT_GOAL := repair
THREADS ?= 8
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
export PDK_ROOT FLOW_HOME

KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
# the flow platform's view where it has one, as sign-off reads them, else the PDK's
kit_view = $(firstword $(wildcard $(PLATFORM_DIR)/$(1)/$(2)) $(KIT_REF)/$(3)/$(1)/$(2))
SRAM_MASTERS := RM_IHPSG13_1P_2048x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
SDC_FUNC := constraints/func.sdc
SDC_SHIFT := constraints/shift.sdc
# clk_core period that synthesis and the layout aim at, from the flow's settings
LAYOUT_CORE_PERIOD := $(shell sed -n 's/^set layout_core_period //p' flow/settings.tcl)

RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
SYNTH_DIR := build/synth
FLOW_DIR := build/flow

include tools/tools.mk

NETLIST := $(SYNTH_DIR)/$(TOP).synth.v
AREA_REPORT := $(SYNTH_DIR)/area.txt
OUTLINE := $(if $(wildcard flow/outline.tcl),flow/outline.tcl,$(FLOW_DIR)/outline.tcl)
LOGS := $(FLOW_DIR)/logs
STAGE_COMMON := flow/common.tcl flow/settings.tcl $(SDC_FUNC)
LAYOUT_ENV := FLOW_RESULTS=$(FLOW_DIR) FLOW_THREADS=$(THREADS) FLOW_TOP=$(TOP) \
	FLOW_NETLIST=$(NETLIST) FLOW_OUTLINE=$(OUTLINE)

.PHONY: synth cell-count outline floorplan scan_swap pdn global_place scan_stitch detail_place repair \
	ci-place early-def check-floorplan check-floorplan-bad check-spares-bad equivalence place-report clean-flow FORCE

FORCE:

comma := ,
empty :=
space := $(empty) $(empty)

# synthesis
synth: $(NETLIST)

$(SYNTH_DIR)/inputs.hash: FORCE
	@$(PYTHON) flow/stamp.py $@ $(RTL_FILES) $(SDC_FUNC) flow/settings.tcl tools/synth.tcl tools/tools.mk

$(NETLIST): $(SYNTH_DIR)/inputs.hash
	@test -n "$(RTL_FILES)" || (echo "error: no RTL files (design.json)" >&2; exit 1)
	mkdir -p $(SYNTH_DIR)
	$(call synthesize,$(SYNTH_DIR))
	@cat $(AREA_REPORT)

$(AREA_REPORT): $(NETLIST)

# the routed database of release 1.2, built from the commit of its tag, against which sign-off's
# [frozen] table holds the outline, ports, pins and pin order, and make floorplan-release the macro
# places and the supply grid
RELEASE_BASE_COMMIT := 7edf9a3
RELEASE_BASE_TREE := build/release_1_2
RELEASE_BASE_DEF := $(RELEASE_BASE_TREE)/build/flow/final/$(TOP).def

.PHONY: release-1.2-def floorplan-release floorplan-release-bad
release-1.2-def: $(RELEASE_BASE_DEF)

$(RELEASE_BASE_DEF):
	rm -rf $(RELEASE_BASE_TREE) && mkdir -p $(RELEASE_BASE_TREE)
	git archive $(RELEASE_BASE_COMMIT) | tar -x -C $(RELEASE_BASE_TREE)
	env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL $(MAKE) -C $(RELEASE_BASE_TREE) build/flow/final/$(TOP).def THREADS=$(THREADS) > $(RELEASE_BASE_TREE)/build.log 2>&1 || \
		(tail -n 20 $(RELEASE_BASE_TREE)/build.log; exit 1)

floorplan-release: $(RELEASE_BASE_DEF) $(FLOW_DIR)/final/$(TOP).def scripts/floorplan_release.py
	$(PYTHON) scripts/floorplan_release.py $(RELEASE_BASE_DEF) $(FLOW_DIR)/final/$(TOP).def

# one SRAM moved by a site
floorplan-release-bad: $(RELEASE_BASE_DEF) $(FLOW_DIR)/final/$(TOP).def scripts/floorplan_release.py
	mkdir -p $(FLOW_DIR)/floorplan-release-bad
	awk -v instance=u_bank0.u_sram.u_sram -f tests/cases/eco/move_instance.awk $(FLOW_DIR)/final/$(TOP).def \
		> $(FLOW_DIR)/floorplan-release-bad/moved.def
	$(call expect_failure,$(PYTHON) scripts/floorplan_release.py $(RELEASE_BASE_DEF) $(FLOW_DIR)/floorplan-release-bad/moved.def)

# cell count of every implemented MULT_COUNT, with the same synthesis settings
MULT_COUNTS := 8 12
COUNT_DIR := build/count

cell-count: $(foreach m,$(MULT_COUNTS),$(COUNT_DIR)/m$(m)/area.txt)
	$(PYTHON) scripts/cell_count.py $(foreach m,$(MULT_COUNTS),$(m)=$(COUNT_DIR)/m$(m))

$(COUNT_DIR)/m%/inputs.hash: FORCE
	@mkdir -p $(dir $@)
	@$(PYTHON) flow/stamp.py $@ $(RTL_FILES) $(SDC_FUNC) flow/settings.tcl tools/synth.tcl tools/tools.mk

$(COUNT_DIR)/m%/area.txt: $(COUNT_DIR)/m%/inputs.hash
	SYNTH_PARAMETERS=MULT_COUNT=$* $(call synthesize,$(COUNT_DIR)/m$*)

# outline from the synthesized area
outline: $(OUTLINE)

$(FLOW_DIR)/outline.tcl: $(AREA_REPORT) flow/floorplan.py
	mkdir -p $(FLOW_DIR)
	$(PYTHON) flow/floorplan.py --area $(AREA_REPORT) \
		--tcl $@ --json $(FLOW_DIR)/outline.json

# layout stages, each redone when the content of its inputs changes
define stage
$(FLOW_DIR)/$(1).inputs: FORCE $(2)
	@$(PYTHON) flow/stamp.py $$@ flow/$(1).tcl $(STAGE_COMMON) $(2)

$(FLOW_DIR)/$(1).odb: $(FLOW_DIR)/$(1).inputs
	mkdir -p $(LOGS)
	$(LAYOUT_ENV) $$(call run_layout,flow/$(1).tcl,$(LOGS)/$(1).log)
endef

$(eval $(call stage,1_floorplan,$(NETLIST) $(OUTLINE) flow/release_pins.tcl))
$(eval $(call stage,2_scan_swap,$(FLOW_DIR)/1_floorplan.odb flow/scan_swap.tcl))
$(eval $(call stage,3_pdn,$(FLOW_DIR)/2_scan_swap.odb))
$(eval $(call stage,4_global_place,$(FLOW_DIR)/3_pdn.odb flow/ties.tcl flow/spares.tcl))
$(eval $(call stage,5_scan_stitch,$(FLOW_DIR)/4_global_place.odb $(FLOW_DIR)/synchronizers.txt flow/scan_stitch.tcl))
$(eval $(call stage,6_detail_place,$(FLOW_DIR)/5_scan_stitch.odb))
$(eval $(call stage,7_repair,$(FLOW_DIR)/6_detail_place.odb))

$(FLOW_DIR)/synchronizers.txt: $(NETLIST) flow/synchronizers.py
	mkdir -p $(FLOW_DIR)
	$(PYTHON) flow/synchronizers.py $(NETLIST) > $@

floorplan: $(FLOW_DIR)/1_floorplan.odb
scan_swap: $(FLOW_DIR)/2_scan_swap.odb
pdn: $(FLOW_DIR)/3_pdn.odb
global_place: $(FLOW_DIR)/4_global_place.odb
scan_stitch: $(FLOW_DIR)/5_scan_stitch.odb
detail_place: $(FLOW_DIR)/6_detail_place.odb
repair: $(FLOW_DIR)/7_repair.odb

# CI: the flow through global placement, scan stitch and legalization, its checks, and the
# placed DEF. The checks read the legal placement, since global placement leaves cells across
# the edges of blockages.
ci-place: $(FLOW_DIR)/placed.def check-floorplan check-floorplan-bad check-spares-bad equivalence

$(FLOW_DIR)/placed.checks: $(FLOW_DIR)/6_detail_place.odb flow/check_place.tcl
	$(LAYOUT_ENV) FLOW_STAGE=6_detail_place $(call run_layout,flow/check_place.tcl,$(LOGS)/check_place.log)
	touch $@

$(FLOW_DIR)/placed.def: $(FLOW_DIR)/placed.checks flow/export.tcl
	$(LAYOUT_ENV) FLOW_STAGE=6_detail_place $(call run_layout,flow/export.tcl,$(LOGS)/export.log)

early-def: $(FLOW_DIR)/placed.def

check-floorplan: $(FLOW_DIR)/placed.def
	$(PYTHON) scripts/check_floorplan.py --def $(FLOW_DIR)/placed.def --outline $(basename $(OUTLINE)).json \
		--chains $(FLOW_DIR)/scan_chains.json --synchronizers $(FLOW_DIR)/synchronizers.txt --settings flow/settings.tcl \
		--lef $(call kit_view,lef,sg13g2_stdcell.lef,sg13g2_stdcell)

# the check must refuse a floorplan that breaks its rules
BAD_FLOORPLAN := tests/cases/floorplan_bad
check-floorplan-bad:
	! $(PYTHON) scripts/check_floorplan.py --def $(BAD_FLOORPLAN)/placed.def --outline $(BAD_FLOORPLAN)/outline.json \
		--chains $(BAD_FLOORPLAN)/chains.json --synchronizers $(BAD_FLOORPLAN)/synchronizers.txt --settings flow/settings.tcl

# the spare cell rules on generated placements: one good, then each fault alone
SPARE_CASES := $(FLOW_DIR)/spare_cases
SPARE_CHECK = $(PYTHON) scripts/check_floorplan.py --only spares --outline $(BAD_FLOORPLAN)/outline.json --settings flow/settings.tcl

check-spares-bad:
	$(PYTHON) tests/cases/spares/make_cases.py --out $(SPARE_CASES)
	$(SPARE_CHECK) --def $(SPARE_CASES)/good.def
	for c in incomplete reach clock; do $(SPARE_CHECK) --def $(SPARE_CASES)/$$c.def; test $$? -eq 1 || exit 1; done
	$(SPARE_CHECK) --def $(SPARE_CASES)/good.def --chains $(SPARE_CASES)/chains.json; test $$? -eq 1

# equivalence of the placed, stitched netlist against the RTL
EQUIV_DIR := $(FLOW_DIR)/equivalence
equivalence: $(FLOW_DIR)/placed.def
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	$(call reference,$(EQUIV_DIR)/in/reference.v)
	$(PYTHON) flow/strip_port.py scan_out < $(FLOW_DIR)/placed.v > $(EQUIV_DIR)/in/netlist.v
	$(call equivalence,$(EQUIV_DIR))

# placement report: slack by unit, congestion at global route, a picture
place-report: $(FLOW_DIR)/7_repair.odb flow/8_place_report.tcl
	$(LAYOUT_ENV) $(call run_layout,flow/8_place_report.tcl,$(LOGS)/8_place_report.log)
	PICTURE_DEF=$(FLOW_DIR)/7_repair.def PICTURE_PNG=$(FLOW_DIR)/placed.png QT_QPA_PLATFORM=offscreen \
		openroad -no_splash -exit flow/picture.tcl > $(LOGS)/picture.log 2>&1

clean-flow:
	rm -rf $(FLOW_DIR)/*.odb $(FLOW_DIR)/*.inputs $(FLOW_DIR)/logs

# clock tree, routing, GDS and the sign-off views
-include flow/route.mk

# testbench, models, sign-off and CI
-include tests/tests.mk
