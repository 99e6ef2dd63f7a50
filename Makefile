SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:

TOP := rpn_head
BUILD_DIR ?= build/$(TOP)
# Every stage runs at one thread count, since the placer and router repeat
# exactly only at a fixed count.
THREADS ?= 12
PERIOD_PS := 943
SOURCE_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
RTL_FILES := $(SOURCE_FILES)
# The outline and the macro slots of the build, one settings file per outline.
OUTLINE ?= flow/outline/rpn_head.json
FUNC_SDC := constraints/rpn_head_func.sdc
SHIFT_SDC := constraints/rpn_head_shift.sdc

export TOP BUILD_DIR PERIOD_PS OUTLINE
export SDC_FILE := $(FUNC_SDC)
export RTL_FILES

B := $(BUILD_DIR)
OPENROAD := openroad -no_init -exit -threads $(THREADS)
COMMON := flow/common.tcl flow/platform.tcl

.PHONY: signoff signoff-base check-release-def bump-sources check-bump-sources check-bump-sources-fail ci all synth floorplan pdn scan global_place stitch place image \
        check-floorplan check-floorplan-selftest check-floorplan-utilization-fail clean FORCE

all: place check-floorplan

# CONTENT SIGNATURES
# A stage reruns when the content of its inputs changes, not their dates.
# Each signature file is rewritten only when the hash of its inputs differs.
define signature
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define run_stage
	@mkdir -p $(B)/logs
	@start=$$SECONDS; $(1) 2>&1 | tee $(B)/logs/$(2).log > /dev/null || \
	  { tail -20 $(B)/logs/$(2).log; exit 1; }; \
	  echo "$(2) $$((SECONDS - start)) s" | tee -a $(B)/logs/times.txt
endef

$(B)/sig/synth: FORCE
	$(call signature,$(RTL_FILES) flow/synth.tcl flow/platform.tcl,$(RTL_FILES) $(PERIOD_PS))
$(B)/sig/floorplan: $(B)/1_synth.v FORCE
	$(call signature,$< flow/floorplan.tcl $(OUTLINE) $(COMMON) $(FUNC_SDC))
$(B)/sig/pdn: $(B)/2_floorplan.odb FORCE
	$(call signature,$< flow/pdn.tcl $(COMMON))
$(B)/sig/scan: $(B)/3_pdn.odb FORCE
	$(call signature,$< flow/scan_swap.tcl $(COMMON) $(FUNC_SDC))
$(B)/sig/global_place: $(B)/4_scan.odb FORCE
	$(call signature,$< flow/global_place.tcl $(COMMON) $(FUNC_SDC))
$(B)/sig/stitch: $(B)/5_global_place.odb FORCE
	$(call signature,$< flow/scan_stitch.tcl $(COMMON) $(FUNC_SDC))
$(B)/sig/place: $(B)/6_scan_stitch.odb FORCE
	$(call signature,$< flow/place_repair.tcl $(COMMON) $(FUNC_SDC) $(SHIFT_SDC))

# STAGES
$(B)/1_synth.v: $(B)/sig/synth
	$(call run_stage,yosys -q -l $(B)/logs/synth.yosys.log -c flow/synth.tcl,synth)
$(B)/2_floorplan.odb: $(B)/sig/floorplan
	$(call run_stage,$(OPENROAD) flow/floorplan.tcl,floorplan)
$(B)/3_pdn.odb: $(B)/sig/pdn
	$(call run_stage,$(OPENROAD) flow/pdn.tcl,pdn)
$(B)/4_scan.odb: $(B)/sig/scan
	$(call run_stage,$(OPENROAD) flow/scan_swap.tcl,scan)
$(B)/5_global_place.odb: $(B)/sig/global_place
	$(call run_stage,$(OPENROAD) flow/global_place.tcl,global_place)
$(B)/6_scan_stitch.odb: $(B)/sig/stitch
	$(call run_stage,$(OPENROAD) flow/scan_stitch.tcl,stitch)
$(B)/7_place.odb: $(B)/sig/place
	$(call run_stage,$(OPENROAD) flow/place_repair.tcl,place)
	cp $@ $(B)/placed.odb

synth: $(B)/1_synth.v
floorplan: $(B)/2_floorplan.odb
pdn: $(B)/3_pdn.odb
scan: $(B)/4_scan.odb
global_place: $(B)/5_global_place.odb
stitch: $(B)/6_scan_stitch.odb
place: $(B)/7_place.odb

# CHECKS
# The floorplan check reads the latest database that exists.
CHECK_STAGE = $(lastword $(wildcard $(B)/2_floorplan.odb $(B)/3_pdn.odb $(B)/5_global_place.odb $(B)/6_scan_stitch.odb $(B)/7_place.odb))

CHECK_LEGAL = $(if $(filter %/7_place.odb,$(CHECK_STAGE)),legal)

check-floorplan: $(B)/2_floorplan.odb
	openroad -python -exit flow/check_floorplan.py $(CHECK_STAGE) $(OUTLINE) flow/platform.tcl $(CHECK_LEGAL)

# The check must fail on settings that break the targets or the outline:
# signal layers up to M9, a utilization 7 points off, and the first two
# slots of the north row swapped. The copy keeps the settings file's name,
# which keys the outline's targets.
check-floorplan-selftest: $(B)/2_floorplan.odb
	@rm -rf $(B)/selftest && mkdir -p $(B)/selftest
	@sed 's/^set signal_layers .*/set signal_layers M2-M9/' flow/platform.tcl > $(B)/selftest/platform.tcl
	@python3 tests/break_outline.py $(OUTLINE) $(B)/selftest/$(notdir $(OUTLINE))
	@if openroad -python -exit flow/check_floorplan.py $(CHECK_STAGE) $(B)/selftest/$(notdir $(OUTLINE)) \
	    $(B)/selftest/platform.tcl $(CHECK_LEGAL) > $(B)/selftest/check.log 2>&1; then \
	  echo "check_floorplan passed wrong settings"; exit 1; fi
	@for message in "signal_layers reaches M9" "settings .* give utilization" "row north reads"; do \
	  grep -q "FAIL $$message" $(B)/selftest/check.log || { echo "check_floorplan did not report: $$message"; exit 1; }; done
	@echo "check_floorplan failed on each wrong setting, as it must"

