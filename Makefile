# ============================================================================
# Makefile -- synthesis and place-and-route of diffa_cae
# ============================================================================

SHELL        := /bin/bash
.SHELLFLAGS  := -o pipefail -ec

THREADS      ?= 8
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

# Speed grade: 1000 builds the 1.0 GHz grade in build/, 1100 the 1.1 GHz
# grade in build/grade_1100/. Each grade has its design list (with its
# grade package), clk period in ps and sign-off configuration, so both
# grades can build side by side.
GRADE        ?= 1000
ifeq ($(GRADE),1000)
BUILD        := build
DESIGN_JSON  := design.json
CLK_PERIOD   := 1000
SIGNOFF_TOML := signoff/diffa_cae.toml
PICTURE      := doc/layout.png
else ifeq ($(GRADE),1100)
BUILD        := build/grade_1100
DESIGN_JSON  := design_1100.json
CLK_PERIOD   := 909
SIGNOFF_TOML := signoff/diffa_cae_1100.toml
PICTURE      := doc/layout_1100.png
else
$(error GRADE is 1000 or 1100, not $(GRADE))
endif
SYNTH_DIR    := $(BUILD)/synth
PNR_DIR      := $(BUILD)/pnr
LIB_DIR      := $(BUILD)/lib
LOG_DIR      := $(PNR_DIR)/logs
NETLIST      ?= $(SYNTH_DIR)/diffa_cae.v
SDC          ?= constraints/func.sdc
RTL          := $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))

OPENROAD     := openroad -no_init -no_splash -threads $(THREADS) -exit

export FLOW_HOME PLATFORM_DIR LIB_DIR SYNTH_DIR PNR_DIR NETLIST SDC THREADS DESIGN_JSON CLK_PERIOD

.PHONY: all synth libs floorplan scan tapcell pdn reserve place spares repair \
        branch-report cell-report spare-report spare-report-selftest congestion image check-floorplan timing-reports ir-map ir-trial ir-typical pin-map pin-map-selftest pin-compare pin-compare-selftest class-report worst-paths ci clean-pnr FORCE \
        model-test vectors function netlist-equiv netlist-equiv-selftest release-netlist race-sweep hold-probe xcheck scan-sim scan-selftest early signoff picture
.DELETE_ON_ERROR:

all: repair

# ============================================================================
# Content stamps
# ============================================================================

# A stamp holds the sha256 of a stage's inputs and settings and is
# rewritten only when that changes, so a stage reruns on new content and
# never on a new date alone.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo "THREADS=$(THREADS) SDC=$(SDC) NETLIST=$(NETLIST) CLK_PERIOD=$(CLK_PERIOD)"; } \
	    | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Runs one OpenROAD stage with its log and wall time
define run_stage
	@mkdir -p $(LOG_DIR)
	@echo "== $(1)"
	@start=$$(date +%s); \
	$(OPENROAD) flow/$(2) 2>&1 | tee $(LOG_DIR)/$(1).log; \
	echo "$(1) $$(( $$(date +%s) - start )) s" > $(LOG_DIR)/$(1).time
endef

# ============================================================================
# Synthesis
# ============================================================================

SYNTH_INPUTS := flow/synth.tcl flow/synth_vt.tcl flow/synth_report.py constraints/func.sdc $(DESIGN_JSON) $(RTL)

$(SYNTH_DIR)/synth.sha256: $(SYNTH_INPUTS) FORCE
	$(call stamp,$(SYNTH_INPUTS))

$(SYNTH_DIR)/diffa_cae.v: $(SYNTH_DIR)/synth.sha256
	@mkdir -p $(SYNTH_DIR)
	THREADS=$(THREADS) SYNTH_DIR=$(SYNTH_DIR) yosys -c flow/synth.tcl 2>&1 | tee $(SYNTH_DIR)/yosys.log

synth: $(SYNTH_DIR)/diffa_cae.v

# ============================================================================
# Run-time Liberty
# ============================================================================

# OpenROAD gets unpacked copies of the slow, typical and fast views. RVT
# and the typical corner serve the threshold mix stage (flow/vt_swap.tcl).
# The kit's RVT SIMPLE view at FF has two dates, the older a link to the
# newer, so the newest view of each group is taken.
LIB_SOURCES  := $(foreach vt,L SL R,$(foreach corner,SS TT FF,$(foreach group,AO INVBUF OA SIMPLE SEQ, \
                    $(lastword $(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)VT_$(corner)_nldm_*.lib*))))))
