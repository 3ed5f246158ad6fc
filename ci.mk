# Continuous integration, included by the top Makefile

CI_DIR    ?= build/ci
# make target that builds the layout, and the stage whose database the checks read
CI_FLOW   ?= gds
CI_STAGE  ?= final
# placed stage for the early sign-off run and the floorplan check
CI_PLACED ?= place
CI_CONFIG := signoff/$(DESIGN).toml
CI_CHECKS ?= lock,design,bench,mutants,coverage
CI_MODES  ?= func shift
CI_STEPS  := ci-model ci-signoff ci-signoff-1597 ci-flow check-flow check-flow-fails equiv ci-early check-floorplan check-floorplan-fails

# equivalence in mission mode: both clocks, scan held off, scan outputs out of the comparison
# Both resets are held for 8 ticks, which covers the minimum of 4 cycles of cfg_clk.
EQUIV_RUN ?= tools/equiv.sh
export EQUIV_CLOCKS       := clk cfg_clk
export EQUIV_HOLD         := scan_en=0 scan_mode=0
export EQUIV_RESET        := rst_n=0 cfg_rst_n=0
export EQUIV_RESET_CYCLES := 8
export EQUIV_REMOVE_PORTS := scan_out
export EQUIV_WALL         ?= 1800

CHECK_RUN = $(PNR_RUN)

.PHONY: ci $(CI_STEPS) netlist equiv-steps

# Run every step even after a failure, so that one run reports all of them, and fail at the end.
ci:
	@mkdir -p $(CI_DIR); : > $(CI_DIR)/summary.txt; \
	passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "ci: $$step started"; start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step; then result=pass; passed=$$((passed + 1)); \
	  else result=FAIL; failed=$$((failed + 1)); fi; \
	  seconds=$$(( $$(date +%s) - start )); \
	  echo "ci: $$step $$result after $$seconds s"; \
	  printf '%-24s %-5s %6d s\n' $$step $$result $$seconds >> $(CI_DIR)/summary.txt; \
	done; \
	echo "ci: summary"; cat $(CI_DIR)/summary.txt; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# model self-test
ci-model:
	python3 model/test_model.py

# sources, bench and mutants; a run empties its own folder
ci-signoff:
	signoff run $(CI_CONFIG) --only $(CI_CHECKS) -j $(THREADS) --out $(CI_DIR)/signoff

# The faster grade's configuration reads the same RTL, bench and runs, so its mutants and coverage
# would repeat those above: it runs the lock, the design and the bench.
CI_CHECKS_1597 ?= lock,design,bench
ci-signoff-1597:
	signoff run signoff/$(DESIGN)_1597.toml --only $(CI_CHECKS_1597) -j $(THREADS) --out $(CI_DIR)/signoff_1597

# layout at full size, as far as the flow goes
ci-flow:
	$(MAKE) --no-print-directory $(CI_FLOW)

# constraints in every mode, macros, supplies, routes and slack of the last stage
check-flow:
	@status=0; first=1; \
	for mode in $(CI_MODES); do \
	  echo "env CHECK_STAGE=$(CI_STAGE) CHECK_MODE=$$mode CHECK_SDC=constraints/$$mode.sdc $(CHECK_RUN) scripts/check_flow.tcl"; \
	  env CHECK_STAGE=$(CI_STAGE) CHECK_MODE=$$mode CHECK_SDC=constraints/$$mode.sdc CHECK_CONSTRAINTS_ONLY=$$((1 - first)) \
	    $(CHECK_RUN) scripts/check_flow.tcl || status=1; \
	  first=0; \
	done; \
	exit $$status

