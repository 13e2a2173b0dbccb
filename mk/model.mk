# Bit-exact C++ model, its checks and the rate arithmetic

MODEL_SOURCES  := $(sort $(wildcard model/src/*.cpp))
MODEL_HEADERS  := model/include/mda_model.h $(wildcard model/src/*.hpp)
MODEL_INCLUDE  := model/include
MODEL_CXX      ?= g++
MODEL_CXXFLAGS := -std=c++17 -O2 -Wall -Wextra -Werror -fPIC -I$(MODEL_INCLUDE)

# Outputs are keyed on the content of every input, because a fresh checkout
# gives every file a new date.
MODEL_KEY := $(shell cat $(MODEL_SOURCES) $(MODEL_HEADERS) model/tests/* mk/model.mk | sha1sum | cut -c1-12)
MODEL_DIR := $(BUILD)/model/$(MODEL_KEY)

# Stable paths for testbenches, rewritten only when the content changes
MODEL_LIB := $(BUILD)/model/libmdamodel.a
MODEL_SO  := $(BUILD)/model/libmdamodel.so

# Planted faults, each compiled in with -DMDA_FAULT_<name>
MODEL_FAULTS := GENERATOR WEIGHT2 HEADER HEADER_NEXT SCRAMBLER BLOCK GAP_END GAP_TAKE GAP_LAST GAP_FIRST UNWRAP \
                FORWARD_UNWRAP IDLE_CLOSE LATE STORED_COUNT BUSY_DELAY FUTURE UNSIGNED

# Library and test programs of one variant: good, or fault-<name>
# Several checks can build the same variant at once, so every output is
# written under a temporary name and moved into place.
define model_variant
$(MODEL_DIR)/$(1)/libmdamodel.a: $(MODEL_SOURCES) $(MODEL_HEADERS)
	mkdir -p $$(@D)
	scratch=$$$$(mktemp -d $$(@D)/build.XXXXXX) && \
	for source in $(MODEL_SOURCES); do \
	  $(MODEL_CXX) $(MODEL_CXXFLAGS) $(2) -c $$$$source -o $$$$scratch/$$$$(basename $$$$source .cpp).o || exit 1; \
	done && \
	ar rcs $$$$scratch/libmdamodel.a $$$$scratch/*.o && mv $$$$scratch/libmdamodel.a $$@ && rm -rf $$$$scratch

$(MODEL_DIR)/$(1)/%: model/tests/%.cpp model/tests/check.hpp $(MODEL_DIR)/$(1)/libmdamodel.a
	$(MODEL_CXX) $(MODEL_CXXFLAGS) $(2) $$< $(MODEL_DIR)/$(1)/libmdamodel.a -o $$@.$$$$$$$$ && mv $$@.$$$$$$$$ $$@
endef

$(eval $(call model_variant,good,))
$(foreach fault,$(MODEL_FAULTS),$(eval $(call model_variant,fault-$(fault),-DMDA_FAULT_$(fault))))

$(MODEL_DIR)/good/libmdamodel.so: $(MODEL_DIR)/good/libmdamodel.a
	$(MODEL_CXX) -shared -o $@.$$$$ -Wl,--whole-archive $< -Wl,--no-whole-archive && mv $@.$$$$ $@

.PHONY: model-lib model-table FORCE
model-lib: $(MODEL_LIB) $(MODEL_SO)

$(MODEL_LIB): $(MODEL_DIR)/good/libmdamodel.a FORCE
	cmp -s $< $@ || { cp $< $@.$$$$ && mv $@.$$$$ $@; }

$(MODEL_SO): $(MODEL_DIR)/good/libmdamodel.so FORCE
	cmp -s $< $@ || { cp $< $@.$$$$ && mv $@.$$$$ $@; }

FORCE:

# A bad case must end with exit code 1, the code of a failed check. A crash
# or a pass means the check did not catch it.
define model_expect_fail
	@echo "bad case: $(1)"; mkdir -p $(MODEL_DIR); \
	$(1) > $(MODEL_DIR)/$@.bad.log 2>&1; status=$$?; sed 's/^/  bad case | /' $(MODEL_DIR)/$@.bad.log; \
	if [ $$status -eq 1 ]; then echo "bad case caught"; \
	else echo "FAIL: bad case not caught (exit $$status)"; exit 1; fi
endef

MODEL_TABLE := tests/cases/bch_decode_table.txt

CHECKS += model-code model-table model-frame model-builder model-hybrid model-rates

check-model-code: $(MODEL_DIR)/good/test_code $(MODEL_DIR)/fault-GENERATOR/test_code $(MODEL_DIR)/fault-WEIGHT2/test_code
	$(MODEL_DIR)/good/test_code
	$(call model_expect_fail,$(MODEL_DIR)/fault-GENERATOR/test_code)
	$(call model_expect_fail,$(MODEL_DIR)/fault-WEIGHT2/test_code)

model-table: $(MODEL_DIR)/good/decode_table
	$< $(MODEL_TABLE)

check-model-table: $(MODEL_DIR)/good/decode_table $(MODEL_DIR)/fault-GENERATOR/decode_table
	test -f $(MODEL_TABLE)
	$(MODEL_DIR)/good/decode_table $(MODEL_DIR)/good/bch_decode_table.txt
	cmp $(MODEL_DIR)/good/bch_decode_table.txt $(MODEL_TABLE) && echo "PASS model-table"
	$(call model_expect_fail,sh -c '$(MODEL_DIR)/fault-GENERATOR/decode_table $(MODEL_DIR)/bad_table.txt && cmp -s $(MODEL_DIR)/bad_table.txt $(MODEL_TABLE) || exit 1')

check-model-frame: $(MODEL_DIR)/good/test_frame $(foreach fault,HEADER HEADER_NEXT SCRAMBLER BLOCK,$(MODEL_DIR)/fault-$(fault)/test_frame)
	$(MODEL_DIR)/good/test_frame
	$(call model_expect_fail,$(MODEL_DIR)/fault-HEADER/test_frame)
	$(call model_expect_fail,$(MODEL_DIR)/fault-HEADER_NEXT/test_frame)
	$(call model_expect_fail,$(MODEL_DIR)/fault-SCRAMBLER/test_frame)
	$(call model_expect_fail,$(MODEL_DIR)/fault-BLOCK/test_frame)

MODEL_BUILDER_FAULTS := GAP_END GAP_TAKE GAP_LAST GAP_FIRST UNWRAP FORWARD_UNWRAP IDLE_CLOSE LATE STORED_COUNT FUTURE \
                        UNSIGNED

check-model-builder: $(MODEL_DIR)/good/test_builder $(foreach fault,$(MODEL_BUILDER_FAULTS),$(MODEL_DIR)/fault-$(fault)/test_builder)
	$(MODEL_DIR)/good/test_builder
	$(call model_expect_fail,$(MODEL_DIR)/fault-GAP_END/test_builder)
	$(call model_expect_fail,$(MODEL_DIR)/fault-GAP_TAKE/test_builder)
	$(call model_expect_fail,$(MODEL_DIR)/fault-GAP_LAST/test_builder)
	$(call model_expect_fail,$(MODEL_DIR)/fault-GAP_FIRST/test_builder)
	$(call model_expect_fail,$(MODEL_DIR)/fault-UNWRAP/test_builder)
	$(call model_expect_fail,$(MODEL_DIR)/fault-FORWARD_UNWRAP/test_builder)
	$(call model_expect_fail,$(MODEL_DIR)/fault-IDLE_CLOSE/test_builder)
	$(call model_expect_fail,$(MODEL_DIR)/fault-LATE/test_builder)
	$(call model_expect_fail,$(MODEL_DIR)/fault-STORED_COUNT/test_builder)
	$(call model_expect_fail,$(MODEL_DIR)/fault-FUTURE/test_builder)
	$(call model_expect_fail,$(MODEL_DIR)/fault-UNSIGNED/test_builder)

check-model-hybrid: $(MODEL_DIR)/good/test_hybrid $(MODEL_DIR)/fault-BUSY_DELAY/test_hybrid $(MODEL_DIR)/fault-IDLE_CLOSE/test_hybrid
	$(MODEL_DIR)/good/test_hybrid
	$(call model_expect_fail,$(MODEL_DIR)/fault-BUSY_DELAY/test_hybrid)
	$(call model_expect_fail,$(MODEL_DIR)/fault-IDLE_CLOSE/test_hybrid)

check-model-rates: $(MODEL_DIR)/good/rates
	$(MODEL_DIR)/good/rates
	$(call model_expect_fail,$(MODEL_DIR)/good/rates --fifo-entries 8192)
