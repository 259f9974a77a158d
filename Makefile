# ============================================================================
# Makefile
# Synthesis, floorplan, scan, power grid and placement
# ============================================================================

SHELL        := /bin/bash
.SHELLFLAGS  := -eo pipefail -c
.DEFAULT_GOAL := all

# ---------------------------------------------------------------- settings

export FLOW_HOME ?= /opt/orfs/flow

# Yosys's abc hangs with a long TMPDIR where TERM is unset.
export TMPDIR := /tmp

THREADS     ?= 8
DESIGN_JSON ?= design.json
FLOW_SDC    ?= constraints/func.sdc
BUILD       := build/flow
STAGES      := $(BUILD)/stages
REPORTS     := $(BUILD)/stages/reports
HASHES      := $(BUILD)/stages/hashes
FINAL       := $(BUILD)/final

# The platform sets DONT_USE_CELLS itself, so the whole list is given here.
# DFFHQx4 has no scan twin.
DONT_USE    := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS_ARGS   := DESIGN_CONFIG=flow/config.mk WORK_HOME=$(BUILD) NUM_CORES=$(THREADS) \
               DESIGN_JSON=$(DESIGN_JSON) FLOW_SDC=$(FLOW_SDC) DONT_USE_CELLS='$(DONT_USE)'
ORFS        := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile $(ORFS_ARGS)
ORFS_VAR     = $(shell $(ORFS) -s print-$(1) 2>/dev/null | sed -n 's/^$(1): //p')

SYNTH_DIR   := $(BUILD)/results/asap7/alvinella_lnc/base
SYNTH_ODB   := $(SYNTH_DIR)/1_synth.odb
RTL          = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))

OPENROAD    := openroad -exit -no_init -threads $(THREADS)

# ---------------------------------------------------------------- content hashes
# A stage is redone when the content of its inputs changes. Each hash file is
# rewritten only when its digest differs, so make sees its date move only then.

