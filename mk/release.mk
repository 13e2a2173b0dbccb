# Release: every full-size result rebuilt from committed files, outside CI

# Three other seeds and the committed seed. Of seeds 1 to 43 of this
# netlist only 41 routes, so the other seeds are 44 to 46, the next ones
# placed in the trials and taken before any of them had routed
# (runs/pnr-20-lane-reset-drain.md).
RELEASE_SEEDS := 44 45 46 $(FLOW_SEED)
RELEASE_DIR   := $(BUILD)/release
SEED_DIRS     := $(foreach seed,$(RELEASE_SEEDS),$(FLOW_DIR)/pnr-$(SYNTH_KEY)-$(PNR_KEY)-seed$(seed))
SEEDS_RECORD  := $(FLOW_DIR)/pnr-seeds-$(SYNTH_KEY)-$(PNR_KEY).md
RELEASE_BIT   := $(FLOW_DIR)/pnr-$(SYNTH_KEY)-$(PNR_KEY)-seed$(FLOW_SEED)/daq_top.bit

# The netlist smoke test and the four-state run are listed although their
# targets may not exist yet, so that a release without them fails by name.
RELEASE_STEPS := model check sim-top-full coverage gate-smoke xprop-top \
	ooc-lanecore ooc-merger ooc-core-regs ooc-systx ooc-sysrx ooc-cmd lane-ooc \
	pnr-seeds release-bitstream

.PHONY: release pnr-seeds release-bitstream

# Seeds side by side, each with its own report; the record keeps them all
pnr-seeds: synth
	for seed in $(RELEASE_SEEDS); do \
		$(MAKE) --no-print-directory pnr SEED=$$seed > $(FLOW_DIR)/pnr-seed$$seed.out 2>&1 & \
	done; \
	wait
	for seed in $(RELEASE_SEEDS); do echo "seed $$seed:"; tail -3 $(FLOW_DIR)/pnr-seed$$seed.out; done
	$(PYTHON) flow/pnr_report.py --synth $(SYNTH_DIR) --committed $(FLOW_SEED) $(SEED_DIRS) > $(SEEDS_RECORD); \
		status=$$?; echo "record: $(SEEDS_RECORD)"; head -12 $(SEEDS_RECORD); exit $$status

release-bitstream:
	test -s $(RELEASE_BIT) || { echo "no bitstream from a run of seed $(FLOW_SEED) that met timing"; exit 1; }
	mkdir -p $(RELEASE_DIR)
	cp $(RELEASE_BIT) $(RELEASE_DIR)/daq_top.bit
	sha256sum $(RELEASE_DIR)/daq_top.bit

# Every step runs even after a failure, so that the summary lists them all.
# A target missing from this checkout is a failed step, not a skipped one.
# The steps run in four queues side by side, because the seeds take one
# core each and the simulations most of the others.
RELEASE_QUEUES := "model check xprop-top ooc-lanecore ooc-merger ooc-core-regs ooc-systx ooc-sysrx ooc-cmd lane-ooc" \
	"sim-top-full coverage" "gate-smoke" "pnr-seeds release-bitstream"

release:
	@start_empty=yes; test -z "$$(ls -A $(BUILD) 2>/dev/null)" || start_empty=no; \
	mkdir -p $(RELEASE_DIR); \
	summary=$(RELEASE_DIR)/summary.md; status=0; \
	targets=$$($(MAKE) --no-print-directory -pRrq -f Makefile .release-none 2>/dev/null \
		| sed -n 's/^\([a-z][a-z0-9_-]*\):.*/\1/p' | sort -u); \
	{ echo "# Release run of $$(git rev-parse --short HEAD)"; echo; \
	  echo "Commit \`$$(git rev-parse HEAD)\`, \`make release BUILD=$(BUILD)\`, started $$(date -u '+%Y-%m-%d %H:%M') UTC."; \
	  echo "$$(yosys -V | cut -d' ' -f1-2), $$(nextpnr-ecp5 --version 2>&1 | grep -o 'nextpnr-[0-9][0-9.]*'),"; \
	  echo "$$(verilator --version | cut -d' ' -f1-2), $$(iverilog -V 2>/dev/null | head -1 | cut -d' ' -f1-4)."; \
	  echo; echo "| Step | Result | Minutes | Log |"; echo "| --- | --- | --- | --- |"; } > $$summary; \
	if [ -n "$$(git status --porcelain --untracked-files=normal)" ]; then \
		echo "| clean checkout | FAILED, the working tree differs from the commit | 0 | |" >> $$summary; status=1; \
	else echo "| clean checkout | passed | 0 | |" >> $$summary; fi; \
	if [ $$start_empty = no ]; then \
		echo "| empty build folder | FAILED, $(BUILD) held files at the start | 0 | |" >> $$summary; status=1; \
	else echo "| empty build folder | passed | 0 | |" >> $$summary; fi; \
	$(MAKE) --no-print-directory synth > $(RELEASE_DIR)/synth.log 2>&1; \
	for queue in $(RELEASE_QUEUES); do \
		( for step in $$queue; do \
			log=$(RELEASE_DIR)/$$step.log; begin=$$(date +%s); \
			if ! printf '%s\n' $$targets | grep -qx "$$step"; then \
				echo "target $$step is not defined in this checkout" > $$log; result="FAILED, no such target"; \
			elif $(MAKE) --no-print-directory $$step > $$log 2>&1; then result=passed; \
			else result="FAILED, exit status $$?"; fi; \
			echo "$$step: $$result"; \
			echo "$$result|$$(( ($$(date +%s) - begin + 30) / 60 ))" > $(RELEASE_DIR)/$$step.result; \
		done ) & \
	done; \
	wait; \
	for step in $(RELEASE_STEPS); do \
		result=$$(cut -d'|' -f1 $(RELEASE_DIR)/$$step.result 2>/dev/null || echo "FAILED, no result"); \
		minutes=$$(cut -d'|' -f2 $(RELEASE_DIR)/$$step.result 2>/dev/null); \
		case "$$result" in passed) ;; *) status=1;; esac; \
		echo "| $$step | $$result | $$minutes | \`$(RELEASE_DIR)/$$step.log\` |" >> $$summary; \
	done; \
	{ echo; echo "Result: $$([ $$status = 0 ] && echo 'every step passed' || echo 'FAILED')."; echo; \
	  test -f $(SEEDS_RECORD) && sed 's/^#/##/' $(SEEDS_RECORD); } >> $$summary; \
	echo "summary: $$summary"; exit $$status
