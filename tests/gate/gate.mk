# Netlist and four-state runs

GATE := $(BUILD)/gate
GATE_SYNTH := $(GATE)/synth-short-$(SYNTH_HASH)

.PHONY: netlist-smoke four-state

# Same synthesis as the synth target, with the board timers shortened (SIM_SHORT) so
# that a testbench reaches the PHY poll and the SDRAM start within microseconds.
$(GATE_SYNTH)/ldi_short.v:
	mkdir -p $(GATE_SYNTH)
	yosys -q -l $(GATE_SYNTH)/yosys.log -p "read_verilog -lib -specify +/ecp5/cells_sim.v; \
	    read_slang -v $(ECP5_BLACKBOXES) --empty-blackboxes $(RTL) --top $(TOP) -G SIM_SHORT=1; \
	    hierarchy -top $(TOP); proc; select -assert-count $(RESET_COPIES) w:*.copy_hold; \
	    $(KEEP_COPIES) \
	    synth_ecp5 -top $(TOP) -nowidelut; select -assert-min $(RESET_COPIES) t:TRELLIS_FF a:keep %i; \
	    tee -q -o $(GATE_SYNTH)/stat.txt stat; delete t:\$$scopeinfo; write_verilog -noattr $@.part"
	mv $@.part $@

# release netlist as Verilog
$(SYNTH)/ldi.v: $(SYNTH)/ldi.json
	yosys -q -p "read_json $<; delete t:\$$scopeinfo; write_verilog -noattr $@.part"
	mv $@.part $@

# netlist smoke test, after the DP16KD model is checked against synthesized memories
netlist-smoke: $(GATE_SYNTH)/ldi_short.v $(SYNTH)/ldi.v
	$(PYTHON) tests/gate/dp16kd_probe.py --build $(GATE)/probe
	$(PYTHON) tests/gate/netlist_smoke.py --netlist $(GATE_SYNTH)/ldi_short.v --release $(SYNTH)/ldi.v \
	    --build $(GATE)/smoke
	$(PYTHON) tests/gate/netlist_smoke.py --netlist $(SYNTH)/ldi.v --startup-us 300 --build $(GATE)/release

# four-state start-up run
four-state:
	$(PYTHON) tests/gate/four_state.py --build $(GATE)/four
