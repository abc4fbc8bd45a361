BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow
POWER_KIT_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef
POWER_CELL_LEFS := --cell-lef $(POWER_KIT_LEF)/sg13g2_stdcell.lef \
  --cell-lef $(POWER_KIT_LEF)/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef --cell-lef $(BUILD)/rcw_part/rcw_part.lef

# sign-off output folders and the configurations that made them
POWER_RUNS ?= $(BUILD)/signoff
POWER_TOP_RUNS ?= $(POWER_RUNS)
POWER_PART_CONFIG ?= signoff/rcw_part.toml
POWER_TOP_CONFIG ?= signoff/rcw_top.toml
POWER_MAPS ?= $(BUILD)/power_check
POWER_CONFIGS = --part-config $(POWER_PART_CONFIG) --top-config $(POWER_TOP_CONFIG)

.PHONY: power-check power-check-part power-check-bad part-sources part-sources-check part-sources-bad

# drop and current density at 1.25 times the workload's power, on the last sign-off runs of both levels
power-check:
	python3 scripts/power_check.py --part $(POWER_RUNS)/rcw_part --top $(POWER_TOP_RUNS)/rcw_top $(POWER_CONFIGS) \
	  $(POWER_CELL_LEFS) --lef $(POWER_KIT_LEF)/sg13g2_tech.lef --maps $(POWER_MAPS)

power-check-part:
	python3 scripts/power_check.py --part $(POWER_RUNS)/rcw_part --part-only $(POWER_CONFIGS) \
	  $(POWER_CELL_LEFS) --lef $(POWER_KIT_LEF)/sg13g2_tech.lef --maps $(POWER_MAPS)

# the same check must reject a Metal4 strap that carries 3.2 mA, and taps that carry 6 of a rail's 10 mA
power-check-bad:
	mkdir -p $(POWER_MAPS)
	! python3 scripts/power_check.py --part tests/cases/power_bad --part-only \
	  --part-config tests/cases/power_bad/config.toml --lef $(POWER_KIT_LEF)/sg13g2_tech.lef > $(POWER_MAPS)/bad.log
	cat $(POWER_MAPS)/bad.log
	grep -q "FAIL part VDD Metal4: current density" $(POWER_MAPS)/bad.log
	! python3 scripts/power_check.py --part tests/cases/tap_bad --taps-only tests/cases/tap_bad > $(POWER_MAPS)/taps_bad.log
	cat $(POWER_MAPS)/taps_bad.log
	grep -q "FAIL taps VDD: the taps carry 6.00 mA, but the run's 12.00 mW at 1.2 V is 10.00 mA" $(POWER_MAPS)/taps_bad.log

# partition supply sources at the TopVia1 landings of the top's grid
PART_SOURCES := signoff/rcw_part.sources.toml
PART_SOURCES_INSTANCE ?= u_part0
SOURCES_FLOORPLAN ?= $(BUILD)/rcw_top/2_floorplan.def
SOURCES_ROUTED ?= $(BUILD)/rcw_top/final.def
SOURCES_INPUTS = --floorplan $(SOURCES_FLOORPLAN) --lef $(BUILD)/rcw_part/rcw_part.lef --instance $(PART_SOURCES_INSTANCE)

part-sources:
	python3 scripts/partition_sources.py $(SOURCES_INPUTS) --command "make part-sources" --write $(PART_SOURCES)

part-sources-check:
	python3 scripts/partition_sources.py $(SOURCES_INPUTS) --routed $(SOURCES_ROUTED) --sources $(PART_SOURCES)

# straps moved by 2 um must differ from the routed landings, and their sources from the computed ones
part-sources-bad:
	mkdir -p $(POWER_MAPS)
	! python3 scripts/partition_sources.py $(SOURCES_INPUTS) --routed $(SOURCES_ROUTED) --offset-shift 2 \
	  --write $(POWER_MAPS)/shifted.sources.toml > $(POWER_MAPS)/sources_bad.log
	! python3 scripts/partition_sources.py $(SOURCES_INPUTS) --sources $(POWER_MAPS)/shifted.sources.toml \
	  >> $(POWER_MAPS)/sources_bad.log
	cat $(POWER_MAPS)/sources_bad.log
	grep -q "FAIL $(PART_SOURCES_INSTANCE) VDD: the computed landings differ" $(POWER_MAPS)/sources_bad.log
	grep -q "FAIL $(POWER_MAPS)/shifted.sources.toml VSS: .* regenerate it" $(POWER_MAPS)/sources_bad.log
