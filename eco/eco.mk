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

.PHONY: revision-b revision-b-synth revision-b-lint revision-b-bench check-eco-cells check-eco-cells-bad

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
# runs in, so it runs in a folder of its own with absolute source paths.
$(REVISION_B)/1_synth.v: $(REVISION_B)/design.json flow/synth.tcl flow/settings.tcl flow/config.mk
	mkdir -p $(REVISION_B)/synthesis
	jq --arg root $(CURDIR)/ '.files |= map(if startswith("/") then . else $$root + . end)' \
	  $(REVISION_B)/design.json > $(REVISION_B)/synthesis/design.json
	ln -sfn $(CURDIR)/flow $(REVISION_B)/synthesis/flow
	cd $(REVISION_B)/synthesis && BUILD_DIR=$(abspath $(REVISION_B)) $(YOSYS) -c flow/synth.tcl 2>&1 \
	  | tee $(abspath $(REVISION_B))/1_synth.log

# lint and bench
revision-b-lint: $(REVISION_B)/design.json
	verilator --lint-only --timing -Wno-SPECIFYIGN --top-module $(DESIGN) --Mdir $(REVISION_B)/lint \
	  $(KIT_SEQ_MODEL) sim/fakeregfile_32x46.sv $$(jq -r '.files[]' $<)

revision-b-bench: $(REVISION_B)/design.json
	$(SIGNOFF) run signoff/$(DESIGN)_eco.toml -j $(NUM_THREADS) --only design,bench --out build/signoff/$(DESIGN)_eco_bench

# cells added and moved by the ECO
check-eco-cells:
	tclsh checks/eco_cells.tcl $(ECO_CELLS) $(ECO_CELL_LIMIT) $(ECO_MACROS)

check-eco-cells-bad:
	mkdir -p $(REVISION_B)/tests
	tclsh tests/cases/eco_cells_over.tcl $(REVISION_B)/tests/eco_cells_over.cells
	if tclsh checks/eco_cells.tcl $(REVISION_B)/tests/eco_cells_over.cells $(ECO_CELL_LIMIT) $(ECO_MACROS) \
	   > $(REVISION_B)/tests/eco_cells.log 2>&1; then \
	  echo "eco_cells passed 310 cells and a moved macro"; exit 1; fi
	$(call expect_lines,tests/cases/eco_cells_over.expected,$(REVISION_B)/tests/eco_cells.log,eco_cells)
	echo "eco_cells rejected 310 cells and a moved macro"
