# Decoder, splitter, fragment buffer and counter bank

LANECORE_BUILD   := $(BUILD)/lanecore
LANECORE_PKG     := rtl/pkg/frame_pkg.sv
LANECORE_DECODER := rtl/decoder/lane_decoder.sv
LANECORE_CORE    := rtl/core/lane_splitter.sv rtl/core/frag_buffer.sv rtl/core/counter_bank.sv
LANECORE_RTL     := $(LANECORE_PKG) $(LANECORE_DECODER) $(LANECORE_CORE)

# Verilate one testbench: name, top module, sources. The build folder is named
# by the sources' hash, so a changed source rebuilds and file dates never
# matter.
define lanecore_verilate
	set -e; \
	hash=$$(cat $(3) mk/lanecore.mk | sha1sum | cut -c1-16); \
	dir=$(LANECORE_BUILD)/$(1)-$$hash; \
	if [ ! -x $$dir/$(1) ]; then \
		rm -rf $$dir; mkdir -p $(LANECORE_BUILD); \
		verilator --binary --timing -Wno-fatal -O2 -j 4 --top-module $(2) -Mdir $$dir $(3) -o $(1) \
			> $$dir.log 2>&1 || { tail -30 $$dir.log; exit 1; }; \
	fi; \
	ln -sfn $$(basename $$dir) $(LANECORE_BUILD)/$(1)
endef

# Copy a source with one line changed and fail if the pattern was not found:
# source, pattern, replacement, output
define lanecore_mutate
	mkdir -p $(dir $(4))
	sed 's/$(2)/$(3)/' $(1) > $(4)
	! cmp -s $(1) $(4) || { echo "mutation of $(1) found nothing to change"; exit 1; }
endef

# Lint under Verilator, and under Icarus with no message at all. A copy
# with an unused signal must fail the Verilator lint.
CHECKS += lanecore-lint
check-lanecore-lint:
	verilator --lint-only -Wall --top-module lane_decoder $(LANECORE_PKG) $(LANECORE_DECODER)
	verilator --lint-only -Wall --top-module lane_decoder -GSHARED_TABLE=1 $(LANECORE_PKG) $(LANECORE_DECODER)
	verilator --lint-only -Wall --top-module decoder_pair $(LANECORE_PKG) $(LANECORE_DECODER)
	verilator --lint-only -Wall --top-module syndrome_table $(LANECORE_PKG) $(LANECORE_DECODER)
	verilator --lint-only -Wall --top-module counter_bank rtl/core/counter_bank.sv
	verilator --lint-only -Wall --top-module side_splitter $(LANECORE_PKG) rtl/core/lane_splitter.sv
	verilator --lint-only -Wall --top-module side_splitter -GLANES=1 $(LANECORE_PKG) rtl/core/lane_splitter.sv
	verilator --lint-only -Wall --top-module frag_buffer $(LANECORE_PKG) rtl/core/frag_buffer.sv
	mkdir -p $(LANECORE_BUILD)
	iverilog -g2012 -o $(LANECORE_BUILD)/icarus.vvp $(LANECORE_RTL) 2>&1 | tee $(LANECORE_BUILD)/icarus.log
	! grep -q . $(LANECORE_BUILD)/icarus.log
	$(call lanecore_mutate,rtl/core/frag_buffer.sv,^  logic        head_free;,  logic        head_free;\n  logic        spare;,$(LANECORE_BUILD)/lint-bad/frag_buffer.sv)
	if verilator --lint-only -Wall --top-module frag_buffer $(LANECORE_PKG) \
		$(LANECORE_BUILD)/lint-bad/frag_buffer.sv > $(LANECORE_BUILD)/lint-bad.log 2>&1; then \
		echo "unused signal not reported"; exit 1; fi
	@echo "planted lint fault caught"

# Decoder against a brute-force decoder over every received codeword, and
# two decoders on one shared table against the lone one. A run with one
# expected word corrupted, and a decoder that counts weight-1 corrections as
# uncorrected, must both fail. The decoder pair runs against two of the
# earlier single-lane decoders at every relative frame phase, and a
# corrupted expected word and a pair that drops a waiting frame must fail.
LANECORE_PAIR_TB := tb/lanecore/ref_lane_decoder.sv tb/lanecore/tb_decoder_pair.sv

