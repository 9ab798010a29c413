# ============================================================================
# views.mk -- hand-off views of the routed block
# ============================================================================

VIEWS_DIR    ?= $(BUILD)/views
VIEWS_LOG    := $(VIEWS_DIR)/logs
STA          := sta -no_splash -threads $(THREADS) -exit
VIEW_FILES   := diffa_cae.gds diffa_cae.lef diffa_cae_m7_tracks.txt diffa_cae_ss.lib \
                diffa_cae_ff.lib diffa_cae.v diffa_cae.spef diffa_cae_func.sdc diffa_cae_shift.sdc
TRACK_CASES  := tests/cases/lefcheck

export VIEWS_DIR

.PHONY: views lefcheck-selftest

# ============================================================================
# Views
# ============================================================================

# The views read one finished run as it stands and rebuild nothing, so the
# target has no prerequisites and stops when an input is missing.
views:
	@for file in diffa_cae.odb diffa_cae.v diffa_cae.spef diffa_cae.gds; do \
	    test -s $(FINAL_DIR)/$$file || { echo "views: no $(FINAL_DIR)/$$file"; exit 1; }; \
	done
	@for macro in $(MACRO_COPIES); do \
	    test -s $$macro || { echo "views: no $$macro, run make libs"; exit 1; }; \
	done
	mkdir -p $(VIEWS_LOG)
	cd $(VIEWS_DIR) && rm -f $(VIEW_FILES) && rm -f logs/*

	cp $(FINAL_DIR)/diffa_cae.gds $(FINAL_DIR)/diffa_cae.v $(FINAL_DIR)/diffa_cae.spef $(VIEWS_DIR)/
	$(OPENROAD) flow/views_lef.tcl > $(VIEWS_LOG)/lef.log 2>&1
	MODE=func  $(OPENROAD) flow/views_sdc.tcl > $(VIEWS_LOG)/sdc_func.log 2>&1
	MODE=shift $(OPENROAD) flow/views_sdc.tcl > $(VIEWS_LOG)/sdc_shift.log 2>&1
	CORNER=ss  $(OPENROAD) flow/views_lib.tcl > $(VIEWS_LOG)/lib_ss.log 2>&1
	CORNER=ff  $(OPENROAD) flow/views_lib.tcl > $(VIEWS_LOG)/lib_ff.log 2>&1

	VIEW=netlist $(OPENROAD) flow/views_read_odb.tcl > $(VIEWS_LOG)/read_netlist.log 2>&1 \
	    && echo "netlist PASS" >> $(VIEWS_LOG)/readback.txt || echo "netlist FAIL" >> $(VIEWS_LOG)/readback.txt
	VIEW=lef $(OPENROAD) flow/views_read_odb.tcl > $(VIEWS_LOG)/read_lef.log 2>&1 \
	    && echo "lef PASS" >> $(VIEWS_LOG)/readback.txt || echo "lef FAIL" >> $(VIEWS_LOG)/readback.txt
	python3 tests/lefcheck/lef_tracks.py $(VIEWS_DIR)/diffa_cae.lef $(VIEWS_DIR)/diffa_cae_m7_tracks.txt \
	    > $(VIEWS_LOG)/read_tracks.log 2>&1 \
	    && echo "tracks PASS" >> $(VIEWS_LOG)/readback.txt || echo "tracks FAIL" >> $(VIEWS_LOG)/readback.txt
	MODE=func $(STA) flow/views_read_sta.tcl > $(VIEWS_LOG)/read_func.log 2>&1 \
	    && echo "func PASS" >> $(VIEWS_LOG)/readback.txt || echo "func FAIL" >> $(VIEWS_LOG)/readback.txt
	MODE=shift $(STA) flow/views_read_sta.tcl > $(VIEWS_LOG)/read_shift.log 2>&1 \
	    && echo "shift PASS" >> $(VIEWS_LOG)/readback.txt || echo "shift FAIL" >> $(VIEWS_LOG)/readback.txt
	$(STA) flow/views_read_lib.tcl > $(VIEWS_LOG)/read_lib.log 2>&1 \
	    && echo "lib PASS" >> $(VIEWS_LOG)/readback.txt || echo "lib FAIL" >> $(VIEWS_LOG)/readback.txt
	$(KLAYOUT) -zz -rd gds_file=$(VIEWS_DIR)/diffa_cae.gds -rd "outline=$$(cat $(VIEWS_LOG)/outline.txt)" \
	    -r flow/views_gds.py > $(VIEWS_LOG)/read_gds.log 2>&1 \
	    && echo "gds PASS" >> $(VIEWS_LOG)/readback.txt || echo "gds FAIL" >> $(VIEWS_LOG)/readback.txt
	@grep -h '^FAIL' $(VIEWS_LOG)/read_*.log || true
	python3 flow/views_report.py $(VIEWS_DIR) | tee $(VIEWS_LOG)/report.txt

# ============================================================================
# Track check self-test
# ============================================================================

# lef_tracks.py must pass the open test tile and report the blocked one
lefcheck-selftest:
	python3 tests/lefcheck/lef_tracks.py $(TRACK_CASES)/open.lef $(TRACK_CASES)/tracks.txt
	@status=0; \
	python3 tests/lefcheck/lef_tracks.py $(TRACK_CASES)/blocked.lef $(TRACK_CASES)/tracks.txt || status=$$?; \
	if [ $$status -ne 1 ]; then echo "lef_tracks.py gave status $$status on blocked.lef, wanted 1"; exit 1; fi; \
	echo "lef_tracks.py reports blocked.lef as blocked, as it must"
