# Full-design lint, synthesis, packing, place and route

FLOW_DIR    := $(BUILD)/flow
ECP5_CELLS  := $(shell yosys-config --datdir 2>/dev/null)/ecp5/cells_bb.v
LPF         := constraints/daq_top.lpf
# The committed seed: of seeds 1 to 43 of this netlist, router2 finished on
# 41 only, and it met every clock (runs/pnr-20-lane-reset-drain.md)
FLOW_SEED   := 41
NEXTPNR     := nextpnr-ecp5 --85k --package CABGA756 --speed 8

# Packages first, then every unit. The device wrappers are replaced by the
# behavioural models for lint.
RTL_PACKAGES := $(sort $(wildcard rtl/pkg/*.sv))
RTL_UNITS    := $(sort $(filter-out $(RTL_PACKAGES),$(wildcard rtl/*/*.sv)))
RTL_DEVICE   := $(sort $(wildcard rtl/phy/ecp5/*.sv))
RTL_SOURCES  := $(RTL_PACKAGES) $(RTL_UNITS) $(RTL_DEVICE)
SIM_PHY      := $(sort $(wildcard tb/phy_sim/*.sv))

# Every stage output lives in a folder named by the hash of its inputs, so a
# fresh checkout with new file dates redoes nothing and a changed file redoes
# everything after it.
SYNTH_OPTIONS := -abc9
SYNTH_KEY := $(shell { cat $(RTL_SOURCES) flow/bram_outreg.py; echo $(SYNTH_OPTIONS); yosys -V; } 2>/dev/null | sha1sum | cut -c1-12)
SYNTH_DIR := $(FLOW_DIR)/synth-$(SYNTH_KEY)
SEED      ?= $(FLOW_SEED)
# router1 took over 20 minutes for the first 50,000 of 285,000 arcs of the
# full design, so the full design is routed with router2. --tmg-ripup makes
# router2 route every arc whose setup slack has failed as fully critical; on
# the committed netlist it left seed 8's routing as it was and brought seed
# 2's core clock from 74.3 to 85.4 MHz (runs/pnr-17-timing-ripup.md).
PNR_OPTIONS := --placer static --router router2 --tmg-ripup
PNR_SCRIPTS := flow/floorplan.py flow/pnr_post_route.py flow/pnr_clock_delays.py flow/pnr_net_delays.py \
	flow/pnr_settings.py
PNR_KEY   := $(shell { cat $(LPF) $(PNR_SCRIPTS); echo $(PNR_OPTIONS); nextpnr-ecp5 --version; } 2>/dev/null | sha1sum | cut -c1-12)
PNR_DIR   := $(FLOW_DIR)/pnr-$(SYNTH_KEY)-$(PNR_KEY)-seed$(SEED)

.PHONY: synth pnr pnr-hold-cases
CHECKS += lint synth fwd-clock pack pnr-hold

# Lint
LINT_FLAGS := --lint-only -Wall flow/lint.vlt

check-lint:
	mkdir -p $(FLOW_DIR)
	verilator $(LINT_FLAGS) --top-module daq_top $(RTL_PACKAGES) $(RTL_UNITS) $(SIM_PHY)
	for wrapper in $(RTL_DEVICE); do \
		verilator --lint-only -Wall flow/ecp5_cells.vlt $(ECP5_CELLS) $$wrapper \
			--top-module $$(basename $$wrapper .sv) || exit 1; \
	done
	sed 's/            tx_bits <= pick;/            tx_bits <= pick[2:0];/' \
		rtl/decoder/cmd_serializer.sv > $(FLOW_DIR)/lint_planted.sv
	if verilator $(LINT_FLAGS) --top-module cmd_serializer rtl/pkg/frame_pkg.sv $(FLOW_DIR)/lint_planted.sv \
		> $(FLOW_DIR)/lint_planted.log 2>&1; then \
		echo "planted width mismatch was not caught"; exit 1; fi
	grep -q WIDTH $(FLOW_DIR)/lint_planted.log
	@echo "lint clean, planted width mismatch caught"

# Synthesis
# check-synth and check-pack may start it at once, so the run holds a lock
# and the second caller finds the result in place. The registers that the
# RTL puts behind block RAM read ports then move into the RAMs' output
# registers, and stat.json counts the netlist before that step.
$(SYNTH_DIR)/daq_top.json:
	mkdir -p $(SYNTH_DIR)
	printf '%s\n' \
		"read_slang --empty-blackboxes $(ECP5_CELLS) $(RTL_SOURCES) --top daq_top" \
		"synth_ecp5 -top daq_top $(SYNTH_OPTIONS) -json $@.part" \
		"tee -q -o $(SYNTH_DIR)/stat.json stat -json" > $(SYNTH_DIR)/synth.ys
	flock $(SYNTH_DIR)/lock sh -c 'test -f $@ || { \
		TMPDIR=/tmp yosys -q -l $(SYNTH_DIR)/synth.log -s $(SYNTH_DIR)/synth.ys && \
		$(PYTHON) flow/bram_outreg.py $@.part $@.outreg > $(SYNTH_DIR)/bram_outreg.log && \
		rm $@.part && mv $@.outreg $@; }'

synth: $(SYNTH_DIR)/daq_top.json
	$(PYTHON) flow/check_synth.py $(SYNTH_DIR)

check-synth: synth
	$(PYTHON) flow/check_synth.py --self-test $(SYNTH_DIR)

# Forwarded clocks straight from the reference PLL
check-fwd-clock: $(SYNTH_DIR)/daq_top.json
	sed 's/"FEEDBK_PATH": "CLKOS2"/"FEEDBK_PATH": "CLKOP"/' $< > $(SYNTH_DIR)/fwd_planted.json
	if $(PYTHON) flow/check_fwd_clock.py $(SYNTH_DIR)/fwd_planted.json > $(SYNTH_DIR)/fwd_planted.log; then \
		echo "planted FEEDBK_PATH CLKOP was not caught"; exit 1; fi
	rm $(SYNTH_DIR)/fwd_planted.json
	grep "FEEDBK_PATH is CLKOP" $(SYNTH_DIR)/fwd_planted.log
	$(PYTHON) flow/check_fwd_clock.py --self-test $<

# Packing with the pin constraints
check-pack: synth
	grep -v 'LOCATE COMP "led\[3\]"' $(LPF) > $(SYNTH_DIR)/pack_planted.lpf
	if $(NEXTPNR) --json $(SYNTH_DIR)/daq_top.json --lpf $(SYNTH_DIR)/pack_planted.lpf --pack-only \
		--log $(SYNTH_DIR)/pack_planted.log > /dev/null 2>&1; then \
		echo "planted unconstrained pin was not caught"; exit 1; fi
	grep -q "unconstrained" $(SYNTH_DIR)/pack_planted.log
	@echo "planted unconstrained pin caught"
	$(NEXTPNR) --json $(SYNTH_DIR)/daq_top.json --lpf $(LPF) --pack-only \
		--log $(SYNTH_DIR)/pack.log > /dev/null 2>&1 || { tail -20 $(SYNTH_DIR)/pack.log; exit 1; }
	$(PYTHON) flow/check_pack.py $(SYNTH_DIR)/pack.log

# Hold report
# A register launched on a clock delayed through LUTs and captured on the
# clock itself gives nextpnr real hold violations to report. The same design
# without the delay must show none.
PNR_HOLD_DIR   := $(FLOW_DIR)/pnr-hold
PNR_HOLD_CASES := tests/cases/pnr_hold

$(PNR_HOLD_DIR)/hold-%.log: $(PNR_HOLD_CASES)/hold_top.v $(PNR_HOLD_CASES)/hold_top.lpf
	mkdir -p $(PNR_HOLD_DIR)
	yosys -q -p "read_verilog $<; chparam -set STAGES $* hold_top; synth_ecp5 -top hold_top -json $(PNR_HOLD_DIR)/hold-$*.json"
	$(NEXTPNR) --json $(PNR_HOLD_DIR)/hold-$*.json --lpf $(PNR_HOLD_CASES)/hold_top.lpf $(PNR_OPTIONS) --seed 1 \
		--log $@.part > /dev/null 2>&1; echo $$? > $(PNR_HOLD_DIR)/hold-$*.status
	mv $@.part $@

check-pnr-hold: $(PNR_HOLD_DIR)/hold-8.log $(PNR_HOLD_DIR)/hold-0.log
	$(PYTHON) flow/pnr_report.py --self-test $(PNR_HOLD_CASES)
	test "$$(cat $(PNR_HOLD_DIR)/hold-8.status)" != 0
	if $(PYTHON) flow/pnr_report.py --hold $(PNR_HOLD_DIR)/hold-8.log > $(PNR_HOLD_DIR)/hold-8.result; then \
		cat $(PNR_HOLD_DIR)/hold-8.result; echo "planted hold violation was not caught"; exit 1; fi
	cat $(PNR_HOLD_DIR)/hold-8.result
	grep -q "^hold violated: 4 violations" $(PNR_HOLD_DIR)/hold-8.result
	test "$$(cat $(PNR_HOLD_DIR)/hold-0.status)" = 0
	$(PYTHON) flow/pnr_report.py --hold $(PNR_HOLD_DIR)/hold-0.log

# Committed excerpts, cut where the report after routing begins
pnr-hold-cases: $(PNR_HOLD_DIR)/hold-8.log $(PNR_HOLD_DIR)/hold-0.log
	for case in violation:8 met:0; do \
		{ echo "Excerpt of nextpnr's log for hold_top.v with STAGES=$${case#*:}, made by make pnr-hold-cases"; \
		  sed -n '/^Info: Routing complete\.$$/,$$p' $(PNR_HOLD_DIR)/hold-$${case#*:}.log; \
		} > $(PNR_HOLD_CASES)/hold_$${case%:*}.log; \
	done

# Place and route on the committed seed, however slow, outside CI
# A run that misses timing fails nextpnr but still writes its log, timing
# report, routed clock delays and configuration, so the report is made from
# them and fails the target. Only a run that meets timing is packed.
# nextpnr reads the netlist with router2's settings added
# (flow/pnr_settings.py).
PNR_COMMAND = $(NEXTPNR) --json $(PNR_DIR)/daq_top.json --lpf $(LPF) $(PNR_OPTIONS) --seed $(SEED) \
	--pre-place flow/floorplan.py --post-route flow/pnr_post_route.py \
	--report $(PNR_DIR)/report.json --placed-svg $(PNR_DIR)/placed.svg \
	--textcfg $(PNR_DIR)/daq_top.config.part --log $(PNR_DIR)/pnr.log

# The static placer's legaliser and router2 can both run on without end on a
# congested placement, so a run is stopped after this long and counts as
# failed. `make pnr` on the committed seed ran for 61 minutes beside other
# runs (runs/pnr-16-router-margin.md, by its files' times), and the release
# places four seeds beside its simulations, so the limit leaves twice that.
PNR_TIME_LIMIT ?= 120m

$(PNR_DIR)/daq_top.config: $(SYNTH_DIR)/daq_top.json
	mkdir -p $(PNR_DIR)
	rm -f $(PNR_DIR)/report.json $(PNR_DIR)/clock_delays.json $(PNR_DIR)/net_delays.json $(PNR_DIR)/daq_top.bit $(PNR_DIR)/failed
	echo '$(PNR_COMMAND)' > $(PNR_DIR)/pnr.command
	$(PYTHON) flow/pnr_settings.py $(SYNTH_DIR)/daq_top.json $(PNR_DIR)/daq_top.json
	PNR_CLOCK_DELAYS=$(PNR_DIR)/clock_delays.json PNR_NET_DELAYS=$(PNR_DIR)/net_delays.json timeout $(PNR_TIME_LIMIT) $(PNR_COMMAND) > /dev/null 2>&1; \
		echo $$? > $(PNR_DIR)/pnr.status
	rm -f $(PNR_DIR)/daq_top.json
	test -f $(PNR_DIR)/daq_top.config.part && mv $(PNR_DIR)/daq_top.config.part $@ || touch $(PNR_DIR)/failed

pnr: synth $(PNR_DIR)/daq_top.config
	test ! -f $(PNR_DIR)/placed.svg || $(PYTHON) flow/svg_to_png.py $(PNR_DIR)/placed.svg $(PNR_DIR)/placed.png
	if [ "$$(cat $(PNR_DIR)/pnr.status)" = 0 ]; then \
		ecppack --compress $(PNR_DIR)/daq_top.config $(PNR_DIR)/daq_top.bit; fi
	if [ -f $(PNR_DIR)/daq_top.config ]; then \
		$(PYTHON) flow/endpoint_slack.py $(PNR_DIR)/net_delays.json --report $(PNR_DIR)/report.json \
			--margin 0.5 > $(PNR_DIR)/endpoints.md || exit 1; fi
	$(PYTHON) flow/pnr_report.py $(PNR_DIR) > $(PNR_DIR)/run-draft.md; \
		status=$$?; cat $(PNR_DIR)/run-draft.md; exit $$status

# Floorplan regions on a small stand-in netlist. A copy of the script that
# keeps every rule's region inside clusters, and one that takes a LUT RAM's
# clock for a cluster link, must fail the check.
CHECKS += floorplan
FLOORPLAN_DIR := $(FLOW_DIR)/floorplan

check-floorplan:
	mkdir -p $(FLOORPLAN_DIR)
	sed 's/len(regions_of_cluster\[root(cell_name)\]) > 1/False/' flow/floorplan.py > $(FLOORPLAN_DIR)/split.py
	sed 's/"WAD2", "WAD3")/"WAD2", "WAD3", "WCK")/' flow/floorplan.py > $(FLOORPLAN_DIR)/clock.py
	for planted in split clock; do \
		! cmp -s flow/floorplan.py $(FLOORPLAN_DIR)/$$planted.py || exit 1; \
		if $(PYTHON) flow/check_floorplan.py --floorplan $(FLOORPLAN_DIR)/$$planted.py > $(FLOORPLAN_DIR)/$$planted.log; then \
			echo "planted floorplan $$planted was not caught"; exit 1; fi; \
		grep "FAILED" $(FLOORPLAN_DIR)/$$planted.log || exit 1; \
	done
	$(PYTHON) flow/check_floorplan.py

# Endpoint slack from the routed net delays
# The small case has one core clock path that misses by 0.76 ns, a block
# RAM with an output register, and a LUT that feeds itself. A dump with a
# delay that is not a number must be refused, and a copy of the script with
# no LUT delay must give another worst path.
CHECKS += endpoint-slack
SLACK_DIR   := $(FLOW_DIR)/endpoint_slack
SLACK_CASES := tests/cases/endpoint_slack

check-endpoint-slack:
	mkdir -p $(SLACK_DIR)
	$(PYTHON) flow/endpoint_slack.py $(SLACK_CASES)/small.json --margin 1 > $(SLACK_DIR)/small.md
	cat $(SLACK_DIR)/small.md
	grep -qx '| core_clk | 12.500 | 2 | 1 | 1 | 13.26 | not reported |' $(SLACK_DIR)/small.md
	grep -qx '| sys_clk | 8.000 | 3 | 0 | 0 | 6.72 | not reported |' $(SLACK_DIR)/small.md
	grep -qx '  13.26 ns to ff_b.DI' $(SLACK_DIR)/small.md
	grep -qx 'Cells of other types, not timed here: EHXPLLL 1' $(SLACK_DIR)/small.md
	sed 's/^ *7.5$$/ "late"/' $(SLACK_CASES)/small.json > $(SLACK_DIR)/malformed.json
	! cmp -s $(SLACK_CASES)/small.json $(SLACK_DIR)/malformed.json
	if $(PYTHON) flow/endpoint_slack.py $(SLACK_DIR)/malformed.json > /dev/null 2>&1; then \
		echo "malformed dump was accepted"; exit 1; fi
	sed 's/("D", "F"): 0.18/("D", "F"): 0.18, ("C", "F"): 0.0/' flow/endpoint_slack.py > $(SLACK_DIR)/planted.py
	$(PYTHON) $(SLACK_DIR)/planted.py $(SLACK_CASES)/small.json --margin 1 > $(SLACK_DIR)/planted.md
	if grep -qx '  13.26 ns to ff_b.DI' $(SLACK_DIR)/planted.md; then \
		echo "planted LUT delay was not caught"; exit 1; fi
	@echo "endpoint slack matches the small case, malformed dump refused, planted LUT delay caught"

# The post-route scripts of make pnr on a small routed design with a block
# RAM. Their dump must give the same worst path as nextpnr, and a copy that
# calls a method the nextpnr cell parameters lack must fail the run. A net
# with sinks and no routed wire must fail it too.
CHECKS += pnr-net-delays
NET_DELAYS_DIR := $(FLOW_DIR)/net_delays
NET_DELAYS_RUN = $(NEXTPNR) --json $(NET_DELAYS_DIR)/ram_top.json --lpf $(SLACK_CASES)/ram_top.lpf $(PNR_OPTIONS) --seed 1
# A reset through a DCCA beside one clock and beside eight; the test design
# leaves its data pins unplaced, which only it is allowed to do
UNROUTED_CASE := tests/cases/unrouted/global_reset
UNROUTED_RUN = $(NEXTPNR) --lpf $(UNROUTED_CASE).lpf --lpf-allow-unconstrained $(PNR_OPTIONS) --seed 1

check-pnr-net-delays:
	mkdir -p $(NET_DELAYS_DIR)
	yosys -q -p "read_verilog $(SLACK_CASES)/ram_top.v; synth_ecp5 -top ram_top -json $(NET_DELAYS_DIR)/ram_top.json"
	PNR_CLOCK_DELAYS=$(NET_DELAYS_DIR)/clock_delays.json PNR_NET_DELAYS=$(NET_DELAYS_DIR)/net_delays.json \
		$(NET_DELAYS_RUN) --post-route flow/pnr_post_route.py --report $(NET_DELAYS_DIR)/report.json \
		--log $(NET_DELAYS_DIR)/pnr.log > /dev/null 2>&1
	$(PYTHON) flow/endpoint_slack.py $(NET_DELAYS_DIR)/net_delays.json --report $(NET_DELAYS_DIR)/report.json \
		--margin 6 --paths 1 > $(NET_DELAYS_DIR)/endpoints.md
	cat $(NET_DELAYS_DIR)/endpoints.md
	grep -q '"type": "DP16KD".*"REGMODE_B": "NOREG"' $(NET_DELAYS_DIR)/net_delays.json
	grep -Eq '^\| sys_clk \| 8.000 \| [0-9]+ \| 0 \| [0-9]+ \| ([0-9.]+) \| \1 \|$$' $(NET_DELAYS_DIR)/endpoints.md
	sed 's/str(cell.params\[key\]) if key in cell.params else "NOREG"/str(cell.params.get(key, "NOREG"))/' \
		flow/pnr_net_delays.py > $(NET_DELAYS_DIR)/planted_net_delays.py
	! cmp -s flow/pnr_net_delays.py $(NET_DELAYS_DIR)/planted_net_delays.py
	echo 'exec(open("$(NET_DELAYS_DIR)/planted_net_delays.py").read())' > $(NET_DELAYS_DIR)/planted_post_route.py
	if PNR_NET_DELAYS=$(NET_DELAYS_DIR)/planted.json $(NET_DELAYS_RUN) --post-route $(NET_DELAYS_DIR)/planted_post_route.py \
		--log $(NET_DELAYS_DIR)/planted.log > /dev/null 2>&1; then echo "planted script error was not caught"; exit 1; fi
	@echo "post-route dump matches nextpnr's worst path, planted script error caught"
	yosys -q -p "read_verilog -DONE_CLOCK $(UNROUTED_CASE).v; synth_ecp5 -top global_reset -json $(NET_DELAYS_DIR)/one_clock.json"
	PNR_CLOCK_DELAYS=$(NET_DELAYS_DIR)/one_clock_clocks.json PNR_NET_DELAYS=$(NET_DELAYS_DIR)/one_clock.json.delays \
		$(UNROUTED_RUN) --json $(NET_DELAYS_DIR)/one_clock.json --post-route flow/pnr_post_route.py \
		--log $(NET_DELAYS_DIR)/one_clock.log > /dev/null 2>&1
	grep -q '"unrouted": \[\]' $(NET_DELAYS_DIR)/one_clock.json.delays
	yosys -q -p "read_verilog $(UNROUTED_CASE).v; synth_ecp5 -top global_reset -json $(NET_DELAYS_DIR)/eight_clocks.json"
	if PNR_CLOCK_DELAYS=$(NET_DELAYS_DIR)/eight_clocks_clocks.json PNR_NET_DELAYS=$(NET_DELAYS_DIR)/eight_clocks.json.delays \
		$(UNROUTED_RUN) --json $(NET_DELAYS_DIR)/eight_clocks.json --post-route flow/pnr_post_route.py \
		--log $(NET_DELAYS_DIR)/eight_clocks.log > $(NET_DELAYS_DIR)/eight_clocks.out 2>&1; then \
		echo "reset left without wires was not caught"; exit 1; fi
	grep -q 'nets with sinks have no routed wire: rst_global' $(NET_DELAYS_DIR)/eight_clocks.out
	@echo "reset on a global routed with one clock, left without wires with eight and caught"

# router2's settings reach nextpnr: the test design's netlist with them
# added is packed and written back by nextpnr, whose copy must hold them,
# and the copy written from the netlist without them must fail the same
# test. A netlist without a top module is refused.
CHECKS += pnr-settings
SETTINGS_DIR := $(FLOW_DIR)/pnr_settings

check-pnr-settings:
	mkdir -p $(SETTINGS_DIR)
	yosys -q -p "read_verilog -DONE_CLOCK $(UNROUTED_CASE).v; synth_ecp5 -top global_reset -json $(SETTINGS_DIR)/plain.json"
	$(PYTHON) flow/pnr_settings.py $(SETTINGS_DIR)/plain.json $(SETTINGS_DIR)/with.json
	$(NEXTPNR) --lpf $(UNROUTED_CASE).lpf --lpf-allow-unconstrained --json $(SETTINGS_DIR)/with.json \
		--pack-only --write $(SETTINGS_DIR)/with_packed.json --log $(SETTINGS_DIR)/with.log > /dev/null 2>&1
	$(PYTHON) flow/pnr_settings.py --check $(SETTINGS_DIR)/with_packed.json
	$(NEXTPNR) --lpf $(UNROUTED_CASE).lpf --lpf-allow-unconstrained --json $(SETTINGS_DIR)/plain.json \
		--pack-only --write $(SETTINGS_DIR)/plain_packed.json --log $(SETTINGS_DIR)/plain.log > /dev/null 2>&1
	if $(PYTHON) flow/pnr_settings.py --check $(SETTINGS_DIR)/plain_packed.json; then \
		echo "netlist without the settings was not caught"; exit 1; fi
	$(PYTHON) -c 'import json, sys; d = json.load(open(sys.argv[1])); \
		[m.get("attributes", {}).pop("top", None) for m in d["modules"].values()]; \
		json.dump(d, open(sys.argv[2], "w"))' $(SETTINGS_DIR)/plain.json $(SETTINGS_DIR)/no_top.json
	if $(PYTHON) flow/pnr_settings.py $(SETTINGS_DIR)/no_top.json $(SETTINGS_DIR)/no_top_out.json 2> $(SETTINGS_DIR)/no_top.err; then \
		echo "netlist without a top module was not refused"; exit 1; fi
	grep -q 'expected one top module, found 0' $(SETTINGS_DIR)/no_top.err
	@echo "router2 settings held by nextpnr, netlist without them caught, netlist without a top refused"

# Size of every unit from a synthesis that keeps the hierarchy, outside CI
SIZE_DIR := $(FLOW_DIR)/size-$(SYNTH_KEY)

.PHONY: size-table
$(SIZE_DIR)/stat.json:
	mkdir -p $(SIZE_DIR)
	printf '%s\n' \
		"read_slang --best-effort-hierarchy --empty-blackboxes $(ECP5_CELLS) $(RTL_SOURCES) --top daq_top" \
		"synth_ecp5 -top daq_top $(SYNTH_OPTIONS) -noflatten" \
		"tee -q -o $@.part stat -json" > $(SIZE_DIR)/synth.ys
	TMPDIR=/tmp yosys -q -l $(SIZE_DIR)/synth.log -s $(SIZE_DIR)/synth.ys
	mv $@.part $@

size-table: $(SIZE_DIR)/stat.json
	$(PYTHON) flow/size_table.py $< > $(SIZE_DIR)/size.md; status=$$?; cat $(SIZE_DIR)/size.md; exit $$status

# Block RAM output registers
# The test design has two read ports that flow/bram_outreg.py must convert
# and three that it must keep. Its netlist before and after the step runs
# under the same random stimulus, with the netlist simulation's block RAM
# model, and the traces must match. A copy of the step that ignores the
# register's clock converts a third port and must change the trace.
CHECKS += bram-outreg
OUTREG_DIR   := $(FLOW_DIR)/bram_outreg
OUTREG_CASES := tests/cases/bram_outreg
OUTREG_SIM    = $(YOSYS_DATDIR)/ecp5/common_sim.vh $(YOSYS_DATDIR)/ecp5/ccu2c_sim.vh tb/gate/dp16kd.sv \
                $(OUTREG_CASES)/rams_tb.v

check-bram-outreg:
	mkdir -p $(OUTREG_DIR)
	yosys -q -p "read_verilog $(OUTREG_CASES)/rams.v; synth_ecp5 -top rams -json $(OUTREG_DIR)/rams.json"
	$(PYTHON) flow/bram_outreg.py --top rams $(OUTREG_DIR)/rams.json $(OUTREG_DIR)/converted.json \
		| tee $(OUTREG_DIR)/converted.log
	grep -q '^2 read ports converted' $(OUTREG_DIR)/converted.log
	grep -q '^outreg  plain' $(OUTREG_DIR)/converted.log
	grep -q '^outreg  enabled' $(OUTREG_DIR)/converted.log
	sed 's/if ports\["CLK"\]\[0\] != clock or /if /' flow/bram_outreg.py > $(OUTREG_DIR)/any_clock.py
	! cmp -s flow/bram_outreg.py $(OUTREG_DIR)/any_clock.py
	$(PYTHON) $(OUTREG_DIR)/any_clock.py --top rams $(OUTREG_DIR)/rams.json $(OUTREG_DIR)/planted.json \
		> $(OUTREG_DIR)/planted.log
	grep -q '^3 read ports converted' $(OUTREG_DIR)/planted.log
	for netlist in rams converted planted; do \
		yosys -q -p "read_json $(OUTREG_DIR)/$$netlist.json; write_verilog -noattr $(OUTREG_DIR)/$$netlist.v" && \
		iverilog -g2012 -I$(YOSYS_DATDIR)/ecp5 -o $(OUTREG_DIR)/$$netlist.vvp $(OUTREG_DIR)/$$netlist.v $(OUTREG_SIM) && \
		vvp -n $(OUTREG_DIR)/$$netlist.vvp > $(OUTREG_DIR)/$$netlist.trace || exit 1; \
	done
	test $$(grep -c '^[0-9]' $(OUTREG_DIR)/rams.trace) -eq 3000
	cmp $(OUTREG_DIR)/rams.trace $(OUTREG_DIR)/converted.trace
	@echo "converted netlist matches the original over 3000 cycles"
	! cmp -s $(OUTREG_DIR)/rams.trace $(OUTREG_DIR)/planted.trace
	@echo "planted conversion of a register on another clock caught"
