# Espinho-SPI4 build

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
WORK_HOME := $(CURDIR)/build/flow
RESULTS := $(WORK_HOME)/results/ihp-sg13g2/espinho/base
REPORTS := $(WORK_HOME)/reports/ihp-sg13g2/espinho/base

ORFS = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(WORK_HOME) NUM_CORES=$(NUM_CORES)

.PHONY: synth floorplan place flow

synth:
	$(ORFS) synth

$(RESULTS)/outline.mk: $(RESULTS)/1_synth.odb flow/outline.py
	$(PYTHON_EXE) flow/outline.py --report $(REPORTS)/synth_stat.txt --output $@

floorplan: synth $(RESULTS)/outline.mk
	$(ORFS) floorplan

place: floorplan
	$(ORFS) place

flow: place