LIB_COPIES   := $(addprefix $(LIB_DIR)/,$(patsubst %.gz,%,$(notdir $(LIB_SOURCES))))

$(LIB_DIR)/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib.gz
	@mkdir -p $(@D)
	gzip -dc $< > $@

$(LIB_DIR)/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib
	@mkdir -p $(@D)
	cp $< $@

# The macros have one typical view. Each corner gets a renamed copy, since
# OpenSTA keeps one library of a name.
MACROS       := fakeram7_256x32 fakeram_256x128 fakeram7_256x256
MACRO_COPIES := $(foreach corner,SS TT FF,$(foreach macro,$(MACROS),$(LIB_DIR)/$(macro)_$(corner).lib))

$(LIB_DIR)/%_SS.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib
	@mkdir -p $(@D)
	sed 's/^library *( *\([A-Za-z0-9_]*\) *)/library(\1_SS)/' $< > $@

$(LIB_DIR)/%_FF.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib
	@mkdir -p $(@D)
	sed 's/^library *( *\([A-Za-z0-9_]*\) *)/library(\1_FF)/' $< > $@

$(LIB_DIR)/%_TT.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib
	@mkdir -p $(@D)
	sed 's/^library *( *\([A-Za-z0-9_]*\) *)/library(\1_TT)/' $< > $@

libs: $(LIB_COPIES) $(MACRO_COPIES)

# ============================================================================
# Place and route
# ============================================================================

FLOORPLAN_INPUTS := $(NETLIST) $(SDC) flow/setup.tcl flow/floorplan.tcl $(LIB_COPIES) $(MACRO_COPIES)
SCAN_INPUTS      := $(PNR_DIR)/floorplan.odb flow/setup.tcl flow/scan_swap.tcl
TAPCELL_INPUTS   := $(PNR_DIR)/scan.odb flow/setup.tcl flow/tapcell.tcl
PDN_INPUTS       := $(PNR_DIR)/tapcell.odb flow/setup.tcl flow/pdn.tcl flow/pdn_grid.tcl
RESERVE_INPUTS   := $(PNR_DIR)/pdn.odb flow/setup.tcl flow/m7_reserve.tcl
PLACE_INPUTS     := $(PNR_DIR)/reserve.odb $(SDC) flow/setup.tcl flow/place.tcl
SPARES_INPUTS    := $(PNR_DIR)/place.odb flow/setup.tcl flow/spares_plan.tcl flow/spares.tcl flow/tie_place.tcl
REPAIR_INPUTS    := $(PNR_DIR)/spares.odb $(SDC) flow/setup.tcl flow/repair.tcl

$(PNR_DIR)/floorplan.sha256: $(FLOORPLAN_INPUTS) FORCE
	$(call stamp,$(FLOORPLAN_INPUTS))
$(PNR_DIR)/floorplan.odb: $(PNR_DIR)/floorplan.sha256
	$(call run_stage,floorplan,floorplan.tcl)

$(PNR_DIR)/scan.sha256: $(SCAN_INPUTS) FORCE
	$(call stamp,$(SCAN_INPUTS))
$(PNR_DIR)/scan.odb: $(PNR_DIR)/scan.sha256
	$(call run_stage,scan,scan_swap.tcl)

$(PNR_DIR)/tapcell.sha256: $(TAPCELL_INPUTS) FORCE
	$(call stamp,$(TAPCELL_INPUTS))
$(PNR_DIR)/tapcell.odb: $(PNR_DIR)/tapcell.sha256
	$(call run_stage,tapcell,tapcell.tcl)

$(PNR_DIR)/pdn.sha256: $(PDN_INPUTS) FORCE
	$(call stamp,$(PDN_INPUTS))
$(PNR_DIR)/pdn.odb: $(PNR_DIR)/pdn.sha256
	$(call run_stage,pdn,pdn.tcl)

$(PNR_DIR)/reserve.sha256: $(RESERVE_INPUTS) FORCE
	$(call stamp,$(RESERVE_INPUTS))
$(PNR_DIR)/reserve.odb: $(PNR_DIR)/reserve.sha256
	$(call run_stage,reserve,m7_reserve.tcl)

