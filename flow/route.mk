# clock tree, routing, GDS and the sign-off views
ROUTE_COMMON := flow/route_settings.tcl flow/corners.tcl flow/report.tcl
FINAL_DIR := $(FLOW_DIR)/final
FINAL_DEF := $(FINAL_DIR)/$(TOP).def
FINAL_GDS := $(FINAL_DIR)/$(TOP).gds
HANDOFF_DIR := build/handoff
REPORT_DIR := $(FLOW_DIR)/reports
SIGNOFF_CONFIG := signoff/$(TOP).toml

.PHONY: cts global_route route final views views-check views-check-bad antenna-strict antenna-strict-bad signoff-timing signoff-route clock-tree clock-tree-bad \
	recovery-removal recovery-removal-bad utilization utilization-bad pulse-width pulse-width-bad

$(eval $(call stage,9_cts,$(FLOW_DIR)/7_repair.odb $(OUTLINE) $(ROUTE_COMMON)))
$(eval $(call stage,10_cts_repair,$(FLOW_DIR)/9_cts.odb $(ROUTE_COMMON)))
$(eval $(call stage,11_global_route,$(FLOW_DIR)/10_cts_repair.odb $(ROUTE_COMMON)))
$(eval $(call stage,12_detail_route,$(FLOW_DIR)/11_global_route.odb $(ROUTE_COMMON)))
$(eval $(call stage,13_final,$(FLOW_DIR)/12_detail_route.odb $(ROUTE_COMMON)))

cts: $(FLOW_DIR)/10_cts_repair.odb
global_route: $(FLOW_DIR)/11_global_route.odb
route: $(FLOW_DIR)/12_detail_route.odb

# the final stage writes the DEF, so the GDS is remade whenever that stage runs
$(FINAL_DEF): $(FLOW_DIR)/13_final.odb ;

# GDS: the routed DEF with the cells' own layouts
GDS_LEFS := $(SYNTH_TECH_LEF) $(SYNTH_STDCELL_LEF) $(SYNTH_MACRO_LEFS)
GDS_CELLS := $(call kit_view,gds,sg13g2_stdcell.gds,sg13g2_stdcell) \
	$(foreach m,$(SRAM_MASTERS),$(call kit_view,gds,$(m).gds,sg13g2_sram))

$(FINAL_GDS): $(FINAL_DEF) flow/merge_gds.py
	$(PYTHON) flow/merge_gds.py --def $(FINAL_DEF) --tech $(PLATFORM_DIR)/sg13g2.lyt \
		--lef $(GDS_LEFS) --gds $(GDS_CELLS) --out $@ > $(LOGS)/merge_gds.log 2>&1 || (cat $(LOGS)/merge_gds.log; exit 1)

final: $(FINAL_GDS)

# hand-off views
VIEW_NAMES := abstract slow typ fast func shift
VIEW_STAMPS := $(foreach v,$(VIEW_NAMES),$(HANDOFF_DIR)/.$(v))

$(HANDOFF_DIR)/.%: $(FLOW_DIR)/13_final.odb flow/views.tcl
	mkdir -p $(HANDOFF_DIR)
	$(LAYOUT_ENV) VIEW=$* HANDOFF_DIR=$(HANDOFF_DIR) $(call run_layout,flow/views.tcl,$(LOGS)/view_$*.log)
	touch $@

views: $(VIEW_STAMPS) $(FINAL_GDS)
	cp $(FINAL_GDS) $(FINAL_DIR)/$(TOP).v $(FINAL_DIR)/$(TOP).spef $(HANDOFF_DIR)/
	ls -l $(HANDOFF_DIR)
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

# sign-off runs between layouts, each in a folder of its own
signoff-timing: $(FINAL_DEF)
	signoff run $(SIGNOFF_CONFIG) --only slack,electrical,clocks --out build/signoff_timing

signoff-route: $(FINAL_GDS)
	signoff run $(SIGNOFF_CONFIG) --only timing,layout --out build/signoff_route

# the specification's targets that sign-off does not measure, on the flow's own extraction or,
# with CHECK_PARASITICS=build/signoff_route/parasitics, on sign-off's for the same layout
CHECK_SPEF := $(if $(CHECK_PARASITICS),CHECK_SPEF_SLOW=$(CHECK_PARASITICS)/slow_1p08V_125C.spef \
	CHECK_SPEF_FAST=$(CHECK_PARASITICS)/fast_1p32V_m40C.spef)

clock-tree: $(FLOW_DIR)/13_final.odb scripts/clock_tree.tcl scripts/load_layout.tcl
	$(LAYOUT_ENV) $(CHECK_SPEF) $(call run_layout,scripts/clock_tree.tcl,$(LOGS)/clock_tree.log)

recovery-removal: $(FLOW_DIR)/13_final.odb scripts/recovery_removal.tcl scripts/load_layout.tcl
	$(LAYOUT_ENV) $(CHECK_SPEF) $(call run_layout,scripts/recovery_removal.tcl,$(LOGS)/recovery_removal.log)

pulse-width: $(FLOW_DIR)/13_final.odb scripts/pulse_width.tcl scripts/load_layout.tcl
	$(LAYOUT_ENV) $(CHECK_SPEF) $(call run_layout,scripts/pulse_width.tcl,$(LOGS)/pulse_width.log)

utilization: $(FLOW_DIR)/13_final.odb scripts/utilization.tcl
	$(LAYOUT_ENV) CHECK_AREA=$(AREA_REPORT) $(call run_layout,scripts/utilization.tcl,$(LOGS)/utilization.log)

# each check must refuse a layout that misses its limit, here limits that no layout of this
# design meets: 50 ps of skew, 5 ns of recovery and removal slack, 60% starting utilization and
# clock pulses of 49.9% of the period
clock-tree-bad: $(FLOW_DIR)/13_final.odb
	! ( $(LAYOUT_ENV) CHECK_SKEW=0.05 $(call run_layout,scripts/clock_tree.tcl,$(LOGS)/clock_tree_bad.log) )

recovery-removal-bad: $(FLOW_DIR)/13_final.odb
	! ( $(LAYOUT_ENV) CHECK_MARGIN=5.0 $(call run_layout,scripts/recovery_removal.tcl,$(LOGS)/recovery_removal_bad.log) )

pulse-width-bad: $(FLOW_DIR)/13_final.odb
	! ( $(LAYOUT_ENV) CHECK_PULSE=0.499 $(call run_layout,scripts/pulse_width.tcl,$(LOGS)/pulse_width_bad.log) )

utilization-bad: $(FLOW_DIR)/13_final.odb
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
