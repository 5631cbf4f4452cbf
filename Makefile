SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

THREADS ?= 8
PYTHON ?= python3
PYTHON_EXE ?= python3

# the level to build: rxe, or its derivative rxe512 at 512 states, or either with the change in metal alone of
# release 1.6 (rxe_metal, rxe512_metal)
LEVEL ?= rxe
BASE_LEVEL := $(patsubst %_metal,%,$(LEVEL))
METAL_LEVEL := $(filter %_metal,$(LEVEL))
DESIGN_JSON := $(if $(filter rxe,$(LEVEL)),design.json,designs/$(LEVEL).json)
BASE_DESIGN_JSON := $(if $(filter rxe,$(BASE_LEVEL)),design.json,designs/$(BASE_LEVEL).json)
design_field = $(shell $(PYTHON) scripts/design.py $(1) $(DESIGN_JSON))
TOP := $(call design_field,top)
BUILD := build/$(LEVEL)
LOGS := $(BUILD)/logs
SIM_DIR := $(BUILD)/sim
CONFIG := signoff/$(LEVEL).toml
.PRECIOUS: $(BUILD)/%.check.stamp

include tools/tools.mk

# platform views
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
MACROS := fakeram_256x128 fakeram_256x64 fakeram7_64x256
slow_cells = $(foreach vt,$(1), \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
MACRO_LIBERTY := $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)

# synthesis maps to lvt, and layout repair may take every flavour
SYNTH_LIBERTY := $(call slow_cells,LVT) \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
	$(MACRO_LIBERTY)
LAYOUT_LIBERTY := $(call slow_cells,LVT RVT SLVT) $(MACRO_LIBERTY)
SYNTH_LEF := \
	$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
	$(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)

# design sources
RTL := $(call design_field,files)
BENCH_FILES := $(call design_field,bench_files)
BENCH_TOP := $(call design_field,bench_top)
BENCH_DEFINES := $(call design_field,bench_defines)
SDC_FUNC := constraints/rxe_func.sdc
SDC_SHIFT := constraints/rxe_shift.sdc