define content_hash
$(HASHES)/$(1).sha256: FORCE | $(4)
	@mkdir -p $(HASHES)
	@{ sha256sum $(2); echo '$(3)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call content_hash,synth,flow/config.mk flow/synth_canonicalize.tcl flow/adder_map.v $(DESIGN_JSON) $(FLOW_SDC) $(RTL),$(ORFS_ARGS)))
$(eval $(call content_hash,floorplan,flow/floorplan.tcl flow/settings.tcl flow/common.tcl $(SYNTH_ODB),,$(SYNTH_ODB)))
$(eval $(call content_hash,scan,flow/scan_swap.tcl $(STAGES)/2_floorplan.odb,,$(STAGES)/2_floorplan.odb))
$(eval $(call content_hash,pdn,flow/pdn.tcl flow/settings.tcl $(STAGES)/3_scan.odb,,$(STAGES)/3_scan.odb))
$(eval $(call content_hash,place,flow/place.tcl flow/picture.tcl flow/settings.tcl flow/common.tcl $(FLOW_SDC) $(STAGES)/4_pdn.odb,$(THREADS),$(STAGES)/4_pdn.odb))
$(eval $(call content_hash,cts,flow/cts.tcl flow/corners.tcl flow/settings.tcl flow/common.tcl $(FLOW_SDC) constraints/shift.sdc $(STAGES)/5_place.odb,$(THREADS),$(STAGES)/5_place.odb))
$(eval $(call content_hash,grt,flow/grt.tcl flow/corners.tcl flow/settings.tcl flow/common.tcl $(FLOW_SDC) constraints/shift.sdc $(STAGES)/6_cts.odb,$(THREADS),$(STAGES)/6_cts.odb))
$(eval $(call content_hash,route,flow/route.tcl flow/corners.tcl flow/settings.tcl flow/common.tcl $(FLOW_SDC) $(STAGES)/7_grt.odb,$(THREADS),$(STAGES)/7_grt.odb))
$(eval $(call content_hash,eco,flow/eco.tcl flow/corners.tcl flow/settings.tcl flow/common.tcl $(FLOW_SDC) constraints/shift.sdc $(STAGES)/7_route.odb,$(THREADS),$(STAGES)/7_route.odb))
$(eval $(call content_hash,eco_route,flow/eco_route.tcl flow/corners.tcl flow/settings.tcl flow/common.tcl $(FLOW_SDC) $(STAGES)/8_eco_repair.odb,$(THREADS),$(STAGES)/8_eco_repair.odb))
$(eval $(call content_hash,final,flow/final.tcl $(STAGES)/8_eco.odb,,$(STAGES)/8_eco.odb))

.PHONY: FORCE
FORCE:

# ---------------------------------------------------------------- stages

.PHONY: all synth floorplan scan pdn place cts grt route eco final views pin-map power-sources check-floorplan ci signoff clock-report capture-table vt-share unit-figures

all: place check-floorplan

synth: $(SYNTH_ODB)
floorplan: $(STAGES)/2_floorplan.odb
scan: $(STAGES)/3_scan.odb
pdn: $(STAGES)/4_pdn.odb
place: $(STAGES)/5_place.odb
cts: $(STAGES)/6_cts.odb
grt: $(STAGES)/7_grt.odb
route: $(STAGES)/7_route.odb
eco: $(STAGES)/8_eco.odb
final: $(FINAL)/alvinella_lnc.gds

$(SYNTH_ODB): $(HASHES)/synth.sha256
	$(ORFS) clean_synth
	$(ORFS) synth

MACRO_LIBS = $(call ORFS_VAR,ADDITIONAL_LIBS)
STAGE_ENV = TAP_CELL_NAME='$(call ORFS_VAR,TAP_CELL_NAME)' MAKE_TRACKS='$(call ORFS_VAR,MAKE_TRACKS)' \
            LIB_FILES='$(call ORFS_VAR,LIB_FILES)' SET_RC_TCL='$(call ORFS_VAR,SET_RC_TCL)' FLOW_SDC=$(FLOW_SDC) \
            SLOW_LIB_FILES='$(call ORFS_VAR,WC_NLDM_LIB_FILES) $(MACRO_LIBS)' \
            FAST_LIB_FILES='$(call ORFS_VAR,BC_NLDM_LIB_FILES) $(MACRO_LIBS)' \
            FILL_CELLS='$(call ORFS_VAR,FILL_CELLS)' DONT_USE_CELLS='$(DONT_USE)' RCX_RULES='$(call ORFS_VAR,RCX_RULES)'

define stage
	@mkdir -p $(STAGES) $(REPORTS)
	@echo "openroad $(2): $(1) to $@"
	@$(STAGE_ENV) STAGE_IN=$(1) STAGE_OUT=$@.tmp STAGE_REPORT=$(REPORTS)/$(basename $(notdir $@)).txt \
	  /usr/bin/time -f '$(notdir $@): %e s, %M kB' $(OPENROAD) $(2) 2>&1 | tee $(REPORTS)/$(basename $(notdir $@)).log
	mv $@.tmp $@
endef

$(STAGES)/2_floorplan.odb: $(HASHES)/floorplan.sha256
	$(call stage,$(SYNTH_ODB),flow/floorplan.tcl)

$(STAGES)/3_scan.odb: $(HASHES)/scan.sha256
	$(call stage,$(STAGES)/2_floorplan.odb,flow/scan_swap.tcl)

$(STAGES)/4_pdn.odb: $(HASHES)/pdn.sha256
	$(call stage,$(STAGES)/3_scan.odb,flow/pdn.tcl)

$(STAGES)/5_place.odb: $(HASHES)/place.sha256
	$(call stage,$(STAGES)/4_pdn.odb,flow/place.tcl)
	QT_QPA_PLATFORM=offscreen STAGE_IN=$@ STAGE_REPORT=$(REPORTS)/5_place.png $(OPENROAD) flow/picture.tcl

$(STAGES)/6_cts.odb: $(HASHES)/cts.sha256
	$(call stage,$(STAGES)/5_place.odb,flow/cts.tcl)

$(STAGES)/7_grt.odb: $(HASHES)/grt.sha256
	$(call stage,$(STAGES)/6_cts.odb,flow/grt.tcl)
	QT_QPA_PLATFORM=offscreen STAGE_IN=$@ STAGE_REPORT=$(REPORTS)/7_grt.png $(OPENROAD) flow/picture.tcl

$(STAGES)/7_route.odb: $(HASHES)/route.sha256
	$(call stage,$(STAGES)/7_grt.odb,flow/route.tcl)
	QT_QPA_PLATFORM=offscreen STAGE_IN=$@ STAGE_REPORT=$(REPORTS)/7_route.png $(OPENROAD) flow/picture.tcl

$(STAGES)/8_eco_repair.odb: $(HASHES)/eco.sha256
	$(call stage,$(STAGES)/7_route.odb,flow/eco.tcl)

# eco_route.tcl exits with 3 where the incremental route stopped, having
# written the repaired design with no signal wires to $@.tmp.whole; the
# design is then routed whole in a new process.
$(STAGES)/8_eco.odb: $(HASHES)/eco_route.sha256
	@echo "openroad flow/eco_route.tcl: $(STAGES)/8_eco_repair.odb to $@"
	rm -f $@.tmp $@.tmp.whole $@.tmp.whole.txt
	$(STAGE_ENV) STAGE_IN=$(STAGES)/8_eco_repair.odb STAGE_OUT=$@.tmp STAGE_REPORT=$(REPORTS)/8_eco.txt \
	  /usr/bin/time -f '8_eco.odb: %e s, %M kB' $(OPENROAD) flow/eco_route.tcl 2>&1 | tee $(REPORTS)/8_eco.log \
	  || test -f $@.tmp.whole
	if test -f $@.tmp.whole; then \
	  $(STAGE_ENV) ECO_WHOLE=1 STAGE_IN=$@.tmp.whole STAGE_OUT=$@.tmp STAGE_REPORT=$(REPORTS)/8_eco.txt \
	    /usr/bin/time -f '8_eco.odb whole: %e s, %M kB' $(OPENROAD) flow/eco_route.tcl 2>&1 | tee $(REPORTS)/8_eco_whole.log; \
	fi
	mv $@.tmp $@
	rm -f $@.tmp.whole $@.tmp.whole.txt

# ---------------------------------------------------------------- final views
# The GDS is merged by the flow's own KLayout step from the final DEF. The
# fakeram macros have no layout in the kit, so their cells stay empty.

$(FINAL)/alvinella_lnc.gds: $(HASHES)/final.sha256
	@mkdir -p $(FINAL) $(SYNTH_DIR)
	FINAL_ODB=$(FINAL)/alvinella_lnc.odb.tmp FINAL_DEF=$(SYNTH_DIR)/6_final.def FINAL_NETLIST=$(FINAL)/alvinella_lnc.v \
	  STAGE_IN=$(STAGES)/8_eco.odb $(OPENROAD) flow/final.tcl 2>&1 | tee $(REPORTS)/8_final.log
	mv $(FINAL)/alvinella_lnc.odb.tmp $(FINAL)/alvinella_lnc.odb
	$(ORFS) GDS_ALLOW_EMPTY='fakeram.*' do-klayout_tech do-klayout do-gds-merged
	cp $(SYNTH_DIR)/6_1_merged.gds $@

# Hand-off views beside the GDS and netlist. The SPEF of each corner is the
# one that sign-off extracted. Each Liberty view is written in a session with
# only its own corner loaded, since with several the fast view takes the slow
# clock-to-output. The view's SDC leaves out set_driving_cell, which the
# model writer would count into every arc from the clock port.

VIEW_LIBS_SS = $(call ORFS_VAR,WC_NLDM_LIB_FILES) $(MACRO_LIBS)
VIEW_LIBS_TT = $(call ORFS_VAR,TC_NLDM_LIB_FILES) $(MACRO_LIBS)
VIEW_LIBS_FF = $(call ORFS_VAR,BC_NLDM_LIB_FILES) $(MACRO_LIBS)

views: $(FINAL)/alvinella_lnc.gds pin-map
	STAGE_IN=$(FINAL)/alvinella_lnc.odb FINAL_LEF=$(FINAL)/alvinella_lnc.lef \
	  FINAL_PHYSICAL_NETLIST=$(FINAL)/alvinella_lnc_physical.v $(OPENROAD) flow/abstract.tcl
	cp constraints/func.sdc constraints/shift.sdc $(FINAL)/
	grep -v '^set_driving_cell' constraints/func.sdc > $(FINAL)/model.sdc
	for corner in SS TT FF; do cp $(SIGNOFF_OUT)/parasitics/$$corner.spef $(FINAL)/alvinella_lnc_$$corner.spef; done
	STAGE_IN=$(FINAL)/alvinella_lnc.odb CORNER=SS CORNER_LIB_FILES='$(VIEW_LIBS_SS)' MODEL_SDC=$(FINAL)/model.sdc \
	  SPEF=$(FINAL)/alvinella_lnc_SS.spef MODEL_OUT=$(FINAL)/alvinella_lnc_SS.lib $(OPENROAD) flow/timing_model.tcl
	STAGE_IN=$(FINAL)/alvinella_lnc.odb CORNER=TT CORNER_LIB_FILES='$(VIEW_LIBS_TT)' MODEL_SDC=$(FINAL)/model.sdc \
	  SPEF=$(FINAL)/alvinella_lnc_TT.spef MODEL_OUT=$(FINAL)/alvinella_lnc_TT.lib $(OPENROAD) flow/timing_model.tcl
	STAGE_IN=$(FINAL)/alvinella_lnc.odb CORNER=FF CORNER_LIB_FILES='$(VIEW_LIBS_FF)' MODEL_SDC=$(FINAL)/model.sdc \
	  SPEF=$(FINAL)/alvinella_lnc_FF.spef MODEL_OUT=$(FINAL)/alvinella_lnc_FF.lib $(OPENROAD) flow/timing_model.tcl

# ---------------------------------------------------------------- pin map
# The map is copied into doc/, where the integration notes include it. The
# script must also fail on a copy with the adc_a_frame pin moved 5 um into
# the die.

PIN_MAP := build/pin_map

pin-map: $(FINAL)/alvinella_lnc.gds
	@mkdir -p $(PIN_MAP)
	DB=$(FINAL)/alvinella_lnc.odb OUT=$(PIN_MAP)/pin_map.rst $(OPENROAD) scripts/pin_map.tcl | tee $(PIN_MAP)/pin_map.txt
	cp $(PIN_MAP)/pin_map.rst doc/pin_map.rst
	printf '%s\n' 'read_db $(FINAL)/alvinella_lnc.odb' \
	  'set bterm [[ord::get_db_block] findBTerm adc_a_frame]' \
	  'set bpin [lindex [$$bterm getBPins] 0]' \
	  'set box [lindex [$$bpin getBoxes] 0]' \
	  'set step [expr {5 * [[ord::get_db_block] getDefUnits]}]' \
	  'set shape [list [$$box getTechLayer] [expr {[$$box xMin] + $$step}] [$$box yMin] [expr {[$$box xMax] + $$step}] [$$box yMax]]' \
	  'odb::dbBPin_destroy $$bpin' \
	  'set bpin [odb::dbBPin_create $$bterm]' \
	  'odb::dbBox_create $$bpin {*}$$shape' \
	  '$$bpin setPlacementStatus PLACED' \
	  'write_db $(PIN_MAP)/perturbed.odb' > $(PIN_MAP)/perturb.tcl
	$(OPENROAD) $(PIN_MAP)/perturb.tcl
	! DB=$(PIN_MAP)/perturbed.odb OUT=$(PIN_MAP)/perturbed.rst $(OPENROAD) scripts/pin_map.tcl > $(PIN_MAP)/perturbed.txt
	grep -q 'port adc_a_frame .* not on the die edge' $(PIN_MAP)/perturbed.txt
	rm $(PIN_MAP)/perturbed.odb

# ---------------------------------------------------------------- power feed points
# The feed points follow the final M7 straps and stand at the end of the
# sign-off configuration, after its [power] line.

power-sources: $(FINAL)/alvinella_lnc.gds
	DB=$(FINAL)/alvinella_lnc.odb OUT=$(FINAL)/power_sources.toml $(OPENROAD) scripts/power_sources.tcl
	python3 scripts/splice_sources.py signoff/alvinella_lnc.toml $(FINAL)/power_sources.toml

# ---------------------------------------------------------------- checks
# The floorplan check must also fail on a copy whose first coefficient
# macro is turned over.

FLOORPLAN_CHECK = FLOORPLAN_DB=$(STAGES)/2_floorplan.odb PLACED_DB=$(1) $(OPENROAD) scripts/check_floorplan.tcl

check-floorplan: $(STAGES)/5_place.odb
	$(call FLOORPLAN_CHECK,$<) | tee $(REPORTS)/check_floorplan.txt
	printf '%s\n' 'read_db $<' \
	  'foreach inst [[ord::get_db_block] getInsts] { if {[[$$inst getMaster] getName] eq "fakeram_256x128"} { $$inst setPlacementStatus PLACED ; $$inst setOrient R180 ; break } }' \
	  'write_db $(STAGES)/perturbed.odb' > $(STAGES)/perturb.tcl
	$(OPENROAD) $(STAGES)/perturb.tcl
	! $(call FLOORPLAN_CHECK,$(STAGES)/perturbed.odb) > $(REPORTS)/check_floorplan_perturbed.txt
	grep -q 'is R180, expected' $(REPORTS)/check_floorplan_perturbed.txt

# ---------------------------------------------------------------- sign-off
# The whole sign-off run, then the project's own scripts for what it does
# not measure. Each script runs even when an earlier one fails, and the
# target fails if any did. RECORD=1 renews runs/signoff.csv from this run
# (signoff run --record), after a change that moves the main figures.

SIGNOFF_OUT := build/signoff/alvinella_lnc
CLOCK_REPORT := build/clock_report
SIGNOFF_JOBS ?= 8
OWN_STEPS   := clock-report capture-table vt-share unit-figures scan-shift reset-sim check-floorplan views

clock-report: $(FINAL)/alvinella_lnc.gds
	@status=0; for corner in slow fast; do \
	  case $$corner in slow) spef=SS ;; fast) spef=FF ;; esac; \
	  mkdir -p $(CLOCK_REPORT)/spef; \
	  ln -sfn $(abspath $(SIGNOFF_OUT))/parasitics/$$spef.spef $(CLOCK_REPORT)/spef/$$corner.spef; \
	  $(STAGE_ENV) DB=$(FINAL)/alvinella_lnc.odb SPEF_DIR=$(CLOCK_REPORT)/spef CORNER=$$corner \
	    REPORT=$(CLOCK_REPORT)/$$corner.txt $(OPENROAD) scripts/clock_report.tcl || status=1; \
	done; exit $$status

