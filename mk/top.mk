# Top level: pins, clocking, command path

.PHONY: pins
CHECKS += pins

pins:
	$(PYTHON) scripts/pins.py generate

check-pins:
	$(PYTHON) scripts/pins.py check

# Command path testbench, clean, with a planted line fault, with the
# serializer's early guard narrowed so that it samples a frame about to change,
# and with wrong terms in the boundary decided ahead and in the position
# copies. The codewords' copies are also checked against the position by the
# testbench itself, in a Verilator build of a planted copy.
CHECKS += cmd_path
CMD_PATH_SOURCES := rtl/pkg/frame_pkg.sv rtl/decoder/cmd_encoder.sv rtl/decoder/cmd_serializer.sv tb/top_dev/cmd_path_tb.sv

# A planted serializer fault must leave its simulation message in the log
define cmd_path_plant
	sed '$(2)' rtl/decoder/cmd_serializer.sv > $(BUILD)/top/cmd_serializer_$(1).sv
	! cmp -s rtl/decoder/cmd_serializer.sv $(BUILD)/top/cmd_serializer_$(1).sv
	iverilog -g2012 -o $(BUILD)/top/cmd_path_$(1)_tb \
		$(subst rtl/decoder/cmd_serializer.sv,$(BUILD)/top/cmd_serializer_$(1).sv,$(CMD_PATH_SOURCES))
	vvp -n $(BUILD)/top/cmd_path_$(1)_tb > $(BUILD)/top/cmd_path_$(1).log 2>&1 || true
	grep -q '$(3)' $(BUILD)/top/cmd_path_$(1).log
	@echo "planted $(4) caught"
endef

check-cmd_path:
	mkdir -p $(BUILD)/top
	iverilog -g2012 -o $(BUILD)/top/cmd_path_tb $(CMD_PATH_SOURCES)
	vvp -n $(BUILD)/top/cmd_path_tb | tee $(BUILD)/top/cmd_path.log | tail -3
	grep -q '^PASS' $(BUILD)/top/cmd_path.log
	! grep -q -e 'picked ahead' -e 'decided ahead' -e 'position copy' $(BUILD)/top/cmd_path.log
	if vvp -n $(BUILD)/top/cmd_path_tb +plant > $(BUILD)/top/cmd_path_plant.log 2>&1; then \
		echo "planted line fault was not caught"; exit 1; fi
	grep -q 'ERROR frame' $(BUILD)/top/cmd_path_plant.log
	@echo "planted line fault caught"
	sed 's/EARLY  = 8;/EARLY  = 4;/' rtl/decoder/cmd_serializer.sv > $(BUILD)/top/cmd_serializer_early.sv
	! cmp -s rtl/decoder/cmd_serializer.sv $(BUILD)/top/cmd_serializer_early.sv
	iverilog -g2012 -o $(BUILD)/top/cmd_path_early_tb \
		$(subst rtl/decoder/cmd_serializer.sv,$(BUILD)/top/cmd_serializer_early.sv,$(CMD_PATH_SOURCES))
	if vvp -n $(BUILD)/top/cmd_path_early_tb > $(BUILD)/top/cmd_path_early.log 2>&1; then \
		echo "planted sampling guard fault was not caught"; exit 1; fi
	grep -q 'ERROR sample' $(BUILD)/top/cmd_path_early.log
	@echo "planted sampling guard fault caught"
	$(call cmd_path_plant,ahead,s/message_bit <= !(reset || replace) && next_bit;/message_bit <= next_bit;/,picked ahead,message pick without the boundary guard)
	$(call cmd_path_plant,decided,s/|| position\[CYCLES-1\]$$/|| position[CYCLES-2]/,decided ahead,boundary decision with an unshifted window)
	$(call cmd_path_plant,copy,s/pick_lower <= position\[19:13\];/pick_lower <= position[20:14];/,picked ahead,position copy a cycle ahead)
	tb/systx/run_mutant.sh $(BUILD)/top/copy_upper rtl/decoder/cmd_serializer.sv \
		's/pick_upper <= {position\[4:0\], /pick_upper <= {position[5:1], /' \
		cmd_path_tb -- $(CMD_PATH_SOURCES) --
	grep -q 'position copy of codeword' $(BUILD)/top/copy_upper/run.log

# Command pair across 40 core resets at every phase of the frame slot, clean,
# with a header frame placed on the line during one reset and with the first
# frame after one release scrambled from a wrong state
CHECKS += cmd_reset
CMD_RESET_SOURCES := rtl/pkg/frame_pkg.sv rtl/core/bx_counter.sv rtl/decoder/cmd_encoder.sv \
	rtl/decoder/cmd_serializer.sv tb/top_dev/cmd_reset_tb.sv

check-cmd_reset:
	mkdir -p $(BUILD)/top
	iverilog -g2012 -o $(BUILD)/top/cmd_reset_tb $(CMD_RESET_SOURCES)
	vvp -n $(BUILD)/top/cmd_reset_tb | tee $(BUILD)/top/cmd_reset.log | tail -4
	grep -q '^PASS' $(BUILD)/top/cmd_reset.log
	! grep -q '^ERROR' $(BUILD)/top/cmd_reset.log
	for plant in window first; do \
		if vvp -n $(BUILD)/top/cmd_reset_tb +plant=$$plant > $(BUILD)/top/cmd_reset_$$plant.log 2>&1; then \
			echo "planted $$plant fault was not caught"; exit 1; fi; \
	done
	grep -q 'frame with a header during the core reset' $(BUILD)/top/cmd_reset_window.log
	@echo "planted header frame during a reset caught"
	grep -q "first frame after the release is not the encoder's first frame" $(BUILD)/top/cmd_reset_first.log
	@echo "planted first frame from a wrong scrambler state caught"

# Command pair across core resets of 1 to 40 cycles at every slot phase,
# lane resets of 1 to 60 lane cycles at every nibble of the frame in
# progress, lane resets of 2 to 8 us, back to back, on a low line and with a
# core reset, lane clock restarts as the reset sequencer makes them, and a
# FAST_CMD write 0 to 21 cycles after a release, with the epoch's first slot
# start 0 to 19 cycles after it. Every frame on the grid is also decoded as
# a hybrid does, correcting up to two errors a codeword, and phy_rst is
# checked on every lane cycle and at every clock stop. Verilator
# runs the whole sweep, with loops kept rolled so that it builds in seconds,
# and Icarus runs a short part of it in four states. Six faults are planted
# in the bench: the first frame after one short reset scrambled from a wrong
# state, the encoder's slots restarted at every core release, the frames
# built before two resets blanked on the line (one of them built in the
# cycle before the assertion), a header on the line after the frame in
# progress at a lane reset, a BX sync for crossing 2,048 written at the
# first slot start behind an earlier FAST_CMD write, and a clock restart
# that stops the lane clock 20 lane cycles after the stop. Three more are
# planted in copies of the serializer and run in Icarus: the stop taken at
# once, which cuts the frame in progress, phy_rst a cycle early, and
# phy_rst without its configuration value. The planted runs stop after a
# part of the sweep.
CHECKS += cmd_restart
CMD_RESTART_SOURCES := rtl/pkg/frame_pkg.sv rtl/core/bx_counter.sv rtl/decoder/cmd_encoder.sv \
	rtl/decoder/cmd_serializer.sv tb/top_dev/cmd_restart_tb.sv
CMD_RESTART_DIR := $(BUILD)/top/cmd_restart

# A planted serializer fault must leave its testbench message in the log
define cmd_restart_plant
	sed '$(2)' rtl/decoder/cmd_serializer.sv > $(CMD_RESTART_DIR)/cmd_serializer_$(1).sv
	! cmp -s rtl/decoder/cmd_serializer.sv $(CMD_RESTART_DIR)/cmd_serializer_$(1).sv
	iverilog -g2012 -o $(CMD_RESTART_DIR)/cmd_restart_$(1)_tb \
		$(subst rtl/decoder/cmd_serializer.sv,$(CMD_RESTART_DIR)/cmd_serializer_$(1).sv,$(CMD_RESTART_SOURCES))
	if vvp -n $(CMD_RESTART_DIR)/cmd_restart_$(1)_tb +plant=$(1) > $(CMD_RESTART_DIR)/$(1).log 2>&1; then \
		echo "planted $(4) was not caught"; exit 1; fi
	grep -q '$(3)' $(CMD_RESTART_DIR)/$(1).log
	@echo "planted $(4) caught"