$(PNR_DIR)/place.sha256: $(PLACE_INPUTS) FORCE
	$(call stamp,$(PLACE_INPUTS))
$(PNR_DIR)/place.odb: $(PNR_DIR)/place.sha256
	$(call run_stage,place,place.tcl)

$(PNR_DIR)/spares.sha256: $(SPARES_INPUTS) FORCE
	$(call stamp,$(SPARES_INPUTS))
$(PNR_DIR)/spares.odb: $(PNR_DIR)/spares.sha256
	$(call run_stage,spares,spares.tcl)

$(PNR_DIR)/repair.sha256: $(REPAIR_INPUTS) FORCE
	$(call stamp,$(REPAIR_INPUTS))
$(PNR_DIR)/repair.odb: $(PNR_DIR)/repair.sha256
	$(call run_stage,repair,repair.tcl)

floorplan: $(PNR_DIR)/floorplan.odb
scan:      $(PNR_DIR)/scan.odb
tapcell:   $(PNR_DIR)/tapcell.odb
pdn:       $(PNR_DIR)/pdn.odb
reserve:   $(PNR_DIR)/reserve.odb
place:     $(PNR_DIR)/place.odb
spares:    $(PNR_DIR)/spares.odb
repair:    $(PNR_DIR)/repair.odb

# ============================================================================
# Reports and checks
# ============================================================================

congestion: $(PNR_DIR)/repair.odb
	$(call run_stage,congestion,congestion.tcl)

image: $(PNR_DIR)/repair.odb
	IMAGE_DB=$< IMAGE_PNG=$(PNR_DIR)/reports/placed.png \
	    QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/image.tcl 2>&1 | tee $(LOG_DIR)/image.log

# The README's picture of the routed block, written here and committed.
# It reads the final database as it stands and builds nothing.
picture:
	@test -f $(FINAL_DIR)/diffa_cae.odb || { echo "no $(FINAL_DIR)/diffa_cae.odb"; exit 1; }
	@mkdir -p $(PNR_DIR)/reports $(LOG_DIR)
	IMAGE_DB=$(FINAL_DIR)/diffa_cae.odb IMAGE_PNG=$(PNR_DIR)/reports/routed.png \
	    QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/image.tcl 2>&1 | tee $(LOG_DIR)/picture.log
	convert $(PNR_DIR)/reports/routed.png -resize 640x -colors 64 $(PICTURE)

# The integration notes' pin map, written from the block's abstract and
# committed. The generator must refuse the two bad abstracts.
pin-map:
	python3 flow/pin_map.py $(BUILD)/views/diffa_cae.lef --out doc/pin_map.rst

