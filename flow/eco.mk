# ============================================================================
# eco.mk -- patched source, rehearsal and sign-off of a metal-only ECO
# ============================================================================

# ECO_RELEASE names a kept copy of the release's final folder, never
# build/final, which the next flow run rewrites
ECO_NAME     ?= rehearsal
ECO_RELEASE  ?=
ECO_BUILD    := $(BUILD)/eco/$(ECO_NAME)
ECO_SOURCE   := $(ECO_BUILD)/src

# Each grade's ECO sign-off includes that grade's configuration
ifeq ($(GRADE),1000)
ECO_TOML     := signoff/diffa_cae_eco.toml
else
ECO_TOML     := signoff/diffa_cae_$(GRADE)_eco.toml
endif

.PHONY: eco-source eco-synth eco-signoff eco-rehearsal

# ============================================================================
# Patched source
# ============================================================================

# The release's RTL and constraints stay as they are. The ECO's RTL change
# is a patch in eco/NAME, applied to a copy under the build folder.
eco-source:
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r rtl constraints $(ECO_SOURCE)/
	for patch in eco/$(ECO_NAME)/*.patch; do \
	    patch -d $(ECO_SOURCE) -p1 --forward --no-backup-if-mismatch < $$patch; \
	done
	python3 flow/eco_design.py $(DESIGN_JSON) $(ECO_SOURCE) --plusargs eco/$(ECO_NAME)/plusargs \
	    --out $(ECO_BUILD)/design.json

# The equivalence check compares the ECO netlist with this one. Its design
# list names the patched copy of the RTL.
eco-synth: eco-source
	mkdir -p $(ECO_BUILD)/synth
	SYNTH_DIR=$(ECO_BUILD)/synth THREADS=$(THREADS) DESIGN_JSON=$(ECO_BUILD)/design.json \
	    yosys -c flow/synth.tcl > $(ECO_BUILD)/synth/yosys.log 2>&1

# ============================================================================
# Sign-off
# ============================================================================

eco-signoff:
	@test -s "$(ECO_RELEASE)/diffa_cae.odb" || { echo "eco-signoff: ECO_RELEASE names no release folder"; exit 1; }
	signoff run $(ECO_TOML) -j $(THREADS) --out $(BUILD)/signoff/eco_$(ECO_NAME) \
	    -D design=$(ECO_BUILD)/design.json -D synth=$(ECO_BUILD)/synth \
	    -D final=$(ECO_BUILD)/final -D release=$(ECO_RELEASE)

# ============================================================================
# Rehearsal
# ============================================================================

# The connections of eco/NAME/changes.eco on the release's routed database,
# the project's own checks of the result (with the metal-only check's
# self-test on the same release), its views and its sign-off. Every part
# runs, and the target fails if any part failed.
eco-rehearsal: libs
	@test -s "$(ECO_RELEASE)/diffa_cae.odb" || { echo "eco-rehearsal: ECO_RELEASE names no release folder"; exit 1; }
	@status=0; start=$$(date +%s); \
	$(MAKE) eco-synth || status=1; \
	$(MAKE) eco-metal ECO_BASE=$(ECO_RELEASE)/diffa_cae.odb ECO_FILE=eco/$(ECO_NAME)/changes.eco \
	    ECO_DIR=$(ECO_BUILD)/final || status=1; \
	$(MAKE) metal-only ECO_BASE=$(ECO_RELEASE)/diffa_cae.odb ECO_DIR=$(ECO_BUILD)/final || status=1; \
	$(MAKE) metal-only-selftest ECO_BASE=$(ECO_RELEASE)/diffa_cae.odb || status=1; \
	$(MAKE) spare-report SPARE_DB=$(ECO_BUILD)/final/diffa_cae.odb \
	    SPARE_USED="$$(cat eco/$(ECO_NAME)/spares_used)" REPORT_DIR=$(ECO_BUILD)/reports || status=1; \
	$(MAKE) views FINAL_DIR=$(ECO_BUILD)/final VIEWS_DIR=$(ECO_BUILD)/views || status=1; \
	$(MAKE) eco-signoff || status=1; \
	echo "eco-rehearsal $$(( $$(date +%s) - start )) s, status $$status"; \
	exit $$status
