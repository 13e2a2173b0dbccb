# Event FIFO, packetizer and MAC transmit: lint, testbenches, planted faults

SYSTX_BUILD     := $(BUILD)/systx
SYSTX_VERILATOR := verilator --binary --timing -O2 -Wno-fatal -Wno-lint -Wno-style
SYSTX_FIFO_SRC  := rtl/sys/event_fifo.sv tb/systx/event_fifo_tb.sv
SYSTX_FRAME_SRC := rtl/pkg/eth_pkg.sv rtl/sys/event_fifo.sv rtl/sys/packetizer.sv \
                   rtl/sys/mac_tx.sv tb/systx/systx_frames_tb.sv
SYSTX_MUTANT    := tb/systx/run_mutant.sh

CHECKS += systx-lint systx-ethpkg systx-fifo systx-frames systx-xcheck

check-systx-lint:
	verilator --lint-only -Wall --top-module event_fifo rtl/sys/event_fifo.sv
	verilator --lint-only -Wall --top-module packetizer rtl/pkg/eth_pkg.sv rtl/sys/packetizer.sv
	verilator --lint-only -Wall --top-module mac_tx rtl/pkg/eth_pkg.sv rtl/sys/mac_tx.sv

# Known answers for the CRC and checksum helpers, which the frame testbench
# also uses to check frames. A wrong CRC polynomial must fail.
check-systx-ethpkg:
	mkdir -p $(SYSTX_BUILD)/ethpkg
	$(SYSTX_VERILATOR) --top-module eth_pkg_tb -Mdir $(SYSTX_BUILD)/ethpkg/obj -o eth_pkg_tb \
		rtl/pkg/eth_pkg.sv tb/systx/eth_pkg_tb.sv > $(SYSTX_BUILD)/ethpkg/build.log 2>&1
	$(SYSTX_BUILD)/ethpkg/obj/eth_pkg_tb | tee $(SYSTX_BUILD)/ethpkg/run.log
	grep -q '^PASS' $(SYSTX_BUILD)/ethpkg/run.log
	$(SYSTX_MUTANT) $(SYSTX_BUILD)/ethpkg/polynomial rtl/pkg/eth_pkg.sv \
		's/32.hEDB8_8320/32'"'"'hEDB8_8321/' eth_pkg_tb -- rtl/pkg/eth_pkg.sv tb/systx/eth_pkg_tb.sv --

