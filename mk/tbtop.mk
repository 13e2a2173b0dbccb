# Top-level testbench under Verilator: short CI run and full-length release runs

TBTOP_RTL     := $(sort $(wildcard rtl/pkg/*.sv)) $(sort $(filter-out rtl/pkg/%,$(wildcard rtl/*/*.sv)))
TBTOP_PHY     := $(sort $(wildcard tb/phy_sim/*.sv))
TBTOP_SV      := tb/top/tb_bridge_probe.sv tb/top/tb_bx_probe.sv tb/top/tb_decoder_probe.sv tb/top/tb_merger_probe.sv tb/top/tb_splitter_probe.sv tb/top/tb_top.sv
TBTOP_CPP     := $(sort $(wildcard tb/top/*.cpp))
TBTOP_HEADERS := $(sort $(wildcard tb/top/*.h))

# Keyed on content, not dates, because the checkout is laid anew each session
TBTOP_KEY := $(shell cat $(TBTOP_RTL) $(TBTOP_PHY) $(TBTOP_SV) tb/top/tb_lane_path.sv $(TBTOP_CPP) $(TBTOP_HEADERS) mk/tbtop.mk \
               $(MODEL_SOURCES) $(MODEL_HEADERS) 2>/dev/null | sha1sum | cut -c1-12)
TBTOP_DIR := $(BUILD)/tbtop/$(TBTOP_KEY)
TBTOP_BIN := $(TBTOP_DIR)/tb_top

TBTOP_VERILATOR_FLAGS := --binary --timing --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style \
                         --top-module tb_top -Irtl/pkg --build-jobs 8 -O3 --x-assign unique --x-initial unique

# Verilate and build one testbench binary from flags and sources. Several
# checks run from one binary side by side, so the first build holds a lock
# and the others wait for it and find the binary made.
define tbtop_verilate
	mkdir -p $(@D)
	exec 9> $@.lock; flock 9; test -e $@ || { \
	  verilator $(1) --Mdir $(@D)/obj-$(notdir $@) -o $(abspath $@).tmp \
	    -CFLAGS "-std=c++17 -O1 -I$(abspath model/include) -I$(abspath tb/top)" \
	    -LDFLAGS "$(abspath $(MODEL_LIB))" \
	    $(2) $(abspath $(TBTOP_CPP)) > $@.log 2>&1 || { tail -40 $@.log; exit 1; }; \
	  mv $@.tmp $@; }
endef

$(TBTOP_BIN): $(MODEL_LIB) $(TBTOP_RTL) $(TBTOP_PHY) $(TBTOP_SV) $(TBTOP_CPP) $(TBTOP_HEADERS)
	$(call tbtop_verilate,$(TBTOP_VERILATOR_FLAGS),$(TBTOP_RTL) $(TBTOP_PHY) $(TBTOP_SV))

.PHONY: tbtop-build tbtop-trace sim-top-full
tbtop-build: $(TBTOP_BIN)

# Waveform build for debugging: run it with +trace and +trace_from_us=N
TBTOP_TRACE_BIN := $(TBTOP_DIR)/trace/tb_top

tbtop-trace: $(TBTOP_TRACE_BIN)

$(TBTOP_TRACE_BIN): $(MODEL_LIB) $(TBTOP_RTL) $(TBTOP_PHY) $(TBTOP_SV) $(TBTOP_CPP) $(TBTOP_HEADERS)
	$(call tbtop_verilate,$(filter-out -O3,$(TBTOP_VERILATOR_FLAGS)) --trace -DTB_TRACE,$(TBTOP_RTL) $(TBTOP_PHY) $(TBTOP_SV))

# Lane path alone, for bring-up of the hybrids, PHY models and decoder probes
TBLANES_RTL := rtl/pkg/frame_pkg.sv $(sort $(wildcard rtl/lane/*.sv)) rtl/decoder/lane_decoder.sv rtl/core/bx_counter.sv
TBLANES_BIN := $(TBTOP_DIR)/tb_lane_path
TBLANES_SV  := tb/top/tb_bx_probe.sv tb/top/tb_decoder_probe.sv tb/top/tb_lane_path.sv tb/top/tb_top.sv

$(TBLANES_BIN): $(MODEL_LIB) $(TBLANES_RTL) $(TBTOP_PHY) $(TBLANES_SV) $(TBTOP_CPP) $(TBTOP_HEADERS)
	$(call tbtop_verilate,$(TBTOP_VERILATOR_FLAGS) -DTB_LANE_PATH,$(TBLANES_RTL) $(TBTOP_PHY) $(TBLANES_SV))

CHECKS += top-lanes

check-top-lanes: $(TBLANES_BIN)
	timeout 600 $(TBLANES_BIN) +scenario=lanes +free_hybrids +seed=1 > $(TBTOP_DIR)/lanes.log 2>&1; echo "exit $$?" >> $(TBTOP_DIR)/lanes.log
	tail -5 $(TBTOP_DIR)/lanes.log
	grep -q '^PASS$$' $(TBTOP_DIR)/lanes.log && grep -q '^exit 0$$' $(TBTOP_DIR)/lanes.log
	timeout 600 $(TBLANES_BIN) +scenario=lanes +free_hybrids +seed=1 +plant=hybrid > $(TBTOP_DIR)/lanes-plant.log 2>&1; echo "exit $$?" >> $(TBTOP_DIR)/lanes-plant.log
	grep -q 'planted fault caught' $(TBTOP_DIR)/lanes-plant.log && grep -q '^FAIL$$' $(TBTOP_DIR)/lanes-plant.log \
	  && ! grep -q '^exit 0$$' $(TBTOP_DIR)/lanes-plant.log && echo "planted hybrid fault caught"

# A run passes only with exit code 0, PASS in its log and at least
# one event compared. The planted runs must end in FAIL with the planted
# mismatch reported.
define tbtop_run
	timeout $(2) $(TBTOP_BIN) $(1) > $(TBTOP_DIR)/$(3).log 2>&1; echo "exit $$?" >> $(TBTOP_DIR)/$(3).log
endef

CHECKS += top-short

check-top-short: $(TBTOP_BIN)
	$(call tbtop_run,+scenario=short +seed=1,900,short)
	tail -5 $(TBTOP_DIR)/short.log
	grep -q '^PASS$$' $(TBTOP_DIR)/short.log && grep -q '^exit 0$$' $(TBTOP_DIR)/short.log
	$(call tbtop_run,+scenario=short +seed=1 +plant=hybrid,900,plant-hybrid)
	grep -q 'planted fault caught' $(TBTOP_DIR)/plant-hybrid.log && grep -q '^FAIL$$' $(TBTOP_DIR)/plant-hybrid.log \
	  && ! grep -q '^exit 0$$' $(TBTOP_DIR)/plant-hybrid.log && echo "planted hybrid fault caught"
	$(call tbtop_run,+scenario=short +seed=1 +plant=event,900,plant-event)
	grep -q 'planted fault caught' $(TBTOP_DIR)/plant-event.log && grep -q '^FAIL$$' $(TBTOP_DIR)/plant-event.log \
	  && ! grep -q '^exit 0$$' $(TBTOP_DIR)/plant-event.log && echo "planted event fault caught"
	$(call tbtop_run,+scenario=short +seed=1 +plant=gap$(TBTOP_COMMA)led,900,plant-gap-led)
	grep -q '^FAIL$$' $(TBTOP_DIR)/plant-gap-led.log && ! grep -q '^exit 0$$' $(TBTOP_DIR)/plant-gap-led.log
	grep -q 'planted fault caught: gap record' $(TBTOP_DIR)/plant-gap-led.log && echo "planted gap mark fault caught"
	grep -q 'planted fault caught: led$$' $(TBTOP_DIR)/plant-gap-led.log && echo "planted lock LED fault caught"

# Each reset alone in design traffic, with ARP and echo on both ports: a lane
# side, a receive port and the system domain forced alone, and both lane
# sides through CONTROL bit 2 in a check of its own. The planted runs must
# catch a wrong expectation or a bad input in every one of those checks. The
# early request after the system reset is planted alone, because the
# register checks of the system reset run on its reply.
TBTOP_COMMA   := ,
TBTOP_SPACE   := $(subst ,, )
TBTOP_RESETS  := +scenario=resets +seed=1 +resets=left$(TBTOP_COMMA)right$(TBTOP_COMMA)receive$(TBTOP_COMMA)system
TBTOP_PLANTS  := lane-reset lane-status receive-reset receive-straddle receive-cut receive-other system-reset \
                 system-registers system-lost fifo-reload arp echo
TBTOP_PLANTS2 := system-reset-access

# Planted run of the resets scenario: plants, log name
define tbtop_resets_plant
	$(call tbtop_run,$(TBTOP_RESETS) +plant=$(subst $(TBTOP_SPACE),$(TBTOP_COMMA),$(1)),900,$(2))
	grep -q '^FAIL$$' $(TBTOP_DIR)/$(2).log && ! grep -q '^exit 0$$' $(TBTOP_DIR)/$(2).log
	for plant in $(1); do \
	  grep -q "planted fault caught: $$plant$$" $(TBTOP_DIR)/$(2).log || { echo "planted $$plant fault missed"; exit 1; }; \
	  echo "planted $$plant fault caught"; \
	done
endef

CHECKS += top-resets top-lane-reset

check-top-resets: $(TBTOP_BIN)
	$(call tbtop_run,$(TBTOP_RESETS),900,resets)
	tail -5 $(TBTOP_DIR)/resets.log
	grep -q '^PASS$$' $(TBTOP_DIR)/resets.log && grep -q '^exit 0$$' $(TBTOP_DIR)/resets.log
	$(call tbtop_resets_plant,$(TBTOP_PLANTS),plant-resets)
	$(call tbtop_resets_plant,$(TBTOP_PLANTS2),plant-resets-access)

check-top-lane-reset: $(TBTOP_BIN)
	$(call tbtop_run,+scenario=resets +seed=1 +resets=both,900,lane-reset)
	tail -5 $(TBTOP_DIR)/lane-reset.log
	grep -q '^PASS$$' $(TBTOP_DIR)/lane-reset.log && grep -q '^exit 0$$' $(TBTOP_DIR)/lane-reset.log

# Oscillator stopped for 20 us and restarted at another phase: the image
# must start as at power-on. The planted run keeps the oscillator running,
# and each of the PHY reset, register, core reset and lane lock checks must
# catch it.
TBTOP_OSCILLATOR := +scenario=oscillator +seed=1

CHECKS += top-oscillator

check-top-oscillator: $(TBTOP_BIN)
	$(call tbtop_run,$(TBTOP_OSCILLATOR),300,oscillator)
	tail -5 $(TBTOP_DIR)/oscillator.log
	grep -q '^PASS$$' $(TBTOP_DIR)/oscillator.log && grep -q '^exit 0$$' $(TBTOP_DIR)/oscillator.log
	$(call tbtop_run,$(TBTOP_OSCILLATOR) +plant=oscillator-kept,300,plant-oscillator)
	grep -q '^FAIL$$' $(TBTOP_DIR)/plant-oscillator.log && ! grep -q '^exit 0$$' $(TBTOP_DIR)/plant-oscillator.log
	for what in "PHY reset" register "core reset" "lane lock"; do \
	  grep -q "planted fault caught: oscillator-kept by the $$what check" $(TBTOP_DIR)/plant-oscillator.log \
	    || { echo "planted oscillator-kept fault missed by the $$what check"; exit 1; }; \
	  echo "planted oscillator-kept fault caught by the $$what check"; \
	done

# Release runs, outside CI: the full-length scenarios and the short one on
# fourteen seeds, each with its figures
.PHONY: coverage

sim-top-full: $(TBTOP_BIN)
	tb/top/run_full.sh $(TBTOP_BIN) $(TBTOP_DIR)/full

# Line coverage of rtl/ over the same runs, from a separate build
TBTOP_COV_BIN := $(TBTOP_DIR)/coverage/tb_top

$(TBTOP_COV_BIN): $(MODEL_LIB) $(TBTOP_RTL) $(TBTOP_PHY) $(TBTOP_SV) $(TBTOP_CPP) $(TBTOP_HEADERS)
	$(call tbtop_verilate,$(TBTOP_VERILATOR_FLAGS) --coverage-line,$(TBTOP_RTL) $(TBTOP_PHY) $(TBTOP_SV))

# The figure is reported even when runs fail, and the target then fails
coverage: $(TBTOP_COV_BIN)
	rm -rf $(TBTOP_DIR)/coverage/data
	tb/top/run_full.sh $(TBTOP_COV_BIN) $(TBTOP_DIR)/coverage/logs $(TBTOP_DIR)/coverage/data; runs=$$?; \
	verilator_coverage --write-info $(TBTOP_DIR)/coverage/rtl.info $(TBTOP_DIR)/coverage/data/*.dat \
	  && $(PYTHON) tb/top/line_coverage.py $(TBTOP_DIR)/coverage/rtl.info rtl/ 90 && exit $$runs
