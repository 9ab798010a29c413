# ============================================================================
# backend.mk -- clock trees, routing and the final views
# ============================================================================

FINAL_DIR    := $(BUILD)/final
KLAYOUT      ?= klayout

export FINAL_DIR

.PHONY: cts decap decap-cells decap-report decap-report-selftest decap-budget decap-budget-selftest macro-ir macro-ir-selftest \
        power-classes power-classes-selftest drc-markers drc-markers-selftest groute droute vt-swap eco finish gds

# ============================================================================
# Clock trees
# ============================================================================

CTS_INPUTS        := $(PNR_DIR)/repair.odb $(PNR_DIR)/cts_budget.tcl $(SDC) flow/setup.tcl flow/clock_sizes.tcl flow/cts.tcl
CTS_REPAIR_INPUTS := $(PNR_DIR)/cts.odb $(PNR_DIR)/cts_budget.tcl $(SDC) flow/setup.tcl flow/clock_sizes.tcl flow/cts_repair.tcl

# Tree settings from the clock slew limit
$(PNR_DIR)/cts_budget.tcl: flow/cts_budget.py
	python3 flow/cts_budget.py --platform $(PLATFORM_DIR) --out $@

$(PNR_DIR)/cts.sha256: $(CTS_INPUTS) FORCE
	$(call stamp,$(CTS_INPUTS))
$(PNR_DIR)/cts.odb: $(PNR_DIR)/cts.sha256
	$(call run_stage,cts,cts.tcl)

$(PNR_DIR)/cts_repair.sha256: $(CTS_REPAIR_INPUTS) FORCE
	$(call stamp,$(CTS_REPAIR_INPUTS))
$(PNR_DIR)/cts_repair.odb: $(PNR_DIR)/cts_repair.sha256
	$(call run_stage,cts_repair,cts_repair.tcl)

cts: $(PNR_DIR)/cts_repair.odb

# ============================================================================
# Decoupling capacitance
# ============================================================================

DECAP_INPUTS      := $(PNR_DIR)/cts_repair.odb $(SDC) flow/setup.tcl flow/decap.tcl flow/decap_cells.tsv

$(PNR_DIR)/decap.sha256: $(DECAP_INPUTS) FORCE
	$(call stamp,$(DECAP_INPUTS))
$(PNR_DIR)/decap.odb: $(PNR_DIR)/decap.sha256
	$(call run_stage,decap,decap.tcl)

decap: $(PNR_DIR)/decap.odb

# The cell figures are committed, and rebuilt from the kit's netlists with
# ngspice and openvaf only when asked
decap-cells:
	python3 flow/decap_cap.py --out flow/decap_cells.tsv

DECAP_DB     ?= $(FINAL_DIR)/diffa_cae.odb
DECAP_POWER  ?=

decap-report:
	@mkdir -p $(REPORT_DIR)
	DECAP_DB=$(DECAP_DB) DECAP_POWER=$(DECAP_POWER) $(OPENROAD) flow/report_decap.tcl \
	    2>&1 | tee $(REPORT_DIR)/decap.log

# The repaired placement comes ahead of the decap stage and has none, so
# the report must fail on it
decap-report-selftest: $(PNR_DIR)/repair.odb
	@if DECAP_DB=$(PNR_DIR)/repair.odb $(OPENROAD) flow/report_decap.tcl > /dev/null 2>&1; then \
	    echo "report_decap.tcl passed a database without decap cells"; exit 1; \
	fi
	@echo "report_decap.tcl refuses a database without decap cells, as it must"

# Decap budget from the switching window of the final database, with the
# power, activity and parasitics of a sign-off run on it
SIGNOFF_DIR  ?= $(BUILD)/signoff/full

decap-budget: $(LIB_COPIES) $(MACRO_COPIES)
	@mkdir -p $(REPORT_DIR)
	python3 flow/decap_budget.py --db $(DECAP_DB) --signoff $(SIGNOFF_DIR) --lib-dir $(LIB_DIR) \
	    --sdc $(SDC) --work $(BUILD)/decap_budget --threads $(THREADS) 2>&1 | tee $(REPORT_DIR)/decap_budget.log

