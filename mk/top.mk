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
	$(call cmd_path_plant,ahead,s/message_bit <= !(rst || replace) && next_bit;/message_bit <= next_bit;/,picked ahead,message pick without the boundary guard)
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
# lane resets of 1 to 60 cycles at every frame phase and a FAST_CMD write 0
# to 21 cycles after a release, with the epoch's first slot start 0 to 19
# cycles after it. It runs clean and with five planted faults: the first
# frame after one short reset scrambled from a wrong state, the encoder's
# slots restarted at every core release, the frames built before two resets
# blanked on the line (one of them built in the cycle before the
# assertion), a header on the line during a lane reset, and a BX sync for
# crossing 2,048 written at the first slot start behind an earlier FAST_CMD
# write. The planted runs stop after a part of the sweep.
CHECKS += cmd_restart
CMD_RESTART_SOURCES := rtl/pkg/frame_pkg.sv rtl/core/bx_counter.sv rtl/decoder/cmd_encoder.sv \
	rtl/decoder/cmd_serializer.sv tb/top_dev/cmd_restart_tb.sv

check-cmd_restart:
	mkdir -p $(BUILD)/top
	iverilog -g2012 -o $(BUILD)/top/cmd_restart_tb $(CMD_RESTART_SOURCES)
	vvp -n $(BUILD)/top/cmd_restart_tb | tee $(BUILD)/top/cmd_restart.log | tail -10
	grep -q '^PASS' $(BUILD)/top/cmd_restart.log
	! grep -q '^ERROR' $(BUILD)/top/cmd_restart.log
	for plant in state slots tail lane sync; do \
		if vvp -n $(BUILD)/top/cmd_restart_tb +plant=$$plant > $(BUILD)/top/cmd_restart_$$plant.log 2>&1; then \
			echo "planted $$plant fault was not caught"; exit 1; fi; \
	done
	grep -q 'first frame after the release decodes to content the encoder did not build' \
		$(BUILD)/top/cmd_restart_state.log
	@echo "planted wrong scrambler state of the first frame after a release caught"
	grep -q 'frame boundary moved' $(BUILD)/top/cmd_restart_slots.log
	@echo "planted slot restart at every core release caught"
	grep -q 'frame built before the core reset did not go out' $(BUILD)/top/cmd_restart_tail.log
	grep -q ' 1 from slots starting one cycle before an assertion' $(BUILD)/top/cmd_restart_tail.log
	@echo "planted lost frame before a core reset caught"
	grep -q 'line not low during a lane reset' $(BUILD)/top/cmd_restart_lane.log
	@echo "planted header during a lane reset caught"
	grep -q 'automatic BX sync sent after FAST_CMD' $(BUILD)/top/cmd_restart_sync.log
	@echo "planted BX sync over a FAST_CMD written after the release caught"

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

# Reset sequencer and clock monitor, clean and with the divider released
# before the edge clock stops. A monitor whose window flag is decided a
# count late must stop on its assertion, in a Verilator build because
# Icarus goes on after an error.
CHECKS += reset_seq
RESET_SEQ_SOURCES := rtl/top/reset_sync.sv rtl/top/clock_monitor.sv tb/top_dev/reset_seq_tb.sv

check-reset_seq:
	mkdir -p $(BUILD)/top
	iverilog -g2012 -o $(BUILD)/top/reset_seq_tb rtl/top/reset_sequencer.sv $(RESET_SEQ_SOURCES)
	vvp -n $(BUILD)/top/reset_seq_tb | tee $(BUILD)/top/reset_seq.log | tail -3
	grep -q '^PASS' $(BUILD)/top/reset_seq.log
	! grep -q '^ERROR' $(BUILD)/top/reset_seq.log
	sed 's/state == HOLD || state == WAIT_LOCK || state == STOP;/state == HOLD || state == WAIT_LOCK;/' \
		rtl/top/reset_sequencer.sv > $(BUILD)/top/reset_sequencer_planted.sv
	! cmp -s rtl/top/reset_sequencer.sv $(BUILD)/top/reset_sequencer_planted.sv
	iverilog -g2012 -o $(BUILD)/top/reset_seq_planted $(BUILD)/top/reset_sequencer_planted.sv $(RESET_SEQ_SOURCES)
	if vvp -n $(BUILD)/top/reset_seq_planted > $(BUILD)/top/reset_seq_planted.log 2>&1; then \
		echo "planted start-up order fault was not caught"; exit 1; fi
	grep -q 'divider released while the edge clock runs' $(BUILD)/top/reset_seq_planted.log
	@echo "planted start-up order fault caught"
	tb/systx/run_mutant.sh $(BUILD)/top/window_last rtl/top/clock_monitor.sv \
		's/window_last  <= window_count == NEXT_TO_LAST;/window_last  <= window_count == LAST_COUNT;/' \
		reset_seq_tb -- rtl/top/reset_sequencer.sv $(RESET_SEQ_SOURCES) --
	grep -q 'window_last differs' $(BUILD)/top/window_last/run.log
