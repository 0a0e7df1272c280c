REVISION_B      = $(dir $(B))$(DESIGN)_b
ECO_PATCHES     = $(sort $(wildcard eco/*.patch))
ECO_CELLS       = $(REVISION_B)/8_eco.cells
ECO_CELL_LIMIT  = 300
ECO_MACROS      = $(shell jq -r '.macros[]' design.json)
KIT_SEQ_MODEL   = $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

revision_b_copied = rtl tb model
revision_b_paths  = def moved: if test("^(rtl|tb|model)/") then $$copy + . else . end; \
                    .files |= map(moved) | .bench.files |= map(moved) | .model |= moved | \
                    .bench.defines = ["REVISION_B"]

.PHONY: revision-b revision-b-synth revision-b-lint revision-b-bench revision-b-eco revision-b-accept \
        check-eco-cells check-eco-cells-bad

revision-b: $(REVISION_B)/design.json

revision-b-synth: $(REVISION_B)/1_synth.v

# patched copy
# The stamp follows the content of the sources and patches, so that a removed
# patch is noticed too.
$(REVISION_B)/sources.inputs: FORCE
	@mkdir -p $(@D)
	@sha256sum design.json eco/eco.mk $(ECO_PATCHES) $$(find $(revision_b_copied) -type f | sort) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "revision B: sources changed"; fi

# Every patch in eco/ applies to a fresh copy from the project root (patch -p1),
# with no fuzz, so that a patch that no longer fits the sources stops the build.
$(REVISION_B)/design.json: $(REVISION_B)/sources.inputs
	rm -rf $@ $(addprefix $(REVISION_B)/,$(revision_b_copied))
	cp -r $(revision_b_copied) $(REVISION_B)/
	for file in $(ECO_PATCHES); do \
	  echo "applying $$file"; \
	  patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(REVISION_B) < $$file; \
	done
	if find $(addprefix $(REVISION_B)/,$(revision_b_copied)) -name '*.rej' | grep -q .; then \
	  echo "rejected hunks in $(REVISION_B)"; exit 1; fi
	jq --arg copy $(REVISION_B)/ '$(revision_b_paths)' design.json > $@

# synthesis
# flow/synth.tcl reads design.json and flow/settings.tcl from the folder that it
# runs in, so it runs in a folder of its own with absolute source paths. The
# stamp follows the content of the sources, the script and the settings that
# synthesis reads, as the main flow's stamps do.
$(REVISION_B)/synth.inputs: $(REVISION_B)/design.json FORCE
	@{ echo 'source flow/settings.tcl; foreach group {$(synth_settings)} { foreach key [lsort [array names $$group]] { puts "$$group\($$key\) [set $${group}($$key)]" } }' | tclsh; \
	   sha256sum $(REVISION_B)/design.json $$(jq -r '.files[]' $(REVISION_B)/design.json) flow/synth.tcl; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "revision B synthesis: inputs changed"; fi

$(REVISION_B)/1_synth.v: $(REVISION_B)/synth.inputs
	mkdir -p $(REVISION_B)/synthesis
	jq --arg root $(CURDIR)/ '.files |= map(if startswith("/") then . else $$root + . end)' \
	  $(REVISION_B)/design.json > $(REVISION_B)/synthesis/design.json
	ln -sfn $(CURDIR)/flow $(REVISION_B)/synthesis/flow
	cd $(REVISION_B)/synthesis && BUILD_DIR=$(abspath $(REVISION_B)) $(PYTHON) $(CURDIR)/flow/measure.py \
	  $(abspath $(REVISION_B))/times.txt synth $(YOSYS) -c flow/synth.tcl 2>&1 \
	  | tee $(abspath $(REVISION_B))/1_synth.log

# lint and bench
revision-b-lint: $(REVISION_B)/design.json
	verilator --lint-only --timing -Wno-SPECIFYIGN --top-module $(DESIGN) --Mdir $(REVISION_B)/lint \
	  $(KIT_SEQ_MODEL) sim/fakeregfile_32x46.sv $$(jq -r '.files[]' $<)

revision-b-bench: $(REVISION_B)/design.json
	$(SIGNOFF) run signoff/$(DESIGN)_eco.toml -j $(NUM_THREADS) --only design,bench --out build/signoff/$(DESIGN)_eco_bench

# engineering change on revision A's final database
# The stages keep content stamps as the main flow's do. The ECO stage holds a
# whole-die detailed route, so it runs at ROUTE_THREADS.
revision_b_stages          = eco finish
revision_b_eco_inputs      = $(B)/9_final.odb flow/eco_revision_b.tcl flow/eco_patch.tcl flow/eco_route.tcl flow/corners.tcl \
                             $(sort $(wildcard constraints/*.sdc))
revision_b_finish_inputs   = $(REVISION_B)/8_eco.odb flow/finish.tcl flow/gds.py flow/corners.tcl \
                             $(sort $(wildcard constraints/*.sdc))
revision_b_eco_settings    = design kit placement clock_tree routing finish eco revision_b
revision_b_finish_settings = design kit placement clock_tree routing finish

revision-b-eco: $(REVISION_B)/9_final.gds

$(foreach stage,$(revision_b_stages),$(eval $(REVISION_B)/$(stage).inputs: $(revision_b_$(stage)_inputs)))
$(revision_b_stages:%=$(REVISION_B)/%.inputs): $(REVISION_B)/%.inputs: flow/settings.tcl flow/config.mk FORCE
	@mkdir -p $(@D)
	@{ echo "threads $(if $(filter eco,$*),$(ROUTE_THREADS),$(NUM_THREADS))"; \
	   echo 'source flow/settings.tcl; foreach group {$(revision_b_$*_settings)} { foreach key [lsort [array names $$group]] { puts "$$group\($$key\) [set $${group}($$key)]" } }' | tclsh; \
	   sha256sum $(revision_b_$*_inputs); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "revision B $*: inputs changed"; fi

$(REVISION_B)/8_eco.odb: $(REVISION_B)/eco.inputs
	REVISION_B=$(REVISION_B) $(MEASURE) $(REVISION_B)/times.txt eco $(OPENROAD_ROUTE) flow/eco_revision_b.tcl 2>&1 | tee $(REVISION_B)/8_eco.log

$(ECO_CELLS) $(REVISION_B)/8_eco.accept: $(REVISION_B)/8_eco.odb

# extraction, netlist and GDS as in the finish stage
$(REVISION_B)/9_final.odb: $(REVISION_B)/finish.inputs
	BUILD_DIR=$(REVISION_B) $(MEASURE) $(REVISION_B)/times.txt finish $(OPENROAD) flow/finish.tcl 2>&1 | tee $(REVISION_B)/9_final.log

$(REVISION_B)/9_final.def $(REVISION_B)/9_final.v $(REVISION_B)/9_final.spef: $(REVISION_B)/9_final.odb

$(REVISION_B)/9_final.gds: $(REVISION_B)/9_final.odb flow/gds.py
	$(MEASURE) $(REVISION_B)/times.txt gds klayout -zz -r flow/gds.py -rd def_file=$(REVISION_B)/9_final.def -rd gds_file=$@ -rd top=$(DESIGN) 2>&1 \
	  | tee $(REVISION_B)/9_final.gds.log

# accept path of both revisions at SS on the finish stage's extraction, one
# session each with the slow corner alone
revision-b-accept: $(REVISION_B)/accept_path_a.rpt $(REVISION_B)/accept_path_b.rpt

$(REVISION_B)/accept_path_a.rpt: FORCE
	$(call built,$(B)/9_final.odb $(REVISION_B)/8_eco.accept)
	ACCEPT_REVISION=a ACCEPT_DATABASE=$(B)/9_final.odb ACCEPT_PINS=$(REVISION_B)/8_eco.accept ACCEPT_REPORT=$@ \
	  $(OPENROAD) flow/accept_path.tcl 2>&1 | tee $(REVISION_B)/accept_path_a.log

$(REVISION_B)/accept_path_b.rpt: FORCE
	$(call built,$(REVISION_B)/9_final.odb $(REVISION_B)/8_eco.accept)
	ACCEPT_REVISION=b ACCEPT_DATABASE=$(REVISION_B)/9_final.odb ACCEPT_PINS=$(REVISION_B)/8_eco.accept ACCEPT_REPORT=$@ \
	  $(OPENROAD) flow/accept_path.tcl 2>&1 | tee $(REVISION_B)/accept_path_b.log

# cells added and moved by the ECO, and the macros, supply wires and clock wires
# that it keeps
# Macros, supply wires and clock wires of revision B's final database are
# compared with revision A's, because the sign-off configuration's frozen list
# has no entry for them.
check-eco-cells:
	status=0; \
	tclsh checks/eco_cells.tcl $(ECO_CELLS) $(ECO_CELL_LIMIT) $(ECO_MACROS) || status=1; \
	CHECK_START=$(B)/9_final.odb CHECK_DATABASE=$(REVISION_B)/9_final.odb \
	  $(OPENROAD) checks/eco_frozen.tcl 2>&1 | tee $(REVISION_B)/eco_frozen.log || status=1; \
	exit $$status

check-eco-cells-bad:
	mkdir -p $(REVISION_B)/tests
	tclsh tests/cases/eco_cells_over.tcl $(REVISION_B)/tests/eco_cells_over.cells
	if tclsh checks/eco_cells.tcl $(REVISION_B)/tests/eco_cells_over.cells $(ECO_CELL_LIMIT) $(ECO_MACROS) \
	   > $(REVISION_B)/tests/eco_cells.log 2>&1; then \
	  echo "eco_cells passed 310 cells and a moved macro"; exit 1; fi
	$(call expect_lines,tests/cases/eco_cells_over.expected,$(REVISION_B)/tests/eco_cells.log,eco_cells)
	echo "eco_cells rejected 310 cells and a moved macro"
	CHECK_DATABASE=$(REVISION_B)/9_final.odb CHECK_OUTPUT_MACRO=$(REVISION_B)/tests/eco_frozen_macro.odb \
	  CHECK_OUTPUT_STRAP=$(REVISION_B)/tests/eco_frozen_strap.odb \
	  CHECK_OUTPUT_CLOCK=$(REVISION_B)/tests/eco_frozen_clock.odb \
	  $(OPENROAD) tests/cases/eco_frozen_faults.tcl 2>&1 | tee $(REVISION_B)/tests/eco_frozen_faults.log
	for fault in macro strap clock; do \
	  if CHECK_START=$(B)/9_final.odb CHECK_DATABASE=$(REVISION_B)/tests/eco_frozen_$$fault.odb \
	     $(OPENROAD) checks/eco_frozen.tcl > $(REVISION_B)/tests/eco_frozen_$$fault.log 2>&1; then \
	    echo "eco_frozen passed the $$fault fault"; exit 1; fi; \
	  $(call expect_lines,tests/cases/eco_frozen_$$fault.expected,$(REVISION_B)/tests/eco_frozen_$$fault.log,eco_frozen $$fault); \
	done
	echo "eco_frozen rejected a moved macro, a moved strap and a moved clock wire"
