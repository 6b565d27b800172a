# Mindelo-ROIA implementation flow

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 8
LANE_CHANNELS ?= 4
FUNC_SDC ?= constraints/roia_func.sdc
BUILD ?= build/flow

results := $(BUILD)/results
reports := $(BUILD)/reports
logs := $(BUILD)/logs
stamps := $(BUILD)/stamps
platform_dir := $(FLOW_HOME)/platforms/asap7
orfs_work := $(abspath $(BUILD)/orfs)
orfs_results := $(orfs_work)/results/asap7/roia/base

rtl := $(shell /usr/bin/python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
tcl_common := flow/setup.tcl flow/settings.tcl

# The platform sets DONT_USE_CELLS itself, so only the command line reaches synthesis.
# DFFHQx4 has no scan twin.
dont_use := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

openroad := env PLATFORM_DIR=$(platform_dir) RESULTS=$(results) REPORTS=$(reports) SDC=$(FUNC_SDC) \
  THREADS=$(THREADS) openroad -no_init -exit

# run STEP LOG COMMAND: log to a file, show its tail on failure, note the run time
run = mkdir -p $(logs) $(reports); SECONDS=0; \
  { $(3); } > $(logs)/$(2).log 2>&1 || { tail -n 40 $(logs)/$(2).log; echo "$(1) failed, log $(logs)/$(2).log"; exit 1; }; \
  echo "$(1): $$SECONDS s" | tee -a $(reports)/runtimes.txt

.PHONY: all synth floorplan pdn scan place outline synth-trial check-flow check-floorplan \
  signoff-bench signoff-early test clean FORCE
all: place

# A stage's stamp holds the hash of its inputs and settings, and is rewritten only
# when that changes, so a stage reruns for new content and not for new dates.
define stamp
$(stamps)/$(1): FORCE $(filter-out $(results)/%,$(2)) | $(filter $(results)/%,$(2))
	@mkdir -p $$(@D)
	@{ echo '$(3)'; sha256sum $(2); } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call stamp,synth,design.json $(rtl) flow/config.mk,$(FLOW_HOME) $(LANE_CHANNELS) $(dont_use)))
$(eval $(call stamp,floorplan,flow/floorplan.tcl flow/outline.tcl $(tcl_common) $(FUNC_SDC) $(results)/1_synth.v,$(FLOW_HOME) $(THREADS)))
$(eval $(call stamp,pdn,flow/pdn.tcl $(tcl_common) $(FUNC_SDC) $(results)/2_floorplan.odb,$(FLOW_HOME) $(THREADS)))
$(eval $(call stamp,scan,flow/scan.tcl $(tcl_common) $(FUNC_SDC) $(results)/3_pdn.odb,$(FLOW_HOME) $(THREADS)))
$(eval $(call stamp,place,flow/place.tcl $(tcl_common) $(FUNC_SDC) $(results)/4_scan.odb,$(FLOW_HOME) $(THREADS)))

# synthesis in ORFS; the SDC is copied along, its period comes from design.json
synth: $(results)/1_synth.v
$(results)/1_synth.v: $(stamps)/synth
	rm -rf $(orfs_work) $@
	mkdir -p $(results)
	@$(call run,synth,1_synth,env -u MAKEFLAGS -u MAKELEVEL -u MFLAGS make -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(abspath flow/config.mk) FLOW_HOME=$(FLOW_HOME) WORK_HOME=$(orfs_work) \
	  SDC_FILE=$(abspath $(FUNC_SDC)) LANE_CHANNELS=$(LANE_CHANNELS) DONT_USE_CELLS='$(dont_use)' \
	  $(orfs_results)/1_2_yosys.v)
	cp $(orfs_work)/reports/asap7/roia/base/synth_stat.txt $(reports)/1_synth_stat.txt
	cp $(orfs_results)/1_2_yosys.v $@

# sizing trial at two channels a lane
synth-trial:
	$(MAKE) synth LANE_CHANNELS=2 BUILD=$(BUILD)/lanes2

# The outline is fixed at RTL freeze: rederive it only on purpose.
outline: $(results)/1_synth.v
	$(openroad) flow/derive_outline.tcl

floorplan: $(results)/2_floorplan.odb
$(results)/2_floorplan.odb: $(stamps)/floorplan
	@$(call run,floorplan,2_floorplan,$(openroad) flow/floorplan.tcl)

pdn: $(results)/3_pdn.odb
$(results)/3_pdn.odb: $(stamps)/pdn
	@$(call run,pdn,3_pdn,$(openroad) flow/pdn.tcl)

scan: $(results)/4_scan.odb
$(results)/4_scan.odb: $(stamps)/scan
	@$(call run,scan,4_scan,$(openroad) flow/scan.tcl)

place: $(results)/5_place.odb
$(results)/5_place.odb: $(stamps)/place
	@$(call run,place,5_place,$(openroad) flow/place.tcl)

# checks
check-flow: $(results)/5_place.odb
	@$(call run,check-flow,check_flow,ODB=$(results)/5_place.odb $(openroad) flow/check.tcl)

check-floorplan: $(results)/5_place.odb
	@$(call run,check-floorplan,check_floorplan,ODB=$(results)/5_place.odb SYNTH=$(results)/1_synth.v \
	  $(openroad) scripts/check_floorplan.tcl)

signoff-bench:
	signoff run signoff/roia.toml --only lock,design,bench

signoff-early: $(results)/5_place.odb
	signoff run signoff/roia.toml --early $(results)/5_place.odb

test: signoff-bench check-flow signoff-early check-floorplan

clean:
	rm -rf $(BUILD)

FORCE:
