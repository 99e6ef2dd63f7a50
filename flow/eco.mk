# ECOS
# Included by the Makefile after the back end. An ECO patches the frozen RTL
# and bench in a copy under $(E)/src and works on a copy of a signed-off
# database in $(E), so nothing in the start's folder is written. In $(E) the
# routed ECO database is 11_fill.odb, so that the base ECO timing and final
# scripts (eco.tcl, eco_apply.tcl, final.tcl) read and write the ECO's own
# checkpoints.
#
# The variables below give ECO 1 on the release 1.1 database. ECO 2 runs in
# a make of its own with them set, once on the ECO 1 database and once on
# the compact database (flow/eco2.mk).
ECO_NAME ?= eco1
ECO_TITLE ?= ECO 1
ECO_BUILD_DIR ?= build/$(TOP)_eco1
ECO_START ?= $(B)/final/$(TOP).odb
ECO1_PATCHES := eco/eco1_rtl.patch eco/eco1_tb.patch
ECO_PATCHES ?= $(ECO1_PATCHES)
ECO_CONFIG ?= signoff/rpn_head_eco1.toml
ECO_DEF_SHA ?= runs/r30_eco1_final_def.sha256
E := $(ECO_BUILD_DIR)
ECO_SRC := $(E)/src
ECO_RTL_FILES = $(addprefix $(ECO_SRC)/,$(SOURCE_FILES))
ECO_ENV := BUILD_DIR=$(E) ECO_NAME=$(ECO_NAME)

.PHONY: eco-src eco-synth eco-db eco-views eco-check-def eco-signoff eco-checks eco-compare-fail \
        eco1 eco1-synth eco1-views check-eco1-def signoff-eco1 checks-eco1 eco1-compare-fail

define run_eco_stage
	@mkdir -p $(E)/logs
	@start=$$SECONDS; $(ECO_ENV) $(1) 2>&1 | tee $(E)/logs/$(2).log > /dev/null || \
	  { tail -20 $(E)/logs/$(2).log; exit 1; }; \
	  echo "$(2) $$((SECONDS - start)) s" | tee -a $(E)/logs/times.txt
endef

# PATCHED SOURCES
# The same rule makes the patched copy for each ECO and for the compact
# derivative, each in its own build folder.
%/src/design.json: design.json $(ECO_PATCHES) $(SOURCE_FILES) tb/rpn_head_tb.sv scripts/eco_design.py
	rm -rf $(@D) && mkdir -p $(@D)
	cp -r rtl tb $(@D)/
	for patch_file in $(ECO_PATCHES); do patch -p1 -s --no-backup-if-mismatch -d $(@D) < $$patch_file; done
	python3 scripts/eco_design.py design.json $(@D) > $@.new
	mv $@.new $@

eco-src: $(ECO_SRC)/design.json

# RESYNTHESIS
# The patched RTL through the base synthesis script: the reference netlist
# for equivalence, not a netlist that is placed.
$(E)/sig/synth: $(ECO_SRC)/design.json FORCE
	$(call signature,$(ECO_RTL_FILES) flow/synth.tcl flow/platform.tcl,$(SOURCE_FILES) $(PERIOD_PS))
$(E)/1_synth.v: $(E)/sig/synth
	@mkdir -p $(E)/logs
	$(ECO_ENV) RTL_FILES="$(ECO_RTL_FILES)" yosys -q -l $(E)/logs/synth.yosys.log -c flow/synth.tcl > $(E)/logs/synth.log 2>&1 || \
	  { tail -20 $(E)/logs/synth.log; exit 1; }

eco-synth: $(E)/1_synth.v

# START
# The signed-off database and the scan chain record of the build that placed it.
$(E)/start/$(TOP).odb: $(ECO_START)
	@mkdir -p $(E)/start $(E)/reports
	cp $< $@.new && mv $@.new $@
	cp $(B)/reports/scan_chains.txt $(E)/reports/scan_chains.txt

# PATCH, ROUTE, TIMING
$(E)/sig/patch: $(E)/start/$(TOP).odb FORCE
	$(call signature,$< flow/$(ECO_NAME)_patch.tcl $(COMMON))
$(E)/11_$(ECO_NAME)_patch.odb: $(E)/sig/patch
	$(call run_eco_stage,$(OPENROAD) flow/$(ECO_NAME)_patch.tcl,$(ECO_NAME)_patch)
$(E)/sig/eco_route: $(E)/11_$(ECO_NAME)_patch.odb FORCE
	$(call signature,$< flow/eco_route.py flow/eco_check.py)
$(E)/11_fill.odb: $(E)/sig/eco_route
	$(call run_eco_stage,THREADS=$(THREADS) flock $(ROUTE_LOCK) openroad -python -exit -threads $(THREADS) flow/eco_route.py,$(ECO_NAME)_route)
	THREADS=$(THREADS) openroad -python -exit -threads $(THREADS) flow/eco_check.py $@ $(E)/reports/$(ECO_NAME)_touched_nets.txt \
	  $(E)/reports/$(ECO_NAME)_check.txt > $(E)/logs/$(ECO_NAME)_check.log 2>&1 || { tail -20 $(E)/logs/$(ECO_NAME)_check.log; exit 1; }
	openroad -python -exit scripts/eco_compare.py $(E)/start/$(TOP).odb $@ $(E)/reports/$(ECO_NAME)_touched_nets.txt \
	  $(E)/reports/$(ECO_NAME)_compare.txt > $(E)/logs/$(ECO_NAME)_compare.log 2>&1 || { tail -20 $(E)/reports/$(ECO_NAME)_compare.txt; exit 1; }
