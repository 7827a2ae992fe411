# ============================================================================
# Makefile
# pescara_fhr implementation flow and its CI checks
# ============================================================================

DESIGN  ?= pescara_fhr
THREADS ?= 8

BUILD   := build/$(DESIGN)

# CI takes the design through placement and scan stitching
CI_STAGE := 4_scan
STAMPS  := $(BUILD)/stamps
LOGS    := $(BUILD)/logs
REPORTS := $(BUILD)/reports

export BLOCK_DIR := flow/$(DESIGN)
export BUILD_DIR := $(BUILD)
export FLOW_DIR  := flow
export THREADS

YOSYS    := yosys
OPENROAD := openroad -no_splash -exit
PYTHON   := $(or $(PYTHON_EXE),python3)

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.PHONY: all synth floorplan place scan cts groute droute eco eco2 fix final gds views report ci-apb-reset ci-place ci-floorplan-check floorplan-check-selftest clean FORCE

all: report

# ============================================================================
# Stage inputs
# ============================================================================

COMMON := flow/lib/common.tcl $(BLOCK_DIR)/setup.tcl
SDC    := constraints/func.sdc constraints/shift.sdc

SYNTH_INPUTS     := $(sort $(wildcard rtl/*.sv)) flow/lib/synth.tcl flow/lib/abc.script $(BLOCK_DIR)/setup.tcl
FLOORPLAN_INPUTS := $(BUILD)/1_synth.v flow/lib/floorplan.tcl $(BLOCK_DIR)/floorplan.tcl $(BLOCK_DIR)/pin_corners.tcl $(COMMON)
PLACE_INPUTS     := $(BUILD)/2_floorplan.odb flow/lib/place.tcl $(BLOCK_DIR)/regions.tcl $(COMMON) $(SDC)
SCAN_INPUTS      := $(BUILD)/3_place.odb flow/lib/scan.tcl flow/lib/clock_branch.tcl $(BLOCK_DIR)/scan.tcl $(COMMON) $(SDC)
CTS_INPUTS       := $(BUILD)/4_scan.odb flow/lib/cts.tcl flow/lib/balance.tcl flow/lib/clock_branch.tcl $(BLOCK_DIR)/scan.tcl $(BLOCK_DIR)/clock.tcl $(BLOCK_DIR)/eco.tcl $(COMMON) $(SDC)
ROUTES_INPUTS    := $(BUILD)/5_cts.odb flow/lib/groute.tcl $(BLOCK_DIR)/route.tcl $(COMMON) $(SDC)
GROUTE_INPUTS    := $(BUILD)/6_groute.routes.odb flow/lib/antenna.tcl flow/lib/guides.tcl $(BLOCK_DIR)/route.tcl $(BLOCK_DIR)/eco.tcl $(COMMON) $(SDC)
DROUTE_INPUTS    := $(BUILD)/6_groute.odb flow/lib/droute.tcl $(BLOCK_DIR)/route.tcl $(BLOCK_DIR)/droute.tcl $(COMMON)
ECO_SCRIPTS      := flow/lib/route_spef.tcl flow/lib/extraction.tcl $(BLOCK_DIR)/extraction.tcl flow/lib/route_eco.tcl flow/lib/guides.tcl flow/lib/balance.tcl flow/lib/clock_trim.tcl $(BLOCK_DIR)/clock.tcl $(BLOCK_DIR)/route.tcl $(BLOCK_DIR)/droute.tcl $(BLOCK_DIR)/eco.tcl $(COMMON) $(SDC)
ECO_INPUTS       := $(BUILD)/7_droute.odb $(ECO_SCRIPTS)
ECO2_INPUTS      := $(BUILD)/7_eco.odb $(ECO_SCRIPTS)
FIX_INPUTS       := $(BUILD)/7_eco2.odb flow/lib/route_spef.tcl flow/lib/extraction.tcl $(BLOCK_DIR)/extraction.tcl \
                    flow/lib/route_fix.tcl flow/lib/route_checks.tcl flow/lib/guides.tcl $(BLOCK_DIR)/route.tcl \
                    $(BLOCK_DIR)/droute.tcl $(BLOCK_DIR)/eco.tcl $(COMMON) $(SDC)
FINAL_INPUTS     := $(BUILD)/7_fix.odb flow/lib/final.tcl flow/lib/extraction.tcl $(BLOCK_DIR)/extraction.tcl $(BLOCK_DIR)/route.tcl $(COMMON)
GDS_INPUTS       := $(BUILD)/8_final.odb flow/lib/def2gds.py
REPORT_INPUTS    := $(BUILD)/3_place.odb flow/lib/report.tcl flow/lib/layout_image.py flow/lib/pin_access.tcl $(COMMON) $(SDC)

# A stamp holds the hash of a stage's inputs and of its tool's version. It is
# rewritten only when that hash changes, so a stage reruns when the content
# of an input changes, not its date.
define stamp
	@mkdir -p $(STAMPS)
	@{ sha256sum $(filter-out FORCE,$^); $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# A tool runs with its own log, and its wall time is noted in times.txt.
define run
	@mkdir -p $(LOGS)
	@echo "$(1)"
	@start=$$(date +%s); \
	$(2) > $(LOGS)/$(1).log 2>&1 || { tail -40 $(LOGS)/$(1).log; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" | tee -a $(LOGS)/times.txt
endef

# ============================================================================
# Stages
# ============================================================================

synth:     $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
place:     $(BUILD)/3_place.odb
scan:      $(BUILD)/4_scan.odb
cts:       $(BUILD)/5_cts.odb
groute:    $(BUILD)/6_groute.odb
droute:    $(BUILD)/7_droute.odb
eco:       $(BUILD)/7_eco.odb
eco2:      $(BUILD)/7_eco2.odb
fix:       $(BUILD)/7_fix.odb
final:     $(BUILD)/8_final.odb
gds:       $(BUILD)/8_final.gds
report:    $(REPORTS)/3_place.png

$(STAMPS)/1_synth: $(SYNTH_INPUTS) FORCE
	$(call stamp,yosys -V)

$(BUILD)/1_synth.v: $(STAMPS)/1_synth
	$(call run,1_synth,$(YOSYS) -c flow/lib/synth.tcl)

$(STAMPS)/2_floorplan: $(FLOORPLAN_INPUTS) FORCE
	$(call stamp,openroad -version)

$(BUILD)/2_floorplan.odb: $(STAMPS)/2_floorplan
	$(call run,2_floorplan,$(OPENROAD) flow/lib/floorplan.tcl)

$(STAMPS)/3_place: $(PLACE_INPUTS) FORCE
	$(call stamp,openroad -version)

$(BUILD)/3_place.odb: $(STAMPS)/3_place
	$(call run,3_place,$(OPENROAD) flow/lib/place.tcl)

$(STAMPS)/4_scan: $(SCAN_INPUTS) FORCE
	$(call stamp,openroad -version)

$(BUILD)/4_scan.odb: $(STAMPS)/4_scan
	$(call run,4_scan,$(OPENROAD) flow/lib/scan.tcl)

$(STAMPS)/5_cts: $(CTS_INPUTS) FORCE
	$(call stamp,openroad -version)

$(BUILD)/5_cts.odb: $(STAMPS)/5_cts
	$(call run,5_cts,$(OPENROAD) flow/lib/cts.tcl)

$(STAMPS)/6_groute_routes: $(ROUTES_INPUTS) FORCE
	$(call stamp,openroad -version)

$(BUILD)/6_groute.routes.odb: $(STAMPS)/6_groute_routes
	$(call run,6_groute_routes,$(OPENROAD) flow/lib/groute.tcl)

$(STAMPS)/6_groute: $(GROUTE_INPUTS) FORCE
	$(call stamp,openroad -version)

$(BUILD)/6_groute.odb: $(STAMPS)/6_groute
	$(call run,6_groute,$(OPENROAD) flow/lib/antenna.tcl)

$(STAMPS)/7_droute: $(DROUTE_INPUTS) FORCE
	$(call stamp,openroad -version)

$(BUILD)/7_droute.odb: $(STAMPS)/7_droute
	$(call run,7_droute,$(OPENROAD) flow/lib/droute.tcl)

# Timing and electrical repair on the detailed routes, with the changed
# nets routed again, then antenna repair and facing via cuts in rounds. The
# extraction that it reads runs in a session of its own, since extraction
# rewrites the routes.
$(STAMPS)/7_eco: $(ECO_INPUTS) FORCE
	$(call stamp,openroad -version)

$(BUILD)/7_eco.odb: $(STAMPS)/7_eco
	$(call run,7_eco_spef,$(OPENROAD) flow/lib/route_spef.tcl)
	$(call run,7_eco,$(OPENROAD) flow/lib/route_eco.tcl)

# The second repair round, on the extraction of the first round's routes
$(STAMPS)/7_eco2: $(ECO2_INPUTS) FORCE
	$(call stamp,openroad -version)

$(BUILD)/7_eco2.odb: $(STAMPS)/7_eco2
	$(call run,7_eco2_spef,SPEF_STAGE=7_eco $(OPENROAD) flow/lib/route_spef.tcl)
	$(call run,7_eco2,ECO_ROUND=2 $(OPENROAD) flow/lib/route_eco.tcl)

# Slew, capacitance and fanout on the extraction of the second round's
# routes, which the rounds time on the placement estimate for the nets
# that they change, and the router's last markers routed again
$(STAMPS)/7_fix: $(FIX_INPUTS) FORCE
	$(call stamp,openroad -version)

$(BUILD)/7_fix.odb: $(STAMPS)/7_fix
	$(call run,7_fix_spef,SPEF_STAGE=7_eco2 $(OPENROAD) flow/lib/route_spef.tcl)
	$(call run,7_fix,$(OPENROAD) flow/lib/route_fix.tcl)

$(STAMPS)/8_final: $(FINAL_INPUTS) FORCE
	$(call stamp,openroad -version)

$(BUILD)/8_final.odb: $(STAMPS)/8_final
	$(call run,8_final,$(OPENROAD) flow/lib/final.tcl)

$(BUILD)/8_final.v $(BUILD)/8_final.def: $(BUILD)/8_final.odb ;

# ============================================================================
# GDS and timing views
# ============================================================================

KIT      := $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
MACROS   := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist

export GDS_PLATFORM_DIR := $(PLATFORM)
export GDS_LEF_FILES    := $(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef \
                           $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/lef/$(macro).lef)
export GDS_LAYOUT_FILES := $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
                           $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/gds/$(macro).gds)

$(STAMPS)/8_final_gds: $(GDS_INPUTS) FORCE
	$(call stamp,klayout -v)

$(BUILD)/8_final.gds: $(STAMPS)/8_final_gds
	$(call run,8_final_gds,$(PYTHON) flow/lib/def2gds.py $(BUILD)/8_final.def $@.partial $(DESIGN))
	@mv $@.partial $@

include flow/views.mk

# ============================================================================
# Own checks on the final design
# ============================================================================

FINAL := $(BUILD)/8_final

.PHONY: signoff own-checks own-checks-selftest check-scan-flush check-reset-x check-clock-tree check-hold-area check-utilization check-idle-ratio

check-scan-flush: $(FINAL).v
	$(PYTHON) scripts/scan_flush.py $(FINAL).v --chains $(REPORTS)/4_scan.chains.rpt

check-reset-x: $(FINAL).v
	$(PYTHON) scripts/reset_xcheck.py $(FINAL).v

FINAL_ENV := STAGE=8_final SPEF=$(FINAL).%s.spef

# both modes are measured, and the check fails if either fails
check-clock-tree: $(FINAL).odb
	@status=0; \
	$(FINAL_ENV) MODE=func $(OPENROAD) scripts/clock_tree.tcl || status=1; \
	$(FINAL_ENV) MODE=shift $(OPENROAD) scripts/clock_tree.tcl || status=1; \
	exit $$status

check-hold-area: $(FINAL).odb
	STAGE=8_final $(OPENROAD) scripts/hold_area.tcl

check-utilization: $(FINAL).odb
	STAGE=8_final $(OPENROAD) scripts/utilization.tcl

check-idle-ratio: $(FINAL).odb
	scripts/idle_ratio.sh -n $(FINAL).v -s $(FINAL).typ.spef $(FINAL).odb

OWN_CHECKS := check-scan-flush check-reset-x check-clock-tree check-hold-area check-utilization check-idle-ratio check-views

# each own check fails on its planted faults, on the databases that CI builds
own-checks-selftest: $(BUILD)/1_synth.v $(BUILD)/$(CI_STAGE).odb
	$(PYTHON) scripts/reset_xcheck.py $(BUILD)/1_synth.v --selftest
	$(PYTHON) scripts/scan_flush.py $(BUILD)/$(CI_STAGE).odb --chains $(REPORTS)/$(CI_STAGE).chains.rpt --selftest
	STAGE=$(CI_STAGE) scripts/report_checks_selftest.sh

own-checks:
	@failed=""; for check in $(OWN_CHECKS); do \
	    $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; \
	echo "own checks passed: $(OWN_CHECKS)"

# The whole sign-off runs on the final database and GDS, then the own
# checks. Both run to the end, and the target fails if either failed.
signoff: $(FINAL).odb $(FINAL).gds views
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT)/$(DESIGN) -j $(THREADS) || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

$(STAMPS)/3_place_report: $(REPORT_INPUTS) FORCE
	$(call stamp,openroad -version; klayout -v)

$(REPORTS)/3_place.png: $(STAMPS)/3_place_report
	$(call run,3_place_report,STAGE=3_place $(OPENROAD) flow/lib/report.tcl)
	$(call run,3_place_image,$(PYTHON) flow/lib/layout_image.py $(REPORTS)/3_place.def $@)
	$(call run,3_place_pin_access,STAGE=3_place $(OPENROAD) flow/lib/pin_access.tcl)
	@grep -E '^#(stdCellPinNoAp|macroNoAp) ' $(LOGS)/3_place_pin_access.log | tee $(REPORTS)/3_place.pin_access.rpt
	@! grep -qE '^#(stdCellPinNoAp|macroNoAp) += [1-9]' $(REPORTS)/3_place.pin_access.rpt
	@cat $(REPORTS)/3_place.summary.rpt $(REPORTS)/3_place.units.rpt

# ============================================================================
# CI
# ============================================================================

# an SDC name that matches nothing is reported by the timer as not found
UNMATCHED := '\[WARNING STA-[0-9]+\].* not found'

ci-place: $(BUILD)/$(CI_STAGE).odb
	$(call run,$(CI_STAGE)_check_func,STAGE=$(CI_STAGE) MODE=func $(OPENROAD) flow/lib/check_constraints.tcl)
	$(call run,$(CI_STAGE)_check_shift,STAGE=$(CI_STAGE) MODE=shift $(OPENROAD) flow/lib/check_constraints.tcl)
	@! grep -E $(UNMATCHED) $(LOGS)/$(CI_STAGE)_check_func.log $(LOGS)/$(CI_STAGE)_check_shift.log
	$(call run,$(CI_STAGE)_check_layout,STAGE=$(CI_STAGE) $(OPENROAD) flow/lib/check_layout.tcl)

ci-floorplan-check: $(BUILD)/$(CI_STAGE).odb
	$(call run,$(CI_STAGE)_floorplan_check,STAGE=$(CI_STAGE) $(OPENROAD) scripts/floorplan_check.tcl)

clean:
	rm -rf $(BUILD)

# ============================================================================
# Model, sign-off and the CI entry
# ============================================================================

SIGNOFF_CONFIG := signoff/$(DESIGN).toml
SIGNOFF_OUT    := build/signoff

.PHONY: model cases ci ci-function ci-early

model:
	$(PYTHON) -m model selftest
	$(PYTHON) -m model transmission
	$(PYTHON) -m model noise

# the testbench cases are generated files, committed with their generator
cases:
	$(PYTHON) -m model cases --out tests/cases

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/ci-function -j $(THREADS)

ci-early: $(BUILD)/$(CI_STAGE).odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/$(CI_STAGE).odb --out $(SIGNOFF_OUT)/ci-early -j $(THREADS)

# The reset race testbench must pass on the RTL and fail on the slave whose
# held request cleared on presetn.
ci-apb-reset:
	tests/apb_reset_race/run.sh
	@mkdir -p $(SIGNOFF_OUT)
	@if tests/apb_reset_race/run.sh tests/cases/apb_reset_race/apb_slave_cleared.sv > $(SIGNOFF_OUT)/apb_reset_race_fault.log 2>&1; then \
	    echo "apb_reset_race: the cleared-request fault passed"; exit 1; \
	fi
	@grep -m 2 'FAIL .* check, trial' $(SIGNOFF_OUT)/apb_reset_race_fault.log || { echo "apb_reset_race: the fault run failed without a failing trial"; exit 1; }
	@echo "apb_reset_race: the cleared-request fault fails as it must"

ci: ci-function ci-apb-reset ci-place ci-early ci-floorplan-check floorplan-check-selftest own-checks-selftest

# Each planted fault must make the floorplan check fail with its own message.
MUTANTS := macro_moved:u_dl1.is.not.in.column macro_turned:u_soft0.pins.face \
           bar_unjoined:supply.bars.without.a.via \
           pin_side:adc_valid.at cell_in_halo:within.the.halo \
           blockage_removed:no.soft.blockage plain_flop:not.a.scan.flop \
           grid_on_topmetal2:stripe.on.TopMetal2 chain_broken:splits.after \
           lockup_removed:without.a.lockup.latch

floorplan-check-selftest: $(BUILD)/$(CI_STAGE).odb
	@mkdir -p $(BUILD)/mutants
	@for entry in $(MUTANTS); do \
	    name=$${entry%%:*}; message=$$(echo $${entry#*:} | tr . ' '); \
	    CHECK_DB=$(BUILD)/mutants/$$name.odb STAGE=$(CI_STAGE) MUTANT=$$name \
	        $(OPENROAD) scripts/floorplan_mutant.tcl > $(BUILD)/mutants/$$name.make.log 2>&1 || exit 1; \
	    if CHECK_DB=$(BUILD)/mutants/$$name.odb STAGE=$(CI_STAGE) \
	        $(OPENROAD) scripts/floorplan_check.tcl > $(BUILD)/mutants/$$name.log 2>&1; then \
	        echo "$$name: check passed"; exit 1; \
	    fi; \
	    grep -q "$$message" $(BUILD)/mutants/$$name.log || { echo "$$name: failed for another reason"; exit 1; }; \
	    echo "$$name: $$(grep -m1 "$$message" $(BUILD)/mutants/$$name.log)"; \
	done
	@mkdir -p $(BUILD)/mutants/setup
	@sed 's/^set die_width .*/set die_width         2600.16/' $(BLOCK_DIR)/setup.tcl > $(BUILD)/mutants/setup/setup.tcl
	@if BLOCK_DIR=$(BUILD)/mutants/setup STAGE=$(CI_STAGE) $(OPENROAD) scripts/floorplan_check.tcl \
	    > $(BUILD)/mutants/setup.log 2>&1; then echo "setup: check passed"; exit 1; fi
	@echo "setup: $$(grep -m1 'setting die_width' $(BUILD)/mutants/setup.log)"

# ============================================================================
# Pictures
# ============================================================================

include flow/pictures.mk
