# Core: merger, event builder, core registers and core top

CORE_BUILD  := $(BUILD)/core
MERGER_RTL  := rtl/core/merger_queue.sv rtl/core/event_packer.sv rtl/core/merger_side.sv rtl/core/merger.sv
MERGER_TB   := tb/core/merger_tb.cpp
CORE_TOP_RTL := rtl/pkg/frame_pkg.sv $(sort $(wildcard rtl/core/*.sv)) rtl/lane/lane_handover.sv \
                rtl/decoder/lane_decoder.sv rtl/decoder/cmd_encoder.sv
MERGER_RUNS := order gaps_and_down stall late long_record rate filler gap_corner stale_count stale_gap \
               gap_behind_wide burst one_hit_ahead hit_backlog late_one_hit

# The testbench is rebuilt whenever the sources' content changes, in a folder
# named by their hash, so file dates never matter. Two checks can ask for the
# same testbench at once, so the build holds a lock.
define core_verilate
	set -e; \
	hash=$$(cat $(2) | sha1sum | cut -c1-16); \
	dir=$(CORE_BUILD)/$(1)-$$hash; \
	mkdir -p $(CORE_BUILD); \
	( flock 9; \
	if [ ! -x $$dir/$(1) ]; then \
		rm -rf $$dir; \
		verilator --cc --exe --build -O2 -j 4 --top-module $(3) -Mdir $$dir $(2) -o $(1) > $$dir.log 2>&1 || \
			{ tail -30 $$dir.log; exit 1; }; \
	fi ) 9> $$dir.lock; \
	ln -sfn $$(basename $$dir) $(CORE_BUILD)/$(1)
endef

# A copy of the side stage changed by one sed script, with its testbench
define merger_side_plant
	mkdir -p $(MERGER_PLANT_DIR)
	sed $(2) rtl/core/merger_side.sv > $(MERGER_PLANT_DIR)/merger_side_$(1).sv
	! cmp -s rtl/core/merger_side.sv $(MERGER_PLANT_DIR)/merger_side_$(1).sv
	$(call core_verilate,merger_tb_$(1),$(filter-out rtl/core/merger_side.sv,$(MERGER_RTL)) \
		$(MERGER_PLANT_DIR)/merger_side_$(1).sv $(MERGER_TB),merger)
endef

.PHONY: core-merger-tb
core-merger-tb:
	mkdir -p $(CORE_BUILD)
	$(call core_verilate,merger_tb,$(MERGER_RTL) $(MERGER_TB),merger)

# Copies of the merger with one fix taken out again, each caught by its own
# directed scenario: the hit count read from the frozen header register, gap
# records taken in without the lowest-head guard and each replacing the
# record its lane holds, a close allowed on gap
# flags scanned for an earlier candidate, and a gap record taken in while its
# lane's header register still holds the previous header. The first plant
# is in the side stage, the others in the central merger. The last one
# writes a wrong gap end, which the check of the gap end row stops before
# the record compare sees it.
MERGER_PLANT_DIR := $(CORE_BUILD)/plant
MERGER_PLANTS    := stale_count stale_gap gaps_and_down

.PHONY: core-merger-plants
core-merger-plants:
	mkdir -p $(MERGER_PLANT_DIR)
	sed 's/seen_hits\[i\] *<= in_hits\[i\];/seen_hits[i] <= in_word[i][24:17] != 0;/' rtl/core/merger_side.sv \
		> $(MERGER_PLANT_DIR)/merger_side_stale_count.sv
	sed -e "s/ && lower_any == '0 &&$$/ \&\&/" -e "s/if (gap_write && (gap_valid & taking) == '0)/if (gap_write)/" \
		rtl/core/merger.sv > $(MERGER_PLANT_DIR)/merger_stale_gap.sv
	! grep -q "lower_any == '0 &&$$\|gap_valid & taking" $(MERGER_PLANT_DIR)/merger_stale_gap.sv
	sed 's/ && scan_candidate == seen_candidate);/);/' rtl/core/merger.sv \
		> $(MERGER_PLANT_DIR)/merger_gaps_and_down.sv
	sed "s/ && (gap_blocked & word_held) == '0//" rtl/core/merger.sv \
		> $(MERGER_PLANT_DIR)/merger_gap_behind_wide.sv
	! cmp -s rtl/core/merger_side.sv $(MERGER_PLANT_DIR)/merger_side_stale_count.sv
	set -e; for plant in stale_gap gaps_and_down gap_behind_wide; do \
		! cmp -s rtl/core/merger.sv $(MERGER_PLANT_DIR)/merger_$$plant.sv; \
	done
	$(call core_verilate,merger_tb_stale_count,$(filter-out rtl/core/merger_side.sv,$(MERGER_RTL)) \
		$(MERGER_PLANT_DIR)/merger_side_stale_count.sv $(MERGER_TB),merger)
	$(call core_verilate,merger_tb_stale_gap,$(filter-out rtl/core/merger.sv,$(MERGER_RTL)) \
		$(MERGER_PLANT_DIR)/merger_stale_gap.sv $(MERGER_TB),merger)
	$(call core_verilate,merger_tb_gaps_and_down,$(filter-out rtl/core/merger.sv,$(MERGER_RTL)) \
		$(MERGER_PLANT_DIR)/merger_gaps_and_down.sv $(MERGER_TB),merger)
	$(call core_verilate,merger_tb_gap_behind_wide,$(filter-out rtl/core/merger.sv,$(MERGER_RTL)) \
		$(MERGER_PLANT_DIR)/merger_gap_behind_wide.sv $(MERGER_TB),merger)

# The request queue holds at most one count a lane, and a queue pushed while
# full stops the simulation. A copy with room for two counts must stop on
# the order scenario.
.PHONY: core-merger-request-plant
core-merger-request-plant:
	mkdir -p $(MERGER_PLANT_DIR)
	sed 's/\.DEPTH(32)) request_queue/.DEPTH(2)) request_queue/' rtl/core/merger.sv \
		> $(MERGER_PLANT_DIR)/merger_request_depth.sv
	! cmp -s rtl/core/merger.sv $(MERGER_PLANT_DIR)/merger_request_depth.sv
	$(call core_verilate,merger_tb_request_depth,$(filter-out rtl/core/merger.sv,$(MERGER_RTL)) \
		$(MERGER_PLANT_DIR)/merger_request_depth.sv $(MERGER_TB),merger)

# The first-level pair compares are registered from the lane ports, beside
# the keys, and an assertion in the side stage checks each bit against its
# registered keys every cycle. A copy that compares the registered keys, so
# that every bit lags its keys by a cycle, must stop on it in the order
# scenario. Without the assertion that copy passes the scenario, because the
# lane compares hold every action until the candidate is the lowest head.
MERGER_PAIR_LATE := 's/head_key\[i\] = {head_tag\[32\*i +: 32\], head_is_gap\[i\]};/head_key[i] = {in_tag[i], in_gap[i]};/'

.PHONY: core-merger-pair-plant
core-merger-pair-plant:
	$(call merger_side_plant,pair_late,$(MERGER_PAIR_LATE))

# A copy of one merger source changed by one sed script, with its testbench
define merger_plant
	mkdir -p $(MERGER_PLANT_DIR)
	sed $(3) $(2) > $(MERGER_PLANT_DIR)/$(1).sv
	! cmp -s $(2) $(MERGER_PLANT_DIR)/$(1).sv
	$(call core_verilate,merger_tb_$(1),$(filter-out $(2),$(MERGER_RTL)) \
		$(MERGER_PLANT_DIR)/$(1).sv $(MERGER_TB),merger)
endef

# Registers that take a value a cycle early or late, each with an assertion,
# and a copy that breaks each one, given as plant:scenario:message. The
# groups' taking copy loads a cycle late, the gap end register (gap_end_top)
# loads two cycles after the decision instead of one, the scan reports a
# complete scan with a compare still in flight, and the packer's room flag
# forgets the write in flight. The side stages' first lane with hits is
# searched over every matched lane, hits or not. The credit register is
# summed with the parked word of the cycle before, and done_before takes a
# lane ahead as done whether its hit has come or not.
MERGER_TAKING_LATE       := 's/if (forcing_next)$$/if (forcing_copy)/'
MERGER_GAP_END_LATE      := 's/^    if (forcing)$$/    if (take_stage[1])/'
MERGER_COMPARE_IN_FLIGHT := 's/ \&\& !scan_comparing \&\&$$/ \&\&/'
MERGER_ROOM_IN_FLIGHT    := "s/(wr_free\[0\] || !wr_en)/1'b1/"
MERGER_FIRST_ANY_LANE    := 's/assign hit_match = match & seen_hits;/assign hit_match = match;/'
MERGER_CREDIT_LATE       := "s/5'(parked_next);$$/5'(parked_valid);/"
MERGER_DONE_UNTAKEN      := 's/moving ? ahead \&\& ahead_single \&\& ahead_taken :/moving ? ahead \&\& ahead_single :/'
MERGER_CYCLE_PLANTS      := taking_late:gaps_and_down:taking.copy.of.lanes \
                            gap_end_late:gaps_and_down:gap.end.[0-9a-f]*.written.for.lane \
                            compare_in_flight:gaps_and_down:gap.flags.of.lane \
                            room_in_flight:long_record:write.emitted.with.wr_free \
                            first_any_lane:order:first.lane.with.hits \
                            credit_late:one_hit_ahead:credit.register \
                            done_untaken:one_hit_ahead:done_before.register

.PHONY: core-merger-cycle-plants
core-merger-cycle-plants:
	$(call merger_plant,taking_late,rtl/core/merger_side.sv,$(MERGER_TAKING_LATE))
	$(call merger_plant,gap_end_late,rtl/core/merger.sv,$(MERGER_GAP_END_LATE))
	$(call merger_plant,compare_in_flight,rtl/core/merger.sv,$(MERGER_COMPARE_IN_FLIGHT))
	$(call merger_plant,room_in_flight,rtl/core/event_packer.sv,$(MERGER_ROOM_IN_FLIGHT))
	$(call merger_plant,first_any_lane,rtl/core/merger_side.sv,$(MERGER_FIRST_ANY_LANE))
	$(call merger_plant,credit_late,rtl/core/merger.sv,$(MERGER_CREDIT_LATE))
	$(call merger_plant,done_untaken,rtl/core/merger.sv,$(MERGER_DONE_UNTAKEN))

# Copies of the hit requester with one fault each, given as plant:scenario.
# The sent stage is not relabelled when the lane ahead becomes current, the
# parked word leaves in the cycle the current lane finishes, the request
# stays on the last lane while nothing waits, and a drop's serve entry takes
# the lowest lane of the match instead of the dropped lane. The credit plant
# leaves out the two older requests in flight, both from the registered sum
# and from the sum that checks it, and must overfill the hit FIFO.
MERGER_HIT_PLANTS := relabel:one_hit_ahead unpark:one_hit_ahead held:one_hit_ahead \
                     drop_first:late_one_hit credit:hit_backlog

.PHONY: core-merger-hit-plants
core-merger-hit-plants:
	mkdir -p $(MERGER_PLANT_DIR)
	sed 's/sent_current  <= moving ? ahead && hit_ahead : hit_current;/sent_current  <= hit_current;/' \
		rtl/core/merger.sv > $(MERGER_PLANT_DIR)/merger_relabel.sv
	sed 's/assign unpark   = parked_valid && !ahead;/assign unpark   = parked_valid \&\& (!ahead || lane_done);/' \
		rtl/core/merger.sv > $(MERGER_PLANT_DIR)/merger_unpark.sv
	sed 's/ask = ahead ? ahead_pick : next_lane & {28{next_available}};/ask = ahead ? ahead_pick : next_available ? next_lane : serve_pick;/' \
		rtl/core/merger.sv > $(MERGER_PLANT_DIR)/merger_held.sv
	sed 's/serve_lanes & (chosen_first | {28{do_drop}})/serve_lanes \& chosen_first/' \
		rtl/core/merger.sv > $(MERGER_PLANT_DIR)/merger_drop_first.sv
	sed -e "s/ + 5'(asked_before) + 5'(asked_earlier) +/ +/" -e "s/ + 5'(asking) + 5'(asked_before) +$$/ +/" \
		rtl/core/merger.sv > $(MERGER_PLANT_DIR)/merger_credit.sv
	test $$(diff rtl/core/merger.sv $(MERGER_PLANT_DIR)/merger_credit.sv | grep -c '^>') -eq 2
	for plant in relabel unpark held drop_first credit; do \
		if cmp -s rtl/core/merger.sv $(MERGER_PLANT_DIR)/merger_$$plant.sv; then \
			echo "plant $$plant left the merger unchanged"; exit 1; fi; \
	done
	$(call core_verilate,merger_tb_relabel,$(filter-out rtl/core/merger.sv,$(MERGER_RTL)) \
		$(MERGER_PLANT_DIR)/merger_relabel.sv $(MERGER_TB),merger)
	$(call core_verilate,merger_tb_unpark,$(filter-out rtl/core/merger.sv,$(MERGER_RTL)) \
		$(MERGER_PLANT_DIR)/merger_unpark.sv $(MERGER_TB),merger)
	$(call core_verilate,merger_tb_held,$(filter-out rtl/core/merger.sv,$(MERGER_RTL)) \
		$(MERGER_PLANT_DIR)/merger_held.sv $(MERGER_TB),merger)
	$(call core_verilate,merger_tb_drop_first,$(filter-out rtl/core/merger.sv,$(MERGER_RTL)) \
		$(MERGER_PLANT_DIR)/merger_drop_first.sv $(MERGER_TB),merger)
	$(call core_verilate,merger_tb_credit,$(filter-out rtl/core/merger.sv,$(MERGER_RTL)) \
		$(MERGER_PLANT_DIR)/merger_credit.sv $(MERGER_TB),merger)

# Every scenario must pass. A run with one output entry corrupted must fail,
# which shows that the record checker looks at the bytes, and so must each
# planted copy on its scenario.
CHECKS += core_merger
check-core_merger: core-merger-tb core-merger-plants core-merger-request-plant core-merger-pair-plant \
                   core-merger-hit-plants core-merger-cycle-plants
	set -e; for run in $(MERGER_RUNS); do \
		$(CORE_BUILD)/merger_tb/merger_tb $$run > $(CORE_BUILD)/merger_$$run.log 2>&1 || \
			{ tail -20 $(CORE_BUILD)/merger_$$run.log; exit 1; }; \
		tail -2 $(CORE_BUILD)/merger_$$run.log; \
	done
	if $(CORE_BUILD)/merger_tb/merger_tb order 100 > $(CORE_BUILD)/merger_corrupt.log 2>&1; then \
		echo "corrupted entry was not caught"; exit 1; fi
	grep -q '^FAIL order' $(CORE_BUILD)/merger_corrupt.log
	@echo "corrupted entry caught"
	set -e; for plant in $(MERGER_PLANTS); do \
		if $(CORE_BUILD)/merger_tb_$$plant/merger_tb_$$plant $$plant > $(MERGER_PLANT_DIR)/$$plant.log 2>&1; then \
			echo "planted $$plant fault was not caught"; exit 1; fi; \
		grep -q "^FAIL $$plant" $(MERGER_PLANT_DIR)/$$plant.log; \
		echo "planted $$plant fault caught"; \
	done
	if $(CORE_BUILD)/merger_tb_gap_behind_wide/merger_tb_gap_behind_wide gap_behind_wide \
		> $(MERGER_PLANT_DIR)/gap_behind_wide.log 2>&1; then \
		echo "planted gap_behind_wide fault was not caught"; exit 1; fi
	grep -q 'Assertion failed.*gap end [0-9a-f]* written for lane' $(MERGER_PLANT_DIR)/gap_behind_wide.log
	@echo "planted gap_behind_wide fault caught"
	if $(CORE_BUILD)/merger_tb_request_depth/merger_tb_request_depth order \
		> $(MERGER_PLANT_DIR)/request_depth.log 2>&1; then \
		echo "full request queue was not caught"; exit 1; fi
	grep -q 'push into a full queue of 2 entries' $(MERGER_PLANT_DIR)/request_depth.log
	@echo "full request queue caught"
	if $(CORE_BUILD)/merger_tb_pair_late/merger_tb_pair_late order > $(MERGER_PLANT_DIR)/pair_late.log 2>&1; then \
		echo "late pair compare was not caught"; exit 1; fi
	grep -q 'pair_precedes\[[0-9]\] differs from the keys of lanes' $(MERGER_PLANT_DIR)/pair_late.log
	@echo "late pair compare caught"
	set -e; for pair in $(MERGER_HIT_PLANTS); do \
		plant=$${pair%%:*}; run=$${pair#*:}; \
		if $(CORE_BUILD)/merger_tb_$$plant/merger_tb_$$plant $$run > $(MERGER_PLANT_DIR)/$$plant.log 2>&1; then \
			echo "planted $$plant fault was not caught by $$run"; exit 1; fi; \
		grep -q -e "^FAIL $$run" -e 'push into a full queue of 8 entries' $(MERGER_PLANT_DIR)/$$plant.log; \
		echo "planted $$plant fault caught by $$run"; \
	done
	grep -q 'push into a full queue of 8 entries' $(MERGER_PLANT_DIR)/credit.log
	set -e; for plant in $(MERGER_CYCLE_PLANTS); do \
		name=$${plant%%:*}; rest=$${plant#*:}; run=$${rest%%:*}; message=$${rest#*:}; \
		if $(CORE_BUILD)/merger_tb_$$name/merger_tb_$$name $$run > $(MERGER_PLANT_DIR)/$$name.log 2>&1; then \
			echo "planted $$name fault was not caught by $$run"; exit 1; fi; \
		grep -q "Assertion failed.*$$message" $(MERGER_PLANT_DIR)/$$name.log; \
		echo "planted $$name fault caught by $$run"; \
	done

# Gap records of one lane against fragments of other lanes hidden behind
# their own lane's gap record. A run with every missing mask cleared must
# fail on the gap checker, at an event that the merger marks correctly.
MERGER_GAP_CASE := tests/cases/merger_gap_order.txt

CHECKS += core_merger_gap_order
check-core_merger_gap_order: core-merger-tb
	$(CORE_BUILD)/merger_tb/merger_tb case $(MERGER_GAP_CASE) clear-missing > $(CORE_BUILD)/gap_order_cleared.log 2>&1; \
		test $$? -eq 1 || { tail -20 $(CORE_BUILD)/gap_order_cleared.log; exit 1; }
	grep -q '^ERROR gap record (300, 310\] of lane 25 not marked in event tag 305' $(CORE_BUILD)/gap_order_cleared.log
	@echo "cleared missing mask caught"
	$(CORE_BUILD)/merger_tb/merger_tb case $(MERGER_GAP_CASE) > $(CORE_BUILD)/gap_order.log 2>&1 || \
		{ tail -20 $(CORE_BUILD)/gap_order.log; exit 1; }
	tail -2 $(CORE_BUILD)/gap_order.log

# Gap records at the same A on two lanes and on both sides, a record and a
# fragment at the same tag, and a down lane with its record at head. A run
# with every missing mask cleared must fail on the gap checker.
MERGER_KEY_CASE := tests/cases/merger_gap_key_order.txt

CHECKS += core_merger_gap_key_order
check-core_merger_gap_key_order: core-merger-tb
	$(CORE_BUILD)/merger_tb/merger_tb case $(MERGER_KEY_CASE) clear-missing > $(CORE_BUILD)/gap_key_order_cleared.log 2>&1; \
		test $$? -eq 1 || { tail -20 $(CORE_BUILD)/gap_key_order_cleared.log; exit 1; }
	grep -q '^ERROR gap record (100, 110\] of lane 3 not marked in event tag 107' $(CORE_BUILD)/gap_key_order_cleared.log
	@echo "cleared missing mask caught"
	$(CORE_BUILD)/merger_tb/merger_tb case $(MERGER_KEY_CASE) > $(CORE_BUILD)/gap_key_order.log 2>&1 || \
		{ tail -20 $(CORE_BUILD)/gap_key_order.log; exit 1; }
	tail -2 $(CORE_BUILD)/gap_key_order.log

# The 2.8 words an event of the burst as single-hit fragments, one or two
# lanes an event. The merger must write 3.74 bytes a cycle, as for the
# header-only events of the burst run, or the lanes reach the busy level
# within the 500 us.
CHECKS += core_merger_burst_single_hit
check-core_merger_burst_single_hit: core-merger-tb
	$(CORE_BUILD)/merger_tb/merger_tb burst_single_hit > $(CORE_BUILD)/merger_burst_single_hit.log 2>&1 || \
		{ tail -20 $(CORE_BUILD)/merger_burst_single_hit.log; exit 1; }
	tail -2 $(CORE_BUILD)/merger_burst_single_hit.log

# Every lane holds a gap record at its head at once, as after a lane reset
# of both sides, so the candidate can only come from the gap records. A copy
# of the side stage that keeps gap records out of the candidate tree must
# stall on it, and a run with every missing mask cleared must fail on the gap
# checker.
MERGER_EVERY_GAP_CASE := tests/cases/merger_every_lane_gap.txt

MERGER_GAP_OUTSIDE := 's/in_valid\[i\] && !refresh_copy\[i\], in_tag/in_valid[i] \&\& !in_gap[i] \&\& !refresh_copy[i], in_tag/'

CHECKS += core_merger_every_lane_gap
check-core_merger_every_lane_gap: core-merger-tb
	$(call merger_side_plant,gap_outside,$(MERGER_GAP_OUTSIDE))
	$(CORE_BUILD)/merger_tb_gap_outside/merger_tb_gap_outside case $(MERGER_EVERY_GAP_CASE) \
		> $(MERGER_PLANT_DIR)/every_lane_gap_outside.log 2>&1; \
		test $$? -eq 1 || { tail -20 $(MERGER_PLANT_DIR)/every_lane_gap_outside.log; exit 1; }
	grep -q '^ERROR run did not finish' $(MERGER_PLANT_DIR)/every_lane_gap_outside.log
	@echo "gap records outside the candidate tree caught"
	$(CORE_BUILD)/merger_tb/merger_tb case $(MERGER_EVERY_GAP_CASE) clear-missing > $(CORE_BUILD)/every_lane_gap_cleared.log 2>&1; \
		test $$? -eq 1 || { tail -20 $(CORE_BUILD)/every_lane_gap_cleared.log; exit 1; }
	grep -q '^ERROR gap record (111, 125\] of lane 1 not marked in event tag 125' $(CORE_BUILD)/every_lane_gap_cleared.log
	@echo "cleared missing mask caught"
	$(CORE_BUILD)/merger_tb/merger_tb case $(MERGER_EVERY_GAP_CASE) > $(CORE_BUILD)/every_lane_gap.log 2>&1 || \
		{ tail -20 $(CORE_BUILD)/every_lane_gap.log; exit 1; }
	tail -2 $(CORE_BUILD)/every_lane_gap.log

# The side stages' operand copies must survive synthesis as flip-flops of
# their own, one of each a side, besides the central copy, and so must the
# groups' copies of forcing, taking and refresh, one a group or a lane. A
# copy of the side stage without keep on the copies' flip-flops must fail,
# because Yosys then merges the two sides' copies.
MERGER_COPIES_DIR := $(CORE_BUILD)/copies
MERGER_COPY_COUNT  = $(foreach pair,candidate_copy:66 operand_copy:64 hold_copy:2 close_copy:2 \
                       candidate_compared:34 hold_compared:1 forcing_copy:8 taking_copy:28 refresh_copy:28, \
                       select -assert-count $(lastword $(subst :, ,$(pair))) \
                       w:*$(firstword $(subst :, ,$(pair)))* %ci1:+TRELLIS_FF[Q] t:TRELLIS_FF %i;)

CHECKS += core_merger_copies
check-core_merger_copies:
	mkdir -p $(MERGER_COPIES_DIR)
	sed '/^ *(\* keep \*)$$/d' rtl/core/merger_side.sv > $(MERGER_COPIES_DIR)/merger_side.sv
	! cmp -s rtl/core/merger_side.sv $(MERGER_COPIES_DIR)/merger_side.sv
	if TMPDIR=/tmp yosys -q -l $(MERGER_COPIES_DIR)/planted.log -p "read_slang \
		$(filter-out rtl/core/merger_side.sv,$(MERGER_RTL)) $(MERGER_COPIES_DIR)/merger_side.sv --top merger; \
		synth_ecp5 -top merger -abc9; $(MERGER_COPY_COUNT)" > /dev/null 2>&1; then \
		echo "copies without keep were not merged"; exit 1; fi
	grep -q 'Assertion failed: selection contains' $(MERGER_COPIES_DIR)/planted.log
	@echo "merged copies caught"
	TMPDIR=/tmp yosys -q -l $(MERGER_COPIES_DIR)/merger.log -p "read_slang $(MERGER_RTL) --top merger; \
		synth_ecp5 -top merger -abc9; $(MERGER_COPY_COUNT)" > /dev/null
	@echo "every operand copy kept"

# Each side_read must decode its lane select into 14 flip-flops of its own.
# A copy whose select never loads must fail.
READ_SELECT_DIR   := $(CORE_BUILD)/read_select
READ_SELECT_COUNT := select -assert-count 14 w:*lane_hot* %ci1:+TRELLIS_FF[Q] t:TRELLIS_FF %i

CHECKS += core_read_select
check-core_read_select:
	mkdir -p $(READ_SELECT_DIR)
	sed 's/^    if (req) begin$$/    if (1'"'"'b0) begin/' rtl/core/side_read.sv > $(READ_SELECT_DIR)/side_read.sv
	! cmp -s rtl/core/side_read.sv $(READ_SELECT_DIR)/side_read.sv
	if TMPDIR=/tmp yosys -q -l $(READ_SELECT_DIR)/planted.log -p "read_slang $(READ_SELECT_DIR)/side_read.sv \
		--top side_read; synth_ecp5 -top side_read -abc9; $(READ_SELECT_COUNT)" > /dev/null 2>&1; then \
		echo "side_read without its select flip-flops not caught"; exit 1; fi
	grep -q 'Assertion failed: selection contains' $(READ_SELECT_DIR)/planted.log
	@echo "side_read without its select flip-flops caught"
	TMPDIR=/tmp yosys -q -l $(READ_SELECT_DIR)/side_read.log -p "read_slang rtl/core/side_read.sv --top side_read; \
		synth_ecp5 -top side_read -abc9; $(READ_SELECT_COUNT)" > /dev/null
	@echo "lane select flip-flops kept"

# Decoder marking across a core reset, and a copy with the reset value of
# the previous-frame flag put back to zero, which must fail
DECODER_RESET_DIR := $(CORE_BUILD)/decoder_reset
DECODER_RESET_SRC := rtl/pkg/frame_pkg.sv rtl/decoder/lane_decoder.sv tb/core/decoder_reset_tb.sv

CHECKS += core_decoder_reset
check-core_decoder_reset:
	mkdir -p $(DECODER_RESET_DIR)
	sed "s/previous_bad      <= 1'b1;/previous_bad      <= 1'b0;/" rtl/decoder/lane_decoder.sv \
		> $(DECODER_RESET_DIR)/lane_decoder_planted.sv
	! cmp -s rtl/decoder/lane_decoder.sv $(DECODER_RESET_DIR)/lane_decoder_planted.sv
	iverilog -g2012 -o $(DECODER_RESET_DIR)/tb $(DECODER_RESET_SRC)
	iverilog -g2012 -o $(DECODER_RESET_DIR)/tb_planted \
		$(subst rtl/decoder/lane_decoder.sv,$(DECODER_RESET_DIR)/lane_decoder_planted.sv,$(DECODER_RESET_SRC))
	vvp -n $(DECODER_RESET_DIR)/tb_planted > $(DECODER_RESET_DIR)/planted.log 2>&1 || true
	grep -q '^FAIL decoder_reset' $(DECODER_RESET_DIR)/planted.log
	@echo "planted reset fault caught"
	vvp -n $(DECODER_RESET_DIR)/tb | tee $(DECODER_RESET_DIR)/run.log | tail -2
	grep -q '^PASS decoder_reset' $(DECODER_RESET_DIR)/run.log

# Register map read back over every lane of both sides; a changed source
# must fail, and so must a copy whose side stage takes the mirrored lane, one
# whose side stage takes the field of offset 9 for offset 10, one whose
# final stage reads side 0 twice and one that answers a lane read at the
# time of the other reads, and one whose probe interval is a frame too long
CORE_REGS_RTL   := rtl/core/core_regs.sv rtl/core/side_read.sv
CORE_REGS_PLANT := $(CORE_BUILD)/core_regs_plant

CHECKS += core_regs
check-core_regs:
	mkdir -p $(CORE_REGS_PLANT)
	iverilog -g2012 -o $(CORE_BUILD)/core_regs_tb $(CORE_REGS_RTL) tb/core/core_regs_tb.sv
	vvp -n $(CORE_BUILD)/core_regs_tb | tee $(CORE_BUILD)/core_regs.log | tail -2
	grep -q '^PASS core_regs' $(CORE_BUILD)/core_regs.log
	vvp -n $(CORE_BUILD)/core_regs_tb +corrupt > $(CORE_BUILD)/core_regs_corrupt.log 2>&1
	grep -q '^FAIL core_regs' $(CORE_BUILD)/core_regs_corrupt.log
	@echo "changed source caught"
	sed 's/{FIELD_BITS{lane_hot\[i\]}}/{FIELD_BITS{lane_hot[LANES-1-i]}}/' rtl/core/side_read.sv \
		> $(CORE_REGS_PLANT)/side_read.sv
	! cmp -s rtl/core/side_read.sv $(CORE_REGS_PLANT)/side_read.sv
	iverilog -g2012 -o $(CORE_REGS_PLANT)/mirror rtl/core/core_regs.sv $(CORE_REGS_PLANT)/side_read.sv \
		tb/core/core_regs_tb.sv
	sed "s/offset == 4'd10,/offset == 4'd9,/" rtl/core/side_read.sv > $(CORE_REGS_PLANT)/side_read_field.sv
	! cmp -s rtl/core/side_read.sv $(CORE_REGS_PLANT)/side_read_field.sv
	iverilog -g2012 -o $(CORE_REGS_PLANT)/field rtl/core/core_regs.sv $(CORE_REGS_PLANT)/side_read_field.sv \
		tb/core/core_regs_tb.sv
	sed 's/side_word\[32 +: 32\]/side_word[0 +: 32]/' rtl/core/core_regs.sv \
		> $(CORE_REGS_PLANT)/core_regs_side.sv
	! cmp -s rtl/core/core_regs.sv $(CORE_REGS_PLANT)/core_regs_side.sv
	iverilog -g2012 -o $(CORE_REGS_PLANT)/side $(CORE_REGS_PLANT)/core_regs_side.sv rtl/core/side_read.sv \
		tb/core/core_regs_tb.sv
	sed 's/lane_read \&\& !we ? access_three : access_two/access_two/' rtl/core/core_regs.sv \
		> $(CORE_REGS_PLANT)/core_regs_early.sv
	! cmp -s rtl/core/core_regs.sv $(CORE_REGS_PLANT)/core_regs_early.sv
	iverilog -g2012 -o $(CORE_REGS_PLANT)/early $(CORE_REGS_PLANT)/core_regs_early.sv rtl/core/side_read.sv \
		tb/core/core_regs_tb.sv
	sed "s/17'(probe_frames) + 17'd1 >= 17'(probe_interval)/17'(probe_frames) >= 17'(probe_interval)/" \
		rtl/core/core_regs.sv > $(CORE_REGS_PLANT)/core_regs_probe.sv
	! cmp -s rtl/core/core_regs.sv $(CORE_REGS_PLANT)/core_regs_probe.sv
	iverilog -g2012 -o $(CORE_REGS_PLANT)/probe $(CORE_REGS_PLANT)/core_regs_probe.sv rtl/core/side_read.sv \
		tb/core/core_regs_tb.sv
	set -e; for plant in mirror field side early probe; do \
		vvp -n $(CORE_REGS_PLANT)/$$plant > $(CORE_REGS_PLANT)/$$plant.log 2>&1; \
		grep -q '^FAIL core_regs' $(CORE_REGS_PLANT)/$$plant.log; \
		echo "planted $$plant fault caught"; \
	done

# Lane status read through core_top on both sides; a copy of core_top whose
# sides take each other's lane select must fail, and so must one whose side
# crossing counters advance on the wrong phase
CORE_TOP_READ := $(CORE_BUILD)/top_read

CHECKS += core_top_read
check-core_top_read:
	mkdir -p $(CORE_TOP_READ)
	sed "s/\.FIRST_LANE(5'(FIRST))) read (/.FIRST_LANE(5'(14 - FIRST))) read (/" rtl/core/core_top.sv \
		> $(CORE_TOP_READ)/core_top.sv
	! cmp -s rtl/core/core_top.sv $(CORE_TOP_READ)/core_top.sv
	verilator --binary --timing -Wno-fatal -O1 -j 3 --top-module core_top_read_tb -Mdir $(CORE_TOP_READ)/good \
		$(CORE_TOP_RTL) tb/core/core_top_read_tb.sv -o tb > $(CORE_TOP_READ)/good.log 2>&1 || \
		{ tail -30 $(CORE_TOP_READ)/good.log; exit 1; }
	verilator --binary --timing -Wno-fatal -O1 -j 3 --top-module core_top_read_tb -Mdir $(CORE_TOP_READ)/planted \
		$(filter-out rtl/core/core_top.sv,$(CORE_TOP_RTL)) $(CORE_TOP_READ)/core_top.sv tb/core/core_top_read_tb.sv \
		-o tb > $(CORE_TOP_READ)/planted.log 2>&1 || { tail -30 $(CORE_TOP_READ)/planted.log; exit 1; }
	$(CORE_TOP_READ)/good/tb > $(CORE_TOP_READ)/good-run.log 2>&1
	grep -v '^- ' $(CORE_TOP_READ)/good-run.log | tail -1
	grep -q '^PASS core_top_read' $(CORE_TOP_READ)/good-run.log
	$(CORE_TOP_READ)/planted/tb > $(CORE_TOP_READ)/planted-run.log 2>&1 || true
	grep -q '^FAIL core_top_read' $(CORE_TOP_READ)/planted-run.log
	@echo "planted side swap caught"
	tb/systx/run_mutant.sh $(CORE_TOP_READ)/bx-copy rtl/core/core_top.sv 's/else if (slot_phase\[0\])$$/else if (slot_phase[1])/' \
		core_top_read_tb -- $(CORE_TOP_RTL) tb/core/core_top_read_tb.sv --
	grep -q 'crossing count .* apart from bx_count' $(CORE_TOP_READ)/bx-copy/run.log

# One lane's buffer level read over the register bus with the merger
# stopped. WORDS_HELD and MOST_WORDS_HELD must count every word held, the
# fragment at the head too, and LANE_BUSY must rise with the 1,480th word
# and fall at 1,400. A copy of the splitter whose levels are a word high
# must fail at both, and so must a run expecting 100 words too many.
WORDS_HELD_DIR := $(CORE_BUILD)/words_held
WORDS_HELD_SRC := $(CORE_TOP_RTL) tb/core/words_held_tb.sv

CHECKS += core_words_held
check-core_words_held:
	mkdir -p $(WORDS_HELD_DIR)
	sed -e "s/BUSY_SET   = 11'd1480;/BUSY_SET   = 11'd1481;/" -e "s/BUSY_CLEAR = 11'd1400;/BUSY_CLEAR = 11'd1401;/" \
		rtl/core/lane_splitter.sv > $(WORDS_HELD_DIR)/lane_splitter.sv
	grep -q "BUSY_SET   = 11'd1481;" $(WORDS_HELD_DIR)/lane_splitter.sv
	grep -q "BUSY_CLEAR = 11'd1401;" $(WORDS_HELD_DIR)/lane_splitter.sv
	verilator --binary --timing -Wno-fatal -O1 -j 3 --top-module words_held_tb -Mdir $(WORDS_HELD_DIR)/good \
		$(WORDS_HELD_SRC) -o tb > $(WORDS_HELD_DIR)/good.log 2>&1 || { tail -30 $(WORDS_HELD_DIR)/good.log; exit 1; }
	verilator --binary --timing -Wno-fatal -O1 -j 3 --top-module words_held_tb -Mdir $(WORDS_HELD_DIR)/planted \
		$(subst rtl/core/lane_splitter.sv,$(WORDS_HELD_DIR)/lane_splitter.sv,$(WORDS_HELD_SRC)) -o tb \
		> $(WORDS_HELD_DIR)/planted.log 2>&1 || { tail -30 $(WORDS_HELD_DIR)/planted.log; exit 1; }
	timeout 300 $(WORDS_HELD_DIR)/planted/tb > $(WORDS_HELD_DIR)/planted-run.log 2>&1 || true
	grep -q '^FAIL words_held' $(WORDS_HELD_DIR)/planted-run.log
	grep -q 'LANE_BUSY bit 19 reads 0 with 1480 words held' $(WORDS_HELD_DIR)/planted-run.log
	grep -q 'LANE_BUSY bit 19 reads 0 with 1401 words held' $(WORDS_HELD_DIR)/planted-run.log
	@echo "busy levels a word high caught"
	timeout 300 $(WORDS_HELD_DIR)/good/tb +plant=1 > $(WORDS_HELD_DIR)/plant-run.log 2>&1 || true
	grep -q '^FAIL words_held' $(WORDS_HELD_DIR)/plant-run.log
	grep -q 'WORDS_HELD reads [0-9]* with 104 words held' $(WORDS_HELD_DIR)/plant-run.log
	@echo "wrong expected WORDS_HELD caught"
	timeout 300 $(WORDS_HELD_DIR)/good/tb > $(WORDS_HELD_DIR)/run.log 2>&1 || true
	grep '^ERROR\|^PASS\|^FAIL' $(WORDS_HELD_DIR)/run.log | tail -12
	grep -q '^PASS words_held' $(WORDS_HELD_DIR)/run.log

CHECKS += core_lint
check-core_lint:
	verilator --lint-only -Wall --top-module merger $(MERGER_RTL)
	verilator --lint-only -Wall rtl/core/bx_counter.sv
	verilator --lint-only -Wall rtl/core/core_regs.sv
	verilator --lint-only -Wall rtl/core/side_read.sv
	TMPDIR=/tmp yosys -q -p "read_slang $(MERGER_RTL) rtl/core/bx_counter.sv $(CORE_REGS_RTL); \
		hierarchy -check -top merger"
	verilator --lint-only -Wall --top-module core_top $(CORE_TOP_RTL)
	TMPDIR=/tmp yosys -q -p "read_slang $(CORE_TOP_RTL) --top core_top; hierarchy -check -top core_top"

# Merger and packer, and the register block, alone out of context at a third
# above the core clock, four seeds side by side unless OOC_SEEDS names
# fewer. Outside CI.
OOC_CORE  := $(CORE_BUILD)/ooc
OOC_SEEDS ?= 1 2 3 4

define core_ooc
	mkdir -p $(OOC_CORE)
	TMPDIR=/tmp yosys -q -l $(OOC_CORE)/$(1).log -p "read_slang $(2) --top $(1); \
		synth_ecp5 -top $(1) -abc9 -json $(OOC_CORE)/$(1).json"
	for seed in $(OOC_SEEDS); do \
		nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static \
			--json $(OOC_CORE)/$(1).json --freq 107 --seed $$seed \
			--report $(OOC_CORE)/$(1)-seed$$seed.json --log $(OOC_CORE)/$(1)-seed$$seed.log > /dev/null 2>&1 & \
	done; wait
	$(PYTHON) flow/ooc_summary.py 107 $(foreach seed,$(OOC_SEEDS),$(OOC_CORE)/$(1)-seed$(seed).json)
endef

.PHONY: ooc-merger ooc-core-regs
ooc-merger:
	$(call core_ooc,merger,$(MERGER_RTL))

ooc-core-regs:
	$(call core_ooc,core_regs,rtl/core/core_regs.sv)
