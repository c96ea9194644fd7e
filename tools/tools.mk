# synthesis: gatesyn runs tools/synth.tcl with the settings below
SYNTH_STDCELL_LIB := $(call kit_view,lib,sg13g2_stdcell_slow_1p08V_125C.lib,sg13g2_stdcell)
SYNTH_MACRO_LIBS := $(foreach m,$(SRAM_MASTERS),$(call kit_view,lib,$(m)_slow_1p08V_125C.lib,sg13g2_sram))
SYNTH_MACRO_LEFS := $(foreach m,$(SRAM_MASTERS),$(call kit_view,lef,$(m).lef,sg13g2_sram))
SYNTH_TECH_LEF := $(call kit_view,lef,sg13g2_tech.lef,sg13g2_stdcell)
SYNTH_STDCELL_LEF := $(call kit_view,lef,sg13g2_stdcell.lef,sg13g2_stdcell)

synthesize = SYNTH_TOP=$(TOP) SYNTH_DIR=$(1) SYNTH_RTL="$(RTL_FILES)" SYNTH_SDC=$(SDC_FUNC) CORE_PERIOD=$(LAYOUT_CORE_PERIOD) \
	SYNTH_THREADS=$(THREADS) SYNTH_STDCELL_LIB=$(SYNTH_STDCELL_LIB) \
	SYNTH_MACRO_LIBS="$(SYNTH_MACRO_LIBS)" SYNTH_TECH_LEF=$(SYNTH_TECH_LEF) \
	SYNTH_STDCELL_LEF=$(SYNTH_STDCELL_LEF) SYNTH_MACRO_LEFS="$(SYNTH_MACRO_LEFS)" \
	gatesyn --run-record $(1)/run.json tools/synth.tcl > $(1)/synth.log 2>&1

# layout: laypnr runs each stage script of flow/ in a session of its own
run_layout = laypnr -exit $(1) > $(2) 2>&1 && tools/layout_log_check.sh $(2)

# equivalence of the last netlist of the flow against the RTL
reference = gatesyn ref --top $(TOP) --lib $(SYNTH_STDCELL_LIB) $(foreach l,$(SYNTH_MACRO_LIBS),--lib $(l)) \
	--remove-port scan_out --threads $(THREADS) -o $(1) --findings $(1).found $(RTL_FILES)
# eqcheck refuses a path through a link and inputs in its working folder: it runs in the real
# folder behind build/, with its inputs one folder below
equivalence_libs = $(subst $(space),$(comma) ,$(foreach l,$(SYNTH_STDCELL_LIB) $(SYNTH_MACRO_LIBS),'$(l)'))
equivalence = cp -r $(SYNTH_DIR)/stages $(1)/in/stages && \
	sed -e 's|@TOP@|$(TOP)|g' -e 's|@THREADS@|$(THREADS)|g' -e "s|@LIBS@|$(equivalence_libs)|g" \
	tools/equivalence.yaml > $(1)/job.yaml && \
	cd $$(realpath $(1)) && eqcheck --config job.yaml > eqcheck.log 2>&1
# a netlist taken as the reference of an equivalence run, with no black boxes beyond the macros
# of the Liberty files: $(1) netlist, $(2) reference
netlist_reference = cp $(1) $(2) && : > $(2).boxes
# exit status of a found difference, apart from 2 for no answer within the budget
equivalence_differs := 1

# simulation
simulate = poppy sim

# zero-delay simulation in four states, every register starting unknown: $(1) file list,
# $(2) cell and SRAM models, $(3) top modules, $(4) seed, $(5) plusargs, $(6) log
SIMULATION_THREADS ?= 4
simulate_zero_delay = poppy sim --timescale 1ns/1ps -nospecify --threads $(SIMULATION_THREADS) -f $(1) \
	$(foreach m,$(2),-v $(m)) $(foreach t,$(3),--top $(t)) --seed $(4) $(5) > $(6) 2>&1

# a start with every register and memory word at 1, in place of the four-state start
SIMULATION_ONES_START := --two-state=1 --two-state-module $(TOP)