endef

check-cmd_restart:
	mkdir -p $(CMD_RESTART_DIR)
	verilator --binary --timing -O1 -j 4 -Wno-fatal -Wno-lint -Wno-style --unroll-count 4 --unroll-stmts 8 \
		--top-module cmd_restart_tb -Mdir $(CMD_RESTART_DIR)/obj -o cmd_restart_tb $(CMD_RESTART_SOURCES) \
		> $(CMD_RESTART_DIR)/build.log 2>&1 || { tail -20 $(CMD_RESTART_DIR)/build.log; exit 1; }
	$(CMD_RESTART_DIR)/obj/cmd_restart_tb | tee $(CMD_RESTART_DIR)/run.log | tail -22
	grep -q '^PASS' $(CMD_RESTART_DIR)/run.log
	! grep -q '^ERROR' $(CMD_RESTART_DIR)/run.log
	iverilog -g2012 -o $(CMD_RESTART_DIR)/cmd_restart_tb $(CMD_RESTART_SOURCES)
	vvp -n $(CMD_RESTART_DIR)/cmd_restart_tb +quick > $(CMD_RESTART_DIR)/quick.log 2>&1 || { tail -20 $(CMD_RESTART_DIR)/quick.log; exit 1; }
	grep -q '^PASS' $(CMD_RESTART_DIR)/quick.log
	@echo "short four-state run passed"
	for plant in state slots tail lane sync drain; do \
		if $(CMD_RESTART_DIR)/obj/cmd_restart_tb +plant=$$plant > $(CMD_RESTART_DIR)/$$plant.log 2>&1; then \
			echo "planted $$plant fault was not caught"; exit 1; fi; \
	done
	grep -q 'first frame after the release decodes to content the encoder did not build' \
		$(CMD_RESTART_DIR)/state.log
	@echo "planted wrong scrambler state of the first frame after a release caught"
	grep -q 'frame boundary moved' $(CMD_RESTART_DIR)/slots.log
	@echo "planted slot restart at every core release caught"
	grep -q 'frame built before the core reset did not go out' $(CMD_RESTART_DIR)/tail.log
	grep -q ' 1 from slots starting one cycle before an assertion' $(CMD_RESTART_DIR)/tail.log
	@echo "planted lost frame before a core reset caught"
	grep -q 'line not low after the frame in progress at a lane reset' $(CMD_RESTART_DIR)/lane.log
	@echo "planted header after the frame in progress at a lane reset caught"
	grep -q 'automatic BX sync sent after FAST_CMD' $(CMD_RESTART_DIR)/sync.log
	grep -q 'FAST_CMD written 0 cycles after the release reads back' $(CMD_RESTART_DIR)/sync.log
	@echo "planted BX sync over a FAST_CMD written after the release caught"
	grep -q 'lane clock stopped with phy_rst 0' $(CMD_RESTART_DIR)/drain.log
	grep -q 'frame cut short or damaged' $(CMD_RESTART_DIR)/drain.log
	@echo "planted clock stop before the end of the frame in progress caught"
	$(call cmd_restart_plant,cut,s/reset    <= (stopping || stop) && (boundary || blank);/reset    <= stop;/,frame cut short or damaged,stop taken in the middle of a frame)
	grep -q 'good frame decodes to a payload the encoder did not build' $(CMD_RESTART_DIR)/cut.log
	$(call cmd_restart_plant,phy,s/assign phy_rst = phy_hold\[1\];/assign phy_rst = phy_hold[0];/,1 after the last nibble of the frame in progress. two expected,phy_rst a lane cycle early)
	$(call cmd_restart_plant,config,s/logic \[1:0\] phy_hold = 2.b11;/logic [1:0] phy_hold;/,phy_rst x at lane cycle 0. configuration,phy_rst without its configuration value)

# Out-of-context timing of the command path, four seeds side by side, at a
# third above each unit's clock
OOC_DIR   := $(BUILD)/top/ooc
OOC_SEEDS := 1 2 3 4
.PHONY: ooc-cmd