# The table is also written into doc/. It takes the lane clock figures from
# the clock report, so it runs after clock-report.

capture-table:
	@mkdir -p build/capture_table
	python3 scripts/capture_table.py $(SIGNOFF_OUT) $(CLOCK_REPORT) build/capture_table/capture_table.rst doc/capture_table.rst

# Per-unit synthesized area and cells beside the sign-off power of each
# unit. The script must also fail on a statistics file cut short.

SYNTH_STAT := $(BUILD)/reports/asap7/alvinella_lnc/base/synth_stat.txt

unit-figures:
	@mkdir -p build/unit_figures
	python3 scripts/unit_figures.py $(SYNTH_STAT) $(SIGNOFF_OUT)/power/instances.tsv build/unit_figures/unit_figures.rst
	head -c 2000 $(SYNTH_STAT) > build/unit_figures/cut.txt
	! python3 scripts/unit_figures.py build/unit_figures/cut.txt $(SIGNOFF_OUT)/power/instances.tsv build/unit_figures/cut.rst 2> build/unit_figures/cut.log
	grep -q 'no module areas' build/unit_figures/cut.log

vt-share: $(FINAL)/alvinella_lnc.gds
	DB=$(FINAL)/alvinella_lnc.odb SLVT_LIMIT_PCT=28 $(OPENROAD) scripts/vt_share.tcl | tee build/vt_share.txt

signoff: power-sources
	-signoff run -j $(SIGNOFF_JOBS) signoff/alvinella_lnc.toml $(if $(RECORD),--record) --out $(SIGNOFF_OUT) | tee build/signoff.txt
	@failed=0; for step in $(OWN_STEPS); do \
	  if $(MAKE) --no-print-directory $$step SCAN_NETLIST=$(FINAL)/alvinella_lnc.v; then echo "OWN PASS $$step"; \
	  else failed=$$((failed + 1)); echo "OWN FAIL $$step"; fi; \
	done; \
	grep -q '^SIGNOFF PASS' build/signoff.txt && test $$failed -eq 0

# ---------------------------------------------------------------- continuous integration

CI_STEPS := check-cases reset-sim ci-bench place ci-early check-floorplan scan-shift-placed

.PHONY: ci-bench ci-early check-cases reset-sim cases scan-shift scan-shift-placed

# ---------------------------------------------------------------- model cases and four-state simulation
# The committed cases must equal what the model generates now.

cases:
	python3 model/make_cases.py

check-cases: cases
	git diff --exit-code --stat -- tests/cases

# It must also fail when the core reset is left out.

reset-sim:
	RESET_SIM_BUILD=build/reset_sim scripts/reset_sim.sh
	! RESET_SIM_BUILD=build/reset_sim_bad scripts/reset_sim.sh --no-core-reset