pin-map-selftest:
	@for lef in tests/cases/pin_map/*.lef; do \
	    if python3 flow/pin_map.py $$lef --out /dev/null; then \
	        echo "pin_map.py accepted the bad abstract $$lef"; exit 1; \
	    fi; \
	done
	@echo "pin_map.py refuses both bad abstracts, as it must"

# Both grades are one footprint: the abstract's pins and outline must equal
# release 1.3's pin list, and the comparison must refuse a moved pin
PIN_REFERENCE := tests/cases/pins/release_1_3.pins

pin-compare:
	python3 flow/pin_compare.py $(BUILD)/views/diffa_cae.lef --reference $(PIN_REFERENCE)

pin-compare-selftest:
	@if python3 flow/pin_compare.py tests/cases/pins/moved_pin.pins --reference $(PIN_REFERENCE); then \
	    echo "pin_compare.py accepted a moved pin"; exit 1; \
	fi
	@echo "pin_compare.py refuses the moved pin, as it must"

# Exceptions by endpoint, clock skew by sink class and clock slew at TT of
# the final database, for the run records
REPORT_DIR   := $(BUILD)/reports

timing-reports:
	@test -f $(FINAL_DIR)/diffa_cae.odb || { echo "no $(FINAL_DIR)/diffa_cae.odb"; exit 1; }
	@mkdir -p $(REPORT_DIR)
	MODE=func SDC=constraints/func.sdc $(OPENROAD) flow/report_exceptions.tcl \
	    2>&1 | tee $(REPORT_DIR)/exceptions_func.log
	MODE=shift SDC=constraints/shift.sdc $(OPENROAD) flow/report_exceptions.tcl \
	    2>&1 | tee $(REPORT_DIR)/exceptions_shift.log
	MODE=func SDC=constraints/func.sdc $(OPENROAD) flow/report_skew.tcl \
	    2>&1 | tee $(REPORT_DIR)/skew.log
	SLEW_DB=$(FINAL_DIR)/diffa_cae.odb SLEW_SPEF=$(FINAL_DIR)/diffa_cae.spef \
	    $(OPENROAD) flow/report_clock_slew.tcl 2>&1 | tee $(REPORT_DIR)/clock_slew.log

# Clock gate branches against the clock mean at every corner, from the
# sign-off parasitics of BRANCH_SPEF (%s takes the corner in capitals)
BRANCH_DB      ?= $(FINAL_DIR)/diffa_cae.odb
BRANCH_SPEF    ?= $(BUILD)/signoff/full/parasitics/%s.spef
BRANCH_CORNERS ?= ss tt ff

branch-report:
	@mkdir -p $(REPORT_DIR)
	BRANCH_DB=$(BRANCH_DB) BRANCH_SPEF=$(BRANCH_SPEF) BRANCH_CORNERS="$(BRANCH_CORNERS)" \
	    $(OPENROAD) flow/report_branches.tcl 2>&1 | tee $(REPORT_DIR)/branches.log

# Static drop of both rails as a picture, from the ir folder of a sign-off
# run at the corner whose supply IR_VOLTS gives
IR_DIR       ?= $(BUILD)/signoff/full/ir
IR_VOLTS     ?= 0.63

ir-map:
	@mkdir -p $(REPORT_DIR)
	python3 flow/ir_map.py $(IR_DIR) $(FINAL_DIR)/diffa_cae.def $(REPORT_DIR)/ir_map.png \
	    --volts $(IR_VOLTS)

# Drop of the grid in IR_GRID rebuilt on a placed or routed database, with
# the cell power of a sign-off run. An estimate for comparing grids.
IR_DB        ?= $(FINAL_DIR)/diffa_cae.odb
IR_POWER     ?= $(BUILD)/signoff/full/power/instances.tsv
IR_GRID      ?= flow/pdn_grid.tcl
IR_OUT       ?= $(REPORT_DIR)/ir_trial

ir-trial:
	IR_DB=$(IR_DB) IR_POWER=$(IR_POWER) IR_GRID=$(IR_GRID) IR_VOLTS=$(IR_VOLTS) IR_OUT=$(IR_OUT) \
	    $(OPENROAD) flow/ir_trial.tcl 2>&1 | tee $(IR_OUT).log
	python3 flow/ir_map.py $(IR_OUT) $(IR_OUT)/grid.def $(IR_OUT).png --volts $(IR_VOLTS)

# Failing setup endpoints at SS and the cells on their paths by path class,
# with the worst endpoints' depth and cell and wire delay. CLASS_RC is a
# SPEF, placement or global_routing.
CLASS_DB     ?= $(PNR_DIR)/repair.odb
CLASS_RC     ?= placement
CLASS_LOG    ?= $(REPORT_DIR)/classes.log

class-report:
	@mkdir -p $(REPORT_DIR)
	CLASS_DB=$(CLASS_DB) CLASS_RC=$(CLASS_RC) $(OPENROAD) flow/report_classes.tcl 2>&1 | tee $(CLASS_LOG)

# Worst setup endpoints at SS and hold endpoints at FF of the final
# database, each with its corner's sign-off extraction
WORST_SPEF   ?= $(BUILD)/signoff/full/parasitics/%s.spef

worst-paths:
	@mkdir -p $(REPORT_DIR)
	WORST_DB=$(FINAL_DIR)/diffa_cae.odb WORST_SPEF=$(subst %s,SS,$(WORST_SPEF)) WORST_CORNER=ss WORST_DELAY=max \
	    $(OPENROAD) flow/report_worst.tcl 2>&1 | grep -v '^\[' | tee $(REPORT_DIR)/worst_setup_ss.log
	WORST_DB=$(FINAL_DIR)/diffa_cae.odb WORST_SPEF=$(subst %s,FF,$(WORST_SPEF)) WORST_CORNER=ff WORST_DELAY=min \
	    $(OPENROAD) flow/report_worst.tcl 2>&1 | grep -v '^\[' | tee $(REPORT_DIR)/worst_hold_ff.log

# Placed cells by kind (logic, ties, spares, decap, fill, taps, macros)
CELL_DB      ?= $(FINAL_DIR)/diffa_cae.odb

cell-report:
	@mkdir -p $(REPORT_DIR)
	CELL_DB=$(CELL_DB) $(OPENROAD) flow/report_cells.tcl 2>&1 | tee $(REPORT_DIR)/cells.log

# Spare cells and metal revision tie cells of a database against the plan
SPARE_DB     ?= $(FINAL_DIR)/diffa_cae.odb
SPARE_USED   ?=
SPARE_CASES  := $(BUILD)/spare_cases

spare-report:
	@mkdir -p $(REPORT_DIR)
	SPARE_DB=$(SPARE_DB) SPARE_USED="$(SPARE_USED)" SPARE_REPORT=$(REPORT_DIR)/spares.rpt \
	    $(OPENROAD) flow/report_spares.tcl

# The report must refuse a copy with one spare removed, resized or used,
# or with one metal revision tie cell moved away from its load, and name
# that cell
SPARE_DAMAGES := missing resized connected distant linked
SPARE_TESTS   := $(addprefix spare-case-,$(SPARE_DAMAGES))

.PHONY: $(SPARE_TESTS)

spare-report-selftest: $(SPARE_TESTS)
	@echo "report_spares.tcl refuses all five damaged copies, as it must"

$(SPARE_TESTS): spare-case-%:
	@mkdir -p $(SPARE_CASES)
	@case=$(SPARE_CASES)/$*; \
	SPARE_DB=$(SPARE_DB) DAMAGE=$* SPARE_CASE=$$case.odb \
	    $(OPENROAD) tests/spares/spare_damage.tcl > $$case.log 2>&1 || { cat $$case.log; exit 1; }; \
	name=$$(sed -n 's/^Damaged \([^ ]*\) .*/\1/p' $$case.log); \
	if SPARE_DB=$$case.odb $(OPENROAD) flow/report_spares.tcl > $$case.rpt 2>&1; then \
	    echo "report_spares.tcl accepted the $* case"; exit 1; \
	fi; \
	grep -F "FAIL $$name " $$case.rpt || { echo "report_spares.tcl did not name $$name"; exit 1; }; \
	rm -f $$case.odb

