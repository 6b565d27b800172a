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

lef_files := $(platform_dir)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(platform_dir)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(platform_dir)/lef/fakeram7_256x32.lef $(platform_dir)/lef/fakeram_256x64.lef
gds_files := $(foreach vt,L R SL,$(platform_dir)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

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

.PHONY: all synth floorplan pdn scan place cts route eco final outline synth-trial check-flow \
  check-floorplan check-cells scan-sim model-test four-state rtl-checks picture own-checks views \
  release pin-report clock-report \
  signoff signoff-bench signoff-early test clean FORCE
all: final

# A stage's stamp holds the hash of its inputs and settings, and is rewritten only
# when that changes, so a stage reruns for new content and not for new dates.
define stamp
$(stamps)/$(1): FORCE $(filter-out $(results)/%,$(2)) | $(filter $(results)/%,$(2))
	@mkdir -p $$(@D)
	@{ echo '$(3)'; sha256sum $(2); } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call stamp,synth,design.json $(rtl) flow/config.mk,$(FLOW_HOME) $(LANE_CHANNELS) $(dont_use)))
$(eval $(call stamp,floorplan,flow/floorplan.tcl flow/outline.tcl constraints/roia_pins.txt $(tcl_common) $(FUNC_SDC) $(results)/1_synth.v,$(FLOW_HOME) $(THREADS)))
$(eval $(call stamp,pdn,flow/pdn.tcl $(tcl_common) $(FUNC_SDC) $(results)/2_floorplan.odb,$(FLOW_HOME) $(THREADS)))
$(eval $(call stamp,scan,flow/scan.tcl $(tcl_common) $(FUNC_SDC) $(results)/3_pdn.odb,$(FLOW_HOME) $(THREADS)))
$(eval $(call stamp,place,flow/place.tcl $(tcl_common) $(FUNC_SDC) $(results)/4_scan.odb,$(FLOW_HOME) $(THREADS)))
$(eval $(call stamp,cts,flow/cts.tcl flow/sram_clocks.tcl $(tcl_common) $(FUNC_SDC) $(results)/5_place.odb,$(FLOW_HOME) $(THREADS)))
$(eval $(call stamp,route,flow/route.tcl $(tcl_common) $(FUNC_SDC) $(results)/6_cts.odb,$(FLOW_HOME) $(THREADS)))
$(eval $(call stamp,eco,flow/eco.tcl flow/extract.tcl flow/sram_clocks.tcl $(tcl_common) $(FUNC_SDC) $(results)/6_route.odb $(results)/6_route.spef,$(FLOW_HOME) $(THREADS)))
$(eval $(call stamp,final,flow/final.tcl $(tcl_common) $(FUNC_SDC) $(results)/7_eco.odb,$(FLOW_HOME) $(THREADS) $(gds_files)))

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

cts: $(results)/6_cts.odb
$(results)/6_cts.odb: $(stamps)/cts
	@$(call run,cts,6_cts,$(openroad) flow/cts.tcl)

# The routed database comes with its extracted parasitics for the ECO.
route: $(results)/6_route.odb
$(results)/6_route.spef: $(results)/6_route.odb
$(results)/6_route.odb: $(stamps)/route
	@$(call run,route,6_route,$(openroad) flow/route.tcl)

eco: $(results)/7_eco.odb
$(results)/7_eco.odb: $(stamps)/eco
	@$(call run,eco,7_eco,$(openroad) flow/eco.tcl)

# Final database, DEF and netlist, then the GDS. KLayout finds the LEFs of its
# technology file relative to the DEF, so the file is written next to it.
# The SRAMs have no layout, so their cells stay empty.
final: $(results)/final.gds
$(results)/final.odb: $(results)/final.gds
$(results)/final.gds: $(stamps)/final
	@$(call run,final,final,$(openroad) flow/final.tcl)
	/usr/bin/python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(platform_dir)/KLayout/asap7.lyt \
	  --output $(results)/final.lyt --reference-dir $(results) --lef-files $(lef_files)
	@$(call run,gds,final_gds,GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=roia \
	  -rd in_def=$(results)/final.def -rd in_files='$(gds_files)' -rd seal_file= -rd layer_map= \
	  -rd tech_file=$(results)/final.lyt -rd out_file=$@ -r $(FLOW_HOME)/util/def2stream.py)