# The check must reject a final stage whose rule check holds violations, has a line it can't read, or is missing.
BAD_FLOW = $(CI_DIR)/bad_flow
check-flow-fails:
	@rm -rf $(BAD_FLOW); mkdir -p $(BAD_FLOW)/reports $(BAD_FLOW)/logs; cp $(BUILD_DIR)/logs/$(CI_STAGE).log $(BAD_FLOW)/logs/
	env CHECK_STAGE=$(CI_STAGE) DAMAGE=wiring DAMAGED_DB=$(BAD_FLOW)/$(CI_STAGE).odb DAMAGED_DRC=$(BAD_FLOW)/reports/$(CI_STAGE)_drc.rpt \
	  $(CHECK_RUN) scripts/damage_database.tcl > $(BAD_FLOW)/damage.log 2>&1 || { tail -5 $(BAD_FLOW)/damage.log; exit 1; }
	@grep "^damage:" $(BAD_FLOW)/damage.log
	@status=0; \
	for case in violations unparsed missing; do \
	  case $$case in \
	    unparsed) printf 'Total violations: 1\n' > $(BAD_FLOW)/reports/$(CI_STAGE)_drc.rpt ;; \
	    missing) rm -f $(BAD_FLOW)/reports/$(CI_STAGE)_drc.rpt ;; \
	  esac; \
	  env BUILD_DIR=$(BAD_FLOW) CHECK_STAGE=$(CI_STAGE) CHECK_MODE=func CHECK_SDC=constraints/func.sdc CHECK_CONSTRAINTS_ONLY=0 \
	    $(CHECK_RUN) scripts/check_flow.tcl > $(BAD_FLOW)/$$case.log 2>&1 && \
	    { echo "check-flow-fails: FAILED, the check passed the case $$case"; status=1; continue; }; \
	  if grep "check: FAIL router_drc" $(BAD_FLOW)/$$case.log; then \
	    echo "check-flow-fails: case $$case rejected"; \
	  else \
	    echo "check-flow-fails: FAILED, router_drc passed the case $$case (see $(BAD_FLOW)/$$case.log)"; status=1; \
	  fi; \
	done; \
	test $$status -eq 0 && echo "check-flow-fails: PASSED, the check rejected every bad rule check report"

# netlists of synthesis and of the last stage, whole and without scan outputs
netlist:
	env NETLIST_INPUT=$(BUILD_DIR)/synth.v NETLIST_OUTPUT=$(CI_DIR)/netlist/synth $(CHECK_RUN) scripts/write_netlist.tcl
	env NETLIST_INPUT=$(BUILD_DIR)/$(CI_STAGE).odb NETLIST_OUTPUT=$(CI_DIR)/netlist/$(CI_STAGE) $(CHECK_RUN) scripts/write_netlist.tcl

# prove the layout equal to the RTL
equiv: netlist
	env FLOW_NETLIST=$(BUILD_DIR)/synth.v $(EQUIV_RUN) rtl $(CI_DIR)/netlist/$(CI_STAGE)_noscan.v $(CI_DIR)/equiv/direct

# The same in two steps, the synthesized netlist against the RTL and the layout against that netlist
# register by register, which tells whether synthesis or the layout lost the function.
equiv-steps: netlist
	env FLOW_NETLIST=$(BUILD_DIR)/synth.v $(EQUIV_RUN) rtl $(CI_DIR)/netlist/synth_noscan.v $(CI_DIR)/equiv/rtl
	$(EQUIV_RUN) gates $(CI_DIR)/netlist/synth_noscan.v $(CI_DIR)/netlist/$(CI_STAGE)_noscan.v $(CI_DIR)/equiv/layout

# constraints and taps on the last stage's DEF
ci-early:
	signoff run $(CI_CONFIG) --early $(BUILD_DIR)/$(CI_PLACED).def -j $(THREADS) --out $(CI_DIR)/early

# floorplan and scan targets
check-floorplan:
	env CHECK_DEF=$(BUILD_DIR)/$(CI_PLACED).def $(CHECK_RUN) scripts/check_floorplan.tcl

# The check must reject a layout with a pin on the notch's edge, off its mapped position, and an accumulator in the notch.
check-floorplan-fails:
	python3 tests/bad_floorplan/make_bad.py $(BUILD_DIR)/$(CI_PLACED).def $(CI_DIR)/bad_floorplan.def
	@echo "env CHECK_DEF=$(CI_DIR)/bad_floorplan.def $(CHECK_RUN) scripts/check_floorplan.tcl"; \
	if env CHECK_DEF=$(CI_DIR)/bad_floorplan.def $(CHECK_RUN) scripts/check_floorplan.tcl > $(CI_DIR)/bad_floorplan.log 2>&1; then \
	  echo "check-floorplan-fails: FAILED, the check passed the bad floorplan"; exit 1; \
	fi; \
	grep "check: FAIL" $(CI_DIR)/bad_floorplan.log; \
	for check in notch_free pin_sides pin_map accumulators; do \
	  if ! grep -q "check: FAIL $$check " $(CI_DIR)/bad_floorplan.log; then \
	    echo "check-floorplan-fails: FAILED, $$check was not caught (see $(CI_DIR)/bad_floorplan.log)"; exit 1; \
	  fi; \
	done; \
	echo "check-floorplan-fails: PASSED, the check rejected the bad floorplan"
