BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow
POWER_KIT_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef
POWER_CELL_LEFS := --cell-lef $(POWER_KIT_LEF)/sg13g2_stdcell.lef \
  --cell-lef $(POWER_KIT_LEF)/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef --cell-lef $(BUILD)/rcw_part/rcw_part.lef

.PHONY: power-check power-check-part power-check-bad

# drop and current density at 1.25 times the workload's power, on the last sign-off runs of both levels
power-check:
	python3 scripts/power_check.py --part $(BUILD)/signoff/rcw_part --top $(BUILD)/signoff/rcw_top \
	  $(POWER_CELL_LEFS) --lef $(POWER_KIT_LEF)/sg13g2_tech.lef --maps $(BUILD)/power_check

power-check-part:
	python3 scripts/power_check.py --part $(BUILD)/signoff/rcw_part --part-only \
	  $(POWER_CELL_LEFS) --lef $(POWER_KIT_LEF)/sg13g2_tech.lef --maps $(BUILD)/power_check

# the same check must reject a Metal4 strap that carries 3.2 mA
power-check-bad:
	mkdir -p $(BUILD)/power_check
	! python3 scripts/power_check.py --part tests/cases/power_bad --part-only \
	  --lef $(POWER_KIT_LEF)/sg13g2_tech.lef > $(BUILD)/power_check/bad.log
	cat $(BUILD)/power_check/bad.log
	grep -q "FAIL part VDD Metal4: current density" $(BUILD)/power_check/bad.log
