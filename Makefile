include flow/config.mk

SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -ec
.DELETE_ON_ERROR:

B = $(BUILD_DIR)

# stage inputs
# A stage is redone when the content of its inputs changes: its scripts, the
# checkpoint before it and the groups of flow/settings.tcl that it reads.
synth_inputs        = design.json $(shell jq -r '.files[]' design.json) flow/synth.tcl
scan_inputs         = $(B)/1_synth.v flow/scan.tcl
floorplan_inputs    = $(B)/2_scan.odb flow/floorplan.tcl
pdn_inputs          = $(B)/3_floorplan.odb flow/pdn.tcl
global_place_inputs = $(B)/4_pdn.odb flow/global_place.tcl $(sort $(wildcard constraints/*.sdc))
place_inputs        = $(B)/5_1_global_place.odb flow/place.tcl flow/scan_stitch.tcl design.json $(sort $(wildcard constraints/*.sdc))
cts_inputs          = $(B)/5_place.odb flow/cts.tcl flow/clock_structure.tcl flow/scan_restitch.tcl flow/corners.tcl $(sort $(wildcard constraints/*.sdc))
global_route_inputs = $(B)/6_cts.odb flow/global_route.tcl flow/corners.tcl $(sort $(wildcard constraints/*.sdc))
detail_route_inputs = $(B)/7_global_route.odb flow/detail_route.tcl flow/corners.tcl $(sort $(wildcard constraints/*.sdc))
eco_inputs          = $(B)/8_detail_route.odb flow/eco.tcl flow/eco_route.tcl flow/corners.tcl $(sort $(wildcard constraints/*.sdc))
finish_inputs       = $(B)/8_eco.odb flow/finish.tcl flow/gds.py flow/corners.tcl $(sort $(wildcard constraints/*.sdc))

synth_settings        = design kit synthesis
scan_settings         = design kit scan
floorplan_settings    = design kit floorplan
pdn_settings          = design kit pdn
global_place_settings = design kit floorplan placement
place_settings        = design kit floorplan scan placement
cts_settings          = design kit placement clock_tree
global_route_settings = design kit placement clock_tree routing
detail_route_settings = design kit placement clock_tree routing finish
eco_settings          = design kit placement clock_tree routing finish eco
finish_settings       = design kit placement clock_tree routing finish

STAGES = synth scan floorplan pdn global_place place cts global_route detail_route eco finish

.PHONY: all synth scan floorplan pdn global_place place cts global_route detail_route eco finish check-floorplan check-floorplan-bad flow-check image image-routed image-clock clock-report early views signoff handoff clean FORCE

all: place

synth: $(B)/1_synth.v
scan: $(B)/2_scan.odb
floorplan: $(B)/3_floorplan.odb
pdn: $(B)/4_pdn.odb
global_place: $(B)/5_1_global_place.odb
place: $(B)/5_place.odb
cts: $(B)/6_cts.odb
global_route: $(B)/7_global_route.odb
detail_route: $(B)/8_detail_route.odb
eco: $(B)/8_eco.odb
finish: $(B)/9_final.gds

$(B):
	mkdir -p $@

# content stamps
$(foreach stage,$(STAGES),$(eval $(B)/$(stage).inputs: $($(stage)_inputs)))
$(STAGES:%=$(B)/%.inputs): $(B)/%.inputs: flow/settings.tcl flow/config.mk FORCE | $(B)
	@{ $(if $(filter-out synth,$*),echo "threads $(if $(filter detail_route,$*),$(ROUTE_THREADS),$(NUM_THREADS))";) \
	   echo 'source flow/settings.tcl; foreach group {$($*_settings)} { foreach key [lsort [array names $$group]] { puts "$$group\($$key\) [set $${group}($$key)]" } }' | tclsh; \
	   sha256sum $($*_inputs); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$*: inputs changed"; fi

# stages
$(B)/1_synth.v: $(B)/synth.inputs
	$(YOSYS) -c flow/synth.tcl 2>&1 | tee $(B)/1_synth.log

$(B)/2_scan.odb: $(B)/scan.inputs
	$(OPENROAD) flow/scan.tcl 2>&1 | tee $(B)/2_scan.log

$(B)/3_floorplan.odb: $(B)/floorplan.inputs
	$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(B)/3_floorplan.log

$(B)/4_pdn.odb: $(B)/pdn.inputs
	$(OPENROAD) flow/pdn.tcl 2>&1 | tee $(B)/4_pdn.log

$(B)/5_1_global_place.odb: $(B)/global_place.inputs
	$(OPENROAD) flow/global_place.tcl 2>&1 | tee $(B)/5_1_global_place.log

$(B)/5_place.odb: $(B)/place.inputs
	$(OPENROAD) flow/place.tcl 2>&1 | tee $(B)/5_place.log

$(B)/6_cts.odb: $(B)/cts.inputs
	$(OPENROAD) flow/cts.tcl 2>&1 | tee $(B)/6_cts.log

$(B)/7_global_route.odb: $(B)/global_route.inputs
	$(OPENROAD) flow/global_route.tcl 2>&1 | tee $(B)/7_global_route.log

$(B)/8_detail_route.odb: $(B)/detail_route.inputs
	$(OPENROAD_ROUTE) flow/detail_route.tcl 2>&1 | tee $(B)/8_detail_route.log

$(B)/8_eco.odb: $(B)/eco.inputs
	$(OPENROAD) flow/eco.tcl 2>&1 | tee $(B)/8_eco.log

$(B)/9_final.odb: $(B)/finish.inputs
	$(OPENROAD) flow/finish.tcl 2>&1 | tee $(B)/9_final.log

$(B)/9_final.def $(B)/9_final.v: $(B)/9_final.odb

$(B)/9_final.gds: $(B)/9_final.odb flow/gds.py
	klayout -zz -r flow/gds.py -rd def_file=$(B)/9_final.def -rd gds_file=$@ -rd top=$(DESIGN) 2>&1 | tee $(B)/9_final.gds.log

# checks
check-floorplan: $(B)/3_floorplan.odb $(B)/5_place.odb
	$(OPENROAD) flow/check_floorplan.tcl 2>&1 | tee $(B)/check_floorplan.log

# The check must reject a placed design and settings with known faults.
check-floorplan-bad: $(B)/5_place.odb
	mkdir -p $(B)/tests
	$(OPENROAD) tests/cases/floorplan_faults.tcl 2>&1 | tee $(B)/tests/floorplan_faults.log
	if CHECK_PLACED=$(B)/tests/floorplan_faults.odb CHECK_SETTINGS=tests/cases/floorplan_faults_settings.tcl \
	   $(OPENROAD) flow/check_floorplan.tcl > $(B)/tests/check_floorplan.log 2>&1; then \
	  echo "check_floorplan passed a faulty design"; exit 1; fi
	while IFS= read -r miss; do \
	  grep -qF -- "$$miss" $(B)/tests/check_floorplan.log || { echo "check_floorplan missed: $$miss"; exit 1; }; \
	done < tests/cases/floorplan_faults.expected
	echo "check_floorplan rejected every fault"

flow-check: $(B)/5_place.odb
	$(OPENROAD) flow/check_flow.tcl 2>&1 | tee $(B)/check_flow.log

image: $(B)/5_place.png

image-routed: $(B)/9_final.png

$(B)/9_final.png: $(B)/9_final.odb flow/image.py
	$(PYTHON) flow/image.py $(B)/9_final.def $@ routed

$(B)/5_place.png: $(B)/5_place.odb flow/image.py
	$(PYTHON) flow/image.py $(B)/5_place.def $@

# core clock by tap on extracted wires, one corner a session
clock-report: $(foreach corner,slow typical fast,$(B)/clock_report_$(corner).txt)

$(B)/clock_report_%.txt: $(B)/9_final.odb flow/clock_report.tcl
	CORNER=$* $(OPENROAD) flow/clock_report.tcl 2>&1 | tee $(B)/clock_report_$*.log

image-clock: $(B)/9_final_clock.png

$(B)/9_final_clock.png: $(B)/9_final.odb flow/clock_image.tcl flow/clock_image.py
	CLOCK_DB=$< CLOCK_DUMP=$(B)/9_final_clock.txt $(OPENROAD) flow/clock_image.tcl
	$(PYTHON) flow/clock_image.py $(B)/9_final_clock.txt $@

early: $(B)/5_place.odb $(B)/views/fakeregfile_32x46.lib
	$(SIGNOFF) run signoff/$(DESIGN).toml -j $(NUM_THREADS) --early $(B)/5_place.odb --out build/signoff_early

# sign-off
# The macro's run-time view for power (see signoff/int_issue.toml).
views: $(B)/views/fakeregfile_32x46.lib

$(B)/views/fakeregfile_32x46.lib: flow/macro_view.py $(PLATFORM_DIR)/lib/NLDM/fakeregfile_32x46.lib
	mkdir -p $(@D)
	$(PYTHON) flow/macro_view.py $(PLATFORM_DIR)/lib/NLDM/fakeregfile_32x46.lib $@

signoff: $(B)/9_final.gds $(B)/views/fakeregfile_32x46.lib
	$(SIGNOFF) run signoff/$(DESIGN).toml -j $(NUM_THREADS) --out build/signoff/$(DESIGN)

# hand-off views, one openroad session each
HANDOFF_VIEWS = lef lib_ss lib_tt lib_ff sdc
HANDOFF = $(B)/handoff

handoff: $(HANDOFF)/$(DESIGN).lef $(foreach corner,SS TT FF,$(HANDOFF)/$(DESIGN)_$(corner).lib) $(HANDOFF)/$(DESIGN).sdc \
         $(HANDOFF)/$(DESIGN).gds $(HANDOFF)/$(DESIGN).v $(HANDOFF)/$(DESIGN).spef

$(HANDOFF)/$(DESIGN).lef: $(B)/9_final.odb flow/handoff.tcl
	VIEW=lef $(OPENROAD) flow/handoff.tcl 2>&1 | tee $(B)/handoff_lef.log

$(HANDOFF)/$(DESIGN)_%.lib: $(B)/9_final.odb flow/handoff.tcl $(sort $(wildcard constraints/*.sdc))
	VIEW=lib_$* $(OPENROAD) flow/handoff.tcl 2>&1 | tee $(B)/handoff_lib_$*.log

$(HANDOFF)/$(DESIGN).sdc: $(B)/9_final.odb flow/handoff.tcl $(sort $(wildcard constraints/*.sdc))
	VIEW=sdc $(OPENROAD) flow/handoff.tcl 2>&1 | tee $(B)/handoff_sdc.log

$(HANDOFF)/$(DESIGN).gds: $(B)/9_final.gds
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/$(DESIGN).v: $(B)/9_final.odb
	mkdir -p $(@D)
	cp $(B)/9_final.v $@

$(HANDOFF)/$(DESIGN).spef: $(B)/9_final.odb
	mkdir -p $(@D)
	cp $(B)/9_final.spef $@

include checks/checks.mk

clean:
	rm -rf $(B)
include eco/eco.mk
