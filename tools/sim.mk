SIM_TOOL ?= poppy
SIM_THREADS ?= 2
SIM_SEED ?= 1
SIM_BUILD = $(or $(BUILD),build)/sim
SIM_RTL_FILES = $(sort $(wildcard $(or $(RTL),rtl)/*.sv))
PDK_ROOT ?= /opt/pdk

# design under test: the RTL by default, or a netlist given as its files, such as
# SIM_NETLIST="build/rcw_top/1_synth/rcw_top.v build/rcw_part/1_synth/rcw_part.v"
SIM_NETLIST ?=
SIM_CELLS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SIM_DESIGN = $(if $(strip $(SIM_NETLIST)),-nospecify $(SIM_NETLIST) $(SIM_CELLS)/sg13g2_udp.v $(SIM_CELLS)/sg13g2_stdcell.v,$(SIM_RTL_FILES) sim/cells/sg13g2_slgcp_1.v)
SIM_LEVEL = $(if $(strip $(SIM_NETLIST)),netlist,rtl)

# memory models: the kit's functional model, or the one that can hold a faulty bit
SIM_KIT_SRAM = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SIM_SRAM_KIT = +define+FUNCTIONAL $(SIM_KIT_SRAM)/RM_IHPSG13_1P_1024x64_c2_bm_bist.v $(SIM_KIT_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v
SIM_SRAM_FAULT = sim/models/sram_fault_1024x64.sv

XCHECK_BENCH = sim/xcheck/rcw_xcheck_tb.sv
MBIST_BENCH = sim/mbist/rcw_bank_log.sv sim/mbist/rcw_bank_monitor.sv sim/mbist/rcw_mbist_tb.sv

# bank 4p + k is u_sram<k> of u_part<p>
SIM_FAULT_BANK ?= 9
SIM_FAULT_BANK1 ?= 6
SIM_FAULT_BIT1 ?= 12

# $(1) run name, $(2) bench top, $(3) memory model and bench files, $(4) plusargs;
# the exit status is kept in the run folder, so that a run that must fail can be judged
define simulate
	@rm -rf $(SIM_BUILD)/$(1) && mkdir -p $(SIM_BUILD)/$(1)
	@printf '%s\n' $(SIM_DESIGN) $(3) > $(SIM_BUILD)/$(1)/files.f
	@start=$$(date +%s); \
	$(SIM_TOOL) sim --threads $(SIM_THREADS) --timescale 1ns/1ps --seed $(SIM_SEED) --top $(2) \
	  -f $(SIM_BUILD)/$(1)/files.f $(4) > $(SIM_BUILD)/$(1)/sim.log 2>&1; \
	echo $$? > $(SIM_BUILD)/$(1)/status; \
	echo "$(1): exit $$(cat $(SIM_BUILD)/$(1)/status) after $$(( $$(date +%s) - start )) s, log $(SIM_BUILD)/$(1)/sim.log"
endef

# $(1) run name, $(2) line the log must hold
define expect_pass
	@grep -F '$(2)' $(SIM_BUILD)/$(1)/sim.log && test "$$(cat $(SIM_BUILD)/$(1)/status)" = 0 \
	  || { tail -20 $(SIM_BUILD)/$(1)/sim.log; exit 1; }
endef

define expect_failure
	@grep -F '$(2)' $(SIM_BUILD)/$(1)/sim.log && test "$$(cat $(SIM_BUILD)/$(1)/status)" != 0 \
	  || { tail -20 $(SIM_BUILD)/$(1)/sim.log; echo "$(1): the expected failure was not seen"; exit 1; }
endef

.PHONY: sim-xcheck sim-xcheck-bad sim-mbist sim-mbist-fault

sim-xcheck:
	$(call simulate,xcheck_$(SIM_LEVEL),rcw_xcheck_tb,$(SIM_SRAM_KIT) $(XCHECK_BENCH),)
	$(call expect_pass,xcheck_$(SIM_LEVEL),XCHECK PASS)

# the core reset is withheld, so the core's registers never leave X
sim-xcheck-bad:
	$(call simulate,xcheck_bad_$(SIM_LEVEL),rcw_xcheck_tb,$(SIM_SRAM_KIT) $(XCHECK_BENCH),+fault=no_core_reset)
	$(call expect_failure,xcheck_bad_$(SIM_LEVEL),XCHECK FAIL)

sim-mbist:
	$(call simulate,mbist_$(SIM_LEVEL),rcw_mbist_tb,$(SIM_SRAM_KIT) $(MBIST_BENCH),)
	$(call expect_pass,mbist_$(SIM_LEVEL),MBIST PASS)

# one bit held at 0 in one bank, then one bit held at 1 in another: each run must raise test_mbist_fail
sim-mbist-fault:
	$(call simulate,mbist_fault_$(SIM_LEVEL),rcw_mbist_tb,$(SIM_SRAM_FAULT) $(MBIST_BENCH),+sram_fault=$(SIM_FAULT_BANK) +sram_fault_value=0)
	$(call expect_failure,mbist_fault_$(SIM_LEVEL),found a fault in bank $(SIM_FAULT_BANK) )
	$(call simulate,mbist_fault1_$(SIM_LEVEL),rcw_mbist_tb,$(SIM_SRAM_FAULT) $(MBIST_BENCH),+sram_fault=$(SIM_FAULT_BANK1) +sram_fault_value=1 +sram_fault_bit=$(SIM_FAULT_BIT1))
	$(call expect_failure,mbist_fault1_$(SIM_LEVEL),found a fault in bank $(SIM_FAULT_BANK1) )