.PHONY: lanecore-decoder-tb
lanecore-decoder-tb:
	$(call lanecore_verilate,tb_decoder,tb_lane_decoder,$(LANECORE_PKG) $(LANECORE_DECODER) tb/lanecore/tb_lane_decoder.sv)
	$(call lanecore_mutate,$(LANECORE_DECODER),s3_weight != 2.d0,s3_weight == 2'"'"'d2,$(LANECORE_BUILD)/mutant/lane_decoder.sv)
	$(call lanecore_verilate,tb_decoder_mutant,tb_lane_decoder,$(LANECORE_PKG) $(LANECORE_BUILD)/mutant/lane_decoder.sv tb/lanecore/tb_lane_decoder.sv)
	$(call lanecore_verilate,tb_pair,tb_decoder_pair,$(LANECORE_PKG) $(LANECORE_DECODER) $(LANECORE_PAIR_TB))
	$(call lanecore_mutate,$(LANECORE_DECODER),pending      <= request & ~(2.b01 << pick);,pending      <= 2'"'"'b00;,$(LANECORE_BUILD)/mutant-pair/lane_decoder.sv)
	$(call lanecore_verilate,tb_pair_mutant,tb_decoder_pair,$(LANECORE_PKG) $(LANECORE_BUILD)/mutant-pair/lane_decoder.sv $(LANECORE_PAIR_TB))

CHECKS += lanecore-decoder
check-lanecore-decoder: lanecore-decoder-tb
	$(LANECORE_BUILD)/tb_decoder/tb_decoder | grep -v '^- ' | tail -3
	if $(LANECORE_BUILD)/tb_decoder/tb_decoder +plant=100 > $(LANECORE_BUILD)/decoder-plant.log 2>&1; then \
		echo "corrupted expected word not caught"; exit 1; fi
	grep -q 'FAIL lane_decoder' $(LANECORE_BUILD)/decoder-plant.log
	if $(LANECORE_BUILD)/tb_decoder_mutant/tb_decoder_mutant > $(LANECORE_BUILD)/decoder-mutant.log 2>&1; then \
		echo "mutant decoder not caught"; exit 1; fi
	grep -q 'FAIL lane_decoder' $(LANECORE_BUILD)/decoder-mutant.log
	$(LANECORE_BUILD)/tb_pair/tb_pair | grep -v '^- ' | tail -1
	if $(LANECORE_BUILD)/tb_pair/tb_pair +plant=100 > $(LANECORE_BUILD)/pair-plant.log 2>&1; then \
		echo "corrupted expected pair word not caught"; exit 1; fi
	grep -q 'lane 1 word 100' $(LANECORE_BUILD)/pair-plant.log
	if $(LANECORE_BUILD)/tb_pair_mutant/tb_pair_mutant > $(LANECORE_BUILD)/pair-mutant.log 2>&1; then \
		echo "pair dropping a waiting frame not caught"; exit 1; fi
	grep -q 'FAIL decoder_pair' $(LANECORE_BUILD)/pair-mutant.log
	@echo "corrupted words, mutant decoder and mutant pair caught"

# Two lane hand-overs on a decoder pair at the first slot decision and after
# a core reset, at every arrival phase of the lane and of its partner,
# against two single-lane decoders. A lane's frames must never reach the
# pair closer than 17 cycles, and none may be left out. A corrupted expected
# word, a hand-over that releases at the new phase without the spacing
# guard, one whose arriving frame holds back the waiting one, and one whose
# local phase counter leaves reset at 1, must fail.
LANECORE_HANDOVER_SRC := $(LANECORE_PKG) $(LANECORE_DECODER) tb/lanecore/ref_lane_decoder.sv tb/lanecore/tb_handover_pair.sv

.PHONY: lanecore-handover-tb
lanecore-handover-tb:
	$(call lanecore_verilate,tb_handover,tb_handover_pair,rtl/lane/lane_handover.sv $(LANECORE_HANDOVER_SRC))
	$(call lanecore_mutate,rtl/lane/lane_handover.sv, \&\& since_release == 5.(RELEASE_SPACING);,;,$(LANECORE_BUILD)/mutant-spacing/lane_handover.sv)
	$(call lanecore_verilate,tb_handover_spacing,tb_handover_pair,$(LANECORE_BUILD)/mutant-spacing/lane_handover.sv $(LANECORE_HANDOVER_SRC))
	$(call lanecore_mutate,rtl/lane/lane_handover.sv,^  assign release_now = pending,  assign release_now = !arrival \&\& pending,$(LANECORE_BUILD)/mutant-arrival/lane_handover.sv)
	$(call lanecore_verilate,tb_handover_arrival,tb_handover_pair,$(LANECORE_BUILD)/mutant-arrival/lane_handover.sv $(LANECORE_HANDOVER_SRC))
	$(call lanecore_mutate,rtl/lane/lane_handover.sv,^      phase <= .0;,      phase <= 5'\''d1;,$(LANECORE_BUILD)/mutant-phase/lane_handover.sv)
	$(call lanecore_verilate,tb_handover_phase,tb_handover_pair,$(LANECORE_BUILD)/mutant-phase/lane_handover.sv $(LANECORE_HANDOVER_SRC))

CHECKS += lanecore-handover
check-lanecore-handover: lanecore-handover-tb
	timeout 300 $(LANECORE_BUILD)/tb_handover/tb_handover > $(LANECORE_BUILD)/handover.log 2>&1
	grep -v '^- ' $(LANECORE_BUILD)/handover.log | tail -4
	grep -q '^PASS handover_pair' $(LANECORE_BUILD)/handover.log
	if timeout 300 $(LANECORE_BUILD)/tb_handover/tb_handover +plant=500 > $(LANECORE_BUILD)/handover-plant.log 2>&1; then \
		echo "corrupted expected word not caught"; exit 1; fi
	grep -q 'FAIL handover_pair' $(LANECORE_BUILD)/handover-plant.log
	if timeout 300 $(LANECORE_BUILD)/tb_handover_spacing/tb_handover_spacing > $(LANECORE_BUILD)/handover-spacing.log 2>&1; then \
		echo "hand-over without the spacing guard not caught"; exit 1; fi
	grep -q 'frames 1[1-6] cycles apart' $(LANECORE_BUILD)/handover-spacing.log
	grep -v '^- ' $(LANECORE_BUILD)/handover-spacing.log | grep 'first decision:\|after core reset:'
	if timeout 300 $(LANECORE_BUILD)/tb_handover_arrival/tb_handover_arrival > $(LANECORE_BUILD)/handover-arrival.log 2>&1; then \
		echo "frame held back by an arrival not caught"; exit 1; fi
	grep -q 'first frame after the reset of bank' $(LANECORE_BUILD)/handover-arrival.log
	grep -v '^- ' $(LANECORE_BUILD)/handover-arrival.log | grep 'first decision:\|after core reset:'
	if timeout 300 $(LANECORE_BUILD)/tb_handover_phase/tb_handover_phase > $(LANECORE_BUILD)/handover-phase.log 2>&1; then \
		echo "local phase counter apart from slot_phase not caught"; exit 1; fi
	grep -q 'local phase 1 differs from slot_phase 0' $(LANECORE_BUILD)/handover-phase.log
	@echo "corrupted word, hand-over without the spacing guard, frame held back by an arrival and local phase apart from slot_phase caught"

# Splitter, buffer and counter bank against the testbench's reference of the
# lane rules, on four seeds, and a 14-lane engine with every lane busy
# against per-lane splitters, on four seeds. A corrupted expected header, a
# buffer that keeps a read made while its read port writes, a bank whose
# uncorrectable pre-counters are too narrow, a bank that reads a lane's old
# counts after a clear, engine pulses from two lanes of a side in one cycle,
# a corrupted word of the per-lane side, a corrupted expected arrival
# crossing, an engine that loads a watermark while the lane's last request
# is still in the request stage, one that loads it from the status copy a
# cycle early, a splitter that takes values above
# bx_count, one that compares tags unsigned and one that counts marked
# frames only while its lock is up must all fail.
.PHONY: lanecore-core-tb
lanecore-core-tb:
	$(call lanecore_verilate,tb_core,tb_lane_core,$(LANECORE_PKG) $(LANECORE_CORE) tb/lanecore/tb_lane_core.sv)
	$(call lanecore_verilate,tb_side,tb_side_core,$(LANECORE_PKG) rtl/core/lane_splitter.sv rtl/core/frag_buffer.sv \
		tb/lanecore/ref_lane_splitter.sv tb/lanecore/tb_side_core.sv)
	$(call lanecore_mutate,rtl/core/lane_splitter.sv,status_load | status_owners,status_load | status_winners,$(LANECORE_BUILD)/mutant-early/lane_splitter.sv)
	$(call lanecore_verilate,tb_side_early,tb_side_core,$(LANECORE_PKG) $(LANECORE_BUILD)/mutant-early/lane_splitter.sv rtl/core/frag_buffer.sv \
		tb/lanecore/ref_lane_splitter.sv tb/lanecore/tb_side_core.sv)
	$(call lanecore_mutate,rtl/core/frag_buffer.sv, && !append;$$,;,$(LANECORE_BUILD)/mutant/frag_buffer.sv)
	$(call lanecore_verilate,tb_core_mutant,tb_lane_core,$(LANECORE_PKG) rtl/core/lane_splitter.sv $(LANECORE_BUILD)/mutant/frag_buffer.sv rtl/core/counter_bank.sv tb/lanecore/tb_lane_core.sv)
	$(call lanecore_mutate,rtl/core/counter_bank.sv,kind < 2 ? WIDE,kind < 1 ? WIDE,$(LANECORE_BUILD)/mutant/counter_bank.sv)
	$(call lanecore_verilate,tb_bank_mutant,tb_lane_core,$(LANECORE_PKG) rtl/core/lane_splitter.sv rtl/core/frag_buffer.sv $(LANECORE_BUILD)/mutant/counter_bank.sv tb/lanecore/tb_lane_core.sv)
	$(call lanecore_mutate,rtl/core/counter_bank.sv,      if (scan_fresh)$$,      if (1'"'"'b0),$(LANECORE_BUILD)/mutant-fresh/counter_bank.sv)
	$(call lanecore_verilate,tb_fresh_mutant,tb_lane_core,$(LANECORE_PKG) rtl/core/lane_splitter.sv rtl/core/frag_buffer.sv $(LANECORE_BUILD)/mutant-fresh/counter_bank.sv tb/lanecore/tb_lane_core.sv)
	$(call lanecore_mutate,rtl/core/lane_splitter.sv,precedes(s2_bx. value),1'"'"'b0,$(LANECORE_BUILD)/mutant-future/lane_splitter.sv)
	$(call lanecore_verilate,tb_future_mutant,tb_lane_core,$(LANECORE_PKG) $(LANECORE_BUILD)/mutant-future/lane_splitter.sv rtl/core/frag_buffer.sv rtl/core/counter_bank.sv tb/lanecore/tb_lane_core.sv)
	$(call lanecore_mutate,rtl/core/lane_splitter.sv,return difference\[31\];,return a < b;,$(LANECORE_BUILD)/mutant-unsigned/lane_splitter.sv)
	$(call lanecore_verilate,tb_unsigned_mutant,tb_lane_core,$(LANECORE_PKG) $(LANECORE_BUILD)/mutant-unsigned/lane_splitter.sv rtl/core/frag_buffer.sv rtl/core/counter_bank.sv tb/lanecore/tb_lane_core.sv)
	$(call lanecore_mutate,rtl/core/lane_splitter.sv,pulses\[0\] *= s4_event == EVENT_MARKED;,pulses[0] = s4_event == EVENT_MARKED \&\& s4_flags[LOCKED_F];,$(LANECORE_BUILD)/mutant-marked/lane_splitter.sv)
	$(call lanecore_verilate,tb_marked_mutant,tb_lane_core,$(LANECORE_PKG) $(LANECORE_BUILD)/mutant-marked/lane_splitter.sv rtl/core/frag_buffer.sv rtl/core/counter_bank.sv tb/lanecore/tb_lane_core.sv)
	$(call lanecore_verilate,tb_side_marked,tb_side_core,$(LANECORE_PKG) $(LANECORE_BUILD)/mutant-marked/lane_splitter.sv rtl/core/frag_buffer.sv \
		tb/lanecore/ref_lane_splitter.sv tb/lanecore/tb_side_core.sv)

CHECKS += lanecore-core
check-lanecore-core: lanecore-core-tb
	set -e; for seed in 1 2 3 4; do \
		$(LANECORE_BUILD)/tb_core/tb_core +verilator+seed+$$seed > $(LANECORE_BUILD)/core-seed$$seed.log 2>&1 || \
			{ grep -v '^- ' $(LANECORE_BUILD)/core-seed$$seed.log | tail -20; exit 1; }; \
		grep -v '^- ' $(LANECORE_BUILD)/core-seed$$seed.log | tail -2; \
	done
	set -e; for seed in 1 2 3 4; do \
		$(LANECORE_BUILD)/tb_side/tb_side +verilator+seed+$$seed > $(LANECORE_BUILD)/side-seed$$seed.log 2>&1 || \
			{ grep -v '^- ' $(LANECORE_BUILD)/side-seed$$seed.log | tail -20; exit 1; }; \
		grep -v '^- ' $(LANECORE_BUILD)/side-seed$$seed.log | tail -1; \
	done
	if $(LANECORE_BUILD)/tb_side/tb_side +plant=1 > $(LANECORE_BUILD)/side-plant.log 2>&1; then \
		echo "corrupted per-lane word not caught"; exit 1; fi
	grep -q 'lane 9 word 50' $(LANECORE_BUILD)/side-plant.log
	if $(LANECORE_BUILD)/tb_side/tb_side +plant=2 > $(LANECORE_BUILD)/side-crossing.log 2>&1; then \
		echo "corrupted arrival crossing not caught"; exit 1; fi
	grep -q 'take 500: arrival crossing' $(LANECORE_BUILD)/side-crossing.log
	if $(LANECORE_BUILD)/tb_side_early/tb_side_early > $(LANECORE_BUILD)/side-early.log 2>&1; then \
		echo "watermark loaded ahead of its request not caught"; exit 1; fi
	grep -q 'watermark loaded with a request still in the request stage' $(LANECORE_BUILD)/side-early.log
	tb/systx/run_mutant.sh $(LANECORE_BUILD)/status-copy rtl/core/lane_splitter.sv \
		's/status_owner   <= status_fetched;/status_owner   <= status_reading;/' tb_side_core -- \
		$(LANECORE_PKG) rtl/core/lane_splitter.sv rtl/core/frag_buffer.sv tb/lanecore/ref_lane_splitter.sv \
		tb/lanecore/tb_side_core.sv --
	grep -q 'status loaded as up' $(LANECORE_BUILD)/status-copy/run.log
	if $(LANECORE_BUILD)/tb_core/tb_core +plant=1 > $(LANECORE_BUILD)/core-plant.log 2>&1; then \
		echo "corrupted expected header not caught"; exit 1; fi
	grep -q 'FAIL lane_core' $(LANECORE_BUILD)/core-plant.log
	if $(LANECORE_BUILD)/tb_core_mutant/tb_core_mutant > $(LANECORE_BUILD)/core-mutant.log 2>&1; then \
		echo "write during read not caught"; exit 1; fi
	grep -q 'read kept while port B writes' $(LANECORE_BUILD)/core-mutant.log
	if $(LANECORE_BUILD)/tb_bank_mutant/tb_bank_mutant > $(LANECORE_BUILD)/bank-mutant.log 2>&1; then \
		echo "narrow pre-counter not caught"; exit 1; fi
	grep -q 'lane 2 bank counts' $(LANECORE_BUILD)/bank-mutant.log
	if $(LANECORE_BUILD)/tb_fresh_mutant/tb_fresh_mutant > $(LANECORE_BUILD)/fresh-mutant.log 2>&1; then \
		echo "old counts read after a clear not caught"; exit 1; fi
	grep -q 'after a clear' $(LANECORE_BUILD)/fresh-mutant.log
	if $(LANECORE_BUILD)/tb_core/tb_core +plant=2 > $(LANECORE_BUILD)/bank-lanes.log 2>&1; then \
		echo "engine pulses of two lanes in one cycle not caught"; exit 1; fi
	grep -q 'from 2 lanes of side 1' $(LANECORE_BUILD)/bank-lanes.log
	set -e; for fault in future unsigned; do \
		if $(LANECORE_BUILD)/tb_$${fault}_mutant/tb_$${fault}_mutant > $(LANECORE_BUILD)/$$fault-mutant.log 2>&1; then \
			echo "$$fault splitter not caught"; exit 1; fi; \
		grep -q 'epoch start: ' $(LANECORE_BUILD)/$$fault-mutant.log; \
	done
	if $(LANECORE_BUILD)/tb_marked_mutant/tb_marked_mutant > $(LANECORE_BUILD)/marked-mutant.log 2>&1; then \
		echo "marked frames after a loss left out of the count not caught"; exit 1; fi
	grep -q 'marked after a loss: counters' $(LANECORE_BUILD)/marked-mutant.log
	if $(LANECORE_BUILD)/tb_side_marked/tb_side_marked > $(LANECORE_BUILD)/side-marked.log 2>&1; then \
		echo "engine leaving out marked frames after a loss not caught"; exit 1; fi
	grep -q 'pulses of kind 2' $(LANECORE_BUILD)/side-marked.log
	@echo "corrupted header, corrupted per-lane word, corrupted arrival crossing, early watermark, early status copy, write during read, narrow pre-counter, old counts after a clear, engine pulses of two lanes at once, values above bx_count, unsigned compares and marked frames left out after a loss caught"

# Synthesis maps the buffer to four true dual-port block RAMs of 2048 x 9,
# one a write group, the syndrome table to one with the table's contents,
# the counter bank to four, a lone decoder to one (its own table), an
# image decoder to none, and one side's splitter engine to fourteen: the
# script words, fields and status of both ports and the lanes' fragment
# fields.
# The decoder's report checked as the buffer's, and the table checked
# against a corrupted entry, must fail.
LANECORE_SYNTH = TMPDIR=/tmp yosys -q -l $(2) -p "read_slang $(1) --top $(3); synth_ecp5 -top $(3) -abc9 $(4); tee -q -o $(2).stat stat"
LANECORE_BRAM  := $(LANECORE_BUILD)/bram

CHECKS += lanecore-bram
check-lanecore-bram:
	mkdir -p $(LANECORE_BRAM)
	$(call LANECORE_SYNTH,$(LANECORE_PKG) rtl/core/frag_buffer.sv,$(LANECORE_BRAM)/buffer.log,frag_buffer)
	$(call LANECORE_SYNTH,$(LANECORE_PKG) $(LANECORE_DECODER),$(LANECORE_BRAM)/decoder.log,lane_decoder)
	$(call LANECORE_SYNTH,-G SHARED_TABLE=1 $(LANECORE_PKG) $(LANECORE_DECODER),$(LANECORE_BRAM)/shared.log,lane_decoder)
	$(call LANECORE_SYNTH,$(LANECORE_PKG) $(LANECORE_DECODER),$(LANECORE_BRAM)/table.log,syndrome_table,-json $(LANECORE_BRAM)/table.json)
	$(call LANECORE_SYNTH,rtl/core/counter_bank.sv,$(LANECORE_BRAM)/bank.log,counter_bank)
	$(call LANECORE_SYNTH,$(LANECORE_PKG) rtl/core/lane_splitter.sv,$(LANECORE_BRAM)/splitter.log,side_splitter)
	set -e; for g in 0 1 2 3; do \
		grep -q "mapping memory frag_buffer.group\[$$g\].memory via \$$__DP16KD_" $(LANECORE_BRAM)/buffer.log || \
			{ echo "write group $$g not in a 2048 x 9 block RAM"; exit 1; }; \
	done
	set -e; for memory in g_port[0].word_ram g_port[0].field_ram g_port[0].status_ram \
			g_port[1].word_ram g_port[1].field_ram g_port[1].status_ram fragment_ram; do \
		grep -qF "mapping memory side_splitter.$$memory via \$$__PDPW16KD_" $(LANECORE_BRAM)/splitter.log || \
			{ echo "splitter $$memory not in block RAM"; exit 1; }; \
	done
	$(PYTHON) tb/lanecore/check_bram.py $(LANECORE_BRAM)/buffer.log.stat 4 $(LANECORE_BRAM)/decoder.log.stat 1 \
		$(LANECORE_BRAM)/shared.log.stat 0 $(LANECORE_BRAM)/table.log.stat 1 $(LANECORE_BRAM)/bank.log.stat 4 \
		$(LANECORE_BRAM)/splitter.log.stat 14
	$(PYTHON) tb/lanecore/check_rom.py $(LANECORE_BRAM)/table.json
	if $(PYTHON) tb/lanecore/check_bram.py $(LANECORE_BRAM)/decoder.log.stat 4; then \
		echo "report without block RAM not caught"; exit 1; fi
	if $(PYTHON) tb/lanecore/check_rom.py $(LANECORE_BRAM)/table.json --corrupt 7; then \
		echo "wrong table entry not caught"; exit 1; fi
	@echo "report without block RAM and wrong table entry caught"

# Each status port's registered copy of its RAM row must survive synthesis
# and drive the lanes' loads. The copies carry keep, so they survive even
# unused, and the count is of the cells their outputs load. A copy of the
# engine whose lanes take the RAM output again must fail.
LANECORE_COPIES     := $(LANECORE_BUILD)/copies
LANECORE_COPY_COUNT := select -assert-min 64 w:*status_copy* %ci1:+TRELLIS_FF[Q] t:TRELLIS_FF %i %x:+TRELLIS_FF[Q] w:* %i %co1 t:LUT4 t:TRELLIS_FF t:CCU2C t:PFUMX %u %u %u %i

CHECKS += lanecore-copies
check-lanecore-copies:
	$(call lanecore_mutate,rtl/core/lane_splitter.sv,= status_copy;,= status_data;,$(LANECORE_COPIES)/lane_splitter.sv)
	if TMPDIR=/tmp yosys -q -l $(LANECORE_COPIES)/planted.log -p "read_slang $(LANECORE_PKG) \
		$(LANECORE_COPIES)/lane_splitter.sv --top side_splitter; synth_ecp5 -top side_splitter -abc9; \
		$(LANECORE_COPY_COUNT)" > /dev/null 2>&1; then \
		echo "engine without the status copy not caught"; exit 1; fi
	grep -q 'Assertion failed: selection contains' $(LANECORE_COPIES)/planted.log
	@echo "engine without the status copy caught"
	TMPDIR=/tmp yosys -q -l $(LANECORE_COPIES)/splitter.log -p "read_slang $(LANECORE_PKG) rtl/core/lane_splitter.sv \
		--top side_splitter; synth_ecp5 -top side_splitter -abc9; $(LANECORE_COPY_COUNT)" > /dev/null
	@echo "status copies kept"

# Out-of-context place and route at 107 MHz, four seeds side by side: a
# decoder pair on its shared table, one side's splitter engine with its 14
# buffers, and the counter bank. Outside CI, figures go to runs/ooc-lanecore.md.
LANECORE_OOC   := $(LANECORE_BUILD)/ooc
LANECORE_UNITS := decoder_pair lane_core counter_bank

.PHONY: ooc-lanecore
ooc-lanecore:
	mkdir -p $(LANECORE_OOC)
	TMPDIR=/tmp yosys -q -l $(LANECORE_OOC)/decoder_pair.log -p "read_slang $(LANECORE_PKG) $(LANECORE_DECODER) \
		tb/lanecore/ooc_decoder_pair.sv --top ooc_decoder_pair; synth_ecp5 -top ooc_decoder_pair -abc9 \
		-json $(LANECORE_OOC)/decoder_pair.json"
	TMPDIR=/tmp yosys -q -l $(LANECORE_OOC)/lane_core.log -p "read_slang $(LANECORE_PKG) rtl/core/lane_splitter.sv \
		rtl/core/frag_buffer.sv tb/lanecore/ooc_lane_core.sv --top ooc_lane_core; synth_ecp5 -top ooc_lane_core -abc9 \
		-json $(LANECORE_OOC)/lane_core.json"
	TMPDIR=/tmp yosys -q -l $(LANECORE_OOC)/counter_bank.log -p "read_slang rtl/core/counter_bank.sv --top counter_bank; \
		synth_ecp5 -top counter_bank -abc9 -json $(LANECORE_OOC)/counter_bank.json"
	for unit in $(LANECORE_UNITS); do for seed in 1 2 3 4; do \
		nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static \
			--json $(LANECORE_OOC)/$$unit.json --freq 107 --seed $$seed \
			--report $(LANECORE_OOC)/$$unit-seed$$seed.json --log $(LANECORE_OOC)/$$unit-seed$$seed.log \
			> /dev/null 2>&1 & \
	done; done; wait
	set -e; for unit in $(LANECORE_UNITS); do \
		grep -H 'TRELLIS_COMB:\|TRELLIS_FF:\|DP16KD:\|TRELLIS_RAMW:' $(LANECORE_OOC)/$$unit-seed1.log; \
		for seed in 1 2 3 4; do \
			grep -H 'Max frequency' $(LANECORE_OOC)/$$unit-seed$$seed.log | tail -1 | tee $(LANECORE_OOC)/fmax.txt; \
			grep -q PASS $(LANECORE_OOC)/fmax.txt || { echo "$$unit seed $$seed misses 107 MHz"; exit 1; }; \
		done; \
	done