define ooc_unit
	mkdir -p $(OOC_DIR)
	TMPDIR=/tmp yosys -q -l $(OOC_DIR)/$(1).log -p "read_slang $(2) --top $(1); \
		synth_ecp5 -top $(1) -abc9 -json $(OOC_DIR)/$(1).json"
	for seed in $(OOC_SEEDS); do \
		nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static \
			--json $(OOC_DIR)/$(1).json --freq $(3) --seed $$seed \
			--report $(OOC_DIR)/$(1)-seed$$seed.json --log $(OOC_DIR)/$(1)-seed$$seed.log > /dev/null 2>&1 & \
	done; wait
	$(PYTHON) flow/ooc_summary.py $(3) $(OOC_DIR)/$(1)-seed*.json
endef

ooc-cmd:
	$(call ooc_unit,cmd_encoder,rtl/pkg/frame_pkg.sv rtl/decoder/cmd_encoder.sv,107)
	$(call ooc_unit,cmd_serializer,rtl/pkg/frame_pkg.sv rtl/decoder/cmd_serializer.sv,160)

# Reset sequencer and clock monitor through power-up, reference loss, a
# lost PLL lock, soft resets and a system reset, clean and with four faults:
# the divider released before the edge clock stops, the drain skipped, the
# divider held through the drain, and the divider held by a soft lane reset.
# A monitor whose window flag is decided a count late must stop on its
# assertion, in a Verilator build because Icarus goes on after an error.
CHECKS += reset_seq
RESET_SEQ_SOURCES := rtl/top/reset_sync.sv rtl/top/clock_monitor.sv tb/top_dev/reset_seq_tb.sv

# A planted sequencer fault must leave its simulation message in the log
define reset_seq_plant
	sed '$(2)' rtl/top/reset_sequencer.sv > $(BUILD)/top/reset_sequencer_$(1).sv
	! cmp -s rtl/top/reset_sequencer.sv $(BUILD)/top/reset_sequencer_$(1).sv
	iverilog -g2012 -o $(BUILD)/top/reset_seq_$(1) $(BUILD)/top/reset_sequencer_$(1).sv $(RESET_SEQ_SOURCES)
	if vvp -n $(BUILD)/top/reset_seq_$(1) > $(BUILD)/top/reset_seq_$(1).log 2>&1; then \
		echo "planted $(4) was not caught"; exit 1; fi
	grep -q '$(3)' $(BUILD)/top/reset_seq_$(1).log
	@echo "planted $(4) caught"
endef

check-reset_seq:
	mkdir -p $(BUILD)/top
	iverilog -g2012 -o $(BUILD)/top/reset_seq_tb rtl/top/reset_sequencer.sv $(RESET_SEQ_SOURCES)
	vvp -n $(BUILD)/top/reset_seq_tb | tee $(BUILD)/top/reset_seq.log | tail -6
	grep -q '^PASS' $(BUILD)/top/reset_seq.log
	! grep -q '^ERROR' $(BUILD)/top/reset_seq.log
	$(call reset_seq_plant,planted,s/state == HOLD || state == WAIT_LOCK || state == STOP;/state == HOLD || state == WAIT_LOCK;/,divider released while the edge clock runs,start-up order fault)
	$(call reset_seq_plant,skip,s/state      <= DRAIN;/state      <= HOLD;/,drain ended after 0 system cycles,drain skipped)
	$(call reset_seq_plant,divider,s/\(div_reset_[a-z]* *<= state == HOLD || state == WAIT_LOCK || state == STOP\);/\1 || state == DRAIN;/,drain ended after 0 system cycles. 64 expected .ref_pll_reset 0. div_reset 1,divider reset in the drain)
	$(call reset_seq_plant,soft,s/\(div_reset_[a-z]* *<= \)state == HOLD/\1soft_lane_reset || state == HOLD/,soft lane reset alone,divider reset by a soft lane reset)
	tb/systx/run_mutant.sh $(BUILD)/top/window_last rtl/top/clock_monitor.sv \
		's/window_last  <= window_count == NEXT_TO_LAST;/window_last  <= window_count == LAST_COUNT;/' \
		reset_seq_tb -- rtl/top/reset_sequencer.sv $(RESET_SEQ_SOURCES) --
	grep -q 'window_last differs' $(BUILD)/top/window_last/run.log