# Placed design and the first floorplan against the floorplan and scan
# targets. DESIGN may also name a DEF.
DESIGN       ?= $(PNR_DIR)/repair.odb
FIRST_PLAN   ?= $(PNR_DIR)/floorplan.odb
FLOORPLAN_LOG ?= $(PNR_DIR)/check_floorplan.log

check-floorplan:
	DESIGN=$(DESIGN) FIRST_PLAN=$(FIRST_PLAN) $(OPENROAD) flow/check_floorplan.tcl 2>&1 \
	    | tee $(FLOORPLAN_LOG)

# ============================================================================
# Verification
# ============================================================================

SIGNOFF      := signoff run $(SIGNOFF_TOML)
PYTEST       := PYTHONDONTWRITEBYTECODE=1 python3 -m pytest -q -p no:cacheprovider

model-test:
	$(PYTEST) model/test_model.py

vectors:
	PYTHONDONTWRITEBYTECODE=1 python3 model/gen_vectors.py

function:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants -j 4 --out $(BUILD)/signoff/function

# The locked bench's table race over seeds 1 to 40 at the grade's period,
# on the bench binary that make function built. Every seed must pass.
# signoff 1.6d leaves the objects of its bench but not the linked binary,
# which is linked again from them when missing.
RACE_OBJ     := $(BUILD)/signoff/function/bench/obj

race-sweep:
	@test -x $(RACE_OBJ)/bench || test ! -f $(RACE_OBJ)/Vbench.mk || \
	    $(MAKE) -s -C $(RACE_OBJ) -f Vbench.mk -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE=
	python3 tests/racesweep/race_sweep.py --bench $(RACE_OBJ)/bench \
	    --period $$(python3 -c 'print($(CLK_PERIOD) / 1000)') --test table_race --seeds 40

