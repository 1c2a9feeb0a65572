# ============================================================================
# Makefile : lint, tests, synthesis, place and route, release runs
# ============================================================================

SHELL  := /bin/bash
ROOT   := $(CURDIR)
BUILD  ?= $(ROOT)/build
PYTHON ?= python3
SEED   ?= 3
SEEDS  ?= 1 2 3 4

DEVICE := --85k --package CABGA381 --speed 8
LPF    := $(ROOT)/constr/cheju.lpf
PRIMS  := $(ROOT)/flow/ecp5_prims.sv

# ============================================================================
# Sources
# ============================================================================
RTL_DIRS := common lane scan arb window mac sdram host top
RTL      := $(ROOT)/rtl/pkg/cheju_pkg.sv \
            $(foreach d,$(RTL_DIRS),$(sort $(wildcard $(ROOT)/rtl/$(d)/*.sv)))

SYN_DIR  := $(BUILD)/synth
PNR_DIR  := $(BUILD)/pnr
STAGE    := $(PYTHON) $(ROOT)/scripts/stage.py

.PHONY: all test ci lint unit model-test top mutate check-pins synth pack pnr \
        seeds check-seeds paths check-probes floorplan floorplan-demo bit model cases release clean

all: ci

# ============================================================================
# Continuous integration
# ============================================================================
ci: lint check-pins unit model-test top synth pack mutate floorplan-demo check-probes

test: ci

lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-MULTITOP $(ROOT)/flow/lint.vlt \
	  --top-module cheju_top $(PRIMS) $(RTL)
	yosys -q -l $(BUILD)/lint_slang.log -p \
	  "read_slang -D SYNTHESIS --empty-blackboxes --top cheju_top $(PRIMS) $(RTL); hierarchy -check -top cheju_top"

check-pins:
	$(PYTHON) $(ROOT)/scripts/check_pins.py --lpf $(LPF) --doc $(ROOT)/doc/interface.rst
	$(PYTHON) $(ROOT)/scripts/check_pins.py --self-test --lpf $(LPF) --doc $(ROOT)/doc/interface.rst

unit:
	bash $(ROOT)/tb/run_unit.sh

model-test:
	cd $(ROOT) && $(PYTHON) -m pytest -q -p no:cacheprovider tests/unit/model
	cd $(ROOT) && PYTHONPATH=model $(PYTHON) -m cheju_model check tests/cases

top:
	bash $(ROOT)/tb/run_top.sh

mutate:
	bash $(ROOT)/scripts/mutate/run.sh

# ============================================================================
# Synthesis
# ============================================================================
synth: $(SYN_DIR)/cheju_top.json

# LUTs are mapped with up to five inputs, as a LUT4 pair and the slice's
# PFUMX, which takes a level out of the lane's sequencer and packs the whole
# design into about 280 fewer cells than four-input mapping.
# The units keep their hierarchy, so every packed cell carries the instance
# path that the floorplan matches. read_slang names one module per instance.
# The lane links and bus stages keep theirs as well, because yosys would
# otherwise merge the equal flip-flops of the eight lanes into one that
# drives all of them across the die.
KEEP_UNITS := inflate_lane block_scanner commit_arbiter window_copy staging_dma \
              sdram_ctrl mac_rx_unit mac_rx_frame mac_tx_unit host_bridge async_fifo \
              arb_lane_link pipe_stage skid_stage hold_stage

$(SYN_DIR)/cheju_top.json: FORCE
	@mkdir -p $(SYN_DIR)
	$(STAGE) --stamp $(SYN_DIR)/synth.stamp --inputs $(PRIMS) $(RTL) \
	  --outputs $@ -- \
	  "yosys -l $(SYN_DIR)/synth.log -p 'read_slang -D SYNTHESIS --empty-blackboxes --keep-hierarchy --top cheju_top $(PRIMS) $(RTL); \
	   hierarchy -top cheju_top; setattr -mod -set keep_hierarchy 1 $(addsuffix \$$*,$(KEEP_UNITS)); \
	   synth_ecp5 -nowidelut -top cheju_top -run :map_luts; abc9 -maxlut 5 -W 300; clean; \
	   synth_ecp5 -nowidelut -top cheju_top -run map_cells: -json $@; tee -o $(SYN_DIR)/stat.txt stat' > /dev/null"

# ============================================================================
# Place and route
# ============================================================================
FLOORPLAN_CSV := $(ROOT)/flow/floorplan.csv
FLOORPLAN     := $(FLOORPLAN_CSV) $(ROOT)/flow/floorplan.py $(ROOT)/scripts/check_regions.py

pack: synth
	@mkdir -p $(PNR_DIR)
	nextpnr-ecp5 $(DEVICE) --json $(SYN_DIR)/cheju_top.json --lpf $(LPF) \
	  --pack-only --log $(PNR_DIR)/pack.log

pnr: $(PNR_DIR)/seed$(SEED)/cheju_top.config

# The heap placer's legaliser can stop making progress on a seed (seen on
# seven of sixteen floorplanned seeds), so a seed whose log stops growing for
# PNR_IDLE seconds is stopped and fails like any other. Routing a seed at 75%
# fill takes up to about two hours.
PNR_IDLE  ?= 1200
PNR_LIMIT ?= 14400
PLACER    ?= heap
ROUTER    ?= router1

# A seed that misses a clock or has a cell outside its region fails its
# stage and leaves no stamp, but its region check and picture are still made.
$(PNR_DIR)/seed%/cheju_top.config: synth
	@mkdir -p $(PNR_DIR)/seed$*
	$(STAGE) --stamp $(PNR_DIR)/seed$*/pnr.stamp \
	  --inputs $(SYN_DIR)/cheju_top.json $(LPF) $(FLOORPLAN) --outputs $@ -- \
	  "rm -f $(PNR_DIR)/seed$*/routed.json $(PNR_DIR)/seed$*/report.json $(PNR_DIR)/seed$*/routed.sdf; \
	   FLOORPLAN_CSV=$(FLOORPLAN_CSV) $(PYTHON) $(ROOT)/scripts/run_watched.py --log $(PNR_DIR)/seed$*/pnr.log \
	   --idle $(PNR_IDLE) --limit $(PNR_LIMIT) -- nextpnr-ecp5 $(DEVICE) --json $(SYN_DIR)/cheju_top.json --lpf $(LPF) \
	   --pre-place $(ROOT)/flow/floorplan.py --placer $(PLACER) --router $(ROUTER) --seed $* --textcfg $@ \
	   --report $(PNR_DIR)/seed$*/report.json --detailed-timing-report \
	   --write $(PNR_DIR)/seed$*/routed.json --sdf $(PNR_DIR)/seed$*/routed.sdf \
	   --log $(PNR_DIR)/seed$*/pnr.log > $(PNR_DIR)/seed$*/floorplan.txt; rc=\$$?; \
	   cat $(PNR_DIR)/seed$*/floorplan.txt; test -s $(PNR_DIR)/seed$*/routed.json || exit 1; \
	   $(PYTHON) $(ROOT)/scripts/check_regions.py --floorplan $(FLOORPLAN_CSV) \
	     $(PNR_DIR)/seed$*/routed.json > $(PNR_DIR)/seed$*/regions.txt || rc=1; \
	   cat $(PNR_DIR)/seed$*/regions.txt; \
	   $(PYTHON) $(ROOT)/scripts/plot_placement.py --floorplan $(FLOORPLAN_CSV) \
	     $(PNR_DIR)/seed$*/routed.json $(PNR_DIR)/seed$*/placement.png || rc=1; \
	   exit \$$rc"

# Every seed is routed and checked even when one misses a clock, and the
# target fails afterwards if any seed or any check failed
seeds: synth
	status=0; $(MAKE) -k -j4 $(foreach s,$(SEEDS),$(PNR_DIR)/seed$(s)/cheju_top.config) || status=1; \
	$(MAKE) check-seeds || status=1; exit $$status

check-seeds:
	@status=0; for s in $(SEEDS); do run=$(PNR_DIR)/seed$$s; \
	  $(PYTHON) $(ROOT)/scripts/check_timing.py $$run --crossings $$run/crossings.csv > $$run/check_timing.txt 2>&1 || status=1; \
	  $(PYTHON) $(ROOT)/scripts/check_hold.py $$run --csv $$run/hold.csv > $$run/check_hold.txt 2>&1 || status=1; \
	  $(PYTHON) $(ROOT)/scripts/check_io.py $$run > $$run/check_io.txt 2>&1 || status=1; \
	  $(PYTHON) $(ROOT)/scripts/path_report.py $$run --csv $$run/paths.csv > $$run/path_report.txt 2>&1 || status=1; \
	  echo "seed $$s: $$(tail -n 1 $$run/check_timing.txt); $$(tail -n 1 $$run/check_hold.txt); $$(tail -n 1 $$run/check_io.txt); $$(tail -n 1 $$run/path_report.txt)"; \
	done; exit $$status

# Setup slack of every endpoint of one seed, grouped by unit pair
paths:
	$(PYTHON) $(ROOT)/scripts/path_report.py $(PNR_DIR)/seed$(SEED) --csv $(PNR_DIR)/seed$(SEED)/paths.csv

check-probes:
	bash $(ROOT)/flow/probe/run_probes.sh

# Region table against the packed netlist, without placement
floorplan: synth
	@mkdir -p $(PNR_DIR)
	FLOORPLAN_CSV=$(FLOORPLAN_CSV) nextpnr-ecp5 $(DEVICE) --json $(SYN_DIR)/cheju_top.json \
	  --lpf $(LPF) --run $(ROOT)/flow/floorplan.py --log $(PNR_DIR)/floorplan.log --quiet \
	  > $(PNR_DIR)/floorplan.txt; rc=$$?; cat $(PNR_DIR)/floorplan.txt; exit $$rc

floorplan-demo:
	BUILD=$(BUILD) sh $(ROOT)/flow/demo/run.sh

bit: $(PNR_DIR)/seed$(SEED)/cheju_top.config
	ecppack --compress $< $(PNR_DIR)/seed$(SEED)/cheju_top.bit

# ============================================================================
# Model, cases and release runs (outside CI)
# ============================================================================
model:
	bash $(ROOT)/formal/run.sh
	bash $(ROOT)/formal/variants.sh

cases:
	$(PYTHON) $(ROOT)/tests/gen/make_cases.py --large $(BUILD)/cases

# A seed that misses a clock fails the release at the end, after the other
# results have been rebuilt
release: ci cases
	status=0; $(MAKE) seeds || status=1; \
	$(MAKE) bit model || status=1; \
	bash $(ROOT)/tb/run_top.sh --long || status=1; \
	bash $(ROOT)/tb/run_top.sh --coverage || status=1; \
	bash $(ROOT)/tb/gate/run_four_state.sh || status=1; \
	bash $(ROOT)/tb/gate/run_gate_smoke.sh $(SYN_DIR)/cheju_top.json || status=1; \
	exit $$status

clean:
	rm -rf $(BUILD)/synth $(BUILD)/pnr

FORCE:
