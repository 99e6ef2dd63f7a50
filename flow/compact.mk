# COMPACT DERIVATIVE
# Included by the Makefile after ECO 1. The release 1.2 function (the frozen
# sources with the ECO 1 patches) is built from synthesis in a square outline,
# in a build folder of its own. Each compact-TARGET runs the base rule TARGET
# in a make of its own whose build folder is $(C), so every compact file
# comes from the base rules alone.
COMPACT_BUILD_DIR ?= build/$(TOP)_compact
C := $(COMPACT_BUILD_DIR)
COMPACT_OUTLINE := flow/outline/rpn_head_compact.json
COMPACT_POWER := signoff/rpn_head_compact_power.toml
compact_make = $(MAKE) --no-print-directory BUILD_DIR=$(C) OUTLINE=$(COMPACT_OUTLINE) \
  POWER_SOURCES=$(COMPACT_POWER) RTL_FILES="$(addprefix $(C)/src/,$(SOURCE_FILES))" $(1)

.PHONY: compact-views signoff-compact signoff-compact-base checks-compact check-compact-def check-floorplan-band-fail

compact-views: $(C)/src/design.json
	$(call compact_make,views)

compact-%: $(C)/src/design.json
	$(call compact_make,$*)

# SIGN-OFF OF THE COMPACT DERIVATIVE
# The compact configuration, then the project's checks on the compact
# database, with the patched sources for the reset X check. The hand-off is
# the compact database with ECO 2 (flow/eco2.mk).
signoff-compact: signoff-compact-base signoff-compact-eco2

signoff-compact-base: compact-views
	$(call compact_make,check-bump-sources)
	signoff run signoff/rpn_head_compact.toml -D compact=$(C) --out build/signoff/rpn_head_compact $(if $(RECORD),--record)
	$(MAKE) checks-compact

# The compact build must repeat byte for byte: its final DEF against the
# sha256 of run r28, release 2.1's compact sign-off.
COMPACT_DEF_SHA := runs/r28_compact_final_def.sha256
check-compact-def: $(C)/src/design.json
	$(call compact_make,$(C)/final/$(TOP).def)
	echo "$$(cut -d' ' -f1 $(COMPACT_DEF_SHA))  $(C)/final/$(TOP).def" | sha256sum -c

checks-compact:
	$(MAKE) -f flow/checks.mk -k checks BUILD_DIR=$(C) OUTLINE=$(COMPACT_OUTLINE) DESIGN_JSON=$(C)/src/design.json \
	  CLOCK_SPEF_SS=$(C)/final/$(TOP).spef CLOCK_SPEF_FF=$(C)/final/$(TOP).spef \
	  CLOCK_SOURCE="make signoff-compact of commit $$(git rev-parse --short HEAD)"
	$(call compact_make,check-floorplan)

# The check must fail on a weight pair that stands at the east end of the
# band, over the plane pair's channel and plane bank 2's channel, built from
# a copy of the outline without the band row's last space.
check-floorplan-band-fail: $(C)/2_floorplan.odb
	@rm -rf $(C)/band_fail && mkdir -p $(C)/band_fail/reports
	cp $(C)/1_synth.v $(C)/band_fail/ && cp $(C)/reports/synth_stat.txt $(C)/band_fail/reports/
	python3 -c "import json, sys; o = json.load(open(sys.argv[1])); b = next(r for r in o['rows'] if r['row'] == 'band'); \
	  b['slots'].pop(); json.dump(o, open(sys.argv[2], 'w'), indent=2)" $(COMPACT_OUTLINE) $(C)/band_fail/rpn_head_compact.json
	BUILD_DIR=$(C)/band_fail OUTLINE=$(C)/band_fail/rpn_head_compact.json $(OPENROAD) flow/floorplan.tcl > $(C)/band_fail/floorplan.log 2>&1
	@if openroad -python -exit flow/check_floorplan.py $(C)/band_fail/2_floorplan.odb $(C)/band_fail/rpn_head_compact.json \
	    flow/platform.tcl > $(C)/band_fail/check.log 2>&1; then \
	  echo "check_floorplan passed a weight pair at the east end of the band"; exit 1; fi
	@grep -q "FAIL g_weight.* do not stand over a pair of the south row" $(C)/band_fail/check.log || \
	  { grep FAIL $(C)/band_fail/check.log | head -3; echo "check_floorplan failed for another reason"; exit 1; }
	@echo "check_floorplan failed on the weight pair at the east end of the band, as it must"
