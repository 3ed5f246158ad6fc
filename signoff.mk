# Own sign-off checks, included by the top Makefile

OWN_DIR         ?= build/own
SIGNOFF_STAGE   ?= final
SIGNOFF_NETLIST ?= $(BUILD_DIR)/$(SIGNOFF_STAGE).v
SIGNOFF_SPEF    ?= $(wildcard $(BUILD_DIR)/$(SIGNOFF_STAGE).spef)
SIM             ?= tools/sim.sh
OWN_RUN          = $(PNR_RUN)
export CELL_KIT := $(PLATFORM_DIR)/verilog/stdcell
export TYPICAL_LIBS := $(call cell_libs,LVT,TT) $(call cell_libs,SLVT,TT) $(MACRO_LIBS)

SIM_MACROS  := tb/models/fakeram_256x64.sv tb/models/fakeregfile_128x64.sv
OWN_CHECKS  := scan-shift reset-x slvt-share utilization lane-fanout latency latency-1597 clock-tree clock-tree-1597 \
               spares views-check power-table power-table-1597
OWN_FAILS   := $(addsuffix -fails,$(filter-out %-1597,$(OWN_CHECKS)))
BAD         := $(OWN_DIR)/bad

.PHONY: signoff-own signoff-own-fails own-netlist $(OWN_CHECKS) $(OWN_FAILS)

# Run every check even after a failure, so that one run reports all of them, and fail at the end.
signoff-own signoff-own-fails:
	@mkdir -p $(OWN_DIR); : > $(OWN_DIR)/$@.txt; failed=0; \
	for step in $(if $(filter signoff-own,$@),$(OWN_CHECKS),$(OWN_FAILS)); do \
	  echo "$@: $$step started"; start=$$(date +%s); \
	  if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory $$step; then result=pass; else result=FAIL; failed=$$((failed + 1)); fi; \
	  printf '%-20s %-5s %6d s\n' $$step $$result $$(( $$(date +%s) - start )) >> $(OWN_DIR)/$@.txt; \
	done; \
	echo "$@: summary"; cat $(OWN_DIR)/$@.txt; \
	test $$failed -eq 0

# netlist of a stage that the flow writes none for: make own-netlist SIGNOFF_STAGE=place
own-netlist:
	env CHECK_STAGE=$(SIGNOFF_STAGE) NETLIST_DIR=$(OWN_DIR)/netlist $(OWN_RUN) scripts/write_netlist.tcl

# scan shift through every chain
scan-shift:
	@mkdir -p $(OWN_DIR)/scan
	python3 scripts/cell_models.py --kit $(CELL_KIT) --netlist $(SIGNOFF_NETLIST) -o $(OWN_DIR)/scan/cells.v
	python3 scripts/scan_chains.py $(SIGNOFF_NETLIST) -o $(OWN_DIR)/scan/chains.txt
	$(SIM) run --top scan_shift_tb $(OWN_DIR)/scan/cells.v $(SIM_MACROS) $(SIGNOFF_NETLIST) tb/scan_shift_tb.sv \
	  +chains=$(OWN_DIR)/scan/chains.txt

# A chain that skips a flop or gains an inverter must fail, with the chains traced from the good netlist.
scan-shift-fails:
	@mkdir -p $(BAD)
	python3 scripts/cell_models.py --kit $(CELL_KIT) --netlist $(SIGNOFF_NETLIST) -o $(BAD)/cells.v
	python3 scripts/scan_chains.py $(SIGNOFF_NETLIST) -o $(BAD)/chains.txt
	@for damage in skip_link invert_link; do \
	  python3 scripts/damage_netlist.py $(SIGNOFF_NETLIST) $$damage -o $(BAD)/$$damage.v || exit 1; \
	  if $(SIM) run --top scan_shift_tb $(BAD)/cells.v $(SIM_MACROS) $(BAD)/$$damage.v tb/scan_shift_tb.sv \
	       +chains=$(BAD)/chains.txt > $(BAD)/scan_$$damage.log 2>&1; then \
	    echo "scan-shift-fails: FAILED, the check passed a chain with $$damage"; exit 1; \
	  fi; \
	  grep "FAIL" $(BAD)/scan_$$damage.log | head -2; \
	done; \
	echo "scan-shift-fails: PASSED, the check rejected both damaged chains"