decap-budget-selftest:
	python3 flow/decap_budget.py --selftest

# Static IR drop at each macro by class, from the sign-off's node voltages
macro-ir:
	@mkdir -p $(REPORT_DIR)
	python3 flow/macro_ir.py --ir $(SIGNOFF_DIR)/ir --def $(FINAL_DIR)/diffa_cae.def \
	    | tee $(REPORT_DIR)/macro_ir.log

macro-ir-selftest:
	python3 flow/macro_ir.py --selftest

# Power of a sign-off run by cell class and leakage by threshold flavour,
# with the class sums held to the report's groups. The netlist must be the
# one the sign-off read.
POWER_REPORT    ?= $(SIGNOFF_DIR)/report.json
POWER_INSTANCES ?= $(SIGNOFF_DIR)/power/instances.tsv
POWER_NETLIST   ?= $(FINAL_DIR)/diffa_cae.v
POWER_SPLIT     ?= u_datapath
POWER_LIMITS    ?= $(SIGNOFF_TOML:.toml=.limits.toml)

power-classes:
	@mkdir -p $(REPORT_DIR)
	python3 flow/power_classes.py --report $(POWER_REPORT) --instances $(POWER_INSTANCES) \
	    --netlist $(POWER_NETLIST) --sdc $(SDC) --limits $(POWER_LIMITS) $(addprefix --split ,$(POWER_SPLIT)) \
	    | tee $(REPORT_DIR)/power_classes.rst

# The table must refuse a missing column, a short line, an instance that
# the netlist lacks, a missing file, a connection by position, and a
# report whose clock power holds the registers' clock pins
POWER_CASES  := tests/cases/power_classes
POWER_GOOD   := --report $(POWER_CASES)/report.json --instances $(POWER_CASES)/instances.tsv \
                --netlist $(POWER_CASES)/netlist.v --sdc $(POWER_CASES)/clocks.sdc \
                --limits $(POWER_CASES)/limits.toml --split u_datapath