# Event FIFO at several clock ratios and once at full size, then five planted
# faults: the writer restarting at pointer 0, the reader taking new commits
# before it has reported the writer reset, rd_ready left up in a reset, the
# banks' address copies taken from the next fetch position, and a fetch
# limit one entry above the read queue.
check-systx-fifo:
	mkdir -p $(SYSTX_BUILD)/fifo
	$(SYSTX_VERILATOR) --top-module event_fifo_tb -Mdir $(SYSTX_BUILD)/fifo/obj \
		-o event_fifo_tb $(SYSTX_FIFO_SRC) > $(SYSTX_BUILD)/fifo/build.log 2>&1
	for ratio in 12500:8000 8000:7919 30011:4000 4000:30011; do \
		$(SYSTX_BUILD)/fifo/obj/event_fifo_tb +wr_period=$${ratio%:*} \
			+rd_period=$${ratio#*:} +entries=150000 > $(SYSTX_BUILD)/fifo/run.log 2>&1; \
		grep 'event_fifo_tb:' $(SYSTX_BUILD)/fifo/run.log; \
		grep -q '^PASS' $(SYSTX_BUILD)/fifo/run.log || { cat $(SYSTX_BUILD)/fifo/run.log; exit 1; }; \
	done
	$(SYSTX_VERILATOR) --top-module event_fifo_tb -GDEPTH=16384 -GBANK=2048 \
		-Mdir $(SYSTX_BUILD)/fifo/full -o event_fifo_tb $(SYSTX_FIFO_SRC) \
		> $(SYSTX_BUILD)/fifo/build_full.log 2>&1
	$(SYSTX_BUILD)/fifo/full/event_fifo_tb +entries=150000 > $(SYSTX_BUILD)/fifo/run.log 2>&1
	grep 'event_fifo_tb:' $(SYSTX_BUILD)/fifo/run.log
	grep -q '^PASS' $(SYSTX_BUILD)/fifo/run.log
	$(SYSTX_MUTANT) $(SYSTX_BUILD)/fifo/restart_zero rtl/sys/event_fifo.sv \
		's/write_ptr       <= commit_ptr;/write_ptr       <= '"'"'0;/' event_fifo_tb \
		-- $(SYSTX_FIFO_SRC) -- +entries=50000
	$(SYSTX_MUTANT) $(SYSTX_BUILD)/fifo/early_capture rtl/sys/event_fifo.sv \
		's/publish_seen \&\& !boundary_pending;/publish_seen;/' event_fifo_tb \
		-- $(SYSTX_FIFO_SRC) -- +entries=50000
	$(SYSTX_MUTANT) $(SYSTX_BUILD)/fifo/ready_in_reset rtl/sys/event_fifo.sv \
		's/= readable \&\& !rd_rst;/= readable;/' event_fifo_tb \
		-- $(SYSTX_FIFO_SRC) -- +entries=50000
	$(SYSTX_MUTANT) $(SYSTX_BUILD)/fifo/address_copy rtl/sys/event_fifo.sv \
		's/bank_address\[b\] <= fetch_ptr\[BW-1:0\];/bank_address[b] <= fetch_step[BW-1:0];/' event_fifo_tb \
		-- $(SYSTX_FIFO_SRC) -- +entries=50000
	$(SYSTX_MUTANT) $(SYSTX_BUILD)/fifo/queue_limit rtl/sys/event_fifo.sv \
		's/occupancy < 3.(QUEUE);/occupancy <= 3'"'"'(QUEUE);/' event_fifo_tb \
		-- $(SYSTX_FIFO_SRC) -- +entries=50000

# Packetizer and both MACs behind the event FIFO, every frame parsed back and
# the records reassembled, with writer resets and then with system resets.
# Each hand-over on the flush timer is timed. Planted faults follow, in
# short runs that pass unchanged: IPv4 checksum high byte not inverted,
# record offset off by two bytes, a short inter-frame gap, an abort record
# without its abort flag, a packetizer that does not skip to a record start
# after its reset, a staging RAM read decided a byte early, a flush timer
# that expires a microsecond early, a port room flag that ignores the
# hand-over, a wrong next value of each of the MAC's flags payload_last
# and pad_due, and of the packetizer's read terms permit_word and
# permit_idle, which their own assertions must report.
check-systx-frames:
	mkdir -p $(SYSTX_BUILD)/frames
	$(SYSTX_VERILATOR) --top-module systx_frames_tb -Mdir $(SYSTX_BUILD)/frames/obj \
		-o systx_frames_tb $(SYSTX_FRAME_SRC) > $(SYSTX_BUILD)/frames/build.log 2>&1
	for seed in 1 2 3; do \
		$(SYSTX_BUILD)/frames/obj/systx_frames_tb +seed=$$seed +records=1500 +resets=12 \
			> $(SYSTX_BUILD)/frames/run.log 2>&1; \
		grep -E '^(systx_frames_tb|port|flush)' $(SYSTX_BUILD)/frames/run.log; \
		grep -q '^PASS' $(SYSTX_BUILD)/frames/run.log || { cat $(SYSTX_BUILD)/frames/run.log; exit 1; }; \
	done
	$(SYSTX_BUILD)/frames/obj/systx_frames_tb +seed=4 +records=1500 +resets=4 +sys_resets=8 \
		+rate_check=0 > $(SYSTX_BUILD)/frames/run.log 2>&1
	grep -E '^systx_frames_tb' $(SYSTX_BUILD)/frames/run.log
	grep -q '^PASS' $(SYSTX_BUILD)/frames/run.log
	$(SYSTX_BUILD)/frames/obj/systx_frames_tb +records=300 +resets=0 +rate_check=0 \
		> $(SYSTX_BUILD)/frames/short.log 2>&1
	grep -q '^PASS' $(SYSTX_BUILD)/frames/short.log
	$(SYSTX_BUILD)/frames/obj/systx_frames_tb +seed=5 +records=1500 +resets=12 +rate_check=0 \
		> $(SYSTX_BUILD)/frames/short.log 2>&1
	grep -q '^PASS' $(SYSTX_BUILD)/frames/short.log
	$(SYSTX_MUTANT) $(SYSTX_BUILD)/frames/checksum rtl/sys/mac_tx.sv \
		's/<= ~ip_sum\[15:8\];/<= ip_sum[15:8];/' systx_frames_tb \
		-- $(SYSTX_FRAME_SRC) -- +records=300 +resets=0 +rate_check=0
	$(SYSTX_MUTANT) $(SYSTX_BUILD)/frames/offset rtl/sys/packetizer.sv \
		's/{5.d0, count, start_second, 1.b0}/{5'"'"'d0, count, 1'"'"'b0, 1'"'"'b0}/' systx_frames_tb \
		-- $(SYSTX_FRAME_SRC) -- +records=300 +resets=0 +rate_check=0
	$(SYSTX_MUTANT) $(SYSTX_BUILD)/frames/gap rtl/sys/mac_tx.sv \
		's/INTERFRAME_GAP - 2/INTERFRAME_GAP - 3/' systx_frames_tb \
		-- $(SYSTX_FRAME_SRC) -- +records=300 +resets=0 +rate_check=0
	$(SYSTX_MUTANT) $(SYSTX_BUILD)/frames/abort_flag rtl/sys/packetizer.sv \
		's/record_epoch, 4.b1001/record_epoch, 4'"'"'b0001/' systx_frames_tb \
		-- $(SYSTX_FRAME_SRC) -- +seed=5 +records=1500 +resets=12 +rate_check=0
	$(SYSTX_MUTANT) $(SYSTX_BUILD)/frames/no_hunt rtl/sys/packetizer.sv \
		's/assign word_in      = arriving \&\& .*/assign word_in      = arriving;/' systx_frames_tb \
		-- $(SYSTX_FRAME_SRC) -- +seed=4 +records=1500 +resets=4 +sys_resets=8 +rate_check=0
	$(SYSTX_MUTANT) $(SYSTX_BUILD)/frames/read_ahead rtl/sys/mac_tx.sv \
		's/(phase == PREAMBLE \&\& count == 6.d6)/(phase == PREAMBLE \&\& count == 6'"'"'d5)/' systx_frames_tb \
		-- $(SYSTX_FRAME_SRC) -- +records=300 +resets=0 +rate_check=0
	$(SYSTX_MUTANT) $(SYSTX_BUILD)/frames/early_flush rtl/sys/packetizer.sv \
		's/expired   <= age > flush_us;/expired   <= age >= flush_us;/' systx_frames_tb \
		-- $(SYSTX_FRAME_SRC) -- +records=300 +resets=0 +rate_check=0
	$(SYSTX_MUTANT) $(SYSTX_BUILD)/frames/stale_room rtl/sys/packetizer.sv \
		's/port_room \& ~datagram_valid;/port_room;/' systx_frames_tb \
		-- $(SYSTX_FRAME_SRC) -- +seed=1 +records=1500 +resets=12
	$(SYSTX_MUTANT) $(SYSTX_BUILD)/frames/last_early rtl/sys/mac_tx.sv \
		's/payload_last <= payload_left == 11.d2;/payload_last <= payload_left == 11'"'"'d3;/' systx_frames_tb \
		-- $(SYSTX_FRAME_SRC) -- +records=300 +resets=0 +rate_check=0
	$(SYSTX_MUTANT) $(SYSTX_BUILD)/frames/pad_late rtl/sys/mac_tx.sv \
		's/frame_bytes != 7.(MIN_FRAME_BYTES - 2)/frame_bytes != 7'"'"'(MIN_FRAME_BYTES - 1)/' systx_frames_tb \
		-- $(SYSTX_FRAME_SRC) -- +records=300 +resets=0 +rate_check=0
	$(SYSTX_MUTANT) $(SYSTX_BUILD)/frames/permit_word rtl/sys/packetizer.sv \
		's/!full_next \&\& !last_next;/!full_next;/' systx_frames_tb \
		-- $(SYSTX_FRAME_SRC) -- +records=300 +resets=0 +rate_check=0
	grep -q 'permit_word differs' $(SYSTX_BUILD)/frames/permit_word/run.log
	$(SYSTX_MUTANT) $(SYSTX_BUILD)/frames/permit_idle rtl/sys/packetizer.sv \
		's/(open_next ? !full_next : any_room_next);/(open_next ? !full_next : any_room);/' systx_frames_tb \
		-- $(SYSTX_FRAME_SRC) -- +seed=1 +records=1500 +resets=12
	grep -q 'permit_idle differs' $(SYSTX_BUILD)/frames/permit_idle/run.log

# Four-state run under Icarus: no unknown control output after reset. A MAC
# whose phase register is left out of reset must fail it.
SYSTX_XCHECK_SRC := rtl/pkg/eth_pkg.sv rtl/sys/event_fifo.sv rtl/sys/packetizer.sv \
                    rtl/sys/mac_tx.sv tb/systx/systx_xcheck_tb.sv

check-systx-xcheck:
	mkdir -p $(SYSTX_BUILD)/xcheck
	iverilog -g2012 -o $(SYSTX_BUILD)/xcheck/tb.vvp $(SYSTX_XCHECK_SRC)
	vvp -n $(SYSTX_BUILD)/xcheck/tb.vvp > $(SYSTX_BUILD)/xcheck/run.log
	grep -q '^PASS' $(SYSTX_BUILD)/xcheck/run.log
	sed 's/      phase         <= IDLE;//' rtl/sys/mac_tx.sv > $(SYSTX_BUILD)/xcheck/mac_tx.sv
	! cmp -s rtl/sys/mac_tx.sv $(SYSTX_BUILD)/xcheck/mac_tx.sv
	iverilog -g2012 -o $(SYSTX_BUILD)/xcheck/mutant.vvp \
		$(subst rtl/sys/mac_tx.sv,$(SYSTX_BUILD)/xcheck/mac_tx.sv,$(SYSTX_XCHECK_SRC))
	vvp -n $(SYSTX_BUILD)/xcheck/mutant.vvp > $(SYSTX_BUILD)/xcheck/mutant.log
	grep -q '^FAIL' $(SYSTX_BUILD)/xcheck/mutant.log
	@echo "no unknown control output after reset, planted unreset phase caught"

# Out-of-context timing of each unit, outside CI: make ooc-systx. Clocks are
# constrained a third above their rate (system 167 MHz, core 107 MHz).
# OOC_JOBS runs of nextpnr go side by side.
SYSTX_OOC   := $(SYSTX_BUILD)/ooc
SYSTX_PNR   := nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static
SYSTX_SEEDS := 1 2 3
OOC_JOBS    ?= 2

.PHONY: ooc-systx

ooc-systx:
	mkdir -p $(SYSTX_OOC)
	printf 'create_clock -period 9.346 -name wr_clk [get_ports wr_clk]\ncreate_clock -period 5.988 -name rd_clk [get_ports rd_clk]\n' \
		> $(SYSTX_OOC)/event_fifo.sdc
	printf 'create_clock -period 5.988 -name clk [get_ports clk]\n' > $(SYSTX_OOC)/packetizer.sdc
	cp $(SYSTX_OOC)/packetizer.sdc $(SYSTX_OOC)/mac_tx.sdc
	for unit in event_fifo packetizer mac_tx; do \
		TMPDIR=/tmp yosys -q -l $(SYSTX_OOC)/$$unit.synth.log -p "read_slang rtl/pkg/eth_pkg.sv \
			rtl/sys/$$unit.sv; synth_ecp5 -top $$unit -json $(SYSTX_OOC)/$$unit.json" || exit 1; \
	done
	for unit in event_fifo packetizer mac_tx; do \
		for seed in $(SYSTX_SEEDS); do echo $$unit $$seed; done; \
	done | xargs -P $(OOC_JOBS) -n 2 sh -c '$(SYSTX_PNR) --json $(SYSTX_OOC)/$$0.json \
		--sdc $(SYSTX_OOC)/$$0.sdc --seed $$1 -l $(SYSTX_OOC)/$$0.seed$$1.log > /dev/null 2>&1; true'
	for unit in event_fifo packetizer mac_tx; do \
		for seed in $(SYSTX_SEEDS); do \
			echo "$$unit seed $$seed"; \
			grep -E "TRELLIS_COMB:|DP16KD:|TRELLIS_FF:" $(SYSTX_OOC)/$$unit.seed$$seed.log | head -3; \
			sed -n '/Routing complete/,$$p' $(SYSTX_OOC)/$$unit.seed$$seed.log | grep "Max frequency" \
				|| echo "not routed"; \
		done; \
	done

# The event FIFO out of context as the full flow builds it, outside CI: make
# ooc-events. Block RAM read ports take their output registers after
# synthesis, and every cell is held in a box the size of the floorplan's
# event FIFO box, so the 32 block RAMs spread over its RAM rows as in the
# design, and rd_avail is left out as sys_top leaves it open. Nothing else
# competes for the box here.
EVENTS_OOC   := $(SYSTX_BUILD)/ooc-events
EVENTS_SEEDS ?= 1 2

.PHONY: ooc-events

ooc-events:
	mkdir -p $(EVENTS_OOC)
	printf 'create_clock -period 9.346 -name wr_clk [get_ports wr_clk]\ncreate_clock -period 5.988 -name rd_clk [get_ports rd_clk]\n' \
		> $(EVENTS_OOC)/event_fifo.sdc
	printf 'ctx.createRectangularRegion("events", 31, 14, 95, 75)\nfor name, cell in ctx.cells:\n    ctx.constrainCellToRegion(name, "events")\n' \
		> $(EVENTS_OOC)/box.py
	TMPDIR=/tmp yosys -q -l $(EVENTS_OOC)/synth.log -p "read_slang rtl/sys/event_fifo.sv; \
		delete -output event_fifo/w:rd_avail; synth_ecp5 -top event_fifo -abc9 -json $(EVENTS_OOC)/synth.json"
	$(PYTHON) flow/bram_outreg.py --top event_fifo $(EVENTS_OOC)/synth.json $(EVENTS_OOC)/event_fifo.json \
		> $(EVENTS_OOC)/bram_outreg.log
	tail -1 $(EVENTS_OOC)/bram_outreg.log
	for seed in $(EVENTS_SEEDS); do \
		RAM_PIN_DELAYS=$(EVENTS_OOC)/seed$$seed.ram.txt $(SYSTX_PNR) --router router2 --json $(EVENTS_OOC)/event_fifo.json --sdc $(EVENTS_OOC)/event_fifo.sdc \
			--pre-place $(EVENTS_OOC)/box.py --seed $$seed --post-route flow/ram_pin_delays.py \
			-l $(EVENTS_OOC)/seed$$seed.log > /dev/null 2>&1 & \
	done; wait
	for seed in $(EVENTS_SEEDS); do \
		echo "event_fifo seed $$seed"; \
		sed -n '/Routing complete/,$$p' $(EVENTS_OOC)/seed$$seed.log | grep "Max frequency" || echo "not routed"; \
		cat $(EVENTS_OOC)/seed$$seed.ram.txt || echo "no block RAM delays"; \
	done