# four-state reset, on the RTL and on the netlist
reset-x:
	@mkdir -p $(OWN_DIR)/reset
	python3 scripts/cell_models.py --kit $(CELL_KIT) --netlist $(SIGNOFF_NETLIST) -o $(OWN_DIR)/reset/cells.v
	python3 scripts/reset_probes.py $(SIGNOFF_NETLIST) -o $(OWN_DIR)/reset/reset_probes.svh
	@status=0; \
	echo "reset-x: RTL"; \
	$(SIM) run --top reset_x_tb $(RTL_FILES) tb/models/*.sv tb/reset_x_tb.sv || status=1; \
	echo "reset-x: netlist $(SIGNOFF_NETLIST)"; \
	$(SIM) run --top reset_x_tb -DGATE +incdir+$(OWN_DIR)/reset $(OWN_DIR)/reset/cells.v $(SIM_MACROS) \
	  $(SIGNOFF_NETLIST) tb/reset_x_tb.sv || status=1; \
	exit $$status

# A lane valid bit, bvalid, a channel buffer write enable and a divider valid bit that capture X on
# every edge must show up by name, the last two at the clock gates that they open.
reset-x-fails:
	@mkdir -p $(BAD)
	python3 scripts/cell_models.py --kit $(CELL_KIT) --netlist $(SIGNOFF_NETLIST) -o $(BAD)/cells.v
	python3 scripts/reset_probes.py $(SIGNOFF_NETLIST) -o $(BAD)/reset_probes.svh
	python3 scripts/damage_netlist.py $(SIGNOFF_NETLIST) open_reset --instance '\g_lane[1].u_lane.valid_q[2]$$_DFF_P_' -o $(BAD)/open_valid.v
	python3 scripts/damage_netlist.py $(BAD)/open_valid.v open_reset --instance '\u_axil.bvalid_q$$_DFF_P_' -o $(BAD)/open_bvalid.v
	python3 scripts/damage_netlist.py $(BAD)/open_bvalid.v open_reset --instance '\u_chan_in.wr_ce_q[0]$$_DFFE_PP_' -o $(BAD)/open_write.v
	python3 scripts/damage_netlist.py $(BAD)/open_write.v open_reset --instance '\u_search.u_recip.step_valid[15]$$_DFF_P_' -o $(BAD)/open_reset.v
	@$(SIM) run --top reset_x_tb -DGATE +incdir+$(BAD) $(BAD)/cells.v $(SIM_MACROS) $(BAD)/open_reset.v tb/reset_x_tb.sv \
	  > $(BAD)/reset_x.log 2>&1; \
	grep "unknown at" $(BAD)/reset_x.log; \
	for name in 'g_lane\[1\].u_lane.valid_q\[2\]' 's_axil_bvalid' 'g_chan_buf\[0\].g_bank\[0\].u_buf.u_clock_gate.u_icg' \
	    'u_search.u_recip_gate.u_icg'; do \
	  if ! grep -q "^reset: $$name unknown at" $(BAD)/reset_x.log; then \
	    echo "reset-x-fails: FAILED, $$name was not caught (see $(BAD)/reset_x.log)"; exit 1; \
	  fi; \
	done; \
	echo "reset-x-fails: PASSED, the check named the damaged valid bit, bvalid, channel buffer gate and divider gate"

# SLVT share of the standard cells
slvt-share:
	env CHECK_STAGE=$(SIGNOFF_STAGE) $(OWN_RUN) scripts/check_slvt.tcl

slvt-share-fails:
	@mkdir -p $(BAD)
	env CHECK_STAGE=$(SIGNOFF_STAGE) DAMAGE=slvt DAMAGED_DB=$(BAD)/slvt.odb $(OWN_RUN) scripts/damage_database.tcl
	@if env BUILD_DIR=$(BAD) CHECK_STAGE=slvt $(OWN_RUN) scripts/check_slvt.tcl; then \
	  echo "slvt-share-fails: FAILED, the check passed half the cells in SLVT"; exit 1; \
	fi; \
	echo "slvt-share-fails: PASSED, the check rejected the SLVT-heavy layout"

# utilization over the L-shaped core
utilization:
	env CHECK_RUN="$(OWN_RUN)" scripts/check_utilization.sh $(SIGNOFF_STAGE) $(OWN_DIR)/utilization

utilization-fails:
	@mkdir -p $(BAD)
	env CHECK_STAGE=$(SIGNOFF_STAGE) DAMAGE=utilization DAMAGED_DB=$(BAD)/utilization.odb $(OWN_RUN) scripts/damage_database.tcl
	@if env BUILD_DIR=$(BAD) CHECK_RUN="$(OWN_RUN)" scripts/check_utilization.sh utilization $(BAD)/utilization; then \
	  echo "utilization-fails: FAILED, the check passed a layout with a quarter of its cells gone"; exit 1; \
	fi; \
	echo "utilization-fails: PASSED, the check rejected the thinned layout"

# loads of the lane pipeline and broadcast registers
lane-fanout:
	env CHECK_STAGE=$(SIGNOFF_STAGE) $(OWN_RUN) scripts/check_fanout.tcl

lane-fanout-fails:
	@mkdir -p $(BAD)
	env CHECK_STAGE=$(SIGNOFF_STAGE) DAMAGE=fanout DAMAGED_DB=$(BAD)/fanout.odb $(OWN_RUN) scripts/damage_database.tcl
	@if env BUILD_DIR=$(BAD) CHECK_STAGE=fanout $(OWN_RUN) scripts/check_fanout.tcl > $(BAD)/fanout.log 2>&1; then \
	  echo "lane-fanout-fails: FAILED, the check passed a valid bit and the broadcast valid with 30 more loads"; exit 1; \
	fi; \
	grep "fanout: " $(BAD)/fanout.log; \
	for name in 'g_lane\[0\].u_lane.valid_q\[5\]' 'u_search.u_pbuf.bc_valid'; do \
	  grep -q "loads on $$name" $(BAD)/fanout.log || \
	    { echo "lane-fanout-fails: FAILED, $$name was not named"; exit 1; }; \
	done; \
	echo "lane-fanout-fails: PASSED, the check named the overloaded lane and broadcast registers"

# hypothesis pipeline and end-to-end latency in a gate-level run
latency:
	env SIM=$(SIM) CORE_PERIOD=$(CORE_PERIOD_BASE) scripts/check_latency.sh $(SIGNOFF_NETLIST) $(OWN_DIR)/latency

# the same at the faster grade's period
latency-1597:
	env SIM=$(SIM) CORE_PERIOD=$(CORE_PERIOD_FAST) scripts/check_latency.sh $(SIGNOFF_NETLIST) $(OWN_DIR)/latency_1597

# A result valid one cycle late, and a lane that writes its scores one cycle late, must fail.
latency-fails:
	@mkdir -p $(BAD)
	python3 scripts/damage_netlist.py $(SIGNOFF_NETLIST) delay_port --port res_valid -o $(BAD)/late_valid.v
	python3 scripts/damage_netlist.py $(SIGNOFF_NETLIST) delay_flop --instance '\g_lane[1].u_lane.valid_q[16]$$_DFF_P_' \
	  -o $(BAD)/late_write.v
	@if env SIM=$(SIM) scripts/check_latency.sh $(BAD)/late_valid.v $(BAD)/latency_valid > $(BAD)/late_valid.log 2>&1; then \
	  echo "latency-fails: FAILED, the check passed a result valid one cycle late"; exit 1; \
	fi; \
	grep "FAIL" $(BAD)/late_valid.log; \
	if env SIM=$(SIM) scripts/check_latency.sh $(BAD)/late_write.v $(BAD)/latency_write > $(BAD)/late_write.log 2>&1; then \
	  echo "latency-fails: FAILED, the check passed a lane writing its scores one cycle late"; exit 1; \
	fi; \
	grep "FAIL\|broadcast register\|  netlist lane" $(BAD)/late_write.log; \
	grep -q "netlist lane 1 burst 1 first pair 18 cycles" $(BAD)/late_write.log || \
	  { echo "latency-fails: FAILED, the late lane was not measured at 18 cycles"; exit 1; }; \
	echo "latency-fails: PASSED, the check rejected the late result and the late score writes"

# clock insertion delay and skew at every corner
clock-tree:
	@mkdir -p $(OWN_DIR)
	env CORE_PERIOD=$(CORE_PERIOD_BASE) CHECK_STAGE=$(SIGNOFF_STAGE) CLOCK_SPEF=$(SIGNOFF_SPEF) CLOCK_REPORT=$(OWN_DIR)/clocks.rpt \
	  $(OWN_RUN) scripts/report_clocks.tcl

# the same with the faster grade's constraints
clock-tree-1597:
	@mkdir -p $(OWN_DIR)
	env CORE_PERIOD=$(CORE_PERIOD_FAST) CHECK_STAGE=$(SIGNOFF_STAGE) CLOCK_SPEF=$(SIGNOFF_SPEF) CLOCK_REPORT=$(OWN_DIR)/clocks_1597.rpt \
	  $(OWN_RUN) scripts/report_clocks.tcl

# A cfg_clk tree eight buffers late, an SRAM clock pin driven by a delay cell and an SRAM clock gate
# four buffers late must fail.
clock-tree-fails:
	@mkdir -p $(BAD)
	env CHECK_STAGE=$(SIGNOFF_STAGE) DAMAGE=clock DAMAGED_DB=$(BAD)/clock.odb $(OWN_RUN) scripts/damage_database.tcl
	@if env BUILD_DIR=$(BAD) CHECK_STAGE=clock CLOCK_SPEF= CLOCK_REPORT=$(BAD)/clocks.rpt \
	     $(OWN_RUN) scripts/report_clocks.tcl > $(BAD)/clocks.log 2>&1; then \
	  echo "clock-tree-fails: FAILED, the check passed a late cfg_clk tree"; exit 1; \
	fi; \
	grep "tree gap" $(BAD)/clocks.log; \
	grep -q "FAIL$$" $(BAD)/clocks.log || { echo "clock-tree-fails: FAILED, the late trees were not named"; exit 1; }; \
	grep "u_macro/.* slew" $(BAD)/clocks.log || { echo "clock-tree-fails: FAILED, the slow SRAM clock pin was not named"; exit 1; }; \
	grep "g_lane\[0\].u_lane.g_acc\[0\].u_ram.u_macro/wclk .*FAIL" $(BAD)/clocks.log || \
	  { echo "clock-tree-fails: FAILED, the late SRAM clock was not named"; exit 1; }; \
	echo "clock-tree-fails: PASSED, the check rejected the late cfg_clk tree, the slow SRAM clock pin and the late SRAM clock"

# spare cells: count by type and unit region, the groups kept together, the spares in use against
# the plan of a metal change (none without one), the revision field's value, and their picture
SPARES_USED ?=
REVISION    ?= 0x02
SPARE_CHECK = python3 flow/spare_picture.py --lef $(CELL_LEFS) $(MACRO_LEFS) --groups $(SPARE_GROUPS)
spares:
	@mkdir -p $(OWN_DIR)
	$(SPARE_CHECK) --def $(BUILD_DIR)/$(SIGNOFF_STAGE).def --report $(OWN_DIR)/spares.rpt -o $(OWN_DIR)/spares.png \
	  --used "$(SPARES_USED)" --version $(REVISION)

# A layout with one spare cell moved 40 um from its group, a group fewer than inserted, a spare
# inverter gone from every group or a revision tie cell moved 5 um must fail.
spares-fails:
	@mkdir -p $(BAD)
	awk '/^UNITS DISTANCE MICRONS/ { units = $$4 } \
	  !moved && /^ *- spare_/ && match($$0, /(PLACED|FIXED) \( [0-9-]+ /) { \
	    split(substr($$0, RSTART, RLENGTH), word, " "); \
	    sub(/(PLACED|FIXED) \( [0-9-]+ /, word[1] " ( " word[3] + 40 * units " "); moved = 1 } { print }' \
	  $(BUILD_DIR)/$(SIGNOFF_STAGE).def > $(BAD)/spare_moved.def
	@if cmp -s $(BUILD_DIR)/$(SIGNOFF_STAGE).def $(BAD)/spare_moved.def; then echo "spares-fails: FAILED, no spare cell was moved"; exit 1; fi
	@if $(SPARE_CHECK) --def $(BAD)/spare_moved.def --report $(BAD)/spare_moved.rpt -o $(BAD)/spare_moved.png > $(BAD)/spare_moved.log 2>&1; then \
	  echo "spares-fails: FAILED, the check passed a spare cell 40 um from its group"; exit 1; \
	fi; grep "FAIL" $(BAD)/spare_moved.log
	@if python3 flow/spare_picture.py --lef $(CELL_LEFS) $(MACRO_LEFS) --groups $$(( $(SPARE_GROUPS) + 1 )) \
	     --def $(BUILD_DIR)/$(SIGNOFF_STAGE).def --report $(BAD)/spare_groups.rpt -o $(BAD)/spare_groups.png > $(BAD)/spare_groups.log 2>&1; then \
	  echo "spares-fails: FAILED, the check passed a layout with a group fewer than inserted"; exit 1; \
	fi; grep "FAIL" $(BAD)/spare_groups.log
	grep -v '^ *- spare_[a-z0-9_]*_inv_0 ' $(BUILD_DIR)/$(SIGNOFF_STAGE).def > $(BAD)/spare_lost.def
	@if $(SPARE_CHECK) --def $(BAD)/spare_lost.def --report $(BAD)/spare_lost.rpt -o $(BAD)/spare_lost.png > $(BAD)/spare_lost.log 2>&1; then \
	  echo "spares-fails: FAILED, the check passed a layout without the first inverter of every group"; exit 1; \
	fi; grep -m2 "FAIL" $(BAD)/spare_lost.log
	awk '/^UNITS DISTANCE MICRONS/ { units = $$4 } \
	  /^ *- u_axil\.g_revision\\\[3\\\]\.u_tie\.u_low / && match($$0, /(PLACED|FIXED) \( [0-9-]+ /) { \
	    split(substr($$0, RSTART, RLENGTH), word, " "); \
	    sub(/(PLACED|FIXED) \( [0-9-]+ /, word[1] " ( " word[3] + 5 * units " ") } { print }' \
	  $(BUILD_DIR)/$(SIGNOFF_STAGE).def > $(BAD)/revision_apart.def
	@if cmp -s $(BUILD_DIR)/$(SIGNOFF_STAGE).def $(BAD)/revision_apart.def; then echo "spares-fails: FAILED, no revision tie was moved"; exit 1; fi
	@if $(SPARE_CHECK) --def $(BAD)/revision_apart.def --report $(BAD)/revision_apart.rpt -o $(BAD)/revision_apart.png > $(BAD)/revision_apart.log 2>&1; then \
	  echo "spares-fails: FAILED, the check passed revision tie cells 5 um apart"; exit 1; \
	fi; grep "FAIL" $(BAD)/revision_apart.log
	@echo "spares-fails: PASSED, the check rejected a moved spare cell, a missing group, missing inverters and a split revision pair"

# macro port duty, and loads and clock edges of every register group wider than 64 bits, over the
# sustained workload on the RTL, with the groups and their clocks read from the synthesized netlist
DUTY_DIR     ?= $(OWN_DIR)/duty
DUTY_NETLIST ?= $(BUILD_DIR)/synth.v
DUTY_TEST    ?= workload
.PHONY: duty duty-fails
duty:
	@mkdir -p $(DUTY_DIR)
	python3 scripts/register_groups.py $(DUTY_NETLIST) -o $(DUTY_DIR)/duty_probe.sv --groups $(DUTY_DIR)/groups.json
	@echo "duty: +test=$(DUTY_TEST) on the RTL"; \
	if ! $(SIM) run --top tpmi_sel_tb $(RTL_FILES) tb/models/*.sv tb/tpmi_sel_tb.sv $(DUTY_DIR)/duty_probe.sv \
	       +test=$(DUTY_TEST) > $(DUTY_DIR)/run.log 2>&1; then \
	  grep -m8 "error\|FAIL" $(DUTY_DIR)/run.log; echo "duty: FAILED, see $(DUTY_DIR)/run.log"; exit 1; \
	fi
	python3 scripts/duty_report.py $(DUTY_DIR)/groups.json $(DUTY_DIR)/run.log -o $(DUTY_DIR)/duty.rpt

# A netlist that names a register the RTL lacks or a lane it does not have, a netlist whose flops
# name no register, a failing bench and a run that lost a probe count must all fail.
duty-fails:
	@mkdir -p $(BAD)/duty
	sed 's/\\u_chan_in\.beat_data_q\[/\\u_chan_in.beat_copy_q[/' $(DUTY_NETLIST) > $(BAD)/duty/renamed.v
	@if cmp -s $(DUTY_NETLIST) $(BAD)/duty/renamed.v; then echo "duty-fails: FAILED, no register was renamed"; exit 1; fi
	@if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory duty DUTY_NETLIST=$(BAD)/duty/renamed.v \
	     DUTY_DIR=$(BAD)/duty/renamed > $(BAD)/duty/renamed.log 2>&1; then \
	  echo "duty-fails: FAILED, the check passed a register that the RTL does not have"; exit 1; \
	fi; grep -m1 "error: .*beat_copy_q" $(BAD)/duty/renamed.log || { echo "duty-fails: FAILED, beat_copy_q was not named"; exit 1; }
	sed 's/\\g_lane\[1\]\.u_lane\.j_q\[/\\g_lane[2].u_lane.j_q[/' $(DUTY_NETLIST) > $(BAD)/duty/lane.v
	@if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory duty DUTY_NETLIST=$(BAD)/duty/lane.v \
	     DUTY_DIR=$(BAD)/duty/lane > $(BAD)/duty/lane.log 2>&1; then \
	  echo "duty-fails: FAILED, the check passed a register of a lane that the RTL does not have"; exit 1; \
	fi; grep -m1 "error: .*g_lane" $(BAD)/duty/lane.log || { echo "duty-fails: FAILED, g_lane[2] was not named"; exit 1; }
	sed -E 's/^( *DFFH[A-Za-z0-9_]+ )\\[^ ]+ /\1_unnamed /' $(DUTY_NETLIST) > $(BAD)/duty/unnamed.v
	@if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory duty DUTY_NETLIST=$(BAD)/duty/unnamed.v \
	     DUTY_DIR=$(BAD)/duty/unnamed > $(BAD)/duty/unnamed.log 2>&1; then \
	  echo "duty-fails: FAILED, the check passed a netlist without register names"; exit 1; \
	fi; grep "FAIL" $(BAD)/duty/unnamed.log
	@if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory duty DUTY_TEST=no_such_test \
	     DUTY_DIR=$(BAD)/duty/bench > $(BAD)/duty/bench.log 2>&1; then \
	  echo "duty-fails: FAILED, the check passed a run whose bench failed"; exit 1; \
	fi; grep -m2 "FAIL" $(BAD)/duty/bench.log
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory duty DUTY_DIR=$(BAD)/duty/good > $(BAD)/duty/good.log 2>&1
	grep -v "^DUTY group 3 " $(BAD)/duty/good/run.log > $(BAD)/duty/lost_count.log
	@if python3 scripts/duty_report.py $(BAD)/duty/good/groups.json $(BAD)/duty/lost_count.log -o $(BAD)/duty/lost_count.rpt \
	     > $(BAD)/duty/lost_count.txt 2>&1; then \
	  echo "duty-fails: FAILED, the report passed a run without the count of group 3"; exit 1; \
	fi; grep "FAIL" $(BAD)/duty/lost_count.txt
	@echo "duty-fails: PASSED, the check rejected an unknown register and lane, a netlist without registers, a failed bench and a lost count"

# power of a sign-off run by unit and kind, against the grade's power targets
POWER_TABLE = python3 scripts/power_table.py --lib-dir $(LIB_DIR)
power-table power-table-fails: POWER_RUN ?= build/signoff/$(DESIGN)
power-table-1597: POWER_RUN ?= build/signoff/$(DESIGN)_1597
power-table:
	@mkdir -p $(OWN_DIR)
	$(POWER_TABLE) $(POWER_RUN) --limits signoff/$(DESIGN).limits.toml --max-power 95.0 --max-cell-power 46.1 \
	  -o $(OWN_DIR)/power_$(DESIGN).txt

# the same for the faster grade's run
power-table-1597:
	@mkdir -p $(OWN_DIR)
	$(POWER_TABLE) $(POWER_RUN) --limits signoff/$(DESIGN)_1597.limits.toml --max-power 102.0 --max-cell-power 50.0 \
	  -o $(OWN_DIR)/power_$(DESIGN)_1597.txt

# A run without its activity file, with a power table line short of a field, with rows that miss
# report.json's power_mw by 1 mW, with a hold cell gone from the netlist or with a macro clock pin
# without activity must fail, each with its own message. The other files of a damaged run are links
# to the good run's.
POWER_DAMAGES = missing:no.file.*activity.tcl short:5.fields sums:add.up.to absent:is.not.in idle:no.activity
power-table-fails:
	@rm -rf $(BAD)/power_*
	@for damage in $(foreach damage,$(POWER_DAMAGES),$(firstword $(subst :, ,$(damage)))); do \
	  for file in report.json power/instances.tsv activity/activity.tcl layout/final.v \
	      $$(cd $(POWER_RUN) && ls power/macro*.lib 2> /dev/null); do \
	    mkdir -p $$(dirname $(BAD)/power_$$damage/$$file) && ln -s $(abspath $(POWER_RUN))/$$file $(BAD)/power_$$damage/$$file || exit 1; \
	  done; \
	done
	rm $(BAD)/power_missing/activity/activity.tcl
	rm $(BAD)/power_short/power/instances.tsv
	awk -F'\t' -v OFS='\t' '!cut && /^hold/ { $$0 = $$1 OFS $$2 OFS $$3 OFS $$5 OFS $$6; cut = 1 } { print }' \
	  $(POWER_RUN)/power/instances.tsv > $(BAD)/power_short/power/instances.tsv
	rm $(BAD)/power_sums/report.json
	awk '/"power_mw":/ && !raised { sub(/[0-9.]+/, $$2 + 1); raised = 1 } { print }' $(POWER_RUN)/report.json \
	  > $(BAD)/power_sums/report.json
	rm $(BAD)/power_absent/layout/final.v
	awk '!gone && /^ [A-Za-z0-9_]+ hold[0-9]+ \(/ { skip = 1; gone = 1 } skip { if (/;$$/) skip = 0; next } { print }' \
	  $(POWER_RUN)/layout/final.v > $(BAD)/power_absent/layout/final.v
	rm $(BAD)/power_idle/activity/activity.tcl
	awk '!gone && /u_macro\.clk\)"/ { gone = 1; next } { print }' $(POWER_RUN)/activity/activity.tcl \
	  > $(BAD)/power_idle/activity/activity.tcl
	@for pair in $(POWER_DAMAGES); do \
	  damage=$${pair%%:*}; \
	  $(POWER_TABLE) $(BAD)/power_$$damage --limits signoff/$(DESIGN).limits.toml --max-power 95.0 --max-cell-power 46.1 \
	    > $(BAD)/power_$$damage.log 2>&1; status=$$?; \
	  if [ $$status -ne 2 ] || ! grep -q "FAIL, .*$${pair#*:}" $(BAD)/power_$$damage.log; then \
	    echo "power-table-fails: FAILED, the table did not reject the $$damage run (exit status $$status)"; exit 1; \
	  fi; \
	  grep "FAIL" $(BAD)/power_$$damage.log; \
	done
	@echo "power-table-fails: PASSED, the table rejected a missing activity file, a short line, rows off power_mw, a hold cell missing from the netlist and an idle macro clock pin"

# whole sign-off from the sources: the layout to GDS and its hand-off views, then the sign-off command
# at each grade on that one layout and the own checks, those that read the period at each grade
# SIGNOFF_ARGS=--record writes the run's figures to runs/signoff.csv.
SIGNOFF_ARGS ?=
SIGNOFF_CONFIGS := $(DESIGN) $(DESIGN)_1597
signoff: gds views
	@status=0; \
	for config in $(SIGNOFF_CONFIGS); do \
	  echo "signoff: $$config"; \
	  signoff run signoff/$$config.toml -j 4 --out build/signoff/$$config $(SIGNOFF_ARGS) || status=1; \
	done; \
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory signoff-own || status=1; \
	exit $$status

# The top bench with the macro clock assertions must reject RTL copies with a channel buffer gate that
# is always open, an accumulator write gate that opens one cycle late, an accumulator read gate on the
# write enable, clock gates without their latch and a channel buffer macro on the inverted clock, each
# by the assertion's own message, and pass the RTL. The bench's own checks pass the first and the
# third copy.
MACRO_CLOCK_DIR  ?= $(BAD)/macro_clock
MACRO_CLOCK_GOOD  = "+test=directed" "+test=workload" "+test=core_reset" \
                    "+test=min_reset +seed=3 +verilator+rand+reset+2 +verilator+seed+3"
MACRO_CLOCK_DAMAGES = open_gate:chan_buf_ram:u_clk:.clk.rose.on.the.clk.edge.*.with.ce.0 \
                      late_write:score_ram:u_wclk:.wen_in.at.1.on.the.clk.edge.*.did.not.reach.wclk \
                      read_by_write:score_ram:u_rclk:.rclk.rose.on.the.clk.edge.*.with.read_enable.0 \
                      no_latch:clock_gate:clk.rose.at.*.after.the.clk.edge \
                      inverted_clock:chan_buf_ram:u_clk:.clk.rose.at.*.while.clk.was.low
MACRO_CLOCK_BENCH = $(wildcard tb/models/*.sv) tb/tpmi_sel_tb.sv tb/macro_clock_checks.sv
.PHONY: macro-clock-checks-fails
macro-clock-checks-fails:
	@rm -rf $(MACRO_CLOCK_DIR)
	@mkdir -p $(foreach damage,$(MACRO_CLOCK_DAMAGES),$(MACRO_CLOCK_DIR)/$(firstword $(subst :, ,$(damage))))
	sed "s/\.enable \{1,\}(ce)/.enable     (1'b1)/" rtl/chan_buf_ram.sv > $(MACRO_CLOCK_DIR)/open_gate/chan_buf_ram.sv
	sed -e 's/\.enable \{1,\}(write_enable)/.enable     (write_late)/' \
	  -e '/^  logic write_clk;$$/a\  logic write_late;\n  always @(posedge clk) write_late <= write_enable;' \
	  rtl/score_ram.sv > $(MACRO_CLOCK_DIR)/late_write/score_ram.sv
	sed 's/\.enable \{1,\}(read_enable)/.enable     (write_enable)/' rtl/score_ram.sv \
	  > $(MACRO_CLOCK_DIR)/read_by_write/score_ram.sv
	sed -e '/ICGx1/,/);/d' -e '/^endmodule/i\  assign gated_clk = clk & (enable | test_enable);' rtl/clock_gate.sv \
	  > $(MACRO_CLOCK_DIR)/no_latch/clock_gate.sv
	sed 's/\.clk \{1,\}(macro_clk)/.clk     (~macro_clk)/' rtl/chan_buf_ram.sv \
	  > $(MACRO_CLOCK_DIR)/inverted_clock/chan_buf_ram.sv
	@for run in $(MACRO_CLOCK_GOOD); do \
	  log=$(MACRO_CLOCK_DIR)/good_$$(echo "$$run" | sed 's/^+test=//; s/ .*//').log; \
	  $(SIM) run --top tpmi_sel_tb $(RTL_FILES) $(MACRO_CLOCK_BENCH) $$run > $$log 2>&1; status=$$?; \
	  macros=$$(grep -o '^[^ ]*\.u_clock_check:' $$log | sort -u | wc -l); \
	  if [ $$status -ne 0 ] || [ "$$(tail -1 $$log)" != "BENCH PASS" ]; then \
	    echo "macro-clock-checks-fails: FAILED, the RTL failed $$run (see $$log)"; exit 1; \
	  fi; \
	  if [ $$macros -ne 12 ]; then \
	    echo "macro-clock-checks-fails: FAILED, $$run reported $$macros macros, not 8 channel buffers and 4 accumulators"; \
	    exit 1; \
	  fi; \
	  echo "RTL, $$run: BENCH PASS, $$macros macros reported"; \
	done
	@set -f; for entry in $(MACRO_CLOCK_DAMAGES); do \
	  damage=$${entry%%:*}; rest=$${entry#*:}; file=$${rest%%:*}; pattern=$${rest#*:}; \
	  copy=$(MACRO_CLOCK_DIR)/$$damage/$$file.sv; \
	  if cmp -s rtl/$$file.sv $$copy; then \
	    echo "macro-clock-checks-fails: FAILED, $$damage left $$file.sv unchanged"; exit 1; \
	  fi; \
	  files=$$(echo " $(RTL_FILES) " | sed "s# rtl/$$file.sv # $$copy #"); \
	  case "$$files" in \
	    *" $$copy "*) ;; \
	    *) echo "macro-clock-checks-fails: FAILED, rtl/$$file.sv is not a source"; exit 1;; \
	  esac; \
	  for test in directed workload; do \
	    log=$(MACRO_CLOCK_DIR)/$$damage/$$test.log; \
	    if $(SIM) run --top tpmi_sel_tb $$files $(MACRO_CLOCK_BENCH) +test=$$test > $$log 2>&1; then \
	      echo "macro-clock-checks-fails: FAILED, +test=$$test passed the RTL with $$damage"; exit 1; \
	    fi; \
	    message=$$(grep -m1 "$$pattern" $$log) || \
	      { echo "macro-clock-checks-fails: FAILED, $$damage failed +test=$$test without its message (see $$log)"; exit 1; }; \
	    echo "$$damage, +test=$$test: $${message#*: }"; \
	  done; \
	done
	@echo "macro-clock-checks-fails: PASSED, the assertions rejected an open gate, a late write gate, a read gate on" \
	  "the write enable, gates without a latch and an inverted macro clock"