# The 1.0 GHz grade's synthesized netlist against release 1.3's: the same
# registers under the same names, and the logic between them proved equal
# in every cycle in which the synchronized enable request is high
# (EQUIV_HOLD; doc/plan.rst, section 13.7). EQUIV_REFERENCE is release
# 1.3's netlist, synthesized from commit 7e1ac08 (make release-netlist).
# The self-test compares the netlist with a copy in which one AND2x2 is an
# OR2x2, and must fail.
RELEASE_COMMIT  ?= 7e1ac08
RELEASE_DIR     := $(BUILD)/release_1_3
EQUIV_REFERENCE ?= $(RELEASE_DIR)/synth/diffa_cae.v
EQUIV_HOLD      ?= u_crossing.u_request_sync.stage2_reg=1
export EQUIV_HOLD

release-netlist:
	rm -rf $(RELEASE_DIR)/src && mkdir -p $(RELEASE_DIR)
	git archive --prefix=src/ $(RELEASE_COMMIT) | tar -x -C $(RELEASE_DIR)
	cd $(RELEASE_DIR)/src && SYNTH_DIR=$(abspath $(RELEASE_DIR)/synth) THREADS=$(THREADS) \
	    yosys -c flow/synth.tcl > $(abspath $(RELEASE_DIR))/yosys.log 2>&1

netlist-equiv:
	EQUIV_GOLD=$(EQUIV_REFERENCE) EQUIV_GATE=$(NETLIST) EQUIV_LIB=$(SYNTH_DIR)/lib \
	    yosys -c flow/netlist_equiv.tcl 2>&1 | tee $(SYNTH_DIR)/netlist_equiv.log | grep -E 'registers|holding|Networks|EQUIVALENT|ERROR'

netlist-equiv-selftest:
	@mkdir -p $(BUILD)/equiv_case
	@sed '0,/AND2x2_ASAP7_75t_L /s//OR2x2_ASAP7_75t_L /' $(NETLIST) > $(BUILD)/equiv_case/diffa_cae.v
	@! cmp -s $(NETLIST) $(BUILD)/equiv_case/diffa_cae.v || { echo "no AND2x2 to change in $(NETLIST)"; exit 1; }
	@if EQUIV_GOLD=$(NETLIST) EQUIV_GATE=$(BUILD)/equiv_case/diffa_cae.v EQUIV_LIB=$(SYNTH_DIR)/lib \
	        yosys -c flow/netlist_equiv.tcl > $(BUILD)/equiv_case/equiv.log 2>&1; then \
	    echo "netlist_equiv.tcl accepted a netlist with one gate changed"; exit 1; \
	fi
	@grep -h "Networks\|ERROR" $(BUILD)/equiv_case/equiv.log | head -3
	@echo "netlist_equiv.tcl refuses a netlist with one gate changed, as it must"

# Bench with the SRAM wrapper's held read word inverted (doc/plan.rst, 4.5)
hold-probe:
	python3 tests/holdprobe/holdprobe.py --jobs 4

xcheck: $(NETLIST)
	python3 tests/xcheck/xcheck.py --netlist $(NETLIST) --design $(DESIGN_JSON) --build $(BUILD)/xcheck

scan-sim: $(PNR_DIR)/repair.odb
	python3 tests/scansim/scansim.py --db $(PNR_DIR)/repair.odb --chains $(PNR_DIR)/scan_chains.txt --build $(BUILD)/scansim

# Both scan checks must refuse a copy with one spare flop bypassed, its
# chain cut after it, or its scan enable tied low
SCAN_CASES   := $(BUILD)/scan_cases

SCAN_DAMAGES := bypassed cut enable
SCAN_TESTS   := $(addprefix scan-case-,$(SCAN_DAMAGES))

.PHONY: $(SCAN_TESTS)

scan-selftest: $(SCAN_TESTS)
	@echo "check_floorplan.tcl and scansim.py refuse all three damaged copies, as they must"

# Each case has its own log and simulation folder, so that the cases can
# run side by side
$(SCAN_TESTS): scan-case-%: $(PNR_DIR)/repair.odb
	@mkdir -p $(SCAN_CASES)
	@case=$(SCAN_CASES)/$*; \
	SCAN_DB=$(PNR_DIR)/repair.odb DAMAGE=$* SCAN_CASE=$$case.odb \
	    $(OPENROAD) tests/scansim/chain_damage.tcl > $$case.log 2>&1 || { cat $$case.log; exit 1; }; \
	if $(MAKE) --no-print-directory check-floorplan DESIGN=$$case.odb FLOORPLAN_LOG=$$case.floorplan.log \
	        > $$case.floorplan 2>&1; then \
	    echo "check_floorplan.tcl accepted the $* case"; exit 1; \
	fi; \
	if python3 tests/scansim/scansim.py --db $$case.odb --chains $(PNR_DIR)/scan_chains.txt \
	        --build $$case.sim > $$case.scansim 2>&1; then \
	    echo "scansim.py accepted the $* case"; exit 1; \
	fi; \
	grep -h "FAIL" $$case.floorplan $$case.scansim | head -4; \
	rm -f $$case.odb

