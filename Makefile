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

# ---------------------------------------------------------------- release under check
# The views and the own checks act on one release's final database, 1.1's
# unless the RELEASE_ variables name another (make signoff does so for the
# rail flag ECO). DOC_COPIES=0 keeps the generated tables out of doc/.

RELEASE_TAG        ?=
RELEASE_FINAL      ?= $(FINAL)
RELEASE_SIGNOFF    ?= build/signoff/alvinella_lnc
RELEASE_SYNTH_STAT ?= $(BUILD)/reports/asap7/alvinella_lnc/base/synth_stat.txt
RELEASE_PLACED     ?= $(STAGES)/5_place.odb
RELEASE_DESIGN     ?= design.json
RELEASE_RESET_BENCH ?= tests/reset_sim/reset_sim_tb.sv
DOC_COPIES         ?= 1

views: $(RELEASE_FINAL)/alvinella_lnc.gds pin-map
	STAGE_IN=$(RELEASE_FINAL)/alvinella_lnc.odb FINAL_LEF=$(RELEASE_FINAL)/alvinella_lnc.lef \
	  FINAL_PHYSICAL_NETLIST=$(RELEASE_FINAL)/alvinella_lnc_physical.v $(OPENROAD) flow/abstract.tcl
	cp constraints/func.sdc constraints/shift.sdc $(RELEASE_FINAL)/
	grep -v '^set_driving_cell' constraints/func.sdc > $(RELEASE_FINAL)/model.sdc
	for corner in SS TT FF; do cp $(RELEASE_SIGNOFF)/parasitics/$$corner.spef $(RELEASE_FINAL)/alvinella_lnc_$$corner.spef; done
	for corner in SS TT FF; do \
	  case $$corner in SS) libs='$(VIEW_LIBS_SS)' ;; TT) libs='$(VIEW_LIBS_TT)' ;; FF) libs='$(VIEW_LIBS_FF)' ;; esac; \
	  STAGE_IN=$(RELEASE_FINAL)/alvinella_lnc.odb CORNER=$$corner CORNER_LIB_FILES="$$libs" MODEL_SDC=$(RELEASE_FINAL)/model.sdc \
	    SPEF=$(RELEASE_FINAL)/alvinella_lnc_$$corner.spef MODEL_OUT=$(RELEASE_FINAL)/alvinella_lnc_$$corner.lib \
	    $(OPENROAD) flow/timing_model.tcl || exit 1; \
	done

# ---------------------------------------------------------------- pin map
# The map is copied into doc/, where the integration notes include it. The
# script must also fail on a copy with the adc_a_frame pin moved 5 um into
# the die.

PIN_MAP = build/pin_map$(RELEASE_TAG)

pin-map: $(RELEASE_FINAL)/alvinella_lnc.gds
	@mkdir -p $(PIN_MAP)
	DB=$(RELEASE_FINAL)/alvinella_lnc.odb OUT=$(PIN_MAP)/pin_map.rst $(OPENROAD) scripts/pin_map.tcl | tee $(PIN_MAP)/pin_map.txt
	$(if $(filter 1,$(DOC_COPIES)),cp $(PIN_MAP)/pin_map.rst doc/pin_map.rst)
	printf '%s\n' 'read_db $(RELEASE_FINAL)/alvinella_lnc.odb' \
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
# shared sign-off settings, after their [power] line. The rail flag ECO adds
# no strap, so both releases take the same points.

power-sources: $(FINAL)/alvinella_lnc.gds
	DB=$(FINAL)/alvinella_lnc.odb OUT=$(FINAL)/power_sources.toml $(OPENROAD) scripts/power_sources.tcl
	python3 scripts/splice_sources.py signoff/alvinella_lnc.common.toml $(FINAL)/power_sources.toml

# ---------------------------------------------------------------- checks
# The floorplan check must also fail on a copy whose first coefficient
# macro is turned over.

FLOORPLAN_CHECK = FLOORPLAN_DB=$(STAGES)/2_floorplan.odb PLACED_DB=$(1) $(if $(RELEASE_TAG),ROUTED=1) \
                  $(OPENROAD) scripts/check_floorplan.tcl
FLOORPLAN_OUT   = build/check_floorplan$(RELEASE_TAG)

check-floorplan: $(RELEASE_PLACED)
	@mkdir -p $(FLOORPLAN_OUT)
	$(call FLOORPLAN_CHECK,$<) | tee $(FLOORPLAN_OUT)/check_floorplan.txt
	printf '%s\n' 'read_db $<' \
	  'foreach inst [[ord::get_db_block] getInsts] { if {[[$$inst getMaster] getName] eq "fakeram_256x128"} { $$inst setPlacementStatus PLACED ; $$inst setOrient R180 ; break } }' \
	  'write_db $(FLOORPLAN_OUT)/perturbed.odb' > $(FLOORPLAN_OUT)/perturb.tcl
	$(OPENROAD) $(FLOORPLAN_OUT)/perturb.tcl
	! $(call FLOORPLAN_CHECK,$(FLOORPLAN_OUT)/perturbed.odb) > $(FLOORPLAN_OUT)/check_floorplan_perturbed.txt
	grep -q 'is R180, expected' $(FLOORPLAN_OUT)/check_floorplan_perturbed.txt
	rm $(FLOORPLAN_OUT)/perturbed.odb

# ---------------------------------------------------------------- own checks of a release

CLOCK_REPORT = build/clock_report$(RELEASE_TAG)
SIGNOFF_JOBS ?= 6
OWN_STEPS   := clock-report capture-table vt-share unit-figures scan-shift reset-sim reset-sim-netlist check-floorplan views

clock-report: $(RELEASE_FINAL)/alvinella_lnc.gds
	@status=0; for corner in slow fast; do \
	  case $$corner in slow) spef=SS ;; fast) spef=FF ;; esac; \
	  mkdir -p $(CLOCK_REPORT)/spef; \
	  ln -sfn $(abspath $(RELEASE_SIGNOFF))/parasitics/$$spef.spef $(CLOCK_REPORT)/spef/$$corner.spef; \
	  $(STAGE_ENV) DB=$(RELEASE_FINAL)/alvinella_lnc.odb SPEF_DIR=$(CLOCK_REPORT)/spef CORNER=$$corner \
	    REPORT=$(CLOCK_REPORT)/$$corner.txt $(OPENROAD) scripts/clock_report.tcl || status=1; \
	done; exit $$status

# The table is also written into doc/. It takes the lane clock figures from
# the clock report, so it runs after clock-report.

capture-table:
	@mkdir -p build/capture_table$(RELEASE_TAG)
	CAPTURE_DB=$(RELEASE_FINAL)/alvinella_lnc.odb \
	  python3 scripts/capture_table.py $(RELEASE_SIGNOFF) $(CLOCK_REPORT) build/capture_table$(RELEASE_TAG)/capture_table.rst \
	  $(if $(filter 1,$(DOC_COPIES)),doc/capture_table.rst,build/capture_table$(RELEASE_TAG)/capture_table_doc.rst)

# Per-unit synthesized area and cells beside the sign-off power of each
# unit. The script must also fail on a statistics file cut short.

UNIT_FIGURES = build/unit_figures$(RELEASE_TAG)

unit-figures:
	@mkdir -p $(UNIT_FIGURES)
	python3 scripts/unit_figures.py $(RELEASE_SYNTH_STAT) $(RELEASE_SIGNOFF)/power/instances.tsv $(UNIT_FIGURES)/unit_figures.rst
	head -c 2000 $(RELEASE_SYNTH_STAT) > $(UNIT_FIGURES)/cut.txt
	! python3 scripts/unit_figures.py $(UNIT_FIGURES)/cut.txt $(RELEASE_SIGNOFF)/power/instances.tsv $(UNIT_FIGURES)/cut.rst 2> $(UNIT_FIGURES)/cut.log
	grep -q 'no module areas' $(UNIT_FIGURES)/cut.log

vt-share: $(RELEASE_FINAL)/alvinella_lnc.gds
	DB=$(RELEASE_FINAL)/alvinella_lnc.odb SLVT_LIMIT_PCT=28 $(OPENROAD) scripts/vt_share.tcl | tee build/vt_share$(RELEASE_TAG).txt

# ---------------------------------------------------------------- rail flag ECO (release 1.2)
# The patch set in eco/rail_flags is applied to a copy of the sources, which
# is synthesized as it stands. Its changed registers' cones are copied into
# 1.1's final database, whose cells all stay where they are, and only the
# touched nets are routed again.

