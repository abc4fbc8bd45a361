# Synthesis and layout are repeated exactly at a fixed thread count, so it is pinned at the 8 threads that
# built the signed-off layouts; a command-line THREADS does not change it.
override THREADS := 8

SYNTH_TOOL := gatesyn
PNR_TOOL := laypnr
LAYOUT_HOOKS := tools/layout_hooks.tcl
SIM_TOOL := poppy
EQUIV_TOOL := eqcheck

# synthesis: $(1) top, $(2) output folder, $(3) SDC, $(4) sources, $(5) black boxes, $(6) parameters as name value pairs
define synthesize
	mkdir -p $(2)
	SYNTH_TOP='$(1)' SYNTH_OUT='$(2)' SYNTH_SDC='$(3)' SYNTH_FILES='$(4)' SYNTH_BLACKBOX='$(5)' SYNTH_PARAMETERS='$(6)' \
	THREADS=$(THREADS) $(SYNTH_TOOL) --run-record $(2)/record.json tools/synth.tcl > $(2)/synth.log 2>&1 \
	  || { tail -30 $(2)/synth.log; exit 1; }
	grep -F '[FLOW-040]' $(2)/synth.log | tail -1
endef

# layout step: $(1) script, $(2) log, then variables for the script
define layout
	mkdir -p $(dir $(2))
	$(3) FLOW_HOOKS=$(LAYOUT_HOOKS) THREADS=$(THREADS) $(PNR_TOOL) -exit -no_init -no_splash -threads $(THREADS) -log $(2) $(1) > /dev/null 2>&1 \
	  || { tail -30 $(2); exit 1; }
	@sh tools/log_check.sh $(2)
endef

# equivalence of a layout's netlist with the RTL, with scan held off and the chain outputs taken off both sides:
# $(1) top, $(2) working folder, $(3) netlist, $(4) RTL sources, $(5) synthesis stages
# The checker takes its inputs from a real folder one level below the one it runs in.
define prove_equivalence
	rm -rf $(2) && mkdir -p $(2)/in
	sed -e '/^module $(1) (/,/);/{/^ *test_scan_out,$$/d;s/,\n *test_scan_out);/);/}' \
	    -e 's/^ output \[\([0-9]*\):0\] test_scan_out;/ wire [\1:0] test_scan_out;/' $(3) > $(2)/in/netlist.v
	$(SYNTH_TOOL) ref --top $(1) --lib $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	  --lib $(FLOW_HOME)/platforms/ihp-sg13g2/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib \
	  --remove-port test_scan_out -o $(2)/in/reference.v --findings $(2)/in/findings.txt $(4) > $(2)/ref.log 2>&1 \
	  || { tail -20 $(2)/ref.log; exit 1; }
	cp -r $(5) $(2)/in/stages
	sed -e 's|@TOP@|$(1)|g' -e 's|@THREADS@|$(THREADS)|' -e 's|@LIB@|$(FLOW_HOME)/platforms/ihp-sg13g2/lib|g' tools/$(1).equiv.yaml > $(2)/job.yaml
	cd $$(realpath $(2)) && $(EQUIV_TOOL) --config job.yaml > equiv.log 2>&1; status=$$?; tail -5 equiv.log; exit $$status
endef