early: $(PNR_DIR)/repair.odb
	$(SIGNOFF) --early $(PNR_DIR)/repair.odb --out $(BUILD)/signoff/early

# Sign-off: the whole flow to GDS, every check of signoff in both modes and
# at every corner, the project's own checks of what signoff does not
# measure, and the hand-off views. Every part runs, and the target fails if
# any part failed.
signoff: gds
	@status=0; \
	$(SIGNOFF) -j $(THREADS) --out $(BUILD)/signoff/full || status=1; \
	$(MAKE) check-floorplan DESIGN=$(FINAL_DIR)/diffa_cae.odb || status=1; \
	python3 tests/scansim/scansim.py --db $(FINAL_DIR)/diffa_cae.odb \
	    --chains $(PNR_DIR)/scan_chains.txt --build $(BUILD)/scansim || status=1; \
	python3 tests/xcheck/xcheck.py --netlist $(NETLIST) --design $(DESIGN_JSON) --build $(BUILD)/xcheck || status=1; \
	$(MAKE) views || status=1; \
	$(MAKE) pin-compare || status=1; \
	$(MAKE) ir-typical || status=1; \
	$(MAKE) spare-report || status=1; \
	$(MAKE) decap-report || status=1; \
	$(MAKE) branch-report || status=1; \
	$(MAKE) power-classes || status=1; \
	$(MAKE) drc-markers || status=1; \
	exit $$status

# Power and drop at TT beside the sign-off's at SS, for the integration notes
ir-typical:
	$(SIGNOFF) --only power,ir -D ir_corner=TT -j 4 --out $(BUILD)/signoff/ir_tt -v

# Continuous integration: model, bench, coverage and mutants, the four-state
# check, the flow through placement and repair, the floorplan check, the
# early sign-off of the placed database, the scan shift, and the spare,
# scan, decap, macro IR, power class and DRC marker checks with their
# self-tests
CI_JOBS      ?= 8
CI_TESTS     := model-test function xcheck lefcheck-selftest pin-map-selftest pin-compare-selftest repair \
                scan-sim scan-selftest early ci-floorplan ci-spare-report ci-spare-report-selftest \
                decap-report-selftest decap-budget-selftest macro-ir-selftest power-classes-selftest \
                drc-markers-selftest ci-grade-1100

.PHONY: ci-tests ci-floorplan ci-spare-report ci-spare-report-selftest ci-grade-1100

# The 1.1 GHz grade: the locked bench, coverage and mutants on its RTL,
# the four-state check of its netlist, its flow through
# placement and repair, the floorplan check and its early sign-off, in its
# own build folder. The sub-make shares the job slots of make ci.
CI_GRADE_TESTS := function xcheck early ci-floorplan

# The parent exports NETLIST, SDC and VIEWS_DIR of the 1.0 GHz grade, which
# the sub-make would otherwise take over
ci-grade-1100:
	env -u NETLIST -u SDC -u VIEWS_DIR $(MAKE) GRADE=1100 $(CI_GRADE_TESTS)

# The sign-off groups and the flow run side by side. Every check on the
# placed database waits for repair and reads it only. The four scan shift
# simulations take longest and are listed first, so that they start first.
ci:
	$(MAKE) --jobs=$(CI_JOBS) --output-sync=target ci-tests

ci-tests: $(CI_TESTS)

ci-floorplan: $(PNR_DIR)/repair.odb
	$(MAKE) check-floorplan DESIGN=$<

ci-spare-report: $(PNR_DIR)/repair.odb
	$(MAKE) spare-report SPARE_DB=$<

ci-spare-report-selftest: $(PNR_DIR)/repair.odb
	$(MAKE) spare-report-selftest SPARE_DB=$<

clean-pnr:
	rm -rf $(PNR_DIR)

FORCE:

# ============================================================================
# Later stages
# ============================================================================

-include flow/backend.mk