ECO_DIR      := build/eco/rail_flags
ECO_BUILD    := $(ECO_DIR)/flow
ECO_SYNTH    := $(ECO_BUILD)/results/asap7/alvinella_lnc/base
ECO_STAGES   := $(ECO_DIR)/stages
ECO_REPORTS  := $(ECO_STAGES)/reports
ECO_HASHES   := $(ECO_STAGES)/hashes
ECO_FINAL    := $(ECO_DIR)/final
ECO_SIGNOFF  := build/signoff/alvinella_lnc_rail_flags
ECO_VARIANT  := rail_flags
ECO_ORFS     := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk WORK_HOME=$(ECO_BUILD) \
                NUM_CORES=$(THREADS) DESIGN_JSON=$(ECO_DIR)/design.json FLOW_SDC=$(FLOW_SDC) DONT_USE_CELLS='$(DONT_USE)'
ECO_RELEASE  := RELEASE_TAG=_rail_flags RELEASE_FINAL=$(ECO_FINAL) RELEASE_SIGNOFF=$(ECO_SIGNOFF) \
                RELEASE_SYNTH_STAT=$(ECO_BUILD)/reports/asap7/alvinella_lnc/base/synth_stat.txt \
                RELEASE_PLACED=$(ECO_STAGES)/9_eco_repair.odb RELEASE_DESIGN=$(ECO_DIR)/design.json \
                RELEASE_RESET_BENCH=$(ECO_DIR)/tests/reset_sim/reset_sim_tb.sv

ECO_SOURCES   = scripts/eco_copy.sh $(wildcard eco/rail_flags/*.patch) design.json $(RTL) tb/alvinella_lnc_tb.sv \
                $(wildcard model/*.py) $(shell find tests/cases tests/reset_sim -type f | sort)

define eco_hash
$(ECO_HASHES)/$(1).sha256: FORCE | $(3)
	@mkdir -p $(ECO_HASHES)
	@{ sha256sum $(2); echo '$(THREADS)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call eco_hash,copy,$(ECO_SOURCES)))
$(eval $(call eco_hash,synth,flow/config.mk flow/synth_canonicalize.tcl flow/adder_map.v $(FLOW_SDC) $$$$(find $(ECO_DIR)/rtl -type f | sort) $(ECO_DIR)/design.json,$(ECO_DIR)/design.json))
$(eval $(call eco_hash,cones,scripts/eco_cones.py flow/eco_netlist.tcl $(FINAL)/alvinella_lnc.odb $(ECO_SYNTH)/1_synth.odb,$(FINAL)/alvinella_lnc.gds $(ECO_SYNTH)/1_synth.odb))
$(eval $(call eco_hash,functional,flow/eco_functional.tcl flow/corners.tcl flow/settings.tcl flow/common.tcl $(FLOW_SDC) $(ECO_STAGES)/patch.tcl $(FINAL)/alvinella_lnc.odb,$(ECO_STAGES)/patch.tcl))
$(eval $(call eco_hash,route,flow/eco_route.tcl flow/corners.tcl flow/settings.tcl flow/common.tcl $(FLOW_SDC) $(ECO_STAGES)/9_eco_repair.odb,$(ECO_STAGES)/9_eco_repair.odb))
$(eval $(call eco_hash,final,flow/final.tcl $(ECO_STAGES)/9_eco.odb,$(ECO_STAGES)/9_eco.odb))

.PHONY: eco-copy eco-synth eco eco-final eco-frozen eco-pictures

# Pictures for the documents: the routed block and the ECO's cells in place.
eco-pictures: $(ECO_FINAL)/alvinella_lnc.gds
	sed -n 's/^added  *\([^ ]*\) .*/\1/p' $(ECO_REPORTS)/8_eco_repair.txt > $(ECO_REPORTS)/added_cells.txt
	test -s $(ECO_REPORTS)/added_cells.txt
	QT_QPA_PLATFORM=offscreen STAGE_IN=$(ECO_FINAL)/alvinella_lnc.odb STAGE_REPORT=$(ECO_REPORTS)/routed.png \
	  $(OPENROAD) flow/picture.tcl
	QT_QPA_PLATFORM=offscreen STAGE_IN=$(ECO_FINAL)/alvinella_lnc.odb ECO_CELLS=$(ECO_REPORTS)/added_cells.txt \
	  STAGE_REPORT=$(ECO_REPORTS)/eco_cells.png $(OPENROAD) flow/eco_picture.tcl

# The frozen table's exceptions are the registers that the ECO adds and the
# cells that it removes, by name, and are written into the configuration.
eco-frozen: $(ECO_FINAL)/alvinella_lnc.gds
	python3 scripts/frozen_except.py signoff/alvinella_lnc_rail_flags.toml $(ECO_REPORTS)/cones.json

eco-copy: $(ECO_DIR)/design.json
eco-synth: $(ECO_SYNTH)/1_synth.odb
eco: $(ECO_STAGES)/9_eco.odb
eco-final: $(ECO_FINAL)/alvinella_lnc.gds

$(ECO_DIR)/design.json: $(ECO_HASHES)/copy.sha256
	scripts/eco_copy.sh eco/rail_flags $(ECO_DIR)

$(ECO_SYNTH)/1_synth.odb: $(ECO_HASHES)/synth.sha256
	$(ECO_ORFS) clean_synth
	$(ECO_ORFS) synth

$(ECO_STAGES)/patch.tcl: $(ECO_HASHES)/cones.sha256
	@mkdir -p $(ECO_REPORTS)
	STAGE_IN=$(FINAL)/alvinella_lnc.odb DUMP_OUT=$(ECO_STAGES)/frozen.tsv $(OPENROAD) flow/eco_netlist.tcl > $(ECO_REPORTS)/dump.log
	STAGE_IN=$(ECO_SYNTH)/1_synth.odb DUMP_OUT=$(ECO_STAGES)/patched.tsv $(OPENROAD) flow/eco_netlist.tcl >> $(ECO_REPORTS)/dump.log
	python3 scripts/eco_cones.py $(ECO_STAGES)/frozen.tsv $(ECO_STAGES)/patched.tsv --libs '$(call ORFS_VAR,LIB_FILES)' \
	  --tcl $@.tmp --report $(ECO_REPORTS)/cones.json | tee $(ECO_REPORTS)/cones.txt
	mv $@.tmp $@

$(ECO_STAGES)/9_eco_repair.odb: $(ECO_HASHES)/functional.sha256
	@echo "openroad flow/eco_functional.tcl: $(FINAL)/alvinella_lnc.odb to $@"
	$(STAGE_ENV) STAGE_IN=$(FINAL)/alvinella_lnc.odb ECO_PATCH=$(ECO_STAGES)/patch.tcl STAGE_OUT=$@.tmp \
	  STAGE_REPORT=$(ECO_REPORTS)/8_eco_repair.txt \
	  /usr/bin/time -f '9_eco_repair.odb: %e s, %M kB' $(OPENROAD) flow/eco_functional.tcl 2>&1 | tee $(ECO_REPORTS)/9_eco_repair.log
	mv $@.tmp $@

# The detailed route is the timing ECO's own stage, which reads the report
# that eco_functional.tcl wrote beside its own.
$(ECO_STAGES)/9_eco.odb: $(ECO_HASHES)/route.sha256
	@echo "openroad flow/eco_route.tcl: $(ECO_STAGES)/9_eco_repair.odb to $@"
	rm -f $@.tmp $@.tmp.whole $@.tmp.whole.txt
	$(STAGE_ENV) STAGE_IN=$(ECO_STAGES)/9_eco_repair.odb STAGE_OUT=$@.tmp STAGE_REPORT=$(ECO_REPORTS)/8_eco.txt \
	  /usr/bin/time -f '9_eco.odb: %e s, %M kB' $(OPENROAD) flow/eco_route.tcl 2>&1 | tee $(ECO_REPORTS)/9_eco.log \
	  || test -f $@.tmp.whole
	if test -f $@.tmp.whole; then \
	  $(STAGE_ENV) ECO_WHOLE=1 STAGE_IN=$@.tmp.whole STAGE_OUT=$@.tmp STAGE_REPORT=$(ECO_REPORTS)/8_eco.txt \
	    /usr/bin/time -f '9_eco.odb whole: %e s, %M kB' $(OPENROAD) flow/eco_route.tcl 2>&1 | tee $(ECO_REPORTS)/9_eco_whole.log; \
	fi
	mv $@.tmp $@
	rm -f $@.tmp.whole $@.tmp.whole.txt
	QT_QPA_PLATFORM=offscreen STAGE_IN=$@ STAGE_REPORT=$(ECO_REPORTS)/9_eco.png $(OPENROAD) flow/picture.tcl

$(ECO_FINAL)/alvinella_lnc.gds: $(ECO_HASHES)/final.sha256
	@mkdir -p $(ECO_FINAL) $(BUILD)/results/asap7/alvinella_lnc/$(ECO_VARIANT) $(BUILD)/logs/asap7/alvinella_lnc/$(ECO_VARIANT)
	FINAL_ODB=$(ECO_FINAL)/alvinella_lnc.odb.tmp FINAL_DEF=$(BUILD)/results/asap7/alvinella_lnc/$(ECO_VARIANT)/6_final.def \
	  FINAL_NETLIST=$(ECO_FINAL)/alvinella_lnc.v STAGE_IN=$(ECO_STAGES)/9_eco.odb $(OPENROAD) flow/final.tcl 2>&1 | tee $(ECO_REPORTS)/9_final.log
	mv $(ECO_FINAL)/alvinella_lnc.odb.tmp $(ECO_FINAL)/alvinella_lnc.odb
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) GDS_ALLOW_EMPTY='fakeram.*' do-klayout_tech do-klayout do-gds-merged
	cp $(BUILD)/results/asap7/alvinella_lnc/$(ECO_VARIANT)/6_1_merged.gds $@

