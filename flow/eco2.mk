# ECO 2: CORE RESET FLAG OUT OF THE APB RESET
# Included by the Makefile after the compact derivative. ECO 2 runs on both
# hand-offs: on the ECO 1 database of the 3:2 block in $(E2), and on the
# compact database in $(C2). Each runs the ECO rules in a make of its own,
# with the ECO 1 and ECO 2 patches.
ECO2_PATCHES := eco/eco2_rtl.patch eco/eco2_tb.patch
ECO2_VARS := ECO_NAME=eco2 ECO_PATCHES="$(ECO1_PATCHES) $(ECO2_PATCHES)"
E2 := build/$(TOP)_eco2
C2 := $(C)_eco2
eco2_make = $(MAKE) --no-print-directory $(ECO2_VARS) ECO_TITLE="ECO 2" ECO_BUILD_DIR=$(E2) \
  ECO_START=$(E)/final/$(TOP).odb ECO_CONFIG=signoff/rpn_head_eco2.toml ECO_DEF_SHA=runs/r31_eco2_final_def.sha256 $(1)
compact_eco2_make = $(call compact_make,$(ECO2_VARS) ECO_TITLE="compact ECO 2" ECO_BUILD_DIR=$(C2) \
  ECO_CONFIG=signoff/rpn_head_compact_eco2.toml ECO_DEF_SHA=runs/r32_compact_eco2_final_def.sha256 $(1))

.PHONY: eco2-src eco2 eco2-views check-eco2-def signoff-eco2 checks-eco2 eco2-compare-fail \
        compact-eco2 compact-eco2-views check-compact-eco2-def signoff-compact-eco2 checks-compact-eco2 \
        compact-eco2-compare-fail

# 3:2 BLOCK
eco2-src:
	$(call eco2_make,eco-src)
eco2: eco1
	$(call eco2_make,eco-db)
eco2-views: eco1
	$(call eco2_make,eco-views)
check-eco2-def: eco1
	$(call eco2_make,eco-check-def)
checks-eco2:
	$(call eco2_make,eco-checks)
eco2-compare-fail:
	$(call eco2_make,eco-compare-fail)

# A recording run waits for the ECO 1 sign-off, since both write runs/signoff.csv.
signoff-eco2: eco1 $(if $(RECORD),signoff-eco1)
	$(call eco2_make,eco-signoff)

# COMPACT DERIVATIVE
compact-eco2: compact-views
	$(call compact_eco2_make,eco-db)
compact-eco2-views: compact-views
	$(call compact_eco2_make,eco-views)
check-compact-eco2-def: compact-views
	$(call compact_eco2_make,eco-check-def)
checks-compact-eco2:
	$(call compact_eco2_make,eco-checks)
compact-eco2-compare-fail:
	$(call compact_eco2_make,eco-compare-fail)

signoff-compact-eco2: compact-views $(if $(RECORD),signoff-compact-base)
	$(call compact_eco2_make,eco-signoff)