$(E)/sig/eco: $(E)/11_fill.odb FORCE
	$(call signature,$< flow/eco.tcl flow/eco_apply.tcl flow/backend.tcl $(COMMON) $(FUNC_SDC))
$(E)/12_eco.odb: $(E)/sig/eco
	$(call run_eco_stage,$(OPENROAD) flow/eco.tcl,eco)
	$(call run_eco_stage,$(OPENROAD) flow/eco_apply.tcl,eco_apply)

# FINAL DATABASE, GDS AND VIEWS
$(E)/sig/final: $(E)/12_eco.odb FORCE
	$(call signature,$< flow/final.tcl $(BACKEND_TCL) $(FUNC_SDC))
$(E)/final/$(TOP).odb $(E)/final/$(TOP).def $(E)/final/$(TOP).v $(E)/final/$(TOP).spef &: $(E)/sig/final
	$(call run_eco_stage,$(OPENROAD) flow/final.tcl,final)
$(E)/sig/gds: $(E)/final/$(TOP).def FORCE
	$(call signature,$< flow/gds.py flow/platform.tcl)
$(E)/final/$(TOP).gds: $(E)/sig/gds
	$(call run_eco_stage,$${PYTHON_EXE:-python3} flow/gds.py $(E)/final/$(TOP).def $@ --top $(TOP) --lef $(CELL_VIEWS) --cells $(CELL_GDS),gds)
$(E)/sig/views: $(E)/final/$(TOP).odb FORCE
	$(call signature,$< $(E)/final/$(TOP).spef flow/views.tcl $(BACKEND_TCL) $(FUNC_SDC) $(SHIFT_SDC))
$(E)/views/$(TOP).lef $(E)/views/$(TOP)_SS.lib $(E)/views/$(TOP)_FF.lib $(E)/views/$(TOP)_shift.sdc &: $(E)/sig/views
	$(call run_eco_stage,VIEW_CORNER=SS VIEW_MODE=func $(OPENROAD) flow/views.tcl,views_ss)
	$(call run_eco_stage,VIEW_CORNER=FF VIEW_MODE=func $(OPENROAD) flow/views.tcl,views_ff)
	$(call run_eco_stage,VIEW_CORNER=SS VIEW_MODE=shift $(OPENROAD) flow/views.tcl,views_shift)

eco-db: $(E)/final/$(TOP).gds $(E)/1_synth.v
eco-views: $(E)/views/$(TOP).lef $(E)/final/$(TOP).gds

# The ECO database must rebuild byte for byte: its final DEF against the
# sha256 recorded for it.
eco-check-def: $(E)/final/$(TOP).def
	echo "$$(cut -d' ' -f1 $(ECO_DEF_SHA))  $<" | sha256sum -c

# SIGN-OFF OF AN ECO
# The ECO's configuration, then the project's checks on the ECO database,
# with the patched RTL for the reset X check and the start's chain record.
eco-signoff: eco-db eco-views eco-check-def
	signoff run $(ECO_CONFIG) -D eco=$(E) --out build/signoff/$(basename $(notdir $(ECO_CONFIG))) $(if $(RECORD),--record)
	$(MAKE) eco-checks

eco-checks:
	$(MAKE) -f flow/checks.mk -k checks BUILD_DIR=$(E) OUTLINE=$(OUTLINE) DESIGN_JSON=$(ECO_SRC)/design.json \
	  FLOORPLAN_DB=$(B)/2_floorplan.odb CLOCK_SPEF_SS=$(E)/final/$(TOP).spef CLOCK_SPEF_FF=$(E)/final/$(TOP).spef \
	  CLOCK_SOURCE="$(ECO_TITLE) of commit $$(git rev-parse --short HEAD)"
	openroad -python -exit flow/check_floorplan.py $(E)/12_eco.odb $(OUTLINE) flow/platform.tcl legal

# The comparison must fail when one touched net is left out of its list, so
# that its new wiring counts as a reroute outside the change.
eco-compare-fail: $(E)/11_fill.odb
	tail -n +2 $(E)/reports/$(ECO_NAME)_touched_nets.txt > $(E)/reports/$(ECO_NAME)_touched_short.txt
	@if openroad -python -exit scripts/eco_compare.py $(E)/start/$(TOP).odb $< $(E)/reports/$(ECO_NAME)_touched_short.txt \
	    > $(E)/logs/$(ECO_NAME)_compare_fail.log 2>&1; then \
	  echo "eco_compare passed with a touched net left out"; exit 1; fi
	@grep -q "rerouted outside the touched set: $$(head -1 $(E)/reports/$(ECO_NAME)_touched_nets.txt)" $(E)/logs/$(ECO_NAME)_compare_fail.log || \
	  { tail -3 $(E)/logs/$(ECO_NAME)_compare_fail.log; echo "eco_compare failed for another reason"; exit 1; }
	@echo "eco_compare failed with a touched net left out, as it must"

# ECO 1: CORE BIT 2
# A recording run waits for the base sign-off, since both write runs/signoff.csv.
eco1: eco-db
eco1-synth: eco-synth
eco1-views: eco-views
check-eco1-def: eco-check-def
checks-eco1: eco-checks
eco1-compare-fail: eco-compare-fail

signoff-eco1: $(if $(RECORD),signoff-base)
	$(MAKE) eco-signoff