# ---------------------------------------------------------------- spare cells (release 1.3)
# Spare groups go into 1.2's final database, whose cells all stay where they
# are. The stage scores clock leaves on 1.2's sign-off parasitics, routes the
# touched nets, and swaps thresholds in place where the 5 ps margin is
# missed. The bound on cells resized is the specification's (section 17.7).

SPARE_DIR     := build/eco/spares
SPARE_STAGES  := $(SPARE_DIR)/stages
SPARE_REPORTS := $(SPARE_STAGES)/reports
SPARE_HASHES  := $(SPARE_STAGES)/hashes
SPARE_FINAL   := $(SPARE_DIR)/final
SPARE_SIGNOFF := build/signoff/alvinella_lnc_spares
SPARE_VARIANT := spares
SPARE_RESIZED := 150
SPARE_RELEASE := RELEASE_TAG=_spares RELEASE_FINAL=$(SPARE_FINAL) RELEASE_SIGNOFF=$(SPARE_SIGNOFF) \
                 RELEASE_SYNTH_STAT=$(ECO_BUILD)/reports/asap7/alvinella_lnc/base/synth_stat.txt \
                 RELEASE_PLACED=$(SPARE_STAGES)/10_spares_repair.odb RELEASE_DESIGN=$(ECO_DIR)/design.json \
                 RELEASE_RESET_BENCH=$(ECO_DIR)/tests/reset_sim/reset_sim_tb.sv

# make signoff builds the spare stage beside the own checks of 1.1 and 1.2,
# with SPARE_AFTER empty, so that the two makes never check the same
# stages' hashes at once.
SPARE_AFTER   ?= $(ECO_FINAL)/alvinella_lnc.gds $(ECO_SIGNOFF)/parasitics/SS.spef

