# Lane receiver and hand-over: lint, development testbench, size

LANE_BUILD := $(BUILD)/lane
LANE_TB    := $(LANE_BUILD)/normal/lane_tb
LANE_TB_INVERTED := $(LANE_BUILD)/inverted/lane_tb
LANE_TB_UNCHECKED := $(LANE_BUILD)/unchecked/lane_tb
LANE_TB_TWO_BANKS := $(LANE_BUILD)/two-banks/lane_tb
LANE_TB_STALE := $(LANE_BUILD)/stale/lane_tb
LANE_LINT  := verilator --lint-only -Wall tb/lane/lint.vlt
LANE_CELLS  = $(shell yosys-config --datdir)/ecp5/cells_bb.v

CHECKS += lane-lint lane-rotations lane-restarts lane-relocks lane-realign lane-drift lane-invert lane-probes lane-edge lane-tracking lane-store lane-path lane-size lane-ahead

.PHONY: lane-bench lane-ooc $(addprefix check-,lane-lint lane-rotations lane-restarts lane-relocks lane-realign lane-drift lane-invert lane-probes lane-edge lane-tracking lane-store lane-path lane-size lane-ahead)

# A planted fault must make the command exit with 1, the testbench's code
# for a failed check
define lane_planted
	@echo "planted fault: $(1)"
	@$(1) > $(LANE_BUILD)/planted-$(2).log 2>&1; status=$$?; tail -3 $(LANE_BUILD)/planted-$(2).log; \
	if [ $$status -ne 1 ]; then echo "FAIL  planted fault not caught (exit $$status)"; exit 1; fi
endef

# The builds share one lock because checks run in parallel. The unchecked
# build hands probe-damaged frames over unflagged, as lane_rx did before its
# half-frame check. The two-bank build reuses its frame store after two
# frames instead of four. The stale build keeps its frame offset while
# unlocked, as lane_rx did before it was cleared there.
lane-bench:
	@mkdir -p $(LANE_BUILD)
	flock $(LANE_BUILD)/bench.lock tb/lane/build_bench.sh $(LANE_BUILD)/normal
	flock $(LANE_BUILD)/bench.lock tb/lane/build_bench.sh $(LANE_BUILD)/inverted -GINVERT=1
	sed 's/frame_damaged <= damage_hold || damage_tail || upper_failed || half_failed;/frame_damaged <= damage_hold || damage_tail;/' \
	  rtl/lane/lane_rx.sv > $(LANE_BUILD)/lane_rx_unchecked.sv
	cmp -s rtl/lane/lane_rx.sv $(LANE_BUILD)/lane_rx_unchecked.sv && { echo "FAIL  unchecked build not planted"; exit 1; } || true
	flock $(LANE_BUILD)/bench.lock env LANE_RX=$(abspath $(LANE_BUILD)/lane_rx_unchecked.sv) \
	  tb/lane/build_bench.sh $(LANE_BUILD)/unchecked
	sed 's/write_bank   <= write_bank + 2.d1;/write_bank[0] <= !write_bank[0];/' \
	  rtl/lane/lane_rx.sv > $(LANE_BUILD)/lane_rx_two_banks.sv
	cmp -s rtl/lane/lane_rx.sv $(LANE_BUILD)/lane_rx_two_banks.sv && { echo "FAIL  two-bank build not planted"; exit 1; } || true
	flock $(LANE_BUILD)/bench.lock env LANE_RX=$(abspath $(LANE_BUILD)/lane_rx_two_banks.sv) \
	  tb/lane/build_bench.sh $(LANE_BUILD)/two-banks
	sed 's/if (idle || !lock_held && !lock_now) begin/if (idle) begin/' \
	  rtl/lane/lane_rx.sv > $(LANE_BUILD)/lane_rx_stale.sv
	cmp -s rtl/lane/lane_rx.sv $(LANE_BUILD)/lane_rx_stale.sv && { echo "FAIL  stale build not planted"; exit 1; } || true
	flock $(LANE_BUILD)/bench.lock env LANE_RX=$(abspath $(LANE_BUILD)/lane_rx_stale.sv) \
	  tb/lane/build_bench.sh $(LANE_BUILD)/stale

