SCAN_BENCH = sim/scan/rcw_scan_tb.sv
SCAN_CHAINS = $(SIM_BUILD)/scan_chains
SCAN_PART_NETLIST = $(or $(BUILD),build)/rcw_part/final.v
SCAN_TOP_NETLIST = $(or $(BUILD),build)/rcw_top/final.v $(SCAN_PART_NETLIST)

# chain of the bad run, and its fault: +scan_flip (one scan-in bit flipped) or +scan_short (one flop fewer expected)
SCAN_FAULT ?= +scan_flip=5

.PHONY: sim-scan sim-scan-part sim-scan-top sim-scan-bad

sim-scan: sim-scan-part sim-scan-top

# chain tables traced from the netlists' scan connections
$(SCAN_CHAINS)/rcw_part.chains: $(SCAN_PART_NETLIST) sim/scan/rcw_scan_chains.py
	@mkdir -p $(@D)
	python3 sim/scan/rcw_scan_chains.py --top rcw_part --output $@ $(SCAN_PART_NETLIST)

$(SCAN_CHAINS)/rcw_top.chains: $(SCAN_TOP_NETLIST) sim/scan/rcw_scan_chains.py
	@mkdir -p $(@D)
	python3 sim/scan/rcw_scan_chains.py --top rcw_top --output $@ $(SCAN_TOP_NETLIST)

sim-scan-part sim-scan-bad: SIM_NETLIST = $(SCAN_PART_NETLIST)
sim-scan-top: SIM_NETLIST = $(SCAN_TOP_NETLIST)

sim-scan-part: $(SCAN_CHAINS)/rcw_part.chains
	$(call simulate,scan_part,rcw_scan_tb,$(SIM_SRAM_KIT) $(SCAN_BENCH),+scan_chains=$<)
	$(call expect_pass,scan_part,SCAN PASS)

sim-scan-top: $(SCAN_CHAINS)/rcw_top.chains
	$(call simulate,scan_top,rcw_scan_tb,$(SIM_SRAM_KIT) +define+SCAN_TOP $(SCAN_BENCH),+scan_chains=$<)
	$(call expect_pass,scan_top,SCAN PASS)

sim-scan-bad: $(SCAN_CHAINS)/rcw_part.chains
	$(call simulate,scan_bad,rcw_scan_tb,$(SIM_SRAM_KIT) $(SCAN_BENCH),+scan_chains=$< $(SCAN_FAULT))
	$(call expect_failure,scan_bad,SCAN FAIL)