# Hand-off views: the early and late Liberty models of each corner and the SDC of each
# mode, each in a session of its own. The models take their port conditions from the
# functional SDC view. The TT session also writes the LEF, netlist and GDS.
views := $(BUILD)/views
view_corners := SS TT FF
SHIFT_SDC ?= constraints/roia_shift.sdc
.PHONY: check-views check-top check-top-build check-pin-table pin-table
views: $(foreach pvt,$(view_corners),$(views)/roia_$(pvt)_late.lib) $(views)/roia_func.sdc $(views)/roia_shift.sdc
$(views)/roia_%_late.lib: $(results)/final.gds flow/views.tcl flow/port_conditions.tcl $(views)/roia_func.sdc
	@$(call run,views-$*,views_$*,VIEWS=$(views) PVT=$* $(openroad) flow/views.tcl)
$(foreach pvt,$(view_corners),$(eval $(views)/roia_$(pvt)_early.lib $(views)/roia_$(pvt).spef: $(views)/roia_$(pvt)_late.lib))
$(views)/roia.lef $(views)/roia.v $(views)/roia.gds: $(views)/roia_TT_late.lib
$(views)/roia_func.sdc: $(results)/final.gds flow/views.tcl $(FUNC_SDC)
	@$(call run,views-func,views_func,VIEWS=$(views) MODE=func MODE_SDC=$(FUNC_SDC) $(openroad) flow/views.tcl)
$(views)/roia_shift.sdc: $(results)/final.gds flow/views.tcl $(SHIFT_SDC)
	@$(call run,views-shift,views_shift,VIEWS=$(views) MODE=shift MODE_SDC=$(SHIFT_SDC) $(openroad) flow/views.tcl)

# The models of each corner against the block's own STA under the same port conditions:
# the block side writes each port's slacks, the model side times a wrapper and compares.
check-views: $(foreach pvt,$(view_corners),$(views)/roia_$(pvt)_early.lib $(views)/roia_$(pvt).spef) \
  $(views)/roia.lef $(views)/roia.v $(views)/roia_func.sdc
	@mkdir -p $(logs) $(reports)
	@status=0; for pvt in $(view_corners); do \
	  for side in block model; do \
	    VIEWS=$(views) PVT=$$pvt SIDE=$$side REPORTS=$(reports) PLATFORM_DIR=$(platform_dir) \
	      sta -no_init -no_splash -exit scripts/check_views.tcl > $(logs)/check_views_$${pvt}_$$side.log 2>&1 \
	      || { grep -v '^Warning' $(logs)/check_views_$${pvt}_$$side.log | tail -n 30; status=1; break; }; \
	    sed -n '/slacks compared/,$$p' $(logs)/check_views_$${pvt}_$$side.log; \
	    tail -n 1 $(logs)/check_views_$${pvt}_$$side.log; \
	  done; \
	done; \
	/usr/bin/python3 scripts/pin_table.py check $(views)/roia.lef constraints/roia_pins.txt || status=1; \
	exit $$status

# The committed abstract against the pin table, and the table as generated once from
# the release 1.2 abstract (commit 9943cb5, the layout of commit 626ff46), with the east
# pins on the east edge of the committed outline.
check-pin-table:
	/usr/bin/python3 scripts/pin_table.py check views/roia.lef constraints/roia_pins.txt

pin-table:
	@mkdir -p $(BUILD)
	git show 9943cb5:views/roia.lef > $(BUILD)/roia_release_1.2.lef
	/usr/bin/python3 scripts/pin_table.py write $(BUILD)/roia_release_1.2.lef \
	  "the abstract of release 1.2 (views/roia.lef at commit 9943cb5, written from the layout of commit 626ff46)" \
	  $$(sed -n 's/^set die_area {0 0 \([0-9.]*\) .*/\1/p' flow/outline.tcl) > constraints/roia_pins.txt

# The block's supply in a two-instance top built with stock pdngen commands. The drop at
# the pins is held to the top's share of the 2% limit (Mindelo-ROIA integration, Supply).
check-top: views/roia.lef runs/signoff.csv
	@mkdir -p $(logs) $(reports)
	@$(call run,check-top,check_top,LEF=views/roia.lef SIGNOFF_CSV=runs/signoff.csv \
	  VDD_SHARE_PCT=0.81 VSS_SHARE_PCT=0.91 $(openroad) scripts/check_top.tcl)
	@grep -E '^(TOP|PASS|FAIL) |^check-top: (PASS|FAIL)' $(logs)/check_top.log

# The top supply check of the build's own abstract runs after the sign-off run, since
# it takes the block's full-load power from that run's report.
signoff: $(results)/final.gds own-checks views
	@status=0; signoff run signoff/roia.toml -D build=$(BUILD) --out $(BUILD)/signoff $(SIGNOFF_ARGS) || status=$$?; \
	  $(MAKE) --no-print-directory check-top-build || status=1; exit $$status

