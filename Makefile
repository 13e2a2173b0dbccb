# massasauga-daq build and test entry points

BUILD  ?= build
PYTHON ?= python3
# One job a core, at most 12 (a Verilator build takes up to a few GB)
JOBS   ?= $(shell n=$$(nproc 2>/dev/null || echo 6); echo $$(( n < 12 ? n : 12 )))

CHECKS :=

include $(sort $(wildcard mk/*.mk))

.PHONY: check list-checks clean

check:
	$(PYTHON) scripts/run_checks.py --build $(BUILD) --jobs $(JOBS) $(CHECKS)

list-checks:
	@printf '%s\n' $(CHECKS)

clean:
	rm -rf $(BUILD)/*