# The top bench with the column terms' comparison must pass the RTL and reject a copy whose sum stage
# misses a bank copy while the selects are held, which the bench's own checks pass.
COLUMN_TERMS_DIR   ?= $(BAD)/column_terms
COLUMN_TERMS_BENCH  = $(wildcard tb/models/*.sv) tb/tpmi_sel_tb.sv tb/column_terms_checks.sv
.PHONY: column-terms-checks-fails
column-terms-checks-fails:
	@rm -rf $(COLUMN_TERMS_DIR)
	@mkdir -p $(COLUMN_TERMS_DIR)
	sed 's/select_load_q || bank_load_q/select_load_q/' rtl/column_terms.sv > $(COLUMN_TERMS_DIR)/column_terms.sv
	@if cmp -s rtl/column_terms.sv $(COLUMN_TERMS_DIR)/column_terms.sv; then \
	  echo "column-terms-checks-fails: FAILED, the copy is unchanged"; exit 1; \
	fi
	@files=$$(echo " $(RTL_FILES) " | sed "s# rtl/column_terms.sv # $(COLUMN_TERMS_DIR)/column_terms.sv #"); \
	for test in directed workload; do \
	  if ! $(SIM) run --top tpmi_sel_tb $(RTL_FILES) $(COLUMN_TERMS_BENCH) +test=$$test \
	       > $(COLUMN_TERMS_DIR)/good_$$test.log 2>&1 || [ "$$(tail -1 $(COLUMN_TERMS_DIR)/good_$$test.log)" != "BENCH PASS" ]; then \
	    echo "column-terms-checks-fails: FAILED, the RTL failed +test=$$test"; exit 1; \
	  fi; \
	  grep -q "column terms checked on" $(COLUMN_TERMS_DIR)/good_$$test.log || \
	    { echo "column-terms-checks-fails: FAILED, +test=$$test compared no column terms"; exit 1; }; \
	  echo "RTL, +test=$$test: BENCH PASS"; \
	  if $(SIM) run --top tpmi_sel_tb $$files $(COLUMN_TERMS_BENCH) +test=$$test > $(COLUMN_TERMS_DIR)/bad_$$test.log 2>&1; then \
	    echo "column-terms-checks-fails: FAILED, +test=$$test passed the copy without the bank copy term"; exit 1; \
	  fi; \
	  grep -m1 "column terms differ" $(COLUMN_TERMS_DIR)/bad_$$test.log || \
	    { echo "column-terms-checks-fails: FAILED, the copy failed +test=$$test without the comparison's message"; exit 1; }; \
	done
	@echo "column-terms-checks-fails: PASSED, the comparison rejected the sum stage that misses a bank copy"