check-top-build: $(views)/roia.lef
	@$(call run,check-top-build,check_top_build,LEF=$(views)/roia.lef SIGNOFF_REPORT=$(BUILD)/signoff/report.json \
	  VDD_SHARE_PCT=0.81 VSS_SHARE_PCT=0.91 $(openroad) scripts/check_top.tcl)
	@grep -E '^(TOP|PASS|FAIL) |^check-top: (PASS|FAIL)' $(logs)/check_top_build.log

# The release bars, on a build that has passed make signoff, in a folder of their own.
release: $(results)/final.gds views
	signoff run signoff/roia.toml -D build=$(BUILD) --release --out $(BUILD)/release

signoff-bench:
	signoff run signoff/roia.toml --only lock,design,bench,coverage,mutants

signoff-early: $(results)/5_place.odb
	signoff run signoff/roia.toml --early $(results)/5_place.odb

check-flow: $(results)/5_place.odb
	@$(call run,check-flow,check_flow,ODB=$(results)/5_place.odb $(openroad) flow/check.tcl)

check-floorplan: $(results)/5_place.odb
	@$(call run,check-floorplan,check_floorplan,ODB=$(results)/5_place.odb SYNTH=$(results)/1_synth.v \
	  $(openroad) scripts/check_floorplan.tcl)

check-cells: $(results)/5_place.odb
	@$(call run,check-cells,check_cells,ODB=$(results)/5_place.odb $(openroad) scripts/check_cells.tcl)

scan-sim: $(results)/5_place.odb
	@$(call run,scan-sim,scan_sim,NETLIST=$(results)/5_place.v CHAINS=$(results)/4_scan_chains.txt \
	  FLOW_HOME=$(FLOW_HOME) scripts/scan_shift.sh)

model-test:
	@$(call run,model-test,model_test,/usr/bin/python3 model/test_model.py)

four-state:
	@$(call run,four-state,four_state,bash scripts/four_state.sh)

picture: $(results)/final.gds
	ODB=$(results)/final.odb BOXES=$(BUILD)/boxes.txt $(openroad) scripts/layout_boxes.tcl
	BOXES=$(BUILD)/boxes.txt PNG=runs/roia_routed.png klayout -zz -r scripts/layout_picture.py

# The project's own checks on the final layout, beside the sign-off run.
rtl-checks:
	@$(call run,rtl-checks,rtl_checks,bash tb/rtl_checks.sh $(BUILD)/rtl_checks)

# integration figures of the final layout
pin-report: $(results)/final.gds
	@$(call run,pin-report,pin_report,ODB=$(results)/final.odb $(openroad) scripts/pin_report.tcl)
	@grep -E '^(OUTLINE|PIN|PORT|SUPPLY|LAYER|GRID) ' $(logs)/pin_report.log

clock-report: $(results)/final.gds
	@for corner in SS TT FF; do \
	  $(call run,clock-report-$$corner,clock_report_$$corner,ODB=$(results)/final.odb SPEF=$(results)/final.spef \
	    CORNER=$$corner REFERENCE=runs/clock_macros_1.1.txt $(openroad) scripts/clock_report.tcl); \
	  grep -E '^(CLOCK|MACRO|GATE|PORTS|SCAN_EN) ' $(logs)/clock_report_$$corner.log; \
	done

own-checks: $(results)/final.gds four-state model-test rtl-checks check-views
	@$(call run,final-cells,final_cells,ODB=$(results)/final.odb $(openroad) scripts/check_cells.tcl)
	@$(call run,final-scan-sim,final_scan_sim,NETLIST=$(results)/final.v CHAINS=$(results)/4_scan_chains.txt \
	  FLOW_HOME=$(FLOW_HOME) scripts/scan_shift.sh)
	@$(call run,power-ratio,power_ratio,NETLIST=$(results)/final.v ODB=$(results)/final.odb \
	  SPEF=$(results)/final.spef scripts/power_ratio.sh)
	@$(call run,final-floorplan,final_floorplan,ODB=$(results)/final.odb SYNTH=$(results)/1_synth.v \
	  $(openroad) scripts/check_floorplan.tcl)

test: signoff-bench check-flow signoff-early check-floorplan check-cells scan-sim model-test four-state \
  rtl-checks check-top check-pin-table

clean:
	rm -rf $(BUILD)

FORCE:
