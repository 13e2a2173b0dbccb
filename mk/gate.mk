# Netlist smoke test and four-state run of the whole design

GATE_DIR      := $(BUILD)/gate
YOSYS_DATDIR  := $(shell yosys-config --datdir 2>/dev/null)
GATE_CELLS    := $(YOSYS_DATDIR)/ecp5/common_sim.vh $(YOSYS_DATDIR)/ecp5/ccu2c_sim.vh $(YOSYS_DATDIR)/simcells.v
GATE_RTL      := $(sort $(wildcard rtl/pkg/*.sv)) $(sort $(filter-out rtl/pkg/%,$(wildcard rtl/*/*.sv)))
GATE_WRAPPERS := $(sort $(wildcard rtl/phy/ecp5/*.sv))
GATE_PROBES   := tb/top/tb_bridge_probe.sv tb/top/tb_bx_probe.sv tb/top/tb_decoder_probe.sv \
                 tb/top/tb_merger_probe.sv tb/top/tb_splitter_probe.sv

# This fragment is read before model.mk and tbtop.mk, so it names their
# files itself
GATE_PHY       := $(sort $(wildcard tb/phy_sim/*.sv))
GATE_TB_CPP    := $(sort $(wildcard tb/top/*.cpp))
GATE_TB_HEADERS := $(sort $(wildcard tb/top/*.h))
GATE_MODEL     := $(sort $(wildcard model/src/*.cpp model/src/*.hpp)) model/include/mda_model.h
GATE_MODEL_LIB := $(BUILD)/model/libmdamodel.a

.PHONY: gate-netlist gate-smoke xprop-top tools-gate

# Every tool and cell model must be present, or the check fails here
tools-gate:
	@for tool in yosys yosys-config verilator iverilog vvp; do \
		command -v $$tool > /dev/null || { echo "FAIL  $$tool not found"; exit 1; }; done
	@for model in $(GATE_CELLS) $(YOSYS_DATDIR)/simlib.v; do \
		test -f $$model || { echo "FAIL  cell model $$model not found"; exit 1; }; done

# Netlist
# The device wrappers are kept as blackboxes, and the nets that the probes
# and the testbench reach are kept, so that the testbench's behavioural
# wrappers and probes attach to the netlist. Everything else is synth_ecp5
# with the flow's options, followed by the flow's block RAM output register
# step.
GATE_KEEP_REFS := $(PYTHON) tb/gate/netlist_refs.py keep tb/top/tb_top.sv rtl/top/daq_top.sv
GATE_SYNTH_KEY := $(shell { cat $(GATE_RTL) $(GATE_WRAPPERS) tb/gate/wrapper_stubs.py tb/gate/gate_probes.py flow/bram_outreg.py; \
                    $(GATE_KEEP_REFS); echo $(SYNTH_OPTIONS); yosys -V; } 2>/dev/null | sha1sum | cut -c1-12)
GATE_SYNTH_DIR := $(GATE_DIR)/synth-$(GATE_SYNTH_KEY)
GATE_NETLIST   := $(GATE_SYNTH_DIR)/daq_top_gate.v

$(GATE_NETLIST): | tools-gate
	mkdir -p $(GATE_SYNTH_DIR)
	$(PYTHON) tb/gate/wrapper_stubs.py $(GATE_WRAPPERS) > $(GATE_SYNTH_DIR)/wrappers.sv
	{ echo "read_slang --empty-blackboxes $(ECP5_CELLS) $(GATE_RTL) $(GATE_SYNTH_DIR)/wrappers.sv --top daq_top"; \
	  $(PYTHON) tb/gate/gate_probes.py keep; \
	  $(GATE_KEEP_REFS); \
	  echo "synth_ecp5 -top daq_top $(SYNTH_OPTIONS)"; \
	  echo "tee -q -o $(GATE_SYNTH_DIR)/stat.txt stat"; \
	  echo "write_json $(GATE_SYNTH_DIR)/daq_top_gate.json"; } > $(GATE_SYNTH_DIR)/synth.ys
	TMPDIR=/tmp yosys -q -l $(GATE_SYNTH_DIR)/synth.log -s $(GATE_SYNTH_DIR)/synth.ys
	$(PYTHON) flow/bram_outreg.py $(GATE_SYNTH_DIR)/daq_top_gate.json $(GATE_SYNTH_DIR)/daq_top_outreg.json \
		> $(GATE_SYNTH_DIR)/bram_outreg.log
	tail -1 $(GATE_SYNTH_DIR)/bram_outreg.log
	yosys -q -p "read_json $(GATE_SYNTH_DIR)/daq_top_outreg.json; write_verilog -noattr $@.part"
	mv $@.part $@

gate-netlist: $(GATE_NETLIST)
	grep -A20 'Number of cells\|cells$$' $(GATE_SYNTH_DIR)/stat.txt

# Testbench on the netlist
# The top-level testbench and its probes are used unchanged, except that
# the testbench's references into daq_top are renamed to the flattened
# nets. The probes' binds find no RTL module in the netlist, so
# gate_probes.sv attaches the same probes to the kept nets instead.
GATE_VERILATOR_FLAGS := --binary --timing --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style --top-module gate_top \
                        -Irtl/pkg --build-jobs 8 -O3 --x-assign unique --x-initial unique -DNO_INCLUDES
GATE_SIM_KEY := $(shell { cat $(GATE_CELLS) tb/gate/dp16kd.sv tb/gate/gate_top.sv tb/gate/netlist_refs.py $(GATE_PHY) $(GATE_PROBES) tb/top/tb_top.sv \
                  $(GATE_TB_CPP) $(GATE_TB_HEADERS) $(GATE_MODEL); echo $(GATE_VERILATOR_FLAGS); verilator --version; } \
                  2>/dev/null | sha1sum | cut -c1-12)
GATE_SIM_DIR := $(GATE_SYNTH_DIR)/sim-$(GATE_SIM_KEY)
GATE_BIN     := $(GATE_SIM_DIR)/gate_top

$(GATE_SIM_DIR)/gate_probes.sv: tb/gate/gate_probes.py | tools-gate
	mkdir -p $(@D)
	$(PYTHON) tb/gate/gate_probes.py probes > $@

$(GATE_SIM_DIR)/tb_top.sv: tb/top/tb_top.sv tb/gate/netlist_refs.py rtl/top/daq_top.sv | tools-gate
	mkdir -p $(@D)
	$(PYTHON) tb/gate/netlist_refs.py sv tb/top/tb_top.sv rtl/top/daq_top.sv > $@

$(GATE_BIN): $(GATE_NETLIST) $(GATE_SIM_DIR)/gate_probes.sv $(GATE_SIM_DIR)/tb_top.sv $(GATE_MODEL_LIB)
	$(call tbtop_verilate,$(GATE_VERILATOR_FLAGS),$(GATE_NETLIST) $(GATE_CELLS) tb/gate/dp16kd.sv \
	  $(GATE_PHY) $(GATE_PROBES) $(GATE_SIM_DIR)/tb_top.sv $(GATE_SIM_DIR)/gate_probes.sv tb/gate/gate_top.sv)

# Scenarios: the release's sustained one, with configuration over both
# ports, every lane up, 3 ms of design traffic with the rate window, the
# drain and the counter read-back, and the short one of CI, with errors,
# drift, a lane drop, a core reset and a reference loss. Each is checked
# against the model, and every line the testbench prints must equal that of
# the RTL run with the same arguments.
GATE_SUSTAINED := +scenario=sustained +seed=1
GATE_SHORT     := +scenario=short +seed=1

define gate_run
	{ timeout 14400 ./gate_top $(2) > $(1).log 2>&1; echo "exit $$?" >> $(1).log; \
	  timeout 3600 $(abspath $(TBTOP_BIN)) $(2) > rtl-$(1).log 2>&1; echo "exit $$?" >> rtl-$(1).log; }
endef

# A run passes with exit code 0, PASS, event datagrams on both ports and a
# transcript equal to the RTL run's
define gate_run_check
	grep -h 'figures \|events compared\|^[0-9]* passed\|event datagrams at the pins' $(GATE_SIM_DIR)/$(1).log
	tail -1 $(GATE_SIM_DIR)/$(1).log
	grep -q '^PASS$$' $(GATE_SIM_DIR)/$(1).log && grep -q '^exit 0$$' $(GATE_SIM_DIR)/$(1).log
	grep -q 'event datagrams at the pins: port 0 [1-9][0-9]*, port 1 [1-9]' $(GATE_SIM_DIR)/$(1).log
	grep '^\[ *[0-9.]* us\]' $(GATE_SIM_DIR)/$(1).log > $(GATE_SIM_DIR)/$(1).lines
	grep '^\[ *[0-9.]* us\]' $(GATE_SIM_DIR)/rtl-$(1).log > $(GATE_SIM_DIR)/rtl-$(1).lines
	diff $(GATE_SIM_DIR)/rtl-$(1).lines $(GATE_SIM_DIR)/$(1).lines > $(GATE_SIM_DIR)/$(1).diff \
		|| { echo "FAIL  $(1): netlist and RTL runs differ"; head -20 $(GATE_SIM_DIR)/$(1).diff; exit 1; }
	@echo "$(1): $$(wc -l < $(GATE_SIM_DIR)/$(1).lines) lines equal to the RTL run's"
endef

# The planted run forces bit 0 of port 0's transmit data to zero from
# gate_top, a stuck-at fault on a netlist net, and must fail.
gate-smoke: $(GATE_BIN)
	$(MAKE) --no-print-directory tbtop-build
	cd $(GATE_SIM_DIR) && { \
		$(call gate_run,sustained,$(GATE_SUSTAINED)) & \
		$(call gate_run,short,$(GATE_SHORT)) & \
		{ timeout 14400 ./gate_top $(GATE_SHORT) +plant_stuck +stop_after_fail > planted.log 2>&1; \
		  echo "exit $$?" >> planted.log; } & \
		wait; }
	tail -3 $(GATE_SIM_DIR)/planted.log
	grep -q '^FAIL$$' $(GATE_SIM_DIR)/planted.log && ! grep -q '^exit 0$$' $(GATE_SIM_DIR)/planted.log \
		|| { echo "FAIL  planted stuck-at fault was not caught"; exit 1; }
	@echo "planted stuck-at fault caught"
	$(call gate_run_check,sustained)
	$(call gate_run_check,short)
	@echo "netlist smoke test passed"

# Four-state run
# Icarus cannot read all of the RTL's SystemVerilog, so Yosys elaborates it
# (read_slang, proc, pmuxtree) and writes it out as plain Verilog with the
# initial values kept. The device wrappers are the four-state models of
# tb/xprop and tb/phy_sim, and simlib.v supplies the $bwmux cells.
XPROP_KEY := $(shell { cat $(GATE_RTL) $(GATE_WRAPPERS) tb/gate/wrapper_stubs.py tb/xprop/*.sv \
               $(addprefix tb/phy_sim/,daq_clocking.sv fwd_clk_phy.sv rgmii_phy.sv) mk/gate.mk; yosys -V; iverilog -V; } \
               2>/dev/null | sha1sum | cut -c1-12)
XPROP_DIR := $(GATE_DIR)/xprop-$(XPROP_KEY)
XPROP_SIM := $(addprefix tb/phy_sim/,daq_clocking.sv fwd_clk_phy.sv rgmii_phy.sv) \
             tb/xprop/lane_phy.sv tb/xprop/cmd_phy.sv tb/xprop/xprop_tb.sv

# Elaborate and compile one variant: $(1) name, $(2) RTL files
define xprop_build
	mkdir -p $(@D)
	$(PYTHON) tb/gate/wrapper_stubs.py $(GATE_WRAPPERS) > $(@D)/wrappers.sv
	printf '%s\n' \
		"read_slang --empty-blackboxes $(2) $(@D)/wrappers.sv --top daq_top" \
		"proc" "pmuxtree" "opt_clean" \
		"write_verilog -noattr $(@D)/daq_top_elab.v" > $(@D)/elab.ys
	yosys -q -l $(@D)/elab.log -s $(@D)/elab.ys
	iverilog -g2012 -o $@.part -s xprop_tb $(@D)/daq_top_elab.v $(YOSYS_DATDIR)/simlib.v $(XPROP_SIM)
	mv $@.part $@
endef

$(XPROP_DIR)/design/xprop.vvp: | tools-gate
	$(call xprop_build,design,$(GATE_RTL))

# The planted run takes the reset off the MDIO master's busy flag, which
# leaves MDC unknown from the end of the system reset on
XPROP_PLANTED_RTL := $(subst rtl/sys/mdio_master.sv,$(XPROP_DIR)/mdio_master_planted.sv,$(GATE_RTL))

$(XPROP_DIR)/mdio_master_planted.sv: rtl/sys/mdio_master.sv
	mkdir -p $(@D)
	sed '/if (rst) begin/,/end/{/^            busy      <= 1.b0;$$/d}' $< > $@
	! cmp -s $< $@

$(XPROP_DIR)/planted/xprop.vvp: $(XPROP_DIR)/mdio_master_planted.sv | tools-gate
	$(call xprop_build,planted,$(XPROP_PLANTED_RTL))

# The design run checks every pin for XPROP_RUN_US after the last reset
# ends. The planted run must fail on MDC within a microsecond of the system
# reset's end.
XPROP_RUN_US ?= 150

xprop-top: tools-gate
	$(MAKE) --no-print-directory -j2 $(XPROP_DIR)/design/xprop.vvp $(XPROP_DIR)/planted/xprop.vvp
	cd $(XPROP_DIR) && { \
		timeout 3600 vvp -n design/xprop.vvp +run_us=$(XPROP_RUN_US) > design/run.log 2>&1 & \
		timeout 3600 vvp -n planted/xprop.vvp +run_us=30 > planted/run.log 2>&1 & \
		wait; }
	grep -q 'ERROR phy_mdc unknown [0-9]* times, first [0-9]\{1,3\} ns after' $(XPROP_DIR)/planted/run.log \
		&& grep -q '^FAIL$$' $(XPROP_DIR)/planted/run.log \
		|| { echo "FAIL  planted MDIO busy flag without reset was not caught"; tail -20 $(XPROP_DIR)/planted/run.log; exit 1; }
	@echo "planted MDIO busy flag without reset caught"
	grep -v '^ERROR [0-9]' $(XPROP_DIR)/design/run.log | grep -v '\$$finish'
	grep -q '^PASS$$' $(XPROP_DIR)/design/run.log

# CI: the four-state run over 50 us after the last reset, with its planted case
CHECKS += xprop-top-short

check-xprop-top-short:
	$(MAKE) --no-print-directory xprop-top XPROP_RUN_US=50