# layout stages in order, each reading the database of the one before
STAGES := floorplan pdn scan_swap global_place spares scan_stitch detail_place cts global_route detail_route eco eco_close fill
FLOW_SHARED := $(filter-out $(patsubst %,flow/%.tcl,$(STAGES)) flow/picture.tcl flow/metal_%.tcl,$(wildcard flow/*.tcl))
# the routed database with the extraction that the checks read: the last repair of a base level, or the change in
# metal alone, whose final database is timed on its own extraction
ROUTED := $(if $(METAL_LEVEL),fill,eco_close)
EQ_STAGE ?= detail_place
EARLY_STAGE ?= detail_place

.PHONY: scan-hold-paths
.PHONY: all test ci-layout ci-derivative sim synth $(STAGES) gds signoff-ci signoff-early equivalence signoff clean tools FORCE
.DEFAULT_GOAL := all
all: test

tools:
	@for tool in $(TOOL_COMMANDS) signoff verilator yosys yosys-abc openroad sta; do \
		command -v $$tool >/dev/null || { echo "missing tool: $$tool" >&2; exit 1; }; \
	done

# simulation
$(SIM_DIR)/bench.stamp: FORCE
	@$(PYTHON) scripts/stamp.py $@ $(RTL) $(BENCH_FILES) tools/tools.mk --value "$(SIM_VERSION) $(BENCH_DEFINES)"

$(SIM_DIR)/$(BENCH_TOP): $(SIM_DIR)/bench.stamp
	@mkdir -p $(SIM_DIR)
	$(SIM_BUILD) $(BENCH_DEFINES) --top-module $(BENCH_TOP) --Mdir $(SIM_DIR)/objects -o $(abspath $@) \
		$(BENCH_FILES) $(RTL) > $(SIM_DIR)/build.log 2>&1 || { tail -30 $(SIM_DIR)/build.log; exit 1; }

sim: $(SIM_DIR)/$(BENCH_TOP)
	$(PYTHON) scripts/run_bench.py $< $(SIM_DIR) $(DESIGN_JSON)

# bench runs beyond the twelve of the design file, which is as many as sign-off takes, each judged by its last line
# as sign-off judges a run
BENCH_EXTRA := flowclear backpressureclear ahbtail
BENCH_PERIOD_NS = $(shell $(PYTHON) -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' $(DESIGN_JSON))
.PHONY: bench-extra
bench-extra: $(SIM_DIR)/$(BENCH_TOP)
	@failed=""; \
	for run in $(BENCH_EXTRA); do \
		log=$(SIM_DIR)/extra_$$run.log; \
		code=0; \
		timeout 120 $< +test=$$run +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1 || code=$$?; \
		last=$$(grep -v "^- " $$log | grep . | tail -1 || true); \
		if [ $$code = 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then \
			echo "PASS  +test=$$run $$(sed -n "s/^FIGURE //p" $$log | tr "\n" " ")"; \
		else \
			echo "FAIL  +test=$$run, exit $$code, last line: $$last"; \
			failed="$$failed $$run"; \
		fi; \
	done; \
	if [ -n "$$failed" ]; then echo "bench runs failed:$$failed"; exit 1; fi

# synthesis
$(BUILD)/synth.stamp: FORCE
	@$(PYTHON) scripts/stamp.py $@ $(RTL) $(DESIGN_JSON) tools/synth.tcl tools/tools.mk $(SDC_FUNC) $(SYNTH_LIBERTY) $(SYNTH_LEF) \
		--value "$(SYNTH_VERSION)"

$(BUILD)/synth.v: $(BUILD)/synth.stamp
	@mkdir -p $(LOGS)
	RXE_BUILD=$(BUILD) RXE_TOP=$(TOP) RXE_THREADS=$(THREADS) RXE_SDC=$(SDC_FUNC) RXE_RTL="$(RTL)" \
		RXE_LIBERTY="$(SYNTH_LIBERTY)" RXE_LEF="$(SYNTH_LEF)" \
		$(SYNTH) > $(LOGS)/synth.log 2>&1 || { tail -30 $(LOGS)/synth.log; exit 1; }
	$(PYTHON) scripts/cells_by_unit.py $@ $(TOP) > $(BUILD)/cells_by_unit.txt
	@grep -h "FLOW-040" $(LOGS)/synth.log || true

synth: $(BUILD)/synth.v

# layout stages
define layout_stage
$(BUILD)/$(1).stamp: $(2) FORCE
	@$$(PYTHON) scripts/stamp.py $$@ flow/$(1).tcl $$(FLOW_SHARED) $$(SDC_FUNC) tools/tools.mk $(2) \
		--value "$$(PNR_VERSION) threads $$(THREADS)"

$(BUILD)/$(1).odb: $(BUILD)/$(1).stamp
	@mkdir -p $$(LOGS)
	RXE_BUILD=$$(BUILD) RXE_LEVEL=$$(LEVEL) RXE_TOP=$$(TOP) RXE_THREADS=$$(THREADS) RXE_SDC=$$(SDC_FUNC) RXE_NETLIST=$$(BUILD)/synth.v \
		$$(PNR) flow/$(1).tcl > $$(LOGS)/$(1).log 2>&1 || { tail -30 $$(LOGS)/$(1).log; rm -f $$@; exit 1; }

$(1): $(BUILD)/$(1).odb
endef

ifeq ($(METAL_LEVEL),)
$(eval $(call layout_stage,floorplan,$(BUILD)/synth.v flow/pins/$(LEVEL).csv))
$(eval $(call layout_stage,pdn,$(BUILD)/floorplan.odb))
$(eval $(call layout_stage,scan_swap,$(BUILD)/pdn.odb))
$(eval $(call layout_stage,global_place,$(BUILD)/scan_swap.odb))
$(eval $(call layout_stage,spares,$(BUILD)/global_place.odb))
$(eval $(call layout_stage,scan_stitch,$(BUILD)/spares.odb))
$(eval $(call layout_stage,detail_place,$(BUILD)/scan_stitch.odb))
$(eval $(call layout_stage,cts,$(BUILD)/detail_place.odb))
$(eval $(call layout_stage,global_route,$(BUILD)/cts.odb))
$(eval $(call layout_stage,detail_route,$(BUILD)/global_route.odb))
$(eval $(call layout_stage,eco,$(BUILD)/detail_route.odb))
$(eval $(call layout_stage,eco_close,$(BUILD)/eco.odb flow/eco.tcl))
$(eval $(call layout_stage,fill,$(BUILD)/eco_close.odb))
endif
$(BUILD)/gds.stamp: $(BUILD)/fill.odb FORCE
	@$(PYTHON) scripts/stamp.py $@ scripts/merge_gds.py $(BUILD)/fill.def

$(BUILD)/$(LEVEL).gds: $(BUILD)/gds.stamp
	$(PYTHON_EXE) scripts/merge_gds.py $(BUILD)/fill.def $@ --top $(TOP) > $(LOGS)/gds.log 2>&1 || { tail -30 $(LOGS)/gds.log; exit 1; }

gds: $(BUILD)/$(LEVEL).gds

# stage checks: constraints, macros, legal placement and supplies
$(BUILD)/%.check.stamp: $(BUILD)/%.odb FORCE
	@$(PYTHON) scripts/stamp.py $@ scripts/check_stage.tcl $(SDC_FUNC) tools/tools.mk $< \
		--value "$(PNR_VERSION) threads $(THREADS)"

$(BUILD)/%.checked: $(BUILD)/%.check.stamp
	RXE_BUILD=$(BUILD) RXE_LEVEL=$(LEVEL) RXE_TOP=$(TOP) RXE_THREADS=$(THREADS) RXE_SDC=$(SDC_FUNC) RXE_STAGE=$* RXE_LIBERTY="$(LAYOUT_LIBERTY)" \
		RXE_LEGAL=$(if $(filter floorplan pdn scan_swap global_place spares scan_stitch,$*),0,1) \
		$(PNR_CHECK) scripts/check_stage.tcl > $(LOGS)/check_$*.log 2>&1 || { grep -h "FAULT\|ERROR" $(LOGS)/check_$*.log | head -30; exit 1; }
	@tail -1 $(LOGS)/check_$*.log
	@touch $@

# equivalence of the last placed netlist with the rtl, scan held off
$(BUILD)/netlist.stamp: $(BUILD)/$(EQ_STAGE).odb FORCE
	@$(PYTHON) scripts/stamp.py $@ scripts/write_netlist.tcl $(FLOW_SHARED) $< --value "$(EQ_STAGE) $(PNR_VERSION)"

$(BUILD)/$(EQ_STAGE).v: $(BUILD)/netlist.stamp
	RXE_BUILD=$(BUILD) RXE_LEVEL=$(LEVEL) RXE_TOP=$(TOP) RXE_THREADS=$(THREADS) RXE_SDC=$(SDC_FUNC) RXE_STAGE=$(EQ_STAGE) \
		$(PNR) scripts/write_netlist.tcl > $(LOGS)/netlist_$(EQ_STAGE).log 2>&1 || { tail -20 $(LOGS)/netlist_$(EQ_STAGE).log; exit 1; }

equivalence: $(BUILD)/$(EQ_STAGE).v $(BUILD)/synth.v
	RXE_TOP=$(TOP) RXE_THREADS=$(THREADS) $(EQUIV) $(BUILD)/equivalence $< $(BUILD)/synth_stages "$(LAYOUT_LIBERTY)" "$(RTL)" \
		> $(LOGS)/equivalence.log 2>&1 || { tail -20 $(LOGS)/equivalence.log; exit 1; }
	@tail -1 $(LOGS)/equivalence.log

# equivalence of the rtl with the patched rtl of release 1.4, every output and register. The revision in ID[7:0]
# is the one intended difference, so the reference's ID constant is set to the new value first, and the edit must
# change exactly one line; the revision's tie cells are the one new file
RTL_REFERENCE := b4d652e
RTL_REFERENCE_DIR := build/rtl_reference
RTL_REFERENCE_ID := 32'h5258_4502
RTL_CURRENT_ID := {24'h5258_45, 8'h03}
RTL_NEW_FILES := rxe_revision.sv
RTL_EQ_LIBERTY := $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz $(MACRO_LIBERTY)
.PHONY: rtl-equivalence
rtl-equivalence:
	rm -rf $(RTL_REFERENCE_DIR)
	mkdir -p $(RTL_REFERENCE_DIR)
	git archive $(RTL_REFERENCE) rtl | tar -x -C $(RTL_REFERENCE_DIR) --strip-components=1
	test "$$(grep -c "$(RTL_REFERENCE_ID)" $(RTL_REFERENCE_DIR)/rxe_ahb.sv)" = 1
	sed -i "s/$(RTL_REFERENCE_ID)/$(RTL_CURRENT_ID)/" $(RTL_REFERENCE_DIR)/rxe_ahb.sv
	mkdir -p build/rtl_equivalence
	RXE_TOP=rxe_top RXE_THREADS=$(THREADS) RXE_EQ_NEW_FILES="$(RTL_NEW_FILES)" \
		$(RTL_EQUIV) build/rtl_equivalence $(RTL_REFERENCE_DIR) "$(RTL_EQ_LIBERTY)" \
		"$(shell $(PYTHON) scripts/design.py files design.json)" \
		> build/rtl_equivalence.log 2>&1 || { tail -20 build/rtl_equivalence.log; exit 1; }
	@tail -1 build/rtl_equivalence.log

# the power-up gate (eco/power_up_gate.patch), applied to a copy of the rtl and bench
PATCH := eco/power_up_gate.patch
PATCHED := build/patched
BASE_RTL := $(shell $(PYTHON) scripts/design.py files $(BASE_DESIGN_JSON))
PATCHED_RTL := $(patsubst %,$(PATCHED)/%,$(BASE_RTL))
PATCHED_BUILD := $(PATCHED)/$(BASE_LEVEL)
.PHONY: patched-sources patched-synth
$(PATCHED)/applied.stamp: FORCE
	@$(PYTHON) scripts/stamp.py $@ rtl tb $(PATCH)

$(PATCHED)/applied: $(PATCHED)/applied.stamp
	rm -rf $(PATCHED)/rtl $(PATCHED)/tb
	mkdir -p $(PATCHED)
	cp -r rtl tb $(PATCHED)/
	patch -p1 --quiet --no-backup-if-mismatch -d $(PATCHED) < $(PATCH)
	@touch $@

patched-sources: $(PATCHED)/applied

$(PATCHED_BUILD)/synth.stamp: $(PATCHED)/applied FORCE
	@$(PYTHON) scripts/stamp.py $@ $(PATCHED_RTL) $(BASE_DESIGN_JSON) tools/synth.tcl tools/tools.mk $(SDC_FUNC) \
		$(SYNTH_LIBERTY) $(SYNTH_LEF) --value "$(SYNTH_VERSION)"

$(PATCHED_BUILD)/synth.v: $(PATCHED_BUILD)/synth.stamp
	@mkdir -p $(PATCHED_BUILD)/logs
	RXE_BUILD=$(PATCHED_BUILD) RXE_TOP=$(TOP) RXE_THREADS=$(THREADS) RXE_SDC=$(SDC_FUNC) RXE_RTL="$(PATCHED_RTL)" \
		RXE_LIBERTY="$(SYNTH_LIBERTY)" RXE_LEF="$(SYNTH_LEF)" \
		$(SYNTH) > $(PATCHED_BUILD)/logs/synth.log 2>&1 || { tail -30 $(PATCHED_BUILD)/logs/synth.log; exit 1; }

patched-synth: $(PATCHED_BUILD)/synth.v

# power-up with rst_n low before the first clk edge, from a start state with the core reset register clear and
# both outputs' registers set: the patched rtl passes, while the released rtl and its layouts fail (run r42)
POWERUP_NETLIST ?= $(if $(METAL_LEVEL),$(BUILD)/$(LEVEL).v,$(BUILD)/synth.v)
POWERUP_CORE := $(if $(filter rxe512_top,$(TOP)),--define RXE_CORE=dut.rxe)
POWERUP_BENCH := $(PATCHED)/tb/powerup_tb.sv
.PHONY: powerup powerup-released powerup-netlist
powerup: $(PATCHED)/applied
	$(PYTHON) scripts/powerup_check.py --simulator "$(SIM_RUN)" --work $(PATCHED_BUILD)/powerup --define RXE_DUT=$(TOP) \
		$(POWERUP_CORE) --files "$(MACRO_MODELS) $(CELL_MODELS) $(PATCHED_RTL) $(POWERUP_BENCH)"

powerup-released: $(PATCHED)/applied
	$(PYTHON) scripts/powerup_check.py --simulator "$(SIM_RUN)" --work $(BUILD)/powerup --define RXE_DUT=$(TOP) \
		$(POWERUP_CORE) --files "$(MACRO_MODELS) $(CELL_MODELS) $(BASE_RTL) $(POWERUP_BENCH)"

powerup-netlist: $(PATCHED)/applied
	$(PYTHON) scripts/powerup_check.py --simulator "$(SIM_RUN)" --work $(dir $(POWERUP_NETLIST))powerup_netlist \
		--define RXE_DUT=$(TOP) --files "$(MACRO_MODELS) tb/scan_clock_gates.sv $(POWERUP_BENCH)" \
		--netlist $(POWERUP_NETLIST) --liberty "$(call slow_cells,LVT RVT SLVT)" --liberty-reader "$(LIBERTY_READER)"

# release 1.6, the power-up gate in metal alone on the final layouts of release 1.5 (levels rxe_metal and
# rxe512_metal, outside ci). The base levels no longer lay out as 1.5 did, since the corrected input delay of rst_n
# changes the order of the repair after the clock tree, so the start is rebuilt from the files of the release
# commit, and its digest must equal the committed one
RELEASE_15 := 8801d13
RELEASE_15_DIR := build/release15
START := $(RELEASE_15_DIR)/build/$(BASE_LEVEL)
.PHONY: release15-layout metal-equivalence

$(RELEASE_15_DIR)/source.stamp: FORCE
	@$(PYTHON) scripts/stamp.py $@ --value "$(RELEASE_15)"

$(RELEASE_15_DIR)/source: $(RELEASE_15_DIR)/source.stamp
	rm -rf $(RELEASE_15_DIR)/tree
	mkdir -p $(RELEASE_15_DIR)/tree $(RELEASE_15_DIR)/build
	git archive $(RELEASE_15) | tar -x -C $(RELEASE_15_DIR)/tree
	ln -s ../build $(RELEASE_15_DIR)/tree/build
	@touch $@

# the release's own makefile and stamps decide what to redo
release15-layout: $(RELEASE_15_DIR)/source
	$(MAKE) -C $(RELEASE_15_DIR)/tree LEVEL=$(BASE_LEVEL) THREADS=8 FLOW_HOME=$(FLOW_HOME) build/$(BASE_LEVEL)/fill.odb
	sha256sum < $(START)/fill.def | cut -d " " -f 1 > $(START)/fill.def.sha256

ifneq ($(METAL_LEVEL),)
$(START)/fill.odb $(START)/fill.def.sha256 $(START)/scan_chains.txt: release15-layout

# the edit onto spare cells and the revision's tie cells
$(BUILD)/metal_edit.stamp: $(START)/fill.def.sha256 FORCE
	@$(PYTHON) scripts/stamp.py $@ flow/metal_edit.tcl $(FLOW_SHARED) tools/tools.mk $(START)/fill.def.sha256 \
		--value "$(PNR_VERSION) threads $(THREADS)"

$(BUILD)/metal_edit.def: $(BUILD)/metal_edit.stamp
	@mkdir -p $(LOGS)
	RXE_BUILD=$(BUILD) RXE_THREADS=$(THREADS) RXE_METAL_START=$(START)/fill.odb \
		$(PNR) flow/metal_edit.tcl > $(LOGS)/metal_edit.log 2>&1 || { tail -20 $(LOGS)/metal_edit.log; rm -f $@; exit 1; }
	@grep -h "^metal edit" $(LOGS)/metal_edit.log

# the touched nets, routed with every other net held, and spliced into the edited layout; each step's stamp holds the
# stamp of the step before, whose output changes only with it
$(BUILD)/metal_route.stamp: $(BUILD)/metal_edit.def FORCE
	@$(PYTHON) scripts/stamp.py $@ flow/metal_route.tcl $(FLOW_SHARED) tools/tools.mk $(BUILD)/metal_edit.stamp \
		--value "$(PNR_VERSION) threads $(THREADS)"

$(BUILD)/metal_route.def: $(BUILD)/metal_route.stamp
	RXE_BUILD=$(BUILD) RXE_THREADS=$(THREADS) \
		$(PNR) flow/metal_route.tcl > $(LOGS)/metal_route.log 2>&1 || { tail -20 $(LOGS)/metal_route.log; rm -f $@; exit 1; }
	@grep -h "^metal route" $(LOGS)/metal_route.log

$(BUILD)/metal_spliced.stamp: $(BUILD)/metal_route.def FORCE
	@$(PYTHON) scripts/stamp.py $@ scripts/splice_def.py $(BUILD)/metal_route.stamp

$(BUILD)/metal_spliced.def: $(BUILD)/metal_spliced.stamp
	$(PYTHON) scripts/splice_def.py $(BUILD)/metal_edit.def $(BUILD)/metal_route.def $(BUILD)/metal_touched.txt $@

# checks, extraction and the timing of the paths through the change
$(BUILD)/fill.stamp: $(BUILD)/metal_spliced.def FORCE
	@$(PYTHON) scripts/stamp.py $@ flow/metal_finish.tcl flow/extract.tcl $(FLOW_SHARED) $(SDC_FUNC) tools/tools.mk \
		$(BUILD)/metal_spliced.stamp --value "$(PNR_VERSION) threads $(THREADS)"

$(BUILD)/fill.odb: $(BUILD)/fill.stamp
	RXE_BUILD=$(BUILD) RXE_THREADS=$(THREADS) RXE_SDC=$(SDC_FUNC) \
		$(PNR) flow/metal_finish.tcl > $(LOGS)/metal_finish.log 2>&1 || { tail -20 $(LOGS)/metal_finish.log; rm -f $@; exit 1; }
	@grep "^metal" $(LOGS)/metal_finish.log | grep -v ": none$$"

$(BUILD)/fill.def: $(BUILD)/fill.odb
$(BUILD)/scan_chains.txt: $(START)/scan_chains.txt
	cp $< $@
endif

# the change's netlist against the patched rtl, scan held off
metal-equivalence: $(PATCHED_BUILD)/synth.v $(BUILD)/fill.odb
	RXE_BUILD=$(BUILD) RXE_STAGE=fill RXE_THREADS=$(THREADS) RXE_SDC=$(SDC_FUNC) \
		$(PNR) scripts/write_netlist.tcl > $(LOGS)/netlist.log 2>&1 || { tail -20 $(LOGS)/netlist.log; exit 1; }
	RXE_TOP=$(TOP) RXE_THREADS=$(OWN_THREADS) $(EQUIV) $(BUILD)/equivalence $(BUILD)/fill.v $(PATCHED_BUILD)/synth_stages \
		"$(LAYOUT_LIBERTY)" "$(PATCHED_RTL)" > $(LOGS)/equivalence.log 2>&1 || { tail -20 $(LOGS)/equivalence.log; exit 1; }
	@tail -1 $(LOGS)/equivalence.log

# sign-off
signoff-ci:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/ci-$(LEVEL)

signoff-early: $(BUILD)/$(EARLY_STAGE).odb
	signoff run $(CONFIG) --early $(BUILD)/$(EARLY_STAGE).def

SIGNOFF_ARGS ?=
signoff: gds view-files $(if $(METAL_LEVEL),$(PATCHED_BUILD)/synth.v $(START)/fill.def.sha256)
	signoff run $(CONFIG) $(SIGNOFF_ARGS)
	$(MAKE) own-checks

# every level in turn, each from synthesis or its start layout to its own checks
.PHONY: signoff-all
signoff-all:
	$(MAKE) LEVEL=rxe signoff
	$(MAKE) LEVEL=rxe512 signoff
	$(MAKE) LEVEL=rxe_metal signoff
	$(MAKE) LEVEL=rxe512_metal signoff

# continuous integration
# the bench build of sign-off and the layout checks share no files, so they run side by side
ci-layout: $(BUILD)/detail_place.checked
	$(PYTHON) scripts/check_floorplan.py $(BUILD) --stage detail_place
	$(MAKE) equivalence
	$(MAKE) signoff-early

# the derivative is synthesized but not placed in ci, so its early checks run on the synthesized netlist
ci-derivative:
	$(MAKE) LEVEL=rxe512 synth
	signoff run signoff/rxe512.toml --early build/rxe512/synth.v
	$(MAKE) LEVEL=rxe512 signoff-ci

# the levels of release 1.6: the patched bench, and the early checks on the patched synthesis
.PHONY: ci-metal
ci-metal:
	@for level in rxe rxe512; do \
		$(MAKE) LEVEL=$${level}_metal patched-synth || exit 1; \
		signoff run signoff/$${level}_metal.toml --only lock,design,bench --out build/signoff/ci-$${level}_metal || exit 1; \
		signoff run signoff/$${level}_metal.toml --early build/patched/$$level/synth.v || exit 1; \
	done

test: tools
	$(MAKE) -j 4 --output-sync=target signoff-ci ci-layout ci-derivative ci-metal
	$(MAKE) LEVEL=rxe bench-extra
	$(MAKE) LEVEL=rxe powerup
	$(MAKE) LEVEL=rxe512 powerup
	$(PYTHON) -m pytest -q tests

clean:
	rm -rf $(BUILD) $(SIM_DIR)

FORCE:

# project checks beyond the sign-off command, run on the outputs already built
OWN := $(BUILD)/own-checks
OWN_THREADS := 4
OWN_NETLIST ?= $(BUILD)/$(LEVEL).v
OWN_CHAINS ?= $(BUILD)/scan_chains.txt
OWN_LAYOUT ?= $(BUILD)/fill.def
OWN_SPEF ?= $(BUILD)/$(LEVEL).spef
SLVT_LIMIT_PCT := 32
REPORT_LATENCY_MAX := 11
FEEDTHROUGH_LATENCY := 2
LAYOUT_LEF := $(SYNTH_LEF) $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
BASE_BENCH_FILES := $(shell $(PYTHON) scripts/design.py bench_files $(BASE_DESIGN_JSON))
MACRO_MODELS := $(filter tb/models/fakeram%,$(BASE_BENCH_FILES))
CELL_MODELS := $(filter tb/models/ICG% tb/models/TIE%,$(BASE_BENCH_FILES))
OWN_CHECKS := $(if $(filter rxe,$(LEVEL)),rtl-equivalence) scan-shift xprop vt-share layout-figures bench-latency views \
	hold-margin abstract-trial $(if $(METAL_LEVEL),powerup-netlist cell-changes)
.PHONY: own-checks $(OWN_CHECKS)

scan-shift: $(if $(METAL_LEVEL),$(BUILD)/scan_chains.txt)
	$(PYTHON) scripts/scan_shift.py --netlist $(OWN_NETLIST) --chains $(OWN_CHAINS) \
		--liberty "$(call slow_cells,LVT RVT SLVT)" --models "$(MACRO_MODELS) tb/scan_clock_gates.sv" \
		--simulator "$(SIM_BUILD)" --liberty-reader "$(LIBERTY_READER)" --work $(OWN)/scan_shift --jobs $(OWN_THREADS) \
		--top $(TOP)

xprop:
	$(PYTHON) scripts/xprop_check.py --simulator "$(SIM_RUN)" --work $(OWN)/xprop --define RXE_DUT=$(TOP) \
		--files "$(MACRO_MODELS) $(CELL_MODELS) $(RTL) $(if $(METAL_LEVEL),$(PATCHED)/)tb/xprop_tb.sv"

# a change in metal alone against its start layout, cell by cell: names, sizes, places and orientations. It stands in
# for sign-off's counts of added and removed cells, which take a cell with no pin connected for an absent one
cell-changes:
	$(PYTHON) scripts/cell_changes.py $(START)/fill.def $(BUILD)/fill.def

vt-share:
	$(PYTHON) scripts/vt_share.py $(OWN_NETLIST) --slvt-limit-pct $(SLVT_LIMIT_PCT)

layout-figures:
	$(PYTHON) scripts/layout_figures.py --tool "$(LAYOUT_READER)" --layout $(OWN_LAYOUT) --spef $(OWN_SPEF) \
		--sdc $(SDC_FUNC) --lef "$(LAYOUT_LEF)" --liberty "$(LAYOUT_LIBERTY)" --threads $(OWN_THREADS) \
		--log $(OWN)/layout_figures.log

bench-latency: $(SIM_DIR)/$(BENCH_TOP)
	$(PYTHON) scripts/bench_latency.py $< --work $(OWN)/bench --design $(DESIGN_JSON) --report-max $(REPORT_LATENCY_MAX) \
		--feedthrough $(FEEDTHROUGH_LATENCY)

# every check runs, and the target fails if any of them did
own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
		start=$$(date +%s); \
		$(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
		echo "$$check took $$(( $$(date +%s) - start )) s"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; \
	echo "own checks passed"

# scan-input hold paths of the final layout at the fast corner, by how each chain link shares its clock
scan-hold-paths:
	@test -f $(BUILD)/fill.odb || { echo "no final layout: run make gds first"; exit 1; }
	RXE_BUILD=$(BUILD) RXE_LEVEL=$(LEVEL) RXE_TOP=$(TOP) RXE_THREADS=$(THREADS) RXE_SDC=$(SDC_FUNC) RXE_STAGE=fill RXE_SPEF=$(BUILD)/$(ROUTED).spef \
		RXE_PATHS=$(BUILD)/scan_hold_paths.tsv $(PNR) scripts/scan_hold_paths.tcl > $(LOGS)/scan_hold_paths.log 2>&1
	@grep -A 9 "^scan hold paths" $(LOGS)/scan_hold_paths.log

# the final layout's hold buffers by the paths that they delay
.PHONY: hold-buffers
hold-buffers: $(BUILD)/$(ROUTED).odb
	RXE_BUILD=$(BUILD) RXE_LEVEL=$(LEVEL) RXE_TOP=$(TOP) RXE_THREADS=$(THREADS) RXE_STAGE=$(ROUTED) RXE_SDC=$(SDC_FUNC) RXE_TABLE=$(BUILD)/hold_buffers.tsv \
		$(PNR) scripts/hold_buffers.tcl > $(LOGS)/hold_buffers.log 2>&1 || { tail -20 $(LOGS)/hold_buffers.log; exit 1; }
	@grep "^hold buffers" $(LOGS)/hold_buffers.log

# the known risks of the plan on the final layout: worst setup slack of the chain links between groups, the byte
# address, the context bus and the feedthrough, and the track use of the routed wires in the bands, over the middle
# pair of each group and over the pairs between groups
.PHONY: risk-paths
risk-paths: $(BUILD)/$(ROUTED).odb $(BUILD)/fill.def
	RXE_BUILD=$(BUILD) RXE_LEVEL=$(LEVEL) RXE_TOP=$(TOP) RXE_THREADS=$(THREADS) RXE_STAGE=$(ROUTED) RXE_SDC=$(SDC_FUNC) \
		RXE_SPEF=$(BUILD)/$(ROUTED).spef $(PNR) scripts/risk_paths.tcl > $(LOGS)/risk_paths.log 2>&1 \
		|| { tail -20 $(LOGS)/risk_paths.log; exit 1; }
	@grep "^risk " $(LOGS)/risk_paths.log | grep -v "^risk box"
	@for nets in "ft_|feedthrough" "context_sram.sram (rd_out|wd_in)"; do \
		$(PYTHON) scripts/track_use.py $(BUILD)/fill.def --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
			--boxes-from $(LOGS)/risk_paths.log --nets "$$nets" || exit 1; \
	done

# clock arrival at the port registers against the port reference, one corner a session
.PHONY: port-clocks
port-clocks: $(BUILD)/$(ROUTED).odb
	@for corner in $(VIEW_CORNERS); do \
		RXE_BUILD=$(BUILD) RXE_LEVEL=$(LEVEL) RXE_TOP=$(TOP) RXE_THREADS=$(THREADS) RXE_STAGE=$(ROUTED) RXE_SDC=$(SDC_FUNC) RXE_SPEF=$(BUILD)/$(ROUTED).spef \
			RXE_CORNER=$$corner $(PNR) scripts/port_clocks.tcl > $(LOGS)/port_clocks_$$corner.log 2>&1 \
			|| { tail -20 $(LOGS)/port_clocks_$$corner.log; exit 1; }; \
		grep "^port clocks" $(LOGS)/port_clocks_$$corner.log; \
	done

# the flow's hold slack after the last repair against sign-off's, endpoint by endpoint at the fast corner in each
# mode, and against a flat reading with the hand-off spef, as a top would read the block; needs a sign-off run of
# this layout in HOLD_REPORT
HOLD_REPORT ?= build/signoff/$(LEVEL)
HOLD_WORK := $(BUILD)/hold_margin
HOLD_MARGIN_PS = $(shell sed -n 's/^set hold_margin \([0-9.]*\)$$/\1/p' flow/common.tcl)
.PHONY: hold-margin
hold-margin: $(BUILD)/$(ROUTED).odb $(BUILD)/$(LEVEL).spef
	@mkdir -p $(HOLD_WORK)
	@for mode in $(VIEW_MODES); do \
		held=$$(test $$mode = func && echo RXE_SCAN_EN=0 || true); \
		env $$held RXE_BUILD=$(BUILD) RXE_LEVEL=$(LEVEL) RXE_TOP=$(TOP) RXE_THREADS=$(THREADS) RXE_STAGE=$(ROUTED) RXE_SDC=constraints/rxe_$$mode.sdc \
			RXE_SPEF=$(BUILD)/$(ROUTED).spef RXE_SLACKS=$(HOLD_WORK)/flow_$$mode.tsv \
			$(PNR) scripts/hold_slacks.tcl > $(LOGS)/hold_flow_$$mode.log 2>&1 || { tail -20 $(LOGS)/hold_flow_$$mode.log; exit 1; }; \
		env $$held RXE_BUILD=$(BUILD) RXE_LEVEL=$(LEVEL) RXE_TOP=$(TOP) RXE_THREADS=$(THREADS) RXE_STAGE=$(ROUTED) RXE_SDC=constraints/rxe_$$mode.sdc \
			RXE_SPEF=$(BUILD)/$(LEVEL).spef RXE_CORNER=fast RXE_NO_DRIVERS=1 RXE_SLACKS=$(HOLD_WORK)/flat_$$mode.tsv \
			$(PNR) scripts/hold_slacks.tcl > $(LOGS)/hold_flat_$$mode.log 2>&1 || { tail -20 $(LOGS)/hold_flat_$$mode.log; exit 1; }; \
	done
	$(PYTHON) scripts/hold_margin.py --margin-ps $(HOLD_MARGIN_PS) \
		$(foreach mode,$(VIEW_MODES),--mode $(mode) $(HOLD_WORK)/flow_$(mode).tsv $(HOLD_WORK)/flat_$(mode).tsv \
			$(HOLD_REPORT)/timing/$(mode)/FF/sta.tsv)

# the hand-off spef against sign-off's extraction of the same layout, net by net; needs a sign-off run of this
# layout in HOLD_REPORT
.PHONY: spef-compare
spef-compare: $(BUILD)/$(LEVEL).spef
	$(PYTHON) scripts/spef_compare.py $< $(HOLD_REPORT)/parasitics/SS.spef

# every port's worst slack of the final layout with the hand-off spef against sign-off's extraction, setup at the
# slow corner and hold at the fast one; needs a sign-off run of this layout in HOLD_REPORT
PORT_SLACKS := $(BUILD)/port_slacks
.PHONY: port-slack-gap
port-slack-gap: $(BUILD)/fill.odb $(BUILD)/$(LEVEL).spef
	@mkdir -p $(PORT_SLACKS)
	@for corner in $(VIEW_CORNERS); do \
		extracted=$(HOLD_REPORT)/parasitics/$$(test $$corner = slow && echo SS || echo FF).spef; \
		test -s $$extracted || { echo "no sign-off parasitics $$extracted" >&2; exit 1; }; \
		for reading in signoff:$$extracted handoff:$(BUILD)/$(LEVEL).spef; do \
			name=$${reading%%:*}_$$corner; \
			RXE_BUILD=$(BUILD) RXE_LEVEL=$(LEVEL) RXE_TOP=$(TOP) RXE_THREADS=$(THREADS) RXE_STAGE=fill RXE_SDC=$(SDC_FUNC) \
				RXE_SPEF=$${reading#*:} RXE_CORNER=$$corner RXE_SCAN_EN=0 RXE_SLACKS=$(PORT_SLACKS)/$$name.tsv \
				$(PNR) scripts/port_slacks.tcl > $(LOGS)/port_slacks_$$name.log 2>&1 || { tail -20 $(LOGS)/port_slacks_$$name.log; exit 1; }; \
		done; \
		$(PYTHON) scripts/port_slack_gap.py $(PORT_SLACKS)/signoff_$$corner.tsv $(PORT_SLACKS)/handoff_$$corner.tsv || exit 1; \
	done

# layout picture for the README, drawn by openroad from the final DEF with its legend added by ImageMagick
# highlighting needs the GUI, so openroad starts it on an offscreen display
PICTURE ?= doc/images/$(LEVEL)_layout.png
$(PICTURE): $(BUILD)/fill.odb flow/picture.tcl
	@mkdir -p $(LOGS) doc/images
	QT_QPA_PLATFORM=offscreen RXE_BUILD=$(BUILD) RXE_LEVEL=$(LEVEL) RXE_PICTURE_STAGE=fill RXE_PICTURE=$(abspath $@) RXE_PICTURE_WIDTH=800 \
		openroad -gui -exit -no_init -no_splash flow/picture.tcl > $(LOGS)/picture.log 2>&1 || { tail -20 $(LOGS)/picture.log; exit 1; }

.PHONY: picture
picture: $(PICTURE)

# the spare groups by band and the revision tie cells, marked on the final layout
SPARE_PICTURE ?= $(BUILD)/spares.png
.PHONY: spare-picture
spare-picture: $(BUILD)/fill.odb scripts/spare_picture.tcl
	@mkdir -p $(LOGS) $(dir $(SPARE_PICTURE))
	QT_QPA_PLATFORM=offscreen RXE_BUILD=$(BUILD) RXE_PICTURE=$(abspath $(SPARE_PICTURE)) \
		openroad -gui -exit -no_init -no_splash scripts/spare_picture.tcl > $(LOGS)/spare_picture.log 2>&1 \
		|| { tail -20 $(LOGS)/spare_picture.log; exit 1; }
	@grep "^spare picture" $(LOGS)/spare_picture.log

# the cells that a change in metal alone takes, marked on its final layout
METAL_PICTURE ?= $(BUILD)/metal_change.png
.PHONY: metal-picture
metal-picture: $(BUILD)/fill.odb scripts/metal_picture.tcl
	@mkdir -p $(LOGS) $(dir $(METAL_PICTURE))
	QT_QPA_PLATFORM=offscreen RXE_BUILD=$(BUILD) RXE_PICTURE=$(abspath $(METAL_PICTURE)) \
		openroad -gui -exit -no_init -no_splash scripts/metal_picture.tcl > $(LOGS)/metal_picture.log 2>&1 \
		|| { tail -20 $(LOGS)/metal_picture.log; exit 1; }
	@grep "^metal picture" $(LOGS)/metal_picture.log

# hand-off views of the final layout
VIEW_CORNERS := slow fast
VIEW_MODES := func shift
VIEW_LAYOUT := $(BUILD)/$(LEVEL).v $(BUILD)/$(LEVEL)_power.v $(BUILD)/$(LEVEL).lef $(BUILD)/$(LEVEL).spef $(BUILD)/$(LEVEL)_pins.csv
VIEW_TIMING := $(VIEW_CORNERS:%=$(BUILD)/$(LEVEL)_%.lib)
VIEW_SDC := $(VIEW_MODES:%=$(BUILD)/$(LEVEL)_%.sdc)
VIEWS := $(BUILD)/$(LEVEL).gds $(VIEW_LAYOUT) $(VIEW_TIMING) $(VIEW_SDC)
VIEW_SCRIPTS := scripts/write_views.tcl scripts/write_mode_sdc.tcl flow/views.tcl flow/common.tcl flow/extract.tcl
.PHONY: views view-files

$(BUILD)/views.stamp: $(BUILD)/fill.odb FORCE
	@$(PYTHON) scripts/stamp.py $@ $(VIEW_SCRIPTS) $(SDC_FUNC) $(SDC_SHIFT) tools/tools.mk $< --value "$(PNR_VERSION)"

$(VIEW_LAYOUT) &: $(BUILD)/views.stamp
	@mkdir -p $(LOGS)
	RXE_BUILD=$(BUILD) RXE_LEVEL=$(LEVEL) RXE_TOP=$(TOP) RXE_THREADS=$(THREADS) RXE_SDC=$(SDC_FUNC) \
		$(PNR) scripts/write_views.tcl > $(LOGS)/views.log 2>&1 || { tail -30 $(LOGS)/views.log; exit 1; }

VIEW_SESSION := tools/timing_view.tcl
$(BUILD)/timing_views.stamp: FORCE
	@$(PYTHON) scripts/stamp.py $@ scripts/derate_view.py $(VIEW_SESSION)

# each corner's view comes from a session that loads that corner alone, since with both loaded the fast view
# takes the slow clock-to-output; the sessions share one copy of the constraints, so they run in turn
# the model derates setup and hold arcs but not clock-to-output arcs, so those are scaled afterwards
# by the constraints' factors; RXE_THREADS, not THREADS, keeps the sessions to 4 threads, since THREADS
# goes into the layout stamps
# the session starts from the tool layer's script, which sets how the router times a gate whose inputs
# share one net, and then runs flow/views.tcl
VIEW_THREADS := 4
$(VIEW_TIMING) &: $(BUILD)/views.stamp $(BUILD)/timing_views.stamp $(BUILD)/$(LEVEL).spef
	@for corner in $(VIEW_CORNERS); do \
		rm -f $(BUILD)/$(LEVEL)_$$corner.lib; \
		echo "timing view $$corner"; \
		RXE_BUILD=$(BUILD) RXE_LEVEL=$(LEVEL) RXE_TOP=$(TOP) RXE_THREADS=$(VIEW_THREADS) RXE_SDC=$(SDC_FUNC) RXE_CORNER=$$corner \
			$(PNR) $(VIEW_SESSION) > $(LOGS)/views_$$corner.log 2>&1 || { tail -30 $(LOGS)/views_$$corner.log; exit 1; }; \
		test -s $(BUILD)/$(LEVEL)_$$corner.lib || { echo "no timing view of corner $$corner" >&2; exit 1; }; \
		$(PYTHON) scripts/derate_view.py $(BUILD)/$(LEVEL)_$$corner.lib --sdc $(SDC_FUNC) || exit 1; \
	done

# the functional mode holds scan_en low, as sign-off does
MODE_VARIABLES_func := RXE_SCAN_EN=0
$(VIEW_SDC): $(BUILD)/$(LEVEL)_%.sdc: $(BUILD)/views.stamp $(BUILD)/$(LEVEL).spef constraints/rxe_%.sdc
	RXE_BUILD=$(BUILD) RXE_LEVEL=$(LEVEL) RXE_TOP=$(TOP) RXE_THREADS=$(THREADS) RXE_SDC=constraints/rxe_$*.sdc RXE_VIEW=$@ $(MODE_VARIABLES_$*) \
		$(PNR) scripts/write_mode_sdc.tcl > $(LOGS)/sdc_$*.log 2>&1 || { tail -30 $(LOGS)/sdc_$*.log; exit 1; }

view-files: $(VIEWS)

# the own check of the views: names, sides and sizes, and every arc of every port but the clocks against the
# block's timing at both corners
# the die of each level, fixed with its outline
VIEW_DIE_UM_rxe := 332.64x168.48
VIEW_DIE_UM_rxe512 := 371.52x187.92
VIEW_DIE_UM := $(VIEW_DIE_UM_$(BASE_LEVEL))
# limits from the views of runs r15 (rxe) and r19 (rxe512), all 1,255 ports with arcs at both corners: at most
# 0.4 ps optimistic and 1.5 ps pessimistic, with each output arc looked up at the outside load plus the pin's
# own capacitance and with the inputs of a gate that share one net timed one at a time, as sign-off times them
VIEW_OPTIMISM := 1 0
VIEW_PESSIMISM := 3 0
# THREADS timer sessions at once, of one thread each, shared out between the corners
VIEW_TIMER := sta -no_init -exit -threads 1
fast_cells = $(subst _SS_,_FF_,$(call slow_cells,$(1)))

views: view-files
	$(PYTHON) scripts/check_views.py --views $(BUILD) --level $(LEVEL) --top $(TOP) --die $(VIEW_DIE_UM) \
		--corner slow "$(call slow_cells,LVT RVT SLVT) $(MACRO_LIBERTY)" \
		--corner fast "$(call fast_cells,LVT RVT SLVT) $(MACRO_LIBERTY)" \
		$(foreach mode,$(VIEW_MODES),--mode $(mode) constraints/rxe_$(mode).sdc) \
		--rules $(PLATFORM_DIR)/rcx_patterns.rules --optimism $(VIEW_OPTIMISM) --pessimism $(VIEW_PESSIMISM) \
		--timer "$(VIEW_TIMER)" --work $(OWN)/views --jobs $(THREADS)

# abstract trial: a top that places and routes the block from its lef abstract, outside ci
TRIAL := $(BUILD)/abstract_trial
TRIAL_LEF ?= $(BUILD)/$(LEVEL).lef
TRIAL_BLOCK_NETLIST ?= $(BUILD)/$(LEVEL).v
TRIAL_CHECK = RXE_TRIAL_LEF=$(TRIAL_LEF) RXE_TRIAL_LAYOUT=$(TRIAL)/rxe_trial.def RXE_TRIAL_DRC=$(TRIAL)/rxe_trial_drc.rpt \
	FLOW_HOME=$(FLOW_HOME) $(PNR) scripts/abstract_trial_check.tcl > $(TRIAL)/check.log 2>&1 \
	|| { grep -h "^trial\|FAULT\|ERROR\|Error" $(TRIAL)/check.log | head -30; exit 1; }; \
	grep -h "^trial\|^abstract trial" $(TRIAL)/check.log
.PHONY: abstract-trial abstract-trial-check

# the block's stages run on 8 threads, the trial on 4
abstract-trial abstract-trial-check: THREADS := 4
abstract-trial:
	@for view in $(TRIAL_LEF) $(TRIAL_BLOCK_NETLIST); do \
		test -f $$view || { echo "no block view $$view: run make view-files first" >&2; exit 1; }; \
	done
	@mkdir -p $(TRIAL)
	$(PYTHON) scripts/abstract_trial_top.py $(TRIAL_BLOCK_NETLIST) $(TRIAL)/rxe_trial.v --block $(TOP)
	RXE_BUILD=$(TRIAL) RXE_THREADS=$(THREADS) RXE_TRIAL_LEF=$(TRIAL_LEF) RXE_TRIAL_NETLIST=$(TRIAL)/rxe_trial.v \
		FLOW_HOME=$(FLOW_HOME) $(PNR) scripts/abstract_trial.tcl > $(TRIAL)/layout.log 2>&1 \
		|| { tail -30 $(TRIAL)/layout.log; exit 1; }
	@grep -h "^trial" $(TRIAL)/layout.log
	@$(TRIAL_CHECK)

# the check alone, on a trial layout already written
abstract-trial-check:
	@$(TRIAL_CHECK)