check-lane-lint:
	@mkdir -p $(LANE_BUILD)
	$(LANE_LINT) rtl/pkg/frame_pkg.sv rtl/lane/lane_rx.sv --top-module lane_rx
	$(LANE_LINT) rtl/lane/lane_handover.sv --top-module lane_handover
	$(LANE_LINT) $(LANE_CELLS) rtl/phy/ecp5/lane_phy.sv --top-module lane_phy
	sed 's/logic \[4:0\] beat_next;/logic [3:0] beat_next;/' rtl/lane/lane_rx.sv > $(LANE_BUILD)/lane_rx_narrow.sv
	cmp -s rtl/lane/lane_rx.sv $(LANE_BUILD)/lane_rx_narrow.sv && { echo "FAIL  lint fault not planted"; exit 1; } || true
	$(call lane_planted,$(LANE_LINT) rtl/pkg/frame_pkg.sv $(LANE_BUILD)/lane_rx_narrow.sv --top-module lane_rx,lint)

# Each scenario runs on the real line, then on its planted fault
LANE_SCENARIOS := rotations restarts relocks drift

$(addprefix check-lane-,$(LANE_SCENARIOS)): check-lane-%: lane-bench
	$(LANE_TB) $*
	$(call lane_planted,$(LANE_TB) $* --bad,$*)

# Relocks from beat 2 at 52 offsets of another shift and beat. No frame
# after a relock may reach the decoder unflagged with bits gathered before it,
# which the stale build does after every one of them.
check-lane-realign: lane-bench
	$(LANE_TB) realign
	$(call lane_planted,$(LANE_TB_STALE) realign,realign)
	grep -q 'after the lock at offset' $(LANE_BUILD)/planted-realign.log

# Lanes 5, 18 and 27: the receiver built with INVERT locks on an inverted
# line and fails on a straight one
check-lane-invert: lane-bench
	$(LANE_TB_INVERTED) rotations --invert
	$(LANE_TB_INVERTED) drift --invert
	$(call lane_planted,$(LANE_TB_INVERTED) rotations,invert)

# Probes failing at the edge of the eye under 30 ps/us of drift and line
# errors. Without the half-frame check the damaged frames reach the decoder
# unflagged, and the same run must fail.
check-lane-probes: lane-bench
	$(LANE_TB) probes
	$(call lane_planted,$(LANE_TB_UNCHECKED) probes,probes)

# Probes crossing the edge of the eye on a clean line and with 20 ps of edge
# jitter, at 7.5 ps/us with an interval of 53 frames and 30 ps/us with 13,
# over 200,000 frames each. Every frame that the lane does not flag must be
# the frame sent, codeword for codeword. The planted case adds a codeword to
# one unflagged frame, which the decoder would accept with a wrong word.
LANE_EDGE_SLOW := --rate=7.5 --interval=53 --frames=200000
LANE_EDGE_FAST := --rate=30 --interval=13 --frames=200000

check-lane-edge: lane-bench
	$(LANE_TB) edge $(LANE_EDGE_SLOW)
	$(LANE_TB) edge $(LANE_EDGE_FAST)
	$(LANE_TB) edge $(LANE_EDGE_SLOW) --jitter=20
	$(LANE_TB) edge $(LANE_EDGE_FAST) --jitter=20
	$(call lane_planted,$(LANE_TB) edge $(LANE_EDGE_SLOW) --bad,edge)
	grep -q 'corrupted by the testbench' $(LANE_BUILD)/planted-edge.log

# Frames lost to tracking at the default probe interval over 400,000 frames:
# at most 1 in 100,000 with no drift and 1,000 errors per million codewords,
# and at most 2 in 10,000 at the specification's largest drift of 0.05 ps/us,
# jumps included. The planted case probes on every frame, as the receiver did
# before the interval was a register.
check-lane-tracking: lane-bench
	$(LANE_TB) tracking --frames=400000 --errors=1000 --max-loss=1e-5
	$(LANE_TB) tracking --frames=400000 --rate=0.05 --max-loss=2e-4
	$(call lane_planted,$(LANE_TB) tracking --frames=400000 --errors=1000 --max-loss=1e-5 --interval=1,tracking)

# Every scenario checks that no bank of the frame store is written within
# 54 lane cycles (450 ns) of its toggle, the longest a decoder may take to
# read it. The two-bank receiver rewrites a bank 41 lane cycles after its
# toggle and must fail.
check-lane-store: lane-bench
	$(call lane_planted,$(LANE_TB_TWO_BANKS) relocks,store)
	grep -q 'frame store was written' $(LANE_BUILD)/planted-store.log

# Decisions that the receiver takes a cycle ahead, or holds in its state, are
# compared by the testbench with the terms they replaced. Each gets a wrong
# term planted in turn, run on a scenario that reaches it: move_idle from
# the next step count, the codeword check from the divider's inputs, the
# internal lock and the jump damage from the state, the clears of the
# verified reach, the passed probes and the probe side held outside TRACK,
# the frame marks held in SEARCH, and the beat offset encoded behind its
# register.
define lane_ahead
	sed '$(3)' rtl/lane/lane_rx.sv > $(LANE_BUILD)/ahead/$(1).sv
	cmp -s rtl/lane/lane_rx.sv $(LANE_BUILD)/ahead/$(1).sv && { echo "FAIL  $(1) fault not planted"; exit 1; } || true
	flock $(LANE_BUILD)/bench.lock env LANE_RX=$(abspath $(LANE_BUILD)/ahead/$(1).sv) tb/lane/build_bench.sh $(LANE_BUILD)/ahead/$(1)
	$(call lane_planted,$(LANE_BUILD)/ahead/$(1)/lane_tb $(2),ahead-$(1))
	grep -q 'taken ahead' $(LANE_BUILD)/planted-ahead-$(1).log
endef

check-lane-ahead: lane-bench
	@mkdir -p $(LANE_BUILD)/ahead
	$(LANE_TB) relocks
	$(LANE_TB) drift
	$(LANE_TB) probes
	$(call lane_ahead,idle,drift,s/(steps_now == 7.d1 \&\& !delay_move)/(steps_now == 7'"'"'d1)/)
	$(call lane_ahead,clean,probes,s/{remainder\[8\*i +: 7\]/{remainder[8*i + 1 +: 7]/)
	$(call lane_ahead,held,drift,s/assign lock_held *= state != SEARCH;/assign lock_held = state == TRACK;/)
	$(call lane_ahead,verified,drift,s/if (idle || state != TRACK) begin/if (idle || state == SEARCH) begin/)
	$(call lane_ahead,passes,relocks,s/if (idle || state != TRACK || nudge_now)/if (idle || nudge_now)/)
	$(call lane_ahead,side,relocks,s/if (idle || state == SEARCH)$$/if (idle)/)
	$(call lane_ahead,jump,drift,s/assign damage_hold = state == JUMP;/assign damage_hold = state == JUMP \&\& !move_idle;/)
	$(call lane_ahead,marks,relocks,s/if (idle || state == SEARCH) begin/if (idle) begin/)
	$(call lane_ahead,offset,relocks,s/offset_qualify\[0\] ? /offset_qualify[2] ? /)

# The lane path of the top-level testbench with the real decoder, on the
# seed that showed five unmarked wrong words from probes with neither line
# errors nor drift. Its planted fault alters the expected words of lane 3.
# The binary is our own, keyed on its sources, so that this check never
# builds into the directory of check-top-lanes while that runs alongside.
LANE_PATH_DIR = $(LANE_BUILD)/path
LANE_PATH_RUN = timeout 600 $(LANE_PATH_DIR)/tb_lane_path +scenario=lanes +free_hybrids +seed=3 +error_ppm=0 +drift_max=0

check-lane-path:
	@mkdir -p $(LANE_PATH_DIR)
	$(MAKE) --no-print-directory model-lib
	key=$$(cat $(TBLANES_RTL) $(TBTOP_PHY) tb/top/tb_lane_path.sv $(TBTOP_SV) $(TBTOP_CPP) $(TBTOP_HEADERS) $(MODEL_LIB) | sha1sum); \
	if [ "$$key" != "$$(cat $(LANE_PATH_DIR)/key 2>/dev/null)" ]; then \
	  rm -f $(LANE_PATH_DIR)/key; \
	  verilator $(TBTOP_VERILATOR_FLAGS) -DTB_LANE_PATH --Mdir $(LANE_PATH_DIR)/obj -o $(abspath $(LANE_PATH_DIR))/tb_lane_path \
	    -CFLAGS "-std=c++17 -O1 -I$(abspath model/include) -I$(abspath tb/top)" -LDFLAGS "$(abspath $(MODEL_LIB))" \
	    $(TBLANES_RTL) $(TBTOP_PHY) tb/top/tb_lane_path.sv $(TBTOP_SV) $(abspath $(TBTOP_CPP)) \
	    > $(LANE_PATH_DIR)/verilator.log 2>&1 || { tail -40 $(LANE_PATH_DIR)/verilator.log; exit 1; }; \
	  echo "$$key" > $(LANE_PATH_DIR)/key; \
	fi
	$(LANE_PATH_RUN) > $(LANE_PATH_DIR)/run.log 2>&1; echo "exit $$?" >> $(LANE_PATH_DIR)/run.log
	tail -3 $(LANE_PATH_DIR)/run.log
	grep -q '^PASS$$' $(LANE_PATH_DIR)/run.log && grep -q '^exit 0$$' $(LANE_PATH_DIR)/run.log
	$(LANE_PATH_RUN) +plant=hybrid > $(LANE_PATH_DIR)/plant.log 2>&1; echo "exit $$?" >> $(LANE_PATH_DIR)/plant.log
	grep -q 'planted fault caught' $(LANE_PATH_DIR)/plant.log && grep -q '^FAIL$$' $(LANE_PATH_DIR)/plant.log \
	  && ! grep -q '^exit 0$$' $(LANE_PATH_DIR)/plant.log && echo "planted hybrid fault caught"

# Per-lane budget from the requirements' 12,600 LUTs for 28 lanes. A copy of
# the report with an inflated LUT4 count must fail.
LANE_LUT_BUDGET := 450

check-lane-size:
	@mkdir -p $(LANE_BUILD)/size
	cd $(LANE_BUILD)/size && TMPDIR=/tmp yosys -q -l lane_rx.log -p "read_slang $(CURDIR)/rtl/pkg/frame_pkg.sv $(CURDIR)/rtl/lane/lane_rx.sv --top lane_rx; synth_ecp5 -top lane_rx; stat" > /dev/null
	$(PYTHON) tb/lane/lane_size.py $(LANE_BUILD)/size/lane_rx.log $(LANE_LUT_BUDGET)
	sed -E 's/^( +)[0-9]+( +LUT4 *)$$/\19999\2/' $(LANE_BUILD)/size/lane_rx.log > $(LANE_BUILD)/size/inflated.log
	$(call lane_planted,$(PYTHON) tb/lane/lane_size.py $(LANE_BUILD)/size/inflated.log $(LANE_LUT_BUDGET),size)

# Out-of-context place and route at a third above the lane and core clocks,
# outside CI. Seeds run side by side, reports go to $(LANE_BUILD)/ooc.
# LANE_OOC_UNITS=lane_rx times the receiver alone.
LANE_SEEDS := 1 2 3 4
LANE_OOC_UNITS := lane_rx lane_handover
LANE_OOC_FREQ_lane_rx := 160
LANE_OOC_FREQ_lane_handover := 107

lane-ooc:
	@mkdir -p $(LANE_BUILD)/ooc
	cd $(LANE_BUILD)/ooc && TMPDIR=/tmp yosys -q -l lane_rx_synth.log -p "read_slang $(CURDIR)/rtl/pkg/frame_pkg.sv $(CURDIR)/rtl/lane/lane_rx.sv --top lane_rx; synth_ecp5 -top lane_rx -json lane_rx.json; stat" > /dev/null
	cd $(LANE_BUILD)/ooc && TMPDIR=/tmp yosys -q -l lane_handover_synth.log -p "read_slang $(CURDIR)/rtl/lane/lane_handover.sv --top lane_handover; synth_ecp5 -top lane_handover -json lane_handover.json; stat" > /dev/null
	cd $(LANE_BUILD)/ooc && for seed in $(LANE_SEEDS); do \
	  $(foreach unit,$(LANE_OOC_UNITS),nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static --seed $$seed \
	    --json $(unit).json --freq $(LANE_OOC_FREQ_$(unit)) --report $(unit)_$$seed.json > $(unit)_$$seed.log 2>&1 &) \
	done; wait
	cd $(LANE_BUILD)/ooc && for unit in $(LANE_OOC_UNITS); do for seed in $(LANE_SEEDS); do \
	  grep -H "Max frequency" $${unit}_$$seed.log | tail -1 || { echo "FAIL  no timing in $${unit}_$$seed.log"; exit 1; }; \
	done; done