# A floorplan built faithfully from 3:2 settings at 55% utilization must
# fail on the settings and on the built core, which follow the settings
# and not the specification's 53%.
check-floorplan-utilization-fail: $(B)/1_synth.v
	@rm -rf $(B)/utilization_fail && mkdir -p $(B)/utilization_fail/reports
	cp $(B)/1_synth.v $(B)/utilization_fail/ && cp $(B)/reports/synth_stat.txt $(B)/utilization_fail/reports/
	python3 -c "import json, sys; o = json.load(open(sys.argv[1])); o['utilization'] = 0.55; \
	  json.dump(o, open(sys.argv[2], 'w'), indent=2)" flow/outline/rpn_head.json $(B)/utilization_fail/rpn_head.json
	BUILD_DIR=$(B)/utilization_fail OUTLINE=$(B)/utilization_fail/rpn_head.json $(OPENROAD) flow/floorplan.tcl \
	  > $(B)/utilization_fail/floorplan.log 2>&1
	@if openroad -python -exit flow/check_floorplan.py $(B)/utilization_fail/2_floorplan.odb \
	    $(B)/utilization_fail/rpn_head.json flow/platform.tcl > $(B)/utilization_fail/check.log 2>&1; then \
	  echo "check_floorplan passed 3:2 settings at 55% utilization"; exit 1; fi
	@for message in "settings rpn_head give utilization 0.55, the target is 0.53" "core area .* is not"; do \
	  grep -q "FAIL $$message" $(B)/utilization_fail/check.log || \
	    { grep FAIL $(B)/utilization_fail/check.log | head -3; echo "check_floorplan did not report: $$message"; exit 1; }; done
	@echo "check_floorplan failed on 3:2 settings at 55% utilization and on the core built from them, as it must"

# LAYOUT PICTURE
IMAGE_STAGE ?= 7_place
image: $(B)/$(IMAGE_STAGE).odb
	IMAGE_STAGE=$(IMAGE_STAGE) $(OPENROAD) flow/layout_image.tcl > $(B)/logs/image.log 2>&1
	$${PYTHON_EXE:-python3} flow/layout_image.py $(B)/$(IMAGE_STAGE).shapes $(B)/$(IMAGE_STAGE).png
	@echo $(B)/$(IMAGE_STAGE).png

# BACK END AND PROJECT CHECKS
include flow/backend.mk
include flow/checks.mk
include flow/eco.mk
include flow/compact.mk
include flow/eco2.mk

# POWER SOURCES
# The [power] sources of each outline stand in a generated file, included
# only by that outline's sign-off configurations. bump-sources writes it from
# the grid (flow/bump_sources.tcl), and check-bump-sources fails when the
# committed file differs from what the grid gives.
POWER_SOURCES ?= signoff/rpn_head_power.toml

$(B)/bump_sources.txt: $(B)/3_pdn.odb flow/bump_sources.tcl
	BUMP_DB=$< BUMP_OUT=$@.new $(OPENROAD) flow/bump_sources.tcl > $(B)/logs/bump_sources.log
	mv $@.new $@

bump-sources: $(B)/bump_sources.txt
	python3 scripts/power_sources.py write $(POWER_SOURCES) $<

check-bump-sources: $(B)/bump_sources.txt
	python3 scripts/power_sources.py check $(POWER_SOURCES) $<

# The check must fail on a file whose first VDD point has moved.
check-bump-sources-fail: $(B)/bump_sources.txt
	@sed -E '0,/^sources\.VDD = \[\["M9", /s//&1/' $(POWER_SOURCES) > $(B)/power_sources_bad.toml
	@if python3 scripts/power_sources.py check $(B)/power_sources_bad.toml $<; then \
	  echo "check-bump-sources passed a moved source point"; exit 1; \
	else echo "check-bump-sources failed on the moved source point, as it must"; fi

# SIGN-OFF
# The whole run, then the checks that signoff does not make: the clock
# report on the final SPEF at both corners, the scan shift and four-state
# reset simulations, and the floorplan check. RECORD=1 writes the run's
# figures into runs/signoff.csv, which a closing run does.
signoff: signoff-base signoff-eco1 signoff-eco2

# Release 1.1 must rebuild byte for byte: its final DEF against run r16's.
check-release-def: $(B)/final/$(TOP).def
	echo "$$(cut -d' ' -f1 runs/r16_final_def.sha256)  $<" | sha256sum -c

signoff-base: gds views check-bump-sources check-release-def
	signoff run signoff/rpn_head.toml -D build=$(B) --out build/signoff/rpn_head $(if $(RECORD),--record)
	$(MAKE) -k checks check-floorplan CLOCK_SPEF_SS=$(B)/final/$(TOP).spef \
	  CLOCK_SPEF_FF=$(B)/final/$(TOP).spef CLOCK_SOURCE="make signoff of commit $$(git rev-parse --short HEAD)"

# CONTINUOUS INTEGRATION
ci:
	BUILD_DIR=$(B) THREADS=$(THREADS) scripts/ci.sh

clean:
	rm -rf $(B)

FORCE:
