# Lock-step comparison of reworked units with an earlier revision

ROOT := $(abspath ../..)
BUILD ?= $(ROOT)/build/lockstep
PREVIOUS ?= 204a769
SOURCE ?= $(ROOT)/rtl
UNITS ?= spi_pack buf_write spi_fifo
SEEDS ?= 1 2 3 4 5 6 7 8
CYCLES ?= 200000
JOBS ?= 3

VERILATOR_FLAGS := --cc --exe --build -O2 -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	-CFLAGS -O2 -j $(JOBS)

.PHONY: lockstep clean

lockstep: $(UNITS:%=$(BUILD)/%/pass)

# Build one pair of a unit and its previous revision
define pair_rules
$(BUILD)/$(1)/previous.sv:
	mkdir -p $(BUILD)/$(1)
	git -C $(ROOT) show $(PREVIOUS):rtl/$(1).sv | sed 's/^module $(1)\b/module $(1)_previous/' > $$@

$(BUILD)/$(1)/obj/V$(1)_pair: $(BUILD)/$(1)/previous.sv $(SOURCE)/$(1).sv $(1)_pair.sv main.cpp
	verilator $(VERILATOR_FLAGS) --top-module $(1)_pair -Mdir $(BUILD)/$(1)/obj \
		-CFLAGS '-DPAIR_HEADER=\"V$(1)_pair.h\" -DPAIR=V$(1)_pair -DUNIT_NAME=\"$(1)\" -DUNIT_$(shell echo $(1) | tr a-z A-Z)' \
		$(SOURCE)/$(1).sv $(ROOT)/rtl/clock_gate.sv $(ROOT)/rtl/sync_cell.sv $(ROOT)/tests/latency_cells.sv \
		$(BUILD)/$(1)/previous.sv $(1)_pair.sv main.cpp

$(BUILD)/$(1)/pass: $(BUILD)/$(1)/obj/V$(1)_pair
	@for seed in $(SEEDS); do $$< $$$$seed $(CYCLES) || exit 1; done
	touch $$@
endef

$(foreach unit,$(UNITS),$(eval $(call pair_rules,$(unit))))

clean:
	rm -rf $(BUILD)
