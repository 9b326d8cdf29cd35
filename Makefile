# Raster engine build

BUILD ?= build
PYTHON ?= python3
export TMPDIR ?= /tmp

# The bench builds of a run share one compiler cache in the build folder, so
# that the planted faults and the suites reuse the Verilator runtime and every
# unchanged model file. A run from an empty build folder starts it cold.
export OBJCACHE ?= $(if $(shell command -v ccache),ccache)
export CCACHE_DIR ?= $(abspath $(BUILD))/ccache

TOP := ldi_top
DEVICE := --85k --package CABGA381 --speed 8
LPF := constraints/ldi.lpf
RTL := $(shell cat rtl/files.f)
PRIM := $(wildcard sim/prim/*.sv)
ECP5_BLACKBOXES = $(shell yosys-config --datdir)/ecp5/cells_bb.v
SEED ?=
SEEDS ?= 1 2 3 4 5 6 7 8
# unit copies of the core, ctrl and tx resets, three more in each SDRAM channel
# and five for its pins, six region copies of the core reset, one for each
# channel's registers in the sequencer, and one for each link's receiver
RESET_COPIES := 62
# descriptor copies per half and per lane group, broadcast copies per lane
# group, the register request copies of the control unit, the fitter and the
# bring-up page, the blender's job select copies, one for each group of job
# registers, each SDRAM channel's copy of keep_content, and in each channel's
# board test three copies of the phase and two of the running flag
FANOUT_COPIES := 29

# Keep the register copies apart that synthesis would otherwise merge: the
# reset copies of the units, and the descriptor and broadcast copies next to
# the lanes, which load on every cycle and are therefore equal.
KEEP_COPIES = setattr -set keep 1 w:*.copy_hold %ci1 c:* %i; \
    select -assert-count $(FANOUT_COPIES) w:*.fanout_copy; setattr -set keep 1 w:*.fanout_copy %ci1 c:* %i;

# Stage folders are named after the content of their inputs, so a stage reruns
# when a file changes and not when a checkout only touches its date.
SYNTH_HASH = $(shell (cat rtl/files.f $(RTL); echo '$(KEEP_COPIES)') | sha256sum | cut -c1-12)
SYNTH := $(BUILD)/synth-$(SYNTH_HASH)
PLACER ?= heap
# Link B's crossings and the reply buffer sit apart from link A's on EBR
# row 46, because with all nine side by side the ctrl logic around them was
# short of wires and most diverging seeds of runs 35 to 46 failed there.
FLOORPLAN ?= --lane-multipliers --fitter-bottom --spread-links --fitter-multipliers
PLACER_OPTIONS ?=
# Rip up and reroute the critical arcs after the router converges, because
# the receivers' critical nets were left on detours of 3.5 to 4.6 ns across
# one to six tiles once no wire was overused.
ROUTER_OPTIONS ?= --tmg-ripup
PNR_HASH = $(shell (cat $(SYNTH)/ldi.json.sha $(LPF) scripts/floorplan.py scripts/pnr_run.py; \
    echo $(PLACER) $(FLOORPLAN) $(PLACER_OPTIONS) $(ROUTER_OPTIONS)) \
    2>/dev/null | sha256sum | cut -c1-12)

.PHONY: ci lint pins test synth pack pnr bit bit-check flash model accept top-all mutants release clean

# Synthesis with packing and each planted fault of the table run beside the
# suites. With -k every stage runs to its end, and ci fails when any of them
# fails.
MUTANT_IDS = $(shell tail -n +2 tests/mutants.csv | cut -d, -f1)

ci: lint pins
	$(MAKE) --no-print-directory -k -j8 test pack $(addprefix mutant-,$(MUTANT_IDS))

# one planted fault, after the baseline of its own check
mutant-%:
	$(PYTHON) scripts/mutants.py run --only $*

# lint
lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM \
	    -Wno-PINCONNECTEMPTY -Wno-SYNCASYNCNET --timescale 1ns/1ps --top-module $(TOP) $(PRIM) $(RTL)
	@echo "lint: clean"

# pins
pins:
	$(PYTHON) scripts/pinplan.py --check
	$(PYTHON) scripts/pinplan.py --selftest

# simulation
test:
	$(PYTHON) scripts/run_tests.py --build $(BUILD)/test

# synthesis
synth: $(SYNTH)/ldi.json

$(SYNTH)/ldi.json:
	mkdir -p $(SYNTH)
	yosys -q -l $(SYNTH)/yosys.log -p "read_verilog -lib -specify +/ecp5/cells_sim.v; \
	    read_slang -v $(ECP5_BLACKBOXES) --empty-blackboxes $(RTL) --top $(TOP); \
	    hierarchy -top $(TOP); proc; select -assert-count $(RESET_COPIES) w:*.copy_hold; \
	    $(KEEP_COPIES) \
	    synth_ecp5 -top $(TOP) -nowidelut; select -assert-min $(RESET_COPIES) t:TRELLIS_FF a:keep %i; \
	    write_json $@; tee -q -o $(SYNTH)/stat.txt stat"
	sha256sum $@ | cut -c1-64 > $@.sha
	@grep -A40 "=== design hierarchy ===" $(SYNTH)/stat.txt | tail -40 || true

# packing
pack: $(SYNTH)/ldi.json
	nextpnr-ecp5 $(DEVICE) --json $< --lpf $(LPF) --pack-only \
	    -l $(SYNTH)/pack.log
	@grep -E "Device utilisation|TRELLIS_SLICE|DP16KD|MULT18X18D|TRELLIS_IO" $(SYNTH)/pack.log | head -12

# full-size place and route, every seed side by side; SEED=<n> forces the committed seed,
# and PNR_BAR=1 fails the run unless it meets the release bar
PNR = $(BUILD)/pnr-$(PNR_HASH)
PNR_BAR ?=

pnr: $(SYNTH)/ldi.json
	$(PYTHON) scripts/pnr_run.py --json $< --lpf $(LPF) --out $(PNR) \
	    --seeds $(SEEDS) $(if $(SEED),--committed $(SEED)) --placer $(PLACER) --floorplan="$(FLOORPLAN)" \
	    --placer-options="$(PLACER_OPTIONS)" --router-options="$(ROUTER_OPTIONS)" $(if $(PNR_BAR),--release-bar)

# bitstream of the committed seed, after make pnr, with the revision stamped in
COMMITTED = $(or $(SEED),$(shell cat $(PNR)/committed.txt 2>/dev/null))

bit: $(SYNTH)/ldi.json
	@test -n "$(COMMITTED)" || { echo "bit: FAIL: no committed seed in $(PNR), run make pnr or give SEED=<n>"; exit 1; }
	$(PYTHON) scripts/revision.py stamp --config $(PNR)/seed$(COMMITTED)/ldi.config --work $(PNR)/revision \
	    --bit $(PNR)/ldi.bit
	$(PYTHON) scripts/revision.py check $(PNR)/ldi.bit --commit HEAD

# revision check of a built bitstream against a commit
BIT ?= $(PNR)/ldi.bit
REV ?= HEAD

bit-check:
	$(PYTHON) scripts/revision.py check $(BIT) --commit $(REV)

# Image for the master SPI flash on bank 8, from the stamped configuration,
# read in quad mode at the fastest master clock that ecppack offers. Each
# slot holds the uncompressed image of a device with all 208 block RAMs
# initialized (about 2.41 MB), rounded up to 64 KiB, because the compressed
# size depends on the content. Slot 1 is left for a second image, and slot 0
# sets no next boot address, so that a blank slot 1 is never booted.
FLASH_MODE ?= qspi
FLASH_MHZ ?= 62.0
FLASH_SLOT ?= 0x250000

flash: bit
	ecppack --compress --spimode $(FLASH_MODE) --freq $(FLASH_MHZ) \
	    --usercode $$(sed -n 's/^usercode //p' $(PNR)/revision/revision.txt) \
	    $(PNR)/revision/ldi.config $(PNR)/ldi_flash.bit
	$(PYTHON) scripts/revision.py check $(PNR)/ldi_flash.bit --commit HEAD
	@size=$$(stat -c %s $(PNR)/ldi_flash.bit); \
	    echo "flash: $(PNR)/ldi_flash.bit is $$size bytes for slot 0 at 0x000000, slot 1 at $(FLASH_SLOT)"; \
	    test $$size -le $$(($(FLASH_SLOT))) || { echo "flash: FAIL: the image is larger than its slot"; exit 1; }

# protocol models
model:
	$(MAKE) -C formal model

# reference model acceptance at full size
accept:
	mkdir -p $(BUILD)/accept
	PYTHONPATH=model $(PYTHON) -m ldimodel accept --grid 16 --fiducials 1024 --panels 20 --seed 1 \
	    --profile pcb --out $(BUILD)/accept/grid16_pcb.json
	PYTHONPATH=model $(PYTHON) -m ldimodel accept --grid 20 --fiducials 1024 --panels 20 --seed 2 \
	    --profile pcb --out $(BUILD)/accept/grid20_pcb.json
	PYTHONPATH=model $(PYTHON) -m ldimodel accept --grid 16 --fiducials 1024 --panels 20 --seed 3 \
	    --profile fanout --out $(BUILD)/accept/grid16_fanout.json
	PYTHONPATH=model $(PYTHON) -m ldimodel accept --grid 20 --fiducials 1024 --panels 20 --seed 4 \
	    --profile fanout --out $(BUILD)/accept/grid20_fanout.json

# every top-level case
top-all:
	$(PYTHON) tests/top/run.py --all

# Every full-size run of a release, from a clean checkout. The runs go side by
# side after synthesis, each one goes on after another fails, and the target
# fails when any of them did. Each run's log is in $(BUILD)/release/logs.
release:
	$(PYTHON) scripts/release.py --build $(BUILD)

include tests/release/release.mk
include tests/gate/gate.mk

# planted faults
mutants:
	$(PYTHON) scripts/mutants.py run

clean:
	rm -rf $(BUILD)/*