define spare_hash
$(SPARE_HASHES)/$(1).sha256: FORCE | $(3)
	@mkdir -p $(SPARE_HASHES)
	@{ sha256sum $(2); echo '$(THREADS) $(4)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call spare_hash,place,flow/eco_spares.tcl flow/corners.tcl flow/settings.tcl flow/common.tcl $(FLOW_SDC) constraints/shift.sdc $(ECO_FINAL)/alvinella_lnc.odb,$(SPARE_AFTER)))
$(eval $(call spare_hash,route,flow/eco_route.tcl flow/corners.tcl flow/settings.tcl flow/common.tcl $(FLOW_SDC) $(SPARE_STAGES)/10_spares_repair.odb,$(SPARE_STAGES)/10_spares_repair.odb))
$(eval $(call spare_hash,timing,flow/eco_spares_timing.tcl flow/corners.tcl flow/settings.tcl flow/common.tcl $(FLOW_SDC) constraints/shift.sdc $(SPARE_STAGES)/10_spares_route.odb,$(SPARE_STAGES)/10_spares_route.odb,$(SPARE_RESIZED)))
$(eval $(call spare_hash,final,flow/final.tcl $(SPARE_STAGES)/10_spares.odb,$(SPARE_STAGES)/10_spares.odb))

.PHONY: spares spares-final spare-map spare-pictures

spares: $(SPARE_STAGES)/10_spares.odb
spares-final: $(SPARE_FINAL)/alvinella_lnc.gds

# The stage reads 1.2's sign-off parasitics, which make signoff writes
# first. Without them, sign-off's timing checks alone write them.
$(ECO_SIGNOFF)/parasitics/SS.spef:
	signoff run -j $(SIGNOFF_JOBS) signoff/alvinella_lnc_rail_flags.toml --only timing --out $(ECO_SIGNOFF) > build/signoff_rail_flags_timing.txt 2>&1 || true
	test -s $(ECO_SIGNOFF)/parasitics/SS.spef && test -s $(ECO_SIGNOFF)/parasitics/FF.spef

$(SPARE_STAGES)/10_spares_repair.odb: $(SPARE_HASHES)/place.sha256
	@mkdir -p $(SPARE_REPORTS)
	@echo "openroad flow/eco_spares.tcl: $(ECO_FINAL)/alvinella_lnc.odb to $@"
	$(STAGE_ENV) STAGE_IN=$(ECO_FINAL)/alvinella_lnc.odb SPEF_SLOW=$(ECO_SIGNOFF)/parasitics/SS.spef \
	  SPEF_FAST=$(ECO_SIGNOFF)/parasitics/FF.spef STAGE_OUT=$@.tmp STAGE_REPORT=$(SPARE_REPORTS)/8_eco_repair.txt \
	  /usr/bin/time -f '10_spares_repair.odb: %e s, %M kB' $(OPENROAD) flow/eco_spares.tcl 2>&1 | tee $(SPARE_REPORTS)/10_spares_repair.log
	mv $@.tmp $@

# The timing ECO's route stage, which reads the report that eco_spares.tcl
# wrote beside its own. A whole route would change every wired net, far
# beyond the bound on nets rerouted, so the stage fails where the
# incremental route stops.
$(SPARE_STAGES)/10_spares_route.odb: $(SPARE_HASHES)/route.sha256
	@echo "openroad flow/eco_route.tcl: $(SPARE_STAGES)/10_spares_repair.odb to $@"
	rm -f $@.tmp $@.tmp.whole $@.tmp.whole.txt
	$(STAGE_ENV) STAGE_IN=$(SPARE_STAGES)/10_spares_repair.odb STAGE_OUT=$@.tmp STAGE_REPORT=$(SPARE_REPORTS)/8_eco.txt \
	  /usr/bin/time -f '10_spares_route.odb: %e s, %M kB' $(OPENROAD) flow/eco_route.tcl 2>&1 | tee $(SPARE_REPORTS)/10_spares_route.log
	mv $@.tmp $@

$(SPARE_STAGES)/10_spares.odb: $(SPARE_HASHES)/timing.sha256
	@echo "openroad flow/eco_spares_timing.tcl: $(SPARE_STAGES)/10_spares_route.odb to $@"
	$(STAGE_ENV) STAGE_IN=$(SPARE_STAGES)/10_spares_route.odb SPEF=$(SPARE_REPORTS)/8_eco.txt.spef \
	  ROUTE_REPORT=$(SPARE_REPORTS)/8_eco.txt MAX_RESIZED=$(SPARE_RESIZED) STAGE_OUT=$@.tmp \
	  STAGE_REPORT=$(SPARE_REPORTS)/10_spares.txt \
	  /usr/bin/time -f '10_spares.odb: %e s, %M kB' $(OPENROAD) flow/eco_spares_timing.tcl 2>&1 | tee $(SPARE_REPORTS)/10_spares.log
	mv $@.tmp $@

$(SPARE_FINAL)/alvinella_lnc.gds: $(SPARE_HASHES)/final.sha256
	@mkdir -p $(SPARE_FINAL) $(BUILD)/results/asap7/alvinella_lnc/$(SPARE_VARIANT) $(BUILD)/logs/asap7/alvinella_lnc/$(SPARE_VARIANT)
	FINAL_ODB=$(SPARE_FINAL)/alvinella_lnc.odb.tmp FINAL_DEF=$(BUILD)/results/asap7/alvinella_lnc/$(SPARE_VARIANT)/6_final.def \
	  FINAL_NETLIST=$(SPARE_FINAL)/alvinella_lnc.v STAGE_IN=$(SPARE_STAGES)/10_spares.odb $(OPENROAD) flow/final.tcl 2>&1 | tee $(SPARE_REPORTS)/10_final.log
	mv $(SPARE_FINAL)/alvinella_lnc.odb.tmp $(SPARE_FINAL)/alvinella_lnc.odb
	$(ORFS) FLOW_VARIANT=$(SPARE_VARIANT) GDS_ALLOW_EMPTY='fakeram.*' do-klayout_tech do-klayout do-gds-merged
	cp $(BUILD)/results/asap7/alvinella_lnc/$(SPARE_VARIANT)/6_1_merged.gds $@

# The group map must also fail on 1.2's final database, which has no
# spare groups.
SPARE_MAP = build/spare_map

spare-map:
	@mkdir -p $(SPARE_MAP)
	DB=$(SPARE_FINAL)/alvinella_lnc.odb OUT=$(SPARE_MAP)/spare_map.rst $(OPENROAD) scripts/spare_map.tcl | tee $(SPARE_MAP)/spare_map.txt
	grep -q '^  no spare taken' $(SPARE_MAP)/spare_map.txt
	! DB=$(ECO_FINAL)/alvinella_lnc.odb OUT=$(SPARE_MAP)/release_1_2.rst $(OPENROAD) scripts/spare_map.tcl > $(SPARE_MAP)/release_1_2.txt
	grep -q 'spare_map: FAIL (no spare groups' $(SPARE_MAP)/release_1_2.txt

# Pictures for the documents: the routed block and the spare groups.
spare-pictures:
	sed -n 's/^added  *\(spare_[^ ]*\) .*/\1/p' $(SPARE_REPORTS)/8_eco_repair.txt > $(SPARE_REPORTS)/spare_cells.txt
	test -s $(SPARE_REPORTS)/spare_cells.txt
	QT_QPA_PLATFORM=offscreen STAGE_IN=$(SPARE_FINAL)/alvinella_lnc.odb STAGE_REPORT=$(SPARE_REPORTS)/routed.png \
	  $(OPENROAD) flow/picture.tcl
	QT_QPA_PLATFORM=offscreen STAGE_IN=$(SPARE_FINAL)/alvinella_lnc.odb ECO_CELLS=$(SPARE_REPORTS)/spare_cells.txt \
	  STAGE_REPORT=$(SPARE_REPORTS)/spare_groups.png $(OPENROAD) flow/eco_picture.tcl

# ---------------------------------------------------------------- hold on rail (release 1.4)
# The patch set in eco/hold_on_rail is applied after 1.2's to one copy of the
# sources, whose synthesis is the reference of 1.4's equivalence check. The
# change itself is made in the metal layers of 1.3's final database: the
# edit list moves pins between nets, the changed nets are routed in a scratch
# session with every other net held, and their wiring is spliced back.

HOR_DIR      := build/eco/hold_on_rail
HOR_BUILD    := $(HOR_DIR)/flow
HOR_SYNTH    := $(HOR_BUILD)/results/asap7/alvinella_lnc/base
HOR_STAGES   := $(HOR_DIR)/stages
HOR_REPORTS  := $(HOR_STAGES)/reports
HOR_HASHES   := $(HOR_STAGES)/hashes
HOR_FINAL    := $(HOR_DIR)/final
HOR_SIGNOFF  := build/signoff/alvinella_lnc_hold_on_rail
HOR_VARIANT  := hold_on_rail
HOR_EDITS    := eco/hold_on_rail/edits.tsv
HOR_ORFS     := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk WORK_HOME=$(HOR_BUILD) \
                NUM_CORES=$(THREADS) DESIGN_JSON=$(HOR_DIR)/design.json FLOW_SDC=$(FLOW_SDC) DONT_USE_CELLS='$(DONT_USE)'
HOR_RELEASE  := RELEASE_TAG=_hold_on_rail RELEASE_FINAL=$(HOR_FINAL) RELEASE_SIGNOFF=$(HOR_SIGNOFF) \
                RELEASE_SYNTH_STAT=$(HOR_BUILD)/reports/asap7/alvinella_lnc/base/synth_stat.txt \
                RELEASE_PLACED=$(SPARE_STAGES)/10_spares_repair.odb RELEASE_DESIGN=$(HOR_DIR)/design.json \
                RELEASE_RESET_BENCH=$(HOR_DIR)/tests/reset_sim/reset_sim_tb.sv
HOR_LEFS      = $(call ORFS_VAR,TECH_LEF) $(call ORFS_VAR,SC_LEF) $(call ORFS_VAR,ADDITIONAL_LEFS)
HOR_SOURCES   = scripts/eco_copy.sh $(wildcard eco/rail_flags/*.patch eco/hold_on_rail/*.patch) design.json $(RTL) \
                tb/alvinella_lnc_tb.sv $(wildcard model/*.py) $(shell find tests/cases tests/reset_sim -type f | sort)

# make signoff runs the metal stage beside 1.3's sign-off, with HOR_AFTER
# empty.
HOR_AFTER    ?= $(SPARE_FINAL)/alvinella_lnc.gds

define hor_hash
$(HOR_HASHES)/$(1).sha256: FORCE | $(3)
	@mkdir -p $(HOR_HASHES)
	@{ sha256sum $(2); echo '$(THREADS)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call hor_hash,copy,$(HOR_SOURCES)))
$(eval $(call hor_hash,synth,flow/config.mk flow/synth_canonicalize.tcl flow/adder_map.v $(FLOW_SDC) $$$$(find $(HOR_DIR)/rtl -type f | sort) $(HOR_DIR)/design.json,$(HOR_DIR)/design.json))
$(eval $(call hor_hash,edits,flow/eco_metal.tcl $(HOR_EDITS) $(SPARE_FINAL)/alvinella_lnc.odb,$(HOR_AFTER)))
$(eval $(call hor_hash,metal,flow/eco_metal_route.tcl flow/def_patches.py flow/eco_metal_splice.tcl flow/eco_metal_check.tcl flow/eco_metal_extract.tcl flow/eco_metal_timing.tcl flow/corners.tcl flow/settings.tcl flow/common.tcl $(FLOW_SDC) constraints/shift.sdc $(HOR_STAGES)/11_edits.odb $(HOR_STAGES)/11_edits.def $(HOR_STAGES)/11_changed.txt,$(HOR_STAGES)/11_edits.odb))
$(eval $(call hor_hash,final,flow/final.tcl $(HOR_STAGES)/11_metal.odb,$(HOR_STAGES)/11_metal.odb))

.PHONY: hor-copy hor-synth hor-edits hor-metal hor-final check-hor-cases check-edits

hor-copy: $(HOR_DIR)/design.json
hor-synth: $(HOR_SYNTH)/1_synth.odb
hor-edits: $(HOR_STAGES)/11_edits.odb
hor-metal: $(HOR_STAGES)/11_metal.odb
hor-final: $(HOR_FINAL)/alvinella_lnc.gds

$(HOR_DIR)/design.json: $(HOR_HASHES)/copy.sha256
	scripts/eco_copy.sh eco/rail_flags eco/hold_on_rail $(HOR_DIR)

$(HOR_SYNTH)/1_synth.odb: $(HOR_HASHES)/synth.sha256
	$(HOR_ORFS) clean_synth
	$(HOR_ORFS) synth

check-hor-cases: $(HOR_DIR)/design.json
	eco/hold_on_rail/check_cases.sh $(HOR_DIR)

$(HOR_STAGES)/11_edits.odb: $(HOR_HASHES)/edits.sha256
	@mkdir -p $(HOR_REPORTS)
	STAGE_IN=$(SPARE_FINAL)/alvinella_lnc.odb ECO_EDITS=$(HOR_EDITS) STAGE_OUT=$@.tmp STAGE_DEF=$(HOR_STAGES)/11_edits.def \
	  CHANGED_NETS=$(HOR_STAGES)/11_changed.txt STAGE_REPORT=$(HOR_REPORTS)/11_edits.txt \
	  $(OPENROAD) flow/eco_metal.tcl 2>&1 | tee $(HOR_REPORTS)/11_edits.log
	mv $@.tmp $@

define metal_rounds
	python3 flow/def_patches.py $(1)/$(3)_edits.def $(1)/$(3)_held_patches.txt
	rm -f $(1)/$(3)_keepouts.txt $(2)/$(3)_metal.txt
	touch $(1)/$(3)_keepouts.txt
	@clean=0; for round in 1 2 3 4 5 6; do \
	  echo "metal stage round $$round"; \
	  LEF_FILES='$(HOR_LEFS)' STAGE_DEF=$(1)/$(3)_edits.def CHANGED_NETS=$(1)/$(3)_changed.txt \
	    PATCHES=$(1)/$(3)_held_patches.txt KEEPOUTS=$(1)/$(3)_keepouts.txt \
	    ROUTED_DEF=$(1)/$(3)_scratch.def ROUTE_ITERATIONS=20 \
	    ROUTE_OUT=$(1)/$(3)_route.txt STAGE_REPORT=$(2)/$(3)_route_$$round.txt \
	    /usr/bin/time -f "$(3)_route round $$round: %e s, %M kB" $(OPENROAD) flow/eco_metal_route.tcl > $(2)/$(3)_route_$$round.log 2>&1 || exit 1; \
	  python3 flow/def_patches.py $(1)/$(3)_scratch.def $(1)/$(3)_route_patches.txt || exit 1; \
	  STAGE_IN=$(1)/$(3)_edits.odb ROUTE_IN=$(1)/$(3)_route.txt STAGE_OUT=$@.tmp \
	    PATCHES=$(1)/$(3)_route_patches.txt CHANGED_NETS=$(1)/$(3)_changed.txt \
	    STAGE_REPORT=$(2)/$(3)_metal_$$round.txt \
	    $(OPENROAD) flow/eco_metal_splice.tcl > $(2)/$(3)_metal_$$round.log 2>&1 || exit 1; \
	  check=0; STAGE_IN=$@.tmp CHANGED_NETS=$(1)/$(3)_changed.txt KEEPOUTS=$(1)/$(3)_keepouts.txt \
	    STAGE_REPORT=$(2)/$(3)_metal_$$round.txt $(OPENROAD) flow/eco_metal_check.tcl > $(2)/$(3)_check_$$round.log 2>&1 \
	    || check=$$?; tail -n 1 $(2)/$(3)_check_$$round.log; \
	  if test $$check -eq 0; then clean=1; break; fi; \
	  test $$check -eq 3 || exit 1; \
	done; \
	test $$clean -eq 1 || echo "eco_metal: violations left after six rounds"; \
	cat $(2)/$(3)_route_$$round.txt $(2)/$(3)_metal_$$round.txt > $(2)/$(3)_metal.txt; \
	echo "rounds                  $$round" >> $(2)/$(3)_metal.txt
	$(STAGE_ENV) $(if $(4),FLOW_SDC=$(4)) STAGE_IN=$@.tmp SPEF=$(2)/$(3)_metal.txt.spef $(OPENROAD) flow/eco_metal_extract.tcl 2>&1 \
	  | tee $(2)/$(3)_metal_extract.log
	$(STAGE_ENV) $(if $(4),FLOW_SDC=$(4)) STAGE_IN=$@.tmp SPEF=$(2)/$(3)_metal.txt.spef CHANGED_NETS=$(1)/$(3)_changed.txt STAGE_REPORT=$(2)/$(3)_metal.txt \
	  /usr/bin/time -f '$(3)_metal timing: %e s, %M kB' $(OPENROAD) flow/eco_metal_timing.tcl 2>&1 | tee $(2)/$(3)_metal_timing.log
	mv $@.tmp $@
endef

# The scratch route, the splice and a design rule check of the spliced
# database around the changed nets repeat, each round's violations that
# name a changed net becoming blockages for the next, for at most six
# rounds. The last round's database goes on with its violations listed in
# the stage's report, and sign-off's routing and DRC checks judge it. The
# scratch route stops after 20 iterations, since a blockage over a pin's
# access leaves a violation with the blockage itself that no iteration
# clears.
$(HOR_STAGES)/11_metal.odb: $(HOR_HASHES)/metal.sha256
	$(call metal_rounds,$(HOR_STAGES),$(HOR_REPORTS),11)

$(HOR_FINAL)/alvinella_lnc.gds: $(HOR_HASHES)/final.sha256
	@mkdir -p $(HOR_FINAL) $(BUILD)/results/asap7/alvinella_lnc/$(HOR_VARIANT) $(BUILD)/logs/asap7/alvinella_lnc/$(HOR_VARIANT)
	FINAL_ODB=$(HOR_FINAL)/alvinella_lnc.odb.tmp FINAL_DEF=$(BUILD)/results/asap7/alvinella_lnc/$(HOR_VARIANT)/6_final.def \
	  FINAL_NETLIST=$(HOR_FINAL)/alvinella_lnc.v STAGE_IN=$(HOR_STAGES)/11_metal.odb $(OPENROAD) flow/final.tcl 2>&1 | tee $(HOR_REPORTS)/11_final.log
	mv $(HOR_FINAL)/alvinella_lnc.odb.tmp $(HOR_FINAL)/alvinella_lnc.odb
	$(ORFS) FLOW_VARIANT=$(HOR_VARIANT) GDS_ALLOW_EMPTY='fakeram.*' do-klayout_tech do-klayout do-gds-merged
	cp $(BUILD)/results/asap7/alvinella_lnc/$(HOR_VARIANT)/6_1_merged.gds $@


# ---------------------------------------------------------------- own checks of a metal-only release
# The spare map of a metal-only release must list the spares taken. The edit
# check must pass on it and fail on an edit list with one net changed. The
# mask report lists the GDS layers that differ from the start's and judges
# nothing. The METAL_ variables name 1.4 and its start, 1.3, unless a
# release's variables (RM_METAL for 1.5) name another.

METAL_TAG           ?= 1_4
METAL_START         ?= $(SPARE_FINAL)
METAL_FINAL         ?= $(HOR_FINAL)
METAL_EDITS         ?= $(HOR_EDITS)
METAL_BAD_EDIT      ?= /^u_lms\/_12425_ /s/hold_on_rail_freeze /hold_on_rail_held_b /
METAL_START_SIGNOFF ?= $(SPARE_SIGNOFF)
METAL_SIGNOFF       ?= $(HOR_SIGNOFF)
METAL_CHECKS        ?= build/hold_on_rail_checks

spare-map-metal: $(METAL_FINAL)/alvinella_lnc.gds
	@mkdir -p $(SPARE_MAP)
	DB=$(METAL_FINAL)/alvinella_lnc.odb OUT=$(SPARE_MAP)/release_$(METAL_TAG).rst $(OPENROAD) scripts/spare_map.tcl | tee $(SPARE_MAP)/release_$(METAL_TAG).txt
	! grep -q '^  no spare taken' $(SPARE_MAP)/release_$(METAL_TAG).txt

# The spare map must pass on copies of 1.3 with spares taken and fail on
# copies with a spare input left open, a tie net removed or undriven, or a
# spare output shorted (tests/spare_map/README.txt).
SPARE_CASES = $(SPARE_MAP)/cases

spare-map-cases:
	@mkdir -p $(SPARE_CASES)
	for case in open_input tie_removed tie_undriven output_short taken_nand2 taken_group; do \
	  DB=$(SPARE_FINAL)/alvinella_lnc.odb OUT=$(SPARE_CASES)/$$case.odb CASE=$$case \
	    $(OPENROAD) tests/spare_map/edits.tcl > $(SPARE_CASES)/$$case.log || exit 1; \
	  DB=$(SPARE_CASES)/$$case.odb OUT=$(SPARE_CASES)/$$case.rst \
	    $(OPENROAD) scripts/spare_map.tcl > $(SPARE_CASES)/$$case.txt || true; \
	done
	grep -q '^spare_map: FAIL (tie 1)' $(SPARE_CASES)/open_input.txt
	grep -q '^spare_map: FAIL (tie 27)' $(SPARE_CASES)/tie_removed.txt
	grep -q '^spare_map: FAIL (tie 26)' $(SPARE_CASES)/tie_undriven.txt
	grep -q '^spare_map: FAIL (output 1)' $(SPARE_CASES)/output_short.txt
	grep -q '^spare_map: PASS' $(SPARE_CASES)/taken_nand2.txt
	grep -q '^  spares taken    1$$' $(SPARE_CASES)/taken_nand2.txt
	grep -q '^  spares taken    13$$' $(SPARE_CASES)/taken_group.txt
	rm -f $(SPARE_CASES)/*.odb

check-edits: $(METAL_FINAL)/alvinella_lnc.gds
	@mkdir -p $(METAL_CHECKS)
	START_DB=$(METAL_START)/alvinella_lnc.odb DB=$(METAL_FINAL)/alvinella_lnc.odb EDITS=$(METAL_EDITS) \
	  $(OPENROAD) scripts/check_edits.tcl | tee $(METAL_CHECKS)/check_edits.txt
	grep -q '^check_edits: PASS' $(METAL_CHECKS)/check_edits.txt
	sed '$(METAL_BAD_EDIT)' $(METAL_EDITS) > $(METAL_CHECKS)/bad_edits.tsv
	! cmp -s $(METAL_EDITS) $(METAL_CHECKS)/bad_edits.tsv
	! START_DB=$(METAL_START)/alvinella_lnc.odb DB=$(METAL_FINAL)/alvinella_lnc.odb EDITS=$(METAL_CHECKS)/bad_edits.tsv \
	  $(OPENROAD) scripts/check_edits.tcl > $(METAL_CHECKS)/bad_edits.txt
	grep -q '^check_edits: FAIL' $(METAL_CHECKS)/bad_edits.txt

# No clock net of a metal-only release may carry more than 1.3 fF above its
# start's, on sign-off's parasitics at FF: the worst hold of +2.2 ps of 1.3
# and 1.4 at about 1.7 ps per fF of leaf load. The check must fail on
# release 1.2 against 1.1, whose ECO added 1.64 fF beside
# clknet_2_1_0_clk_core_regs.
clock-load: $(METAL_FINAL)/alvinella_lnc.gds
	@mkdir -p $(METAL_CHECKS)
	echo 'read_db $(METAL_FINAL)/alvinella_lnc.odb; set f [open $(METAL_CHECKS)/clock_nets.txt w]; foreach n [[ord::get_db_block] getNets] { if {[$$n getSigType] eq "CLOCK"} { puts $$f [$$n getName] } }; close $$f' \
	  > $(METAL_CHECKS)/clock_nets.tcl
	$(OPENROAD) $(METAL_CHECKS)/clock_nets.tcl > /dev/null
	python3 scripts/clock_load.py --nets $(METAL_CHECKS)/clock_nets.txt --limit 1.3 \
	  $(METAL_START_SIGNOFF)/parasitics/FF.spef $(METAL_SIGNOFF)/parasitics/FF.spef | tee $(METAL_CHECKS)/clock_load.txt
	! python3 scripts/clock_load.py --nets $(METAL_CHECKS)/clock_nets.txt --limit 1.3 \
	  build/signoff/alvinella_lnc/parasitics/FF.spef $(ECO_SIGNOFF)/parasitics/FF.spef > $(METAL_CHECKS)/clock_load_1_2.txt
	grep -q '^clock_load: FAIL' $(METAL_CHECKS)/clock_load_1_2.txt

PYTHON_EXE ?= python3

mask-diff: $(METAL_FINAL)/alvinella_lnc.gds
	@mkdir -p $(METAL_CHECKS)
	$(PYTHON_EXE) scripts/mask_diff.py $(METAL_START)/alvinella_lnc.gds $(METAL_FINAL)/alvinella_lnc.gds --out $(METAL_CHECKS)/masks.rst \
	  | tee $(METAL_CHECKS)/masks.txt

# Pictures for the documents: the routed block and the change's nets and
# spares.
hor-pictures: $(HOR_FINAL)/alvinella_lnc.gds
	sed -n 's/^edit  *\(spare_[^ ]*\) .*/\1/p' $(HOR_REPORTS)/11_edits.txt | sort -u > $(HOR_REPORTS)/spares_taken.txt
	test -s $(HOR_REPORTS)/spares_taken.txt
	QT_QPA_PLATFORM=offscreen STAGE_IN=$(HOR_FINAL)/alvinella_lnc.odb STAGE_REPORT=$(HOR_REPORTS)/routed.png \
	  $(OPENROAD) flow/picture.tcl
	QT_QPA_PLATFORM=offscreen STAGE_IN=$(HOR_FINAL)/alvinella_lnc.odb ECO_CELLS=$(HOR_REPORTS)/spares_taken.txt \
	  ECO_NETS=$(HOR_STAGES)/11_changed.txt STAGE_REPORT=$(HOR_REPORTS)/metal_change.png $(OPENROAD) flow/metal_picture.tcl

.PHONY: spare-map-metal spare-map-cases check-edits clock-load mask-diff hor-pictures

# ---------------------------------------------------------------- restart mask (release 1.5)
# The patch set in eco/restart_mask is applied after those of 1.2 and 1.4 to
# one copy of the sources, whose synthesis is the reference of 1.5's
# equivalence check. The change is made in the metal layers of 1.4's final
# database by the metal stage of 1.4 with its own edit list. Its timing reads
# func.sdc with the restart crossing of 1.5 added.

RM_DIR       := build/eco/restart_mask
RM_BUILD     := $(RM_DIR)/flow
RM_SYNTH     := $(RM_BUILD)/results/asap7/alvinella_lnc/base
RM_STAGES    := $(RM_DIR)/stages
RM_REPORTS   := $(RM_STAGES)/reports
RM_HASHES    := $(RM_STAGES)/hashes
RM_FINAL     := $(RM_DIR)/final
RM_SIGNOFF   := build/signoff/alvinella_lnc_restart_mask
RM_VARIANT   := restart_mask
RM_EDITS     := eco/restart_mask/edits.tsv
RM_SDC       := $(RM_STAGES)/func.sdc
RM_BAD_EDIT  := /^u_lane_capture_a\/_1768_ *B /s/restart_mask_keep_a /restart_mask_clear_a /
RM_ORFS      := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk WORK_HOME=$(RM_BUILD) \
                NUM_CORES=$(THREADS) DESIGN_JSON=$(RM_DIR)/design.json FLOW_SDC=$(FLOW_SDC) DONT_USE_CELLS='$(DONT_USE)'
RM_RELEASE   := RELEASE_TAG=_restart_mask RELEASE_FINAL=$(RM_FINAL) RELEASE_SIGNOFF=$(RM_SIGNOFF) \
                RELEASE_SYNTH_STAT=$(RM_BUILD)/reports/asap7/alvinella_lnc/base/synth_stat.txt \
                RELEASE_PLACED=$(SPARE_STAGES)/10_spares_repair.odb RELEASE_DESIGN=$(RM_DIR)/design.json \
                RELEASE_RESET_BENCH=$(RM_DIR)/tests/reset_sim/reset_sim_tb.sv
RM_METAL     := METAL_TAG=1_5 METAL_START=$(HOR_FINAL) METAL_FINAL=$(RM_FINAL) METAL_EDITS=$(RM_EDITS) \
                METAL_START_SIGNOFF=$(HOR_SIGNOFF) METAL_SIGNOFF=$(RM_SIGNOFF) METAL_CHECKS=build/restart_mask_checks \
                METAL_BAD_EDIT='$(RM_BAD_EDIT)'
RM_SOURCES    = scripts/eco_copy.sh $(wildcard eco/rail_flags/*.patch eco/hold_on_rail/*.patch eco/restart_mask/*.patch) \
                design.json $(RTL) tb/alvinella_lnc_tb.sv $(wildcard model/*.py) $(shell find tests/cases tests/reset_sim -type f | sort)

# make signoff runs the metal stage of 1.5 beside the own checks of 1.4,
# with RM_AFTER empty.
RM_AFTER     ?= $(HOR_FINAL)/alvinella_lnc.gds

define rm_hash
$(RM_HASHES)/$(1).sha256: FORCE | $(3)
	@mkdir -p $(RM_HASHES)
	@{ sha256sum $(2); echo '$(THREADS)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call rm_hash,copy,$(RM_SOURCES)))
$(eval $(call rm_hash,synth,flow/config.mk flow/synth_canonicalize.tcl flow/adder_map.v $(FLOW_SDC) $$$$(find $(RM_DIR)/rtl -type f | sort) $(RM_DIR)/design.json,$(RM_DIR)/design.json))
$(eval $(call rm_hash,edits,flow/eco_metal.tcl $(RM_EDITS) $(HOR_FINAL)/alvinella_lnc.odb,$(RM_AFTER)))
$(eval $(call rm_hash,metal,flow/eco_metal_route.tcl flow/def_patches.py flow/eco_metal_splice.tcl flow/eco_metal_check.tcl flow/eco_metal_extract.tcl flow/eco_metal_timing.tcl flow/corners.tcl flow/settings.tcl flow/common.tcl $(FLOW_SDC) constraints/func_restart_mask.sdc constraints/shift.sdc $(RM_STAGES)/12_edits.odb $(RM_STAGES)/12_edits.def $(RM_STAGES)/12_changed.txt,$(RM_STAGES)/12_edits.odb))
$(eval $(call rm_hash,final,flow/final.tcl $(RM_STAGES)/12_metal.odb,$(RM_STAGES)/12_metal.odb))

.PHONY: rm-copy rm-synth rm-edits rm-metal rm-final rm-pictures rm-signoff crossing

rm-copy: $(RM_DIR)/design.json
rm-synth: $(RM_SYNTH)/1_synth.odb
rm-edits: $(RM_STAGES)/12_edits.odb
rm-metal: $(RM_STAGES)/12_metal.odb
rm-final: $(RM_FINAL)/alvinella_lnc.gds

$(RM_DIR)/design.json: $(RM_HASHES)/copy.sha256
	scripts/eco_copy.sh eco/rail_flags eco/hold_on_rail eco/restart_mask $(RM_DIR)

$(RM_SYNTH)/1_synth.odb: $(RM_HASHES)/synth.sha256
	$(RM_ORFS) clean_synth
	$(RM_ORFS) synth

# Every net that only loses pins keeps its wiring but for the branches to
# the freed pins (PRUNE=all), so the fence groups' tie nets are not routed
# again among the crowded pins of the fences.
$(RM_STAGES)/12_edits.odb: $(RM_HASHES)/edits.sha256
	@mkdir -p $(RM_REPORTS)
	PRUNE=all STAGE_IN=$(HOR_FINAL)/alvinella_lnc.odb ECO_EDITS=$(RM_EDITS) STAGE_OUT=$@.tmp STAGE_DEF=$(RM_STAGES)/12_edits.def \
	  CHANGED_NETS=$(RM_STAGES)/12_changed.txt STAGE_REPORT=$(RM_REPORTS)/12_edits.txt \
	  $(OPENROAD) flow/eco_metal.tcl 2>&1 | tee $(RM_REPORTS)/12_edits.log
	mv $@.tmp $@

# The rounds are those of 1.4's metal stage.
$(RM_STAGES)/12_metal.odb: $(RM_HASHES)/metal.sha256
	cat $(FLOW_SDC) constraints/func_restart_mask.sdc > $(RM_SDC)
	$(call metal_rounds,$(RM_STAGES),$(RM_REPORTS),12,$(RM_SDC))

$(RM_FINAL)/alvinella_lnc.gds: $(RM_HASHES)/final.sha256
	@mkdir -p $(RM_FINAL) $(BUILD)/results/asap7/alvinella_lnc/$(RM_VARIANT) $(BUILD)/logs/asap7/alvinella_lnc/$(RM_VARIANT)
	FINAL_ODB=$(RM_FINAL)/alvinella_lnc.odb.tmp FINAL_DEF=$(BUILD)/results/asap7/alvinella_lnc/$(RM_VARIANT)/6_final.def \
	  FINAL_NETLIST=$(RM_FINAL)/alvinella_lnc.v STAGE_IN=$(RM_STAGES)/12_metal.odb $(OPENROAD) flow/final.tcl 2>&1 | tee $(RM_REPORTS)/12_final.log
	mv $(RM_FINAL)/alvinella_lnc.odb.tmp $(RM_FINAL)/alvinella_lnc.odb
	$(ORFS) FLOW_VARIANT=$(RM_VARIANT) GDS_ALLOW_EMPTY='fakeram.*' do-klayout_tech do-klayout do-gds-merged
	cp $(BUILD)/results/asap7/alvinella_lnc/$(RM_VARIANT)/6_1_merged.gds $@

rm-pictures: $(RM_FINAL)/alvinella_lnc.gds
	sed -n 's/^edit  *\(spare_[^ ]*\) .*/\1/p' $(RM_REPORTS)/12_edits.txt | sort -u > $(RM_REPORTS)/spares_taken.txt
	test -s $(RM_REPORTS)/spares_taken.txt
	QT_QPA_PLATFORM=offscreen STAGE_IN=$(RM_FINAL)/alvinella_lnc.odb STAGE_REPORT=$(RM_REPORTS)/routed.png \
	  $(OPENROAD) flow/picture.tcl
	QT_QPA_PLATFORM=offscreen STAGE_IN=$(RM_FINAL)/alvinella_lnc.odb ECO_CELLS=$(RM_REPORTS)/spares_taken.txt \
	  ECO_NETS=$(RM_STAGES)/12_changed.txt STAGE_REPORT=$(RM_REPORTS)/metal_change.png $(OPENROAD) flow/metal_picture.tcl

# ---------------------------------------------------------------- sign-off
# The five releases are signed off: 1.1 from its own build, 1.2 from the
# ECO on 1.1's final database, 1.3 from the spare stage on 1.2's, 1.4 from
# the metal stage on 1.3's and 1.5 from the metal stage on 1.4's. The
# project's own scripts then run on each for what sign-off does not measure.
# Each script runs even when an earlier one fails, and the target fails if
# any did. The generated tables in doc/ are 1.5's, the released block's.
# RECORD=1 renews runs/signoff.csv from these runs (signoff run --record),
# after a change that moves the figures; RECORD=rail_flags, RECORD=spares,
# RECORD=hold_on_rail or RECORD=restart_mask renews one release's figures
# alone.

define own_steps
failed=0; for step in $(if $(3),$(3),$(OWN_STEPS)); do \
  if $(MAKE) --no-print-directory $$step $(2); then echo "OWN PASS $(1) $$step"; \
  else failed=$$((failed + 1)); echo "OWN FAIL $(1) $$step"; fi; \
done; test $$failed -eq 0
endef

# 1.1 and 1.2 are signed off side by side, except with RECORD=1, since both
# then write runs/signoff.csv. The spare stage reads 1.2's sign-off
# parasitics, so it starts after them, and runs beside the own scripts of
# 1.1 and 1.2.
signoff: power-sources eco-frozen
	{ signoff run -j $(SIGNOFF_JOBS) signoff/alvinella_lnc.toml $(if $(filter 1,$(RECORD)),--record) --out build/signoff/alvinella_lnc \
	  > build/signoff.txt 2>&1 || true; } $(if $(filter 1,$(RECORD)),;,&) \
	{ signoff run -j $(SIGNOFF_JOBS) signoff/alvinella_lnc_rail_flags.toml $(if $(filter 1 rail_flags,$(RECORD)),--record) --out $(ECO_SIGNOFF) \
	  > build/signoff_rail_flags.txt 2>&1 || true; } & \
	wait; cat build/signoff.txt build/signoff_rail_flags.txt
	@status=0; \
	{ $(MAKE) --no-print-directory spares-final spare-pictures SPARE_AFTER= > build/spares.log 2>&1 \
	  && signoff run -j $(SIGNOFF_JOBS) signoff/alvinella_lnc_spares.toml $(if $(filter 1 spares,$(RECORD)),--record) --out $(SPARE_SIGNOFF) \
	  > build/signoff_spares.txt 2>&1; } & spares=$$!; \
	{ $(call own_steps,1.1,DOC_COPIES=0); } || status=1; \
	{ $(call own_steps,1.2,$(ECO_RELEASE) DOC_COPIES=0); } || status=1; \
	wait $$spares || true; \
	tail -n 20 build/spares.log; cat build/signoff_spares.txt || status=1; \
	{ $(MAKE) --no-print-directory hor-signoff HOR_AFTER=; } & metal=$$!; \
	{ $(call own_steps,1.3,$(SPARE_RELEASE) DOC_COPIES=0,$(OWN_STEPS) spare-map); } || status=1; \
	wait $$metal || true; \
	tail -n 20 build/hold_on_rail.log; cat build/signoff_hold_on_rail.txt || status=1; \
	{ $(MAKE) --no-print-directory rm-signoff RM_AFTER=; } & restart=$$!; \
	{ $(call own_steps,1.4,$(HOR_RELEASE) DOC_COPIES=0,$(OWN_STEPS) spare-map-metal spare-map-cases check-edits clock-load mask-diff); } || status=1; \
	wait $$restart || true; \
	tail -n 20 build/restart_mask.log; cat build/signoff_restart_mask.txt || status=1; \
	$(MAKE) --no-print-directory rm-own || status=1; \
	grep -q '^SIGNOFF PASS' build/signoff.txt || status=1; \
	grep -q '^SIGNOFF PASS' build/signoff_rail_flags.txt || status=1; \
	grep -q '^SIGNOFF PASS' build/signoff_spares.txt || status=1; \
	grep -q '^SIGNOFF PASS' build/signoff_hold_on_rail.txt || status=1; \
	grep -q '^SIGNOFF PASS' build/signoff_restart_mask.txt || status=1; \
	exit $$status

# Release 1.4's sign-off reads the synthesized netlist of its patched copy,
# which no stage of the metal change needs, so it is built here.

hor-signoff:
	{ $(MAKE) --no-print-directory hor-synth hor-final hor-pictures > build/hold_on_rail.log 2>&1 \
	  && signoff run -j $(SIGNOFF_JOBS) signoff/alvinella_lnc_hold_on_rail.toml $(if $(filter 1 hold_on_rail,$(RECORD)),--record) --out $(HOR_SIGNOFF) \
	  > build/signoff_hold_on_rail.txt 2>&1; }

# Release 1.5's sign-off reads a reference netlist built from the
# synthesized netlists of its patched copy and of 1.4's: the top and the
# lane units whose RTL the patch changes come from its own, every other
# unit from 1.4's, from which the layout's units were built. Synthesis of
# unchanged RTL is not repeatable from one copy to the next (its internal
# names, and with them the order of mapping, depend on the whole design),
# and against 1.5's own netlist equivalence left registers of the first
# halfband group undecided.

RM_REFERENCE := $(RM_DIR)/reference.v

$(RM_REFERENCE): $(HOR_SYNTH)/1_synth.odb $(RM_SYNTH)/1_synth.odb scripts/splice_reference.py
	python3 scripts/splice_reference.py $(HOR_SYNTH)/1_2_yosys.v $(RM_SYNTH)/1_2_yosys.v $@.tmp u_lane_align u_lane_capture_a u_lane_capture_b
	mv $@.tmp $@

rm-reference: $(RM_REFERENCE)

rm-signoff:
	{ $(MAKE) --no-print-directory rm-reference rm-final rm-pictures > build/restart_mask.log 2>&1 \
	  && signoff run -j $(SIGNOFF_JOBS) signoff/alvinella_lnc_restart_mask.toml $(if $(filter 1 restart_mask,$(RECORD)),--record) --out $(RM_SIGNOFF) \
	  > build/signoff_restart_mask.txt 2>&1; }

# The own scripts of release 1.5, each run even when an earlier one fails.
rm-own:
	$(call own_steps,1.5,$(RM_RELEASE) $(RM_METAL),$(OWN_STEPS) spare-map-metal check-edits clock-load mask-diff crossing)

.PHONY: hor-signoff rm-own rm-reference

# ---------------------------------------------------------------- continuous integration

CI_STEPS := check-cases check-eco-cases check-hor-cases reset-sim ci-bench ci-eco-bench ci-spares ci-hor-bench ci-rm-bench crossing place ci-early check-floorplan scan-shift-placed reset-sim-placed

.PHONY: ci-bench ci-eco-bench ci-spares ci-hor-bench ci-rm-bench ci-early check-cases check-eco-cases reset-sim reset-sim-netlist reset-sim-placed cases scan-shift scan-shift-placed survivor-proofs

# ---------------------------------------------------------------- model cases and four-state simulation
# The committed cases must equal what the model generates now.

cases:
	python3 model/make_cases.py

check-cases: cases
	git diff --exit-code --stat -- tests/cases

# The patched copy's cases must equal what its own model generates.

check-eco-cases: $(ECO_DIR)/design.json
	eco/rail_flags/check_cases.sh $(ECO_DIR)

# Two mutants of the valid pipes' resets survive every bench; these proofs
# show that no input with core resets of the minimum length can see them.

survivor-proofs:
	PROOF_BUILD=$(abspath build/survivor_proofs) tests/extra/proof/run.sh

# It must also fail when the core reset is left out.

RESET_SIM_ENV = RESET_SIM_DESIGN=$(RELEASE_DESIGN) RESET_SIM_BENCH=$(RELEASE_RESET_BENCH)

reset-sim: $(if $(filter-out design.json,$(RELEASE_DESIGN)),$(RELEASE_DESIGN))
	$(RESET_SIM_ENV) RESET_SIM_BUILD=build/reset_sim$(RELEASE_TAG) scripts/reset_sim.sh
	! $(RESET_SIM_ENV) RESET_SIM_BUILD=build/reset_sim_bad$(RELEASE_TAG) scripts/reset_sim.sh --no-core-reset

# The same bench runs on the final netlist, where a register's reset may be a
# gate term built from spare cells. It must also fail when the clk_cfg reset
# is left out.

RESET_NETLIST ?= $(RELEASE_FINAL)/alvinella_lnc.v

reset-sim-netlist: $(if $(filter-out design.json,$(RELEASE_DESIGN)),$(RELEASE_DESIGN))
	$(RESET_SIM_ENV) RESET_SIM_BUILD=build/reset_sim_netlist$(RELEASE_TAG) scripts/reset_sim.sh --netlist $(RESET_NETLIST)
	! $(RESET_SIM_ENV) RESET_SIM_BUILD=build/reset_sim_netlist_bad$(RELEASE_TAG) scripts/reset_sim.sh --no-cfg-reset --netlist $(RESET_NETLIST)

# Every chain is shifted on the final netlist. The run must also fail when
# chain 0 is taken one flop longer than it is.

SCAN_NETLIST ?= $(RELEASE_FINAL)/alvinella_lnc.v
SCAN_OUT      = build/scan_shift$(RELEASE_TAG)

scan-shift:
	@mkdir -p $(SCAN_OUT)
	scripts/scan_shift.sh $(SCAN_NETLIST) $(SCAN_OUT) | tee $(SCAN_OUT)/shift.txt
	! scripts/scan_shift.sh --long-chain $(SCAN_NETLIST) $(SCAN_OUT) > $(SCAN_OUT)/long_chain.txt
	grep -q '^chain  0 .*FAIL' $(SCAN_OUT)/long_chain.txt

# In CI the chains are shifted on the netlist of the placed database.

PLACED_NETLIST = build/scan_shift_placed/netlist.v

$(PLACED_NETLIST): $(STAGES)/5_place.odb
	@mkdir -p $(@D)
	echo 'read_db $<; write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $@' > $(@D)/netlist.tcl
	$(OPENROAD) $(@D)/netlist.tcl

scan-shift-placed: $(PLACED_NETLIST)
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(PLACED_NETLIST)

reset-sim-placed: $(PLACED_NETLIST)
	$(MAKE) --no-print-directory reset-sim-netlist RESET_NETLIST=$(PLACED_NETLIST) RELEASE_TAG=_placed

ci-bench:
	signoff run -j $(THREADS) signoff/alvinella_lnc.toml --only lock,design,bench,coverage,mutants,faults --out build/signoff-ci

# Release 1.2's patch set must apply, and its bench pass on the patched
# sources and fail on the planted fault.

ci-eco-bench: $(ECO_DIR)/design.json
	signoff run -j $(THREADS) signoff/alvinella_lnc_rail_flags.toml --only lock,design,bench,faults --out build/signoff-ci-eco

# Release 1.3's configuration reads 1.2's patched sources, whose design
# ci-eco-bench checks, so it is only read here.

ci-spares: $(ECO_DIR)/design.json
	signoff validate signoff/alvinella_lnc_spares.toml

# Release 1.4's patch set must apply after 1.2's, and its bench pass on the
# patched sources and fail on the planted fault.

ci-hor-bench: $(HOR_DIR)/design.json
	signoff run -j $(THREADS) signoff/alvinella_lnc_hold_on_rail.toml --only lock,design,bench,faults --out build/signoff-ci-hor

# Release 1.5's patch set must apply after 1.4's, and its bench pass on the
# patched sources and fail on the planted fault.

ci-rm-bench: $(RM_DIR)/design.json
	signoff run -j $(THREADS) signoff/alvinella_lnc_restart_mask.toml --only lock,design,bench,faults --out build/signoff-ci-rm

# The lane crossing simulation must pass on the sources of 1.5 and find
# false overflows on those of 1.1 to 1.4 (tests/crossing/README.txt).

CROSSING = build/crossing

crossing: $(RM_DIR)/design.json
	@mkdir -p $(CROSSING)
	tests/crossing/crossing.sh $(RM_DIR) $(CROSSING)/restart_mask | tee $(CROSSING)/restart_mask.txt
	! tests/crossing/crossing.sh . $(CROSSING)/base > $(CROSSING)/base.txt
	cat $(CROSSING)/base.txt
	grep -Eq '^crossing: FAIL \(.* [1-9][0-9]* false overflows' $(CROSSING)/base.txt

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