# Every chain is shifted on the final netlist. The run must also fail when
# chain 0 is taken one flop longer than it is.

SCAN_NETLIST ?= $(FINAL)/alvinella_lnc.v

scan-shift:
	@mkdir -p build/scan_shift
	scripts/scan_shift.sh $(SCAN_NETLIST) build/scan_shift | tee build/scan_shift/shift.txt
	! scripts/scan_shift.sh --long-chain $(SCAN_NETLIST) build/scan_shift > build/scan_shift/long_chain.txt
	grep -q '^chain  0 .*FAIL' build/scan_shift/long_chain.txt

# In CI the chains are shifted on the netlist of the placed database.

scan-shift-placed: $(STAGES)/5_place.odb
	@mkdir -p build/scan_shift_placed
	echo 'read_db $<; write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} build/scan_shift_placed/netlist.v' > build/scan_shift_placed/netlist.tcl
	$(OPENROAD) build/scan_shift_placed/netlist.tcl
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=build/scan_shift_placed/netlist.v

ci-bench:
	signoff run -j $(THREADS) signoff/alvinella_lnc.toml --only lock,design,bench,coverage,mutants --out build/signoff-ci

ci-early: $(STAGES)/5_place.odb
	signoff run -j $(THREADS) signoff/alvinella_lnc.toml --early $(STAGES)/5_place.odb

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); echo "CI PASS $$step"; \
	  else failed=$$((failed + 1)); echo "CI FAIL $$step"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
