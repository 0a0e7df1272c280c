CHECK_DATABASE ?= $(B)/9_final.odb
CHECK_NETLIST  ?= $(B)/1_synth.v
CHECK_DIR      ?= $(B)/checks
CHECK_CORNERS  ?= SS TT FF
CHECK_TIMEOUT  ?= 3600

export CHECK_TIMEOUT

.PHONY: checks checks-bad check-scan-shift check-scan-shift-bad check-reset-xstate check-reset-xstate-bad \
        check-slvt check-slvt-bad check-port-clocks check-port-clocks-bad

checks: check-scan-shift check-reset-xstate check-slvt check-port-clocks

checks-bad: check-scan-shift-bad check-reset-xstate-bad check-slvt-bad check-port-clocks-bad \
            compare-views-bad manifest-bad

# A check or report reads the database that exists and builds nothing: asked
# for at another thread count, a stage's stamp would differ and the flow would
# run again from there. A missing input fails.
define built
for file in $(1); do test -s $$file || { echo "$$file is missing: build it with its stage's target first"; exit 1; }; done
endef

# lines that a rejected input's log must hold
define expect_lines
while IFS= read -r line; do \
  grep -qF -- "$$line" $(2) || { echo "$(3) missed: $$line"; exit 1; }; \
done < $(1)
endef

# scan shift
check-scan-shift:
	$(call built,$(CHECK_DATABASE))
	OPENROAD="$(OPENROAD)" checks/scan_shift.sh $(CHECK_DATABASE) $(CHECK_DIR)/scan_shift

check-scan-shift-bad:
	$(call built,$(CHECK_DATABASE))
	mkdir -p $(B)/tests
	CHECK_DATABASE=$(CHECK_DATABASE) CHECK_OUTPUT=$(B)/tests/scan_break.odb \
	  $(OPENROAD) tests/cases/scan_break.tcl 2>&1 | tee $(B)/tests/scan_break.log
	if OPENROAD="$(OPENROAD)" checks/scan_shift.sh $(B)/tests/scan_break.odb $(B)/tests/scan_shift \
	   > $(B)/tests/scan_shift.log 2>&1; then \
	  echo "scan_shift passed a broken chain"; exit 1; fi
	$(call expect_lines,tests/cases/scan_break.expected,$(B)/tests/scan_shift.log,scan_shift)
	echo "scan_shift rejected the broken chain"

# four-state reset
check-reset-xstate:
	$(call built,$(CHECK_NETLIST))
	checks/reset_xstate.sh $(CHECK_NETLIST) $(CHECK_DIR)/reset_xstate

check-reset-xstate-bad:
	$(call built,$(CHECK_NETLIST))
	mkdir -p $(B)/tests
	CHECK_NETLIST=$(CHECK_NETLIST) CHECK_OUTPUT=$(B)/tests/reset_loss.v \
	  $(OPENROAD) tests/cases/reset_loss.tcl 2>&1 | tee $(B)/tests/reset_loss.log
	if checks/reset_xstate.sh $(B)/tests/reset_loss.v $(B)/tests/reset_xstate > $(B)/tests/reset_xstate.log 2>&1; then \
	  echo "reset_xstate passed a register without reset"; exit 1; fi
	$(call expect_lines,tests/cases/reset_loss.expected,$(B)/tests/reset_xstate.log,reset_xstate)
	echo "reset_xstate rejected the register without reset"

# slvt share
check-slvt:
	$(call built,$(CHECK_DATABASE))
	mkdir -p $(CHECK_DIR)
	CHECK_DATABASE=$(CHECK_DATABASE) timeout $(CHECK_TIMEOUT) $(OPENROAD) checks/slvt_share.tcl 2>&1 \
	  | tee $(CHECK_DIR)/slvt_share.log

check-slvt-bad:
	$(call built,$(CHECK_DATABASE))
	mkdir -p $(B)/tests
	CHECK_DATABASE=$(CHECK_DATABASE) CHECK_OUTPUT=$(B)/tests/slvt_swap.odb \
	  $(OPENROAD) tests/cases/slvt_swap.tcl 2>&1 | tee $(B)/tests/slvt_swap.log
	if CHECK_DATABASE=$(B)/tests/slvt_swap.odb timeout $(CHECK_TIMEOUT) $(OPENROAD) checks/slvt_share.tcl \
	   > $(B)/tests/slvt_share.log 2>&1; then \
	  echo "slvt_share passed a third of the cells in SLVT"; exit 1; fi
	$(call expect_lines,tests/cases/slvt_swap.expected,$(B)/tests/slvt_share.log,slvt_share)
	echo "slvt_share rejected a third of the cells in SLVT"

# clock arrival at port registers, one session for each corner
check-port-clocks:
	$(call built,$(CHECK_DATABASE))
	mkdir -p $(CHECK_DIR)
	status=0; \
	for corner in $(CHECK_CORNERS); do \
	  CHECK_DATABASE=$(CHECK_DATABASE) CHECK_CORNER=$$corner timeout $(CHECK_TIMEOUT) \
	    $(OPENROAD) checks/port_clocks.tcl 2>&1 | tee $(CHECK_DIR)/port_clocks_$$corner.log || status=1; \
	done; \
	exit $$status

check-port-clocks-bad:
	$(call built,$(CHECK_DATABASE))
	mkdir -p $(B)/tests
	CHECK_DATABASE=$(CHECK_DATABASE) CHECK_OUTPUT=$(B)/tests/clock_delay.odb \
	  $(OPENROAD) tests/cases/clock_delay.tcl 2>&1 | tee $(B)/tests/clock_delay.log
	for corner in $(CHECK_CORNERS); do \
	  if CHECK_DATABASE=$(B)/tests/clock_delay.odb CHECK_CORNER=$$corner timeout $(CHECK_TIMEOUT) \
	     $(OPENROAD) checks/port_clocks.tcl > $(B)/tests/port_clocks_$$corner.log 2>&1; then \
	    echo "port_clocks passed a late port register at $$corner"; exit 1; fi; \
	  $(call expect_lines,tests/cases/clock_delay.expected,$(B)/tests/port_clocks_$$corner.log,port_clocks $$corner); \
	done
	echo "port_clocks rejected the late port register at $(CHECK_CORNERS)"
