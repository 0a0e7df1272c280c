include flow/config.mk

SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -ec
.DELETE_ON_ERROR:

B = $(BUILD_DIR)

# Each stage and sign-off run appends its wall time and peak memory to a table
# (times.txt in its build folder). It is set here and not in flow/config.mk,
# which the stages' stamps read.
MEASURE = $(PYTHON) flow/measure.py

# stage inputs
# A stage is redone when the content of its inputs changes: its scripts, the
# checkpoint before it and the groups of flow/settings.tcl that it reads.
synth_inputs        = design.json $(shell jq -r '.files[]' design.json) flow/synth.tcl
scan_inputs         = $(B)/1_synth.v flow/scan.tcl
floorplan_inputs    = $(B)/2_scan.odb flow/floorplan.tcl
pdn_inputs          = $(B)/3_floorplan.odb flow/pdn.tcl
global_place_inputs = $(B)/4_pdn.odb flow/global_place.tcl $(sort $(wildcard constraints/*.sdc))
place_inputs        = $(B)/5_1_global_place.odb flow/place.tcl flow/scan_stitch.tcl design.json $(sort $(wildcard constraints/*.sdc))
cts_inputs          = $(B)/5_place.odb flow/cts.tcl flow/clock_structure.tcl flow/clock_balance.tcl flow/scan_restitch.tcl flow/scan_enable_structure.tcl flow/scan_enable_report.tcl flow/corners.tcl $(sort $(wildcard constraints/*.sdc))
global_route_inputs = $(B)/6_cts.odb flow/global_route.tcl flow/clock_balance.tcl flow/scan_enable_report.tcl flow/corners.tcl $(sort $(wildcard constraints/*.sdc))
detail_route_inputs = $(B)/7_global_route.odb flow/detail_route.tcl flow/corners.tcl $(sort $(wildcard constraints/*.sdc))
eco_inputs          = $(B)/8_detail_route.odb flow/eco.tcl flow/eco_route.tcl flow/corners.tcl $(sort $(wildcard constraints/*.sdc))
finish_inputs       = $(B)/8_eco.odb flow/finish.tcl flow/gds.py flow/corners.tcl $(sort $(wildcard constraints/*.sdc))

synth_settings        = design kit synthesis
scan_settings         = design kit scan
floorplan_settings    = design kit floorplan
pdn_settings          = design kit pdn
global_place_settings = design kit floorplan placement
place_settings        = design kit floorplan scan placement
cts_settings          = design kit scan placement clock_tree scan_enable
global_route_settings = design kit placement clock_tree routing
detail_route_settings = design kit placement clock_tree routing finish
eco_settings          = design kit placement clock_tree routing finish eco
finish_settings       = design kit placement clock_tree routing finish

STAGES = synth scan floorplan pdn global_place place cts global_route detail_route eco finish

.PHONY: all synth scan floorplan pdn global_place place cts global_route detail_route eco finish check-floorplan check-floorplan-bad flow-check image image-routed image-clock clock-report clock-leaf-report worst-paths hold-report clock-clear-report scan-enable-report early views signoff signoff-a handoff clean FORCE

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
	$(MEASURE) $(B)/times.txt synth $(YOSYS) -c flow/synth.tcl 2>&1 | tee $(B)/1_synth.log

$(B)/2_scan.odb: $(B)/scan.inputs
	$(MEASURE) $(B)/times.txt scan $(OPENROAD) flow/scan.tcl 2>&1 | tee $(B)/2_scan.log

$(B)/3_floorplan.odb: $(B)/floorplan.inputs
	$(MEASURE) $(B)/times.txt floorplan $(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(B)/3_floorplan.log

$(B)/4_pdn.odb: $(B)/pdn.inputs
	$(MEASURE) $(B)/times.txt pdn $(OPENROAD) flow/pdn.tcl 2>&1 | tee $(B)/4_pdn.log

$(B)/5_1_global_place.odb: $(B)/global_place.inputs
	$(MEASURE) $(B)/times.txt global_place $(OPENROAD) flow/global_place.tcl 2>&1 | tee $(B)/5_1_global_place.log

$(B)/5_place.odb: $(B)/place.inputs
	$(MEASURE) $(B)/times.txt place $(OPENROAD) flow/place.tcl 2>&1 | tee $(B)/5_place.log

$(B)/6_cts.odb: $(B)/cts.inputs
	$(MEASURE) $(B)/times.txt cts $(OPENROAD) flow/cts.tcl 2>&1 | tee $(B)/6_cts.log

$(B)/7_global_route.odb: $(B)/global_route.inputs
	$(MEASURE) $(B)/times.txt global_route $(OPENROAD) flow/global_route.tcl 2>&1 | tee $(B)/7_global_route.log

$(B)/8_detail_route.odb: $(B)/detail_route.inputs
	$(MEASURE) $(B)/times.txt detail_route $(OPENROAD_ROUTE) flow/detail_route.tcl 2>&1 | tee $(B)/8_detail_route.log

$(B)/8_eco.odb: $(B)/eco.inputs
	$(MEASURE) $(B)/times.txt eco $(OPENROAD) flow/eco.tcl 2>&1 | tee $(B)/8_eco.log

$(B)/9_final.odb: $(B)/finish.inputs
	$(MEASURE) $(B)/times.txt finish $(OPENROAD) flow/finish.tcl 2>&1 | tee $(B)/9_final.log

$(B)/9_final.def $(B)/9_final.v $(B)/9_final.spef: $(B)/9_final.odb

$(B)/9_final.gds: $(B)/9_final.odb flow/gds.py
	$(MEASURE) $(B)/times.txt gds klayout -zz -r flow/gds.py -rd def_file=$(B)/9_final.def -rd gds_file=$@ -rd top=$(DESIGN) 2>&1 | tee $(B)/9_final.gds.log

# checks
check-floorplan:
	$(call built,$(B)/3_floorplan.odb $(B)/5_place.odb)
	$(OPENROAD) flow/check_floorplan.tcl 2>&1 | tee $(B)/check_floorplan.log

# The check must reject a placed design and settings with known faults.
check-floorplan-bad:
	$(call built,$(B)/5_place.odb)
	mkdir -p $(B)/tests
	$(OPENROAD) tests/cases/floorplan_faults.tcl 2>&1 | tee $(B)/tests/floorplan_faults.log
	if CHECK_PLACED=$(B)/tests/floorplan_faults.odb CHECK_SETTINGS=tests/cases/floorplan_faults_settings.tcl \
	   $(OPENROAD) flow/check_floorplan.tcl > $(B)/tests/check_floorplan.log 2>&1; then \
	  echo "check_floorplan passed a faulty design"; exit 1; fi
	while IFS= read -r miss; do \
	  grep -qF -- "$$miss" $(B)/tests/check_floorplan.log || { echo "check_floorplan missed: $$miss"; exit 1; }; \
	done < tests/cases/floorplan_faults.expected
	echo "check_floorplan rejected every fault"

flow-check:
	$(call built,$(B)/5_place.odb)
	$(OPENROAD) flow/check_flow.tcl 2>&1 | tee $(B)/check_flow.log

image: $(B)/5_place.png

image-routed: $(B)/9_final.png

$(B)/9_final.png: FORCE
	$(call built,$(B)/9_final.odb)
	$(PYTHON) flow/image.py $(B)/9_final.def $@ routed

$(B)/5_place.png: FORCE
	$(call built,$(B)/5_place.odb)
	$(PYTHON) flow/image.py $(B)/5_place.def $@

# core clock by tap on extracted wires, one corner a session
clock-report: $(foreach corner,slow typical fast,$(B)/clock_report_$(corner).txt)

$(B)/clock_report_%.txt: FORCE
	$(call built,$(B)/9_final.odb)
	CORNER=$* $(OPENROAD) flow/clock_report.tcl 2>&1 | tee $(B)/clock_report_$*.log

# core clock by leaf (ungated, port-register, gate clone, macro) with each
# leaf's cell, load, wire and arrival, at SS, TT and FF on the final extraction
# and at SS on placement estimates, one corner a session
clock-leaf-report: $(foreach corner,slow typical fast,$(B)/clock_leaves_$(corner).csv) $(B)/clock_leaves_slow_placement.csv

$(B)/clock_leaves_%_placement.csv: FORCE
	$(call built,$(B)/9_final.odb)
	CORNER=$* CLOCK_PARASITICS=placement CLOCK_LEAF_REPORT=$@ $(OPENROAD) flow/clock_leaf_report.tcl 2>&1 \
	  | tee $(B)/clock_leaves_$*_placement.log

$(B)/clock_leaves_%.csv: FORCE
	$(call built,$(B)/9_final.odb)
	CORNER=$* CLOCK_LEAF_REPORT=$@ $(OPENROAD) flow/clock_leaf_report.tcl 2>&1 | tee $(B)/clock_leaves_$*.log

# scan_en slews at three corners on global routes
scan-enable-report: $(B)/scan_enable_report.txt

$(B)/scan_enable_report.txt: FORCE
	$(call built,$(B)/7_global_route.odb)
	$(OPENROAD) flow/scan_enable_read.tcl 2>&1 | tee $(B)/scan_enable_report.log
	sed -n '/^scan_en distribution/,$$p' $(B)/scan_enable_report.log > $@

# hold and delay cells by cause
# five worst setup paths at SS on the final extraction, with the clock skew on
# each
worst-paths: $(B)/worst_paths.txt

$(B)/worst_paths.txt: FORCE
	$(call built,$(B)/9_final.odb)
	$(OPENROAD) flow/worst_paths.tcl 2>&1 | tee $(B)/worst_paths.log
	sed -n '/^worst setup paths/,$$p' $(B)/worst_paths.log > $@
	test $$(grep -c '^[1-9]' $@) -ge 5 || { echo "worst-paths: fewer than five paths in $@"; exit 1; }

hold-report: $(B)/hold_report.txt

$(B)/hold_report.txt: FORCE
	$(call built,$(B)/9_final.odb)
	$(OPENROAD) flow/hold_report.tcl 2>&1 | tee $(B)/hold_report.log
	sed -n '/^hold and delay cells by cause/,$$p' $(B)/hold_report.log > $@
	test -s $@

# free sites whose pin access is clear of clock wires on M1 to M3, over the
# core and the kept strips below the macro channels
clock-clear-report: $(B)/clock_clear_report.txt

$(B)/clock_clear_report.txt: FORCE
	$(call built,$(B)/9_final.odb)
	$(OPENROAD) flow/clock_clear_report.tcl 2>&1 | tee $(B)/clock_clear_report.log
	sed -n '/^free sites clear of clock wires/,$$p' $(B)/clock_clear_report.log > $@
	test $$(grep -c 'clear sites in runs' $@) -eq 2 || { echo "clock-clear-report: incomplete report $@"; exit 1; }

image-clock: $(B)/9_final_clock.png

$(B)/9_final_clock.png: FORCE
	$(call built,$(B)/9_final.odb)
	CLOCK_DB=$(B)/9_final.odb CLOCK_DUMP=$(B)/9_final_clock.txt $(OPENROAD) flow/clock_image.tcl
	$(PYTHON) flow/clock_image.py $(B)/9_final_clock.txt $@

early: $(B)/views/fakeregfile_32x46.lib
	$(call built,$(B)/5_place.odb)
	$(SIGNOFF) run signoff/$(DESIGN).toml -j $(NUM_THREADS) --early $(B)/5_place.odb --out build/signoff_early

include checks/checks.mk
include eco/eco.mk

# sign-off
# The macro's run-time view for power (see signoff/int_issue.toml).
views: $(B)/views/fakeregfile_32x46.lib

$(B)/views/fakeregfile_32x46.lib: flow/macro_view.py $(PLATFORM_DIR)/lib/NLDM/fakeregfile_32x46.lib
	mkdir -p $(@D)
	$(PYTHON) flow/macro_view.py $(PLATFORM_DIR)/lib/NLDM/fakeregfile_32x46.lib $@

# Both revisions are built, signed off and checked, each in full, before the
# target fails on any miss. Each run's printout is kept beside its folder,
# whose report.json and verdict line go into the hand-off. The folder that
# holds them is made first: tee opens the printout before signoff makes its
# folder, and on an empty build/ revision A's printout was otherwise lost.
SIGNOFF_OUT_A = build/signoff/$(DESIGN)
SIGNOFF_OUT_B = build/signoff/$(DESIGN)_eco

signoff: $(B)/9_final.gds $(REVISION_B)/9_final.gds $(REVISION_B)/1_synth.v $(B)/views/fakeregfile_32x46.lib
	mkdir -p $(dir $(SIGNOFF_OUT_A)) $(dir $(SIGNOFF_OUT_B))
	status=0; \
	$(MEASURE) $(B)/times.txt signoff_a $(SIGNOFF) run signoff/$(DESIGN).toml -j $(NUM_THREADS) --out $(SIGNOFF_OUT_A) \
	  2>&1 | tee $(SIGNOFF_OUT_A).log || status=1; \
	$(MEASURE) $(REVISION_B)/times.txt signoff_b $(SIGNOFF) run signoff/$(DESIGN)_eco.toml -j $(NUM_THREADS) --out $(SIGNOFF_OUT_B) \
	  2>&1 | tee $(SIGNOFF_OUT_B).log || status=1; \
	$(MAKE) checks || status=1; \
	$(MAKE) checks CHECK_DATABASE=$(REVISION_B)/9_final.odb CHECK_NETLIST=$(REVISION_B)/1_synth.v \
	  CHECK_DIR=$(REVISION_B)/checks || status=1; \
	$(MAKE) check-eco-cells || status=1; \
	exit $$status

signoff-a: $(B)/9_final.gds $(B)/views/fakeregfile_32x46.lib
	mkdir -p $(dir $(SIGNOFF_OUT_A))
	$(SIGNOFF) run signoff/$(DESIGN).toml -j $(NUM_THREADS) --out $(SIGNOFF_OUT_A) 2>&1 | tee $(SIGNOFF_OUT_A).log


# release
# From one checkout with build/ empty: both revisions built as make signoff
# builds them, each configuration judged with --release in a folder of its own,
# the own checks on both revisions and the ECO checks, then the hand-off views
# with the release runs' reports and their manifests. A miss does not stop the
# steps after it; the target lists every miss at its end and then fails.
RELEASE     ?= 1.0
RELEASE_DIR  = build/release
OWN_CHECKS   = check-scan-shift check-reset-xstate check-slvt check-port-clocks
release_vars = SIGNOFF_OUT_A=$(RELEASE_DIR)/$(DESIGN) SIGNOFF_OUT_B=$(RELEASE_DIR)/$(DESIGN)_eco

.PHONY: release

release: $(B)/9_final.gds $(REVISION_B)/9_final.gds $(REVISION_B)/1_synth.v $(B)/views/fakeregfile_32x46.lib
	mkdir -p $(RELEASE_DIR)
	rm -f $(RELEASE_DIR)/misses.txt
	miss() { echo "$$*" | tee -a $(RELEASE_DIR)/misses.txt; }; \
	$(MEASURE) $(RELEASE_DIR)/times.txt signoff_a $(SIGNOFF) run signoff/$(DESIGN).toml -j $(NUM_THREADS) --release \
	  --out $(RELEASE_DIR)/$(DESIGN) 2>&1 | tee $(RELEASE_DIR)/$(DESIGN).log \
	  || miss "revision A: signoff run signoff/$(DESIGN).toml --release: $$(tail -n 1 $(RELEASE_DIR)/$(DESIGN).log)"; \
	$(MEASURE) $(RELEASE_DIR)/times.txt signoff_b $(SIGNOFF) run signoff/$(DESIGN)_eco.toml -j $(NUM_THREADS) --release \
	  --out $(RELEASE_DIR)/$(DESIGN)_eco 2>&1 | tee $(RELEASE_DIR)/$(DESIGN)_eco.log \
	  || miss "revision B: signoff run signoff/$(DESIGN)_eco.toml --release: $$(tail -n 1 $(RELEASE_DIR)/$(DESIGN)_eco.log)"; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) $$check || miss "revision A: make $$check"; \
	  $(MAKE) $$check CHECK_DATABASE=$(REVISION_B)/9_final.odb CHECK_NETLIST=$(REVISION_B)/1_synth.v \
	    CHECK_DIR=$(REVISION_B)/checks || miss "revision B: make $$check"; \
	done; \
	$(MAKE) check-eco-cells || miss "revision B: make check-eco-cells"; \
	$(MAKE) revision-b-accept || miss "make revision-b-accept"; \
	$(MAKE) handoff $(release_vars) || miss "make handoff"; \
	$(MAKE) manifest $(release_vars) RUN_A="release $(RELEASE)" RUN_B="release $(RELEASE)" || miss "make manifest"; \
	$(MAKE) compare-views $(release_vars) || miss "make compare-views"
	if test -s $(RELEASE_DIR)/misses.txt; then \
	  echo "release $(RELEASE): $$(wc -l < $(RELEASE_DIR)/misses.txt) misses"; cat $(RELEASE_DIR)/misses.txt; exit 1; fi
	echo "release $(RELEASE): no miss"


# hand-off
# One openroad session for each view and corner. Revision B's views are written
# from its own folder, which flow/handoff.tcl reads as BUILD_DIR. The Liberty
# views are of mode func; the SDC is written for each mode. The routed database
# and the sign-off report of the revision's configuration go with the views.
HANDOFF_CORNERS = SS TT FF
HANDOFF_MODES   = func shift
handoff_files   = $(addprefix $(1)/handoff/$(DESIGN),.lef $(HANDOFF_CORNERS:%=_%.lib) $(HANDOFF_MODES:%=_%.sdc) \
                  .gds .v .spef .odb _signoff_report.json _signoff_verdict.txt)

# $(1): build folder, $(2): the sign-off run's folder
define handoff_rules
$(1)/handoff/$(DESIGN).lef: $(1)/9_final.odb flow/handoff.tcl
	BUILD_DIR=$(1) VIEW=lef $$(OPENROAD) flow/handoff.tcl 2>&1 | tee $(1)/handoff_lef.log

$(1)/handoff/$(DESIGN)_%.lib: $(1)/9_final.odb flow/handoff.tcl $$(sort $$(wildcard constraints/*.sdc))
	BUILD_DIR=$(1) VIEW=lib_$$* $$(OPENROAD) flow/handoff.tcl 2>&1 | tee $(1)/handoff_lib_$$*.log

$(1)/handoff/$(DESIGN)_%.sdc: $(1)/9_final.odb flow/handoff.tcl $$(sort $$(wildcard constraints/*.sdc))
	BUILD_DIR=$(1) VIEW=sdc_$$* $$(OPENROAD) flow/handoff.tcl 2>&1 | tee $(1)/handoff_sdc_$$*.log

$(1)/handoff/$(DESIGN).gds: $(1)/9_final.gds
	mkdir -p $$(@D)
	cp $$< $$@

$(1)/handoff/$(DESIGN).v: $(1)/9_final.odb
	mkdir -p $$(@D)
	cp $(1)/9_final.v $$@

$(1)/handoff/$(DESIGN).spef: $(1)/9_final.odb
	mkdir -p $$(@D)
	cp $(1)/9_final.spef $$@

$(1)/handoff/$(DESIGN).odb: $(1)/9_final.odb
	mkdir -p $$(@D)
	cp $$< $$@

$(1)/handoff/$(DESIGN)_signoff_report.json: FORCE
	mkdir -p $$(@D)
	test -s $(2)/report.json || { echo "no sign-off report in $(2)"; exit 1; }
	cp $(2)/report.json $$@

$(1)/handoff/$(DESIGN)_signoff_verdict.txt: FORCE
	mkdir -p $$(@D)
	grep '^SIGNOFF ' $(2).log | tail -n 1 > $$@.new || { echo "no verdict line in $(2).log"; rm -f $$@.new; exit 1; }
	mv $$@.new $$@
endef

$(eval $(call handoff_rules,$(B),$(SIGNOFF_OUT_A)))
$(eval $(call handoff_rules,$(REVISION_B),$(SIGNOFF_OUT_B)))

.PHONY: handoff-a handoff-b manifest manifest-a manifest-b manifest-bad compare-views compare-views-bad

handoff: handoff-a handoff-b

handoff-a: $(call handoff_files,$(B))

handoff-b: $(call handoff_files,$(REVISION_B))

# manifests
# A manifest names the commit checked out when it is written, so it is written
# right after the views and before the next commit. RUN_A and RUN_B name the runs.
manifest: manifest-a manifest-b

manifest-a: $(call handoff_files,$(B))
	$(PYTHON) flow/manifest.py --revision A --run "$(RUN_A)" --output runs/handoff_revision_a.csv $^

manifest-b: $(call handoff_files,$(REVISION_B))
	$(PYTHON) flow/manifest.py --revision B --run "$(RUN_B)" --output runs/handoff_revision_b.csv $^

# The manifest must refuse revision A's folder with a view, the database and the
# sign-off report gone, and one view empty.
manifest-bad: $(call handoff_files,$(B))
	rm -rf $(B)/tests/handoff_bad
	mkdir -p $(B)/tests/handoff_bad
	ln -s $(abspath $^) $(B)/tests/handoff_bad/
	rm $(B)/tests/handoff_bad/$(DESIGN)_TT.lib $(B)/tests/handoff_bad/$(DESIGN)_func.sdc
	rm $(B)/tests/handoff_bad/$(DESIGN).odb $(B)/tests/handoff_bad/$(DESIGN)_signoff_report.json
	touch $(B)/tests/handoff_bad/$(DESIGN)_func.sdc
	rm -f $(B)/tests/handoff_bad.csv
	if $(PYTHON) flow/manifest.py --revision A --run bad --output $(B)/tests/handoff_bad.csv \
	   $(patsubst $(B)/handoff/%,$(B)/tests/handoff_bad/%,$^) > $(B)/tests/manifest.log 2>&1; then \
	  echo "manifest passed a folder with missing files and an empty view"; exit 1; fi
	if test -e $(B)/tests/handoff_bad.csv; then echo "manifest written for a bad folder"; exit 1; fi
	$(call expect_lines,tests/cases/handoff_missing_view.expected,$(B)/tests/manifest.log,manifest)
	echo "manifest rejected the missing view, database and report and the empty view"

# pins and timing arcs of the two revisions
compare-views: $(call handoff_files,$(B)) $(call handoff_files,$(REVISION_B))
	$(PYTHON) checks/compare_views.py $(DESIGN) $(B)/handoff $(REVISION_B)/handoff

# Revision A must compare equal to itself and differ from an edited copy.
compare-views-bad: $(call handoff_files,$(B))
	$(PYTHON) checks/compare_views.py $(DESIGN) $(B)/handoff $(B)/handoff
	$(PYTHON) tests/cases/view_edits.py $(DESIGN) $(B)/handoff $(B)/tests/view_edits
	if $(PYTHON) checks/compare_views.py $(DESIGN) $(B)/handoff $(B)/tests/view_edits \
	   > $(B)/tests/compare_views.log 2>&1; then \
	  echo "compare_views passed an edited copy"; exit 1; fi
	$(call expect_lines,tests/cases/view_edits.expected,$(B)/tests/compare_views.log,compare_views)
	echo "compare_views rejected the edited copy"

clean:
	rm -rf $(B)
