# Receive path, register protocol, bridge and system top

SYSRX_BUILD := $(BUILD)/sysrx
SYSRX_UNITS := rtl/sys/mac_rx.sv rtl/sys/rx_fifo.sv rtl/sys/net_responder.sv \
               rtl/sys/mdio_master.sv rtl/sys/sys_regs.sv rtl/sys/reg_bridge.sv
SYSRX_RX_PATH := rtl/pkg/eth_pkg.sv tb/sysrx/net_pkg.sv $(SYSRX_UNITS) tb/sysrx/rx_path_tb.sv
SYSRX_TOP := rtl/pkg/eth_pkg.sv tb/sysrx/net_pkg.sv $(sort $(wildcard rtl/sys/*.sv)) tb/sysrx/rx_path_tb.sv
SYSRX_VERILATOR := verilator --binary --timing -Wno-fatal -CFLAGS -O1 -j 4 --output-split-cfuncs 0

# A testbench is built in a folder named by the hash of its sources, so only
# a change of content rebuilds it. Arguments: name, top module, sources,
# extra options.
define sysrx_build
	set -e; mkdir -p $(SYSRX_BUILD); \
	hash=$$( (cat $(3); echo $(4)) | sha1sum | cut -c1-16); \
	dir=$(SYSRX_BUILD)/$(1)-$$hash; \
	if [ ! -x $$dir/tb ]; then \
		rm -rf $$dir; \
		$(SYSRX_VERILATOR) $(4) --top-module $(2) -Mdir $$dir $(3) -o tb > $$dir.log 2>&1 || \
			{ tail -30 $$dir.log; exit 1; }; \
	fi; \
	ln -sfn $$(basename $$dir) $(SYSRX_BUILD)/$(1)
endef

# Runs a testbench; it must exit cleanly and end with PASS. Arguments:
# testbench name, log name, plusargs.
define sysrx_run
	$(SYSRX_BUILD)/$(1)/tb $(3) > $(SYSRX_BUILD)/$(2).log 2>&1 || \
		{ tail -30 $(SYSRX_BUILD)/$(2).log; exit 1; }
	grep -E 'passed|^statuses' $(SYSRX_BUILD)/$(2).log
	grep -q '^PASS' $(SYSRX_BUILD)/$(2).log
endef

# Plants one line with run_mutant.sh, which succeeds only if the testbench
# or an assertion in the RTL reports the fault. Arguments: folder,
# testbench, RTL file, sed expression.
sysrx_mutant = tb/systx/run_mutant.sh $(1) $(3) $(4) $(2) -- $(3) tb/sysrx/$(2).sv --

# Builds a testbench on a copy of one RTL file with a planted fault, which
# must stop with the given message. Arguments: name, RTL file, sed
# expression, sources, message, extra options.
define sysrx_plant
	mkdir -p $(SYSRX_BUILD)/planted
	sed $(3) $(2) > $(SYSRX_BUILD)/planted/$(1).sv
	test $$(diff $(2) $(SYSRX_BUILD)/planted/$(1).sv | grep -c '^>') = 1
	$(call sysrx_build,$(1)_tb,rx_path_tb,$(subst $(2),$(SYSRX_BUILD)/planted/$(1).sv,$(4)),$(6))
	if $(SYSRX_BUILD)/$(1)_tb/tb > $(SYSRX_BUILD)/$(1).log 2>&1; then \
		echo "planted $(1) was not caught"; exit 1; fi
	grep -q $(5) $(SYSRX_BUILD)/$(1).log
endef

# Every unit lints clean alone, and the subset is also read by Icarus and
# by Yosys. A copy of the FIFO with a narrowed pointer must fail lint.
CHECKS += sysrx_lint
check-sysrx_lint:
	mkdir -p $(SYSRX_BUILD)
	verilator --lint-only -Wall rtl/sys/reg_bridge.sv
	verilator --lint-only -Wall rtl/sys/rx_fifo.sv
	verilator --lint-only -Wall --top-module mac_rx rtl/pkg/eth_pkg.sv rtl/sys/mac_rx.sv
	verilator --lint-only -Wall --top-module net_responder rtl/pkg/eth_pkg.sv rtl/sys/net_responder.sv
	verilator --lint-only -Wall --top-module sys_regs rtl/sys/mdio_master.sv rtl/sys/sys_regs.sv
	verilator --lint-only -Wall --top-module sys_top rtl/pkg/eth_pkg.sv $(sort $(wildcard rtl/sys/*.sv))
	iverilog -g2012 -o $(SYSRX_BUILD)/icarus_parse rtl/pkg/eth_pkg.sv $(SYSRX_UNITS) \
		> $(SYSRX_BUILD)/icarus_parse.log 2>&1 || { grep -v 'sorry: constant selects' $(SYSRX_BUILD)/icarus_parse.log; exit 1; }
	TMPDIR=/tmp yosys -q -p "read_slang rtl/pkg/eth_pkg.sv $(SYSRX_UNITS); hierarchy -check"
	mkdir -p $(SYSRX_BUILD)/planted
	sed 's/< pointer_t.(DEPTH);/< DEPTH;/' rtl/sys/rx_fifo.sv > $(SYSRX_BUILD)/planted/rx_fifo.sv
	! cmp -s rtl/sys/rx_fifo.sv $(SYSRX_BUILD)/planted/rx_fifo.sv
	if verilator --lint-only -Wall $(SYSRX_BUILD)/planted/rx_fifo.sv > $(SYSRX_BUILD)/lint_planted.log 2>&1; then \
		echo "planted width fault was not caught"; exit 1; fi
	grep -q WIDTH $(SYSRX_BUILD)/lint_planted.log
	@echo "lint clean, planted width fault caught"

# The bridge at three clock ratios. A corrupted read in the log and a copy
# of the bridge that forgets a request caught by a core reset must both fail.
CHECKS += sysrx_bridge
check-sysrx_bridge:
	$(call sysrx_build,bridge_tb,bridge_tb,rtl/sys/reg_bridge.sv tb/sysrx/bridge_tb.sv)
	$(call sysrx_run,bridge_tb,bridge,)
	$(call sysrx_run,bridge_tb,bridge_fast_core,+core_half=2.7)
	$(call sysrx_run,bridge_tb,bridge_slow_core,+core_half=9.3)
	if $(SYSRX_BUILD)/bridge_tb/tb +plant=read_data > $(SYSRX_BUILD)/bridge_plant.log 2>&1; then \
		echo "corrupted read data was not caught"; exit 1; fi
	grep -q '^FAIL access' $(SYSRX_BUILD)/bridge_plant.log
	sed 's/end else if (core_rst_last) begin/end else if (1'"'"'b0) begin/' \
		rtl/sys/reg_bridge.sv > $(SYSRX_BUILD)/reg_bridge_planted.sv
	! cmp -s rtl/sys/reg_bridge.sv $(SYSRX_BUILD)/reg_bridge_planted.sv
	$(call sysrx_build,bridge_planted_tb,bridge_tb,$(SYSRX_BUILD)/reg_bridge_planted.sv tb/sysrx/bridge_tb.sv)
	if $(SYSRX_BUILD)/bridge_planted_tb/tb > $(SYSRX_BUILD)/bridge_planted.log 2>&1; then \
		echo "planted bridge fault was not caught"; exit 1; fi
	grep -q '^FAIL' $(SYSRX_BUILD)/bridge_planted.log
	@echo "bridge passes, corrupted read and planted fault caught"

# Random frames through the receive FIFO at three clock ratios with write and
# read resets. A corrupted byte in the reader and a copy of the FIFO that
# keeps the bytes of a frame cut by a write reset must both fail, and so must
# a wrong next value of each read-side flag decided ahead (rd_more, rd_full),
# on the FIFO's own assertions.
CHECKS += sysrx_fifo
check-sysrx_fifo:
	$(call sysrx_build,rx_fifo_tb,rx_fifo_tb,rtl/sys/rx_fifo.sv tb/sysrx/rx_fifo_tb.sv)
	$(call sysrx_run,rx_fifo_tb,rx_fifo,)
	$(call sysrx_run,rx_fifo_tb,rx_fifo_fast_writer,+wr_half=3.1)
	$(call sysrx_run,rx_fifo_tb,rx_fifo_slow_writer,+wr_half=5.3)
	if $(SYSRX_BUILD)/rx_fifo_tb/tb +plant=byte > $(SYSRX_BUILD)/rx_fifo_plant.log 2>&1; then \
		echo "corrupted byte was not caught"; exit 1; fi
	grep -q '^FAIL frame' $(SYSRX_BUILD)/rx_fifo_plant.log
	mkdir -p $(SYSRX_BUILD)/planted
	sed 's/            wr_ptr       <= wr_commit;/            wr_ptr       <= wr_ptr;/' \
		rtl/sys/rx_fifo.sv > $(SYSRX_BUILD)/planted/rx_fifo_keep.sv
	! cmp -s rtl/sys/rx_fifo.sv $(SYSRX_BUILD)/planted/rx_fifo_keep.sv
	$(call sysrx_build,rx_fifo_planted_tb,rx_fifo_tb,$(SYSRX_BUILD)/planted/rx_fifo_keep.sv tb/sysrx/rx_fifo_tb.sv)
	if $(SYSRX_BUILD)/rx_fifo_planted_tb/tb > $(SYSRX_BUILD)/rx_fifo_planted.log 2>&1; then \
		echo "planted FIFO fault was not caught"; exit 1; fi
	grep -q '^FAIL' $(SYSRX_BUILD)/rx_fifo_planted.log
	$(call sysrx_mutant,$(SYSRX_BUILD)/planted/more_early,rx_fifo_tb,rtl/sys/rx_fifo.sv,\
		's/rd_more <= rd_ptr + 1.b1 != rd_commit_view;/rd_more <= rd_ptr != rd_commit_view;/')
	$(call sysrx_mutant,$(SYSRX_BUILD)/planted/full_early,rx_fifo_tb,rtl/sys/rx_fifo.sv,\
		's/(rd_take || output_valid \&\& !rd_pop);/(rd_take || output_valid);/')
	@echo "receive FIFO passes, corrupted byte and three planted faults caught"

# Frames through both MACs into the responder. A copy of the MAC that
# ignores the FCS must fail, and a responder whose reply FIFO margin is one
# entry short must stop on its full FIFO assertion. Flags decided a cycle
# ahead are planted with a wrong term and must stop on the assertion that
# compares them with the terms they replace: the responder's IPv4 sum
# enable two bytes short, its start of execution without the malformed
# operation term, its end of the operation loop a step early, and the MDIO
# bit step a divider count early. The responder's copy of its port select
# stepped outside IDLE, and the register block's counter pick whose tree
# stops a level short, must stop on the assertions that compare them with
# port and with the one-hot pick.
CHECKS += sysrx_rx_path
check-sysrx_rx_path:
	$(call sysrx_build,rx_path_tb,rx_path_tb,$(SYSRX_RX_PATH))
	$(call sysrx_run,rx_path_tb,rx_path,)
	sed 's/assign fcs_ok     = crc_good && !error_seen;/assign fcs_ok     = !error_seen;/' \
		rtl/sys/mac_rx.sv > $(SYSRX_BUILD)/mac_rx_planted.sv
	! cmp -s rtl/sys/mac_rx.sv $(SYSRX_BUILD)/mac_rx_planted.sv
	$(call sysrx_build,rx_path_planted_tb,rx_path_tb,$(subst rtl/sys/mac_rx.sv,$(SYSRX_BUILD)/mac_rx_planted.sv,$(SYSRX_RX_PATH)))
	if $(SYSRX_BUILD)/rx_path_planted_tb/tb > $(SYSRX_BUILD)/rx_path_planted.log 2>&1; then \
		echo "planted FCS fault was not caught"; exit 1; fi
	grep -q '^FAIL' $(SYSRX_BUILD)/rx_path_planted.log
	sed 's/(FIFO_DEPTH - 3)$$/(FIFO_DEPTH - 2)/; s/(FIFO_DEPTH - 4);/(FIFO_DEPTH - 3);/' \
		rtl/sys/net_responder.sv > $(SYSRX_BUILD)/net_responder_planted.sv
	test $$(diff rtl/sys/net_responder.sv $(SYSRX_BUILD)/net_responder_planted.sv | grep -c '^>') = 2
	$(call sysrx_build,rx_path_margin_tb,rx_path_tb,$(subst rtl/sys/net_responder.sv,$(SYSRX_BUILD)/net_responder_planted.sv,$(SYSRX_RX_PATH)))
	if $(SYSRX_BUILD)/rx_path_margin_tb/tb > $(SYSRX_BUILD)/rx_path_margin.log 2>&1; then \
		echo "planted reply FIFO margin was not caught"; exit 1; fi
	grep -q 'push into a full reply FIFO' $(SYSRX_BUILD)/rx_path_margin.log
	$(call sysrx_plant,byte_terms,rtl/sys/net_responder.sv,\
		's/index <= 12.d32;/index <= 12'"'"'d30;/',$(SYSRX_RX_PATH),'byte position terms differ',)
	$(call sysrx_plant,operations_start,rtl/sys/net_responder.sv,\
		's/ \&\& !operations_bad \&\& !replay;/ \&\& !replay;/',$(SYSRX_RX_PATH),'operations_start differs',)
	$(call sysrx_plant,store_done,rtl/sys/net_responder.sv,\
		's/step == 4.d6 \&\& last_operation;/step == 4'"'"'d5 \&\& last_operation;/',$(SYSRX_RX_PATH),'store_done differs',)
	$(call sysrx_plant,bit_step,rtl/sys/mdio_master.sv,\
		's/bit_step <= busy ? divider == .1 : start;/bit_step <= busy ? divider == '"'"'0 : start;/',\
		$(SYSRX_RX_PATH),'bit_step differs',)
	$(call sysrx_plant,address_port,rtl/sys/net_responder.sv,\
		's/else if (state == IDLE \&\& rx_valid\[!address_port\])/else if (rx_valid[!address_port])/',\
		$(SYSRX_RX_PATH),'address_port differs',)
	$(call sysrx_plant,serve_pick,rtl/sys/sys_regs.sv,\
		's/for (int span = 1; span < 16; span \*= 2)/for (int span = 1; span < 8; span *= 2)/',\
		$(SYSRX_RX_PATH),'serve pick differs',)
	@echo "receive path passes, planted FCS fault, reply FIFO margin, early flags and copies caught"

# The same traffic through sys_top with the real transmit MACs, whose frames
# are checked for preamble and FCS. One corrupted reply byte must fail, and
# so must an activity flag that is not set with its timer.
CHECKS += sysrx_top
check-sysrx_top:
	$(call sysrx_build,top_tb,rx_path_tb,$(SYSRX_TOP),-DSYSTEM_TOP)
	$(call sysrx_run,top_tb,top,)
	if $(SYSRX_BUILD)/top_tb/tb +plant=reply_byte > $(SYSRX_BUILD)/top_plant.log 2>&1; then \
		echo "corrupted reply byte was not caught"; exit 1; fi
	grep -q '^FAIL FCS' $(SYSRX_BUILD)/top_plant.log
	$(call sysrx_plant,activity_on,rtl/sys/sys_top.sv,\
		's/activity_on    <= 1.b1;/activity_on    <= 1'"'"'b0;/',$(SYSRX_TOP),'activity_on differs',-DSYSTEM_TOP)
	@echo "system top passes, corrupted reply and planted activity flag caught"

# Out-of-context timing of each unit and of the whole system side, outside
# CI: make ooc-sysrx. Clocks are constrained a third above their rate
# (system and receive 167 MHz, core 107 MHz). OOC_JOBS runs of nextpnr go
# side by side.
SYSRX_OOC   := $(SYSRX_BUILD)/ooc
SYSRX_PNR   := nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static
SYSRX_SEEDS := 1 2 3
SYSRX_OOC_UNITS := mac_rx rx_fifo net_responder sys_regs reg_bridge sys_top
SYSRX_OOC_SOURCES := rtl/pkg/eth_pkg.sv $(sort $(wildcard rtl/sys/*.sv))
OOC_JOBS    ?= 2

.PHONY: ooc-sysrx

ooc-sysrx:
	mkdir -p $(SYSRX_OOC)
	printf 'create_clock -period 5.988 -name clk [get_ports clk]\n' > $(SYSRX_OOC)/mac_rx.sdc
	cp $(SYSRX_OOC)/mac_rx.sdc $(SYSRX_OOC)/net_responder.sdc
	cp $(SYSRX_OOC)/mac_rx.sdc $(SYSRX_OOC)/sys_regs.sdc
	printf 'create_clock -period 5.988 -name wr_clk [get_ports wr_clk]\ncreate_clock -period 5.988 -name rd_clk [get_ports rd_clk]\n' \
		> $(SYSRX_OOC)/rx_fifo.sdc
	printf 'create_clock -period 5.988 -name sys_clk [get_ports sys_clk]\ncreate_clock -period 9.346 -name core_clk [get_ports core_clk]\n' \
		> $(SYSRX_OOC)/reg_bridge.sdc
	cp $(SYSRX_OOC)/reg_bridge.sdc $(SYSRX_OOC)/sys_top.sdc
	printf 'create_clock -period 5.988 -name rx_clk0 [get_ports rx_clk0]\ncreate_clock -period 5.988 -name rx_clk1 [get_ports rx_clk1]\n' \
		>> $(SYSRX_OOC)/sys_top.sdc
	for unit in $(SYSRX_OOC_UNITS); do \
		TMPDIR=/tmp yosys -q -l $(SYSRX_OOC)/$$unit.synth.log -p "read_slang $(SYSRX_OOC_SOURCES) \
			--top $$unit; synth_ecp5 -top $$unit -json $(SYSRX_OOC)/$$unit.json" || exit 1; \
	done
	for unit in $(SYSRX_OOC_UNITS); do \
		for seed in $(SYSRX_SEEDS); do echo $$unit $$seed; done; \
	done | xargs -P $(OOC_JOBS) -n 2 sh -c '$(SYSRX_PNR) --json $(SYSRX_OOC)/$$0.json \
		--sdc $(SYSRX_OOC)/$$0.sdc --seed $$1 --report $(SYSRX_OOC)/$$0.seed$$1.json \
		-l $(SYSRX_OOC)/$$0.seed$$1.log > /dev/null 2>&1; true'
	for unit in $(SYSRX_OOC_UNITS); do \
		for seed in $(SYSRX_SEEDS); do \
			echo "$$unit seed $$seed"; \
			grep -E "TRELLIS_COMB:|DP16KD:|TRELLIS_FF:" $(SYSRX_OOC)/$$unit.seed$$seed.log | head -3; \
			sed -n '/Routing complete/,$$p' $(SYSRX_OOC)/$$unit.seed$$seed.log | grep "Max frequency" \
				|| echo "not routed"; \
		done; \
	done