power-classes-selftest:
	python3 flow/power_classes.py $(POWER_GOOD) | tail -1
	@for bad in instances:bad_column.tsv instances:bad_line.tsv instances:bad_instance.tsv \
	            instances:absent.tsv netlist:bad_netlist.v report:bad_sum.json; do \
	    option=$${bad%%:*}; file=$(POWER_CASES)/$${bad#*:}; \
	    if message=$$(python3 flow/power_classes.py $(POWER_GOOD) --$$option $$file 2>&1 > /dev/null); then \
	        echo "power_classes.py accepted $$file"; exit 1; \
	    fi; \
	    echo "$$message" | grep "^power_classes: FAIL" \
	        || { echo "$$message"; echo "power_classes.py stopped on $$file without a verdict"; exit 1; }; \
	done
	@echo "power_classes.py refuses all six bad cases, as it must"

# Markers of a sign-off DRC run by rule and by location class (cell, macro
# edge, power grid, routing), with the routed nets. A marker in no class
# fails the target.
DRC_MARKERS  ?= $(SIGNOFF_DIR)/drc/violations.txt
DRC_DEF      ?= $(FINAL_DIR)/diffa_cae.def
DRC_LEF      ?= $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                $(foreach vt,L SL R,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)

drc-markers:
	@mkdir -p $(REPORT_DIR)
	python3 flow/drc_markers.py --markers $(DRC_MARKERS) --def $(DRC_DEF) $(addprefix --lef ,$(DRC_LEF)) \
	    | tee $(REPORT_DIR)/drc_markers.rst

# The good case must give the expected table, and the script must refuse
# an unparsed line and a marker that lies in no class
DRC_CASES    := tests/cases/drc_markers
DRC_CASE     := --def $(DRC_CASES)/tiny.def --lef $(DRC_CASES)/tiny.lef

drc-markers-selftest:
	python3 flow/drc_markers.py --markers $(DRC_CASES)/good.txt $(DRC_CASE) | diff - $(DRC_CASES)/good.rst
	@for bad in bad_line bad_marker; do \
	    if message=$$(python3 flow/drc_markers.py --markers $(DRC_CASES)/$$bad.txt $(DRC_CASE) 2>&1 > /dev/null); then \
	        echo "drc_markers.py accepted $$bad.txt"; exit 1; \
	    fi; \
	    echo "$$message" | grep "^drc_markers: FAIL" \
	        || { echo "$$message"; echo "drc_markers.py stopped on $$bad.txt without a verdict"; exit 1; }; \
	done
	@echo "drc_markers.py gives the expected classes and refuses both bad cases, as it must"

# ============================================================================
# Routing
# ============================================================================

GROUTE_INPUTS     := $(PNR_DIR)/decap.odb $(SDC) flow/setup.tcl flow/clock_sizes.tcl flow/groute.tcl
DROUTE_INPUTS     := $(PNR_DIR)/groute.odb $(SDC) flow/setup.tcl flow/droute.tcl

$(PNR_DIR)/groute.sha256: $(GROUTE_INPUTS) FORCE
	$(call stamp,$(GROUTE_INPUTS))
$(PNR_DIR)/groute.odb: $(PNR_DIR)/groute.sha256
	$(call run_stage,groute,groute.tcl)

$(PNR_DIR)/droute.sha256: $(DROUTE_INPUTS) FORCE
	$(call stamp,$(DROUTE_INPUTS))
$(PNR_DIR)/droute.odb: $(PNR_DIR)/droute.sha256
	$(call run_stage,droute,droute.tcl)

groute: $(PNR_DIR)/groute.odb
droute: $(PNR_DIR)/droute.odb

# ============================================================================
# Threshold mix on the routed database
# ============================================================================

# RVT and the typical corner are read from LIB_DIR, so the copies are
# inputs here
VT_SWAP_INPUTS    := $(PNR_DIR)/droute.odb $(SDC) flow/setup.tcl flow/vt_swap.tcl $(LIB_COPIES) $(MACRO_COPIES)

$(PNR_DIR)/vt_swap.sha256: $(VT_SWAP_INPUTS) FORCE
	$(call stamp,$(VT_SWAP_INPUTS))
$(PNR_DIR)/vt_swap.odb: $(PNR_DIR)/vt_swap.sha256
	$(call run_stage,vt_swap,vt_swap.tcl)

vt-swap: $(PNR_DIR)/vt_swap.odb

# ============================================================================
# Timing ECO on the routed database
# ============================================================================

ECO_INPUTS        := $(PNR_DIR)/vt_swap.odb $(SDC) flow/setup.tcl flow/eco.tcl

$(PNR_DIR)/eco.sha256: $(ECO_INPUTS) FORCE
	$(call stamp,$(ECO_INPUTS))
$(PNR_DIR)/eco.odb: $(PNR_DIR)/eco.sha256
	$(call run_stage,eco,eco.tcl)

eco: $(PNR_DIR)/eco.odb

# ============================================================================
# Final views
# ============================================================================

FINISH_INPUTS     := $(PNR_DIR)/eco.odb $(SDC) flow/setup.tcl flow/finish.tcl
GDS_INPUTS        := $(FINAL_DIR)/diffa_cae.def flow/gds.py

# The database, DEF, netlist and SPEF come from one run
$(FINAL_DIR)/finish.sha256: $(FINISH_INPUTS) FORCE
	$(call stamp,$(FINISH_INPUTS))
$(FINAL_DIR)/diffa_cae.odb: $(FINAL_DIR)/finish.sha256
	$(call run_stage,finish,finish.tcl)
$(FINAL_DIR)/diffa_cae.def $(FINAL_DIR)/diffa_cae.v $(FINAL_DIR)/diffa_cae.spef: $(FINAL_DIR)/diffa_cae.odb

$(FINAL_DIR)/gds.sha256: $(GDS_INPUTS) FORCE
	$(call stamp,$(GDS_INPUTS))
$(FINAL_DIR)/diffa_cae.gds: $(FINAL_DIR)/gds.sha256
	@mkdir -p $(LOG_DIR)
	$(KLAYOUT) -zz -rd def_file=$(FINAL_DIR)/diffa_cae.def -rd gds_file=$@ \
	    -r flow/gds.py 2>&1 | tee $(LOG_DIR)/gds.log

finish: $(FINAL_DIR)/diffa_cae.odb
gds:    $(FINAL_DIR)/diffa_cae.gds

# ============================================================================
# Metal-only ECO on a release
# ============================================================================

# ECO_FILE lists connection changes of a routed release (ECO_BASE, with
# its .def and .gds beside it). ECO_DIR then holds the views as FINAL_DIR
# does, so that views and sign-off can be pointed at it.
ECO_BASE     ?=
ECO_FILE     ?=
ECO_DIR      ?= $(BUILD)/eco_metal
ECO_LOWEST   ?= M1
PYTHON_EXE   ?= python3
ECO_LOG      := $(ECO_DIR)/work/logs

.PHONY: eco-metal metal-only metal-only-selftest

eco-metal: libs
	@test -n "$(ECO_FILE)" || { echo "eco-metal: no ECO_FILE given"; exit 1; }
	@test -s "$(ECO_BASE)" || { echo "eco-metal: ECO_BASE names no routed database"; exit 1; }
	@mkdir -p $(ECO_LOG)
	@start=$$(date +%s); \
	ECO_BASE=$(ECO_BASE) ECO_FILE=$(ECO_FILE) PNR_DIR=$(ECO_DIR)/work \
	    $(OPENROAD) flow/eco_metal.tcl 2>&1 | tee $(ECO_LOG)/eco_metal.log; \
	PNR_DIR=$(ECO_DIR)/work FINAL_DIR=$(ECO_DIR) \
	    $(OPENROAD) flow/finish.tcl 2>&1 | tee $(ECO_LOG)/finish.log; \
	$(KLAYOUT) -zz -rd def_file=$(ECO_DIR)/diffa_cae.def -rd gds_file=$(ECO_DIR)/diffa_cae.gds \
	    -r flow/gds.py 2>&1 | tee $(ECO_LOG)/gds.log; \
	echo "eco-metal $$(( $$(date +%s) - start )) s" | tee $(ECO_LOG)/eco_metal.time

# GDS layers of the ECO against the release. Cells and fill are judged by
# the sign-off's frozen check.
metal-only:
	$(PYTHON_EXE) flow/metal_only.py $(basename $(ECO_BASE)).gds $(ECO_DIR)/diffa_cae.gds \
	    --lowest $(ECO_LOWEST) | tee $(ECO_DIR)/metal_only.txt

# The check must reject a release with one cell resized
metal-only-selftest:
	ECO_BASE=$(ECO_BASE) ECO_DIR=$(BUILD)/eco_resized $(OPENROAD) tests/metalonly/resized.tcl
	$(KLAYOUT) -zz -rd def_file=$(BUILD)/eco_resized/diffa_cae.def \
	    -rd gds_file=$(BUILD)/eco_resized/diffa_cae.gds -r flow/gds.py
	@status=0; \
	$(PYTHON_EXE) flow/metal_only.py $(basename $(ECO_BASE)).gds $(BUILD)/eco_resized/diffa_cae.gds \
	    --lowest $(ECO_LOWEST) || status=$$?; \
	if [ $$status -ne 1 ]; then echo "metal_only.py gave status $$status on a resized cell, wanted 1"; exit 1; fi; \
	echo "metal_only.py rejects the resized cell, as it must"

-include flow/views.mk
-include flow/eco.mk
