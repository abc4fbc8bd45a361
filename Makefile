SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

include tools/tools.mk
include tools/sim.mk
include tools/scan.mk
include tools/ci.mk
include tools/timing.mk

BUILD ?= build
RTL ?= rtl
# NUM_BINS overrides the RTL's default only for a trial synthesis
NUM_BINS ?=

PART := $(BUILD)/rcw_part
TOP := $(BUILD)/rcw_top
# the partition's views for the top (an abstract and a timing model per corner), named here since rules below use them
PART_VIEWS := $(PART)/rcw_part.lef $(PART)/rcw_part_slow.lib $(PART)/rcw_part_typical.lib $(PART)/rcw_part_fast.lib
RTL_FILES = $(sort $(wildcard $(RTL)/*.sv))
KIT_TCL := flow/kit.tcl
KIT := $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_LEFS := $(KIT)/lef/sg13g2_tech.lef $(KIT)/lef/sg13g2_stdcell.lef $(KIT)/lef/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef
KIT_GDS := $(KIT)/gds/sg13g2_stdcell.gds $(KIT)/gds/RM_IHPSG13_1P_1024x64_c2_bm_bist.gds

# GDS from a DEF and the layouts of its cells: $(1) DEF, $(2) output, $(3) log, $(4) LEF files, $(5) cell layouts
define merge_gds
	mkdir -p $(dir $(3))
	klayout -zz -r flow/merge_gds.py -rd tech=$(KIT)/sg13g2.lyt -rd map=$(KIT)/sg13g2.map -rd lefs='$(4)' \
	  -rd gds='$(5)' -rd def=$(1) -rd out=$(2) > $(3) 2>&1 || { tail -20 $(3); rm -f $(2); exit 1; }
	tail -1 $(3)
endef

.PHONY: all part top placed signoff drc-extra density pictures spare-places antenna-strict antenna-strict-bad synth floorplan place ci-flow ci-equiv early early-part early-top signoff-scripts
.PHONY: check-floorplan check-floorplan-part check-floorplan-taps check-floorplan-top check-floorplan-bad clean FORCE
all: part top
part: $(PART)/final.gds $(PART_VIEWS)
top: $(TOP)/final.gds
placed: $(PART)/6_place.odb $(TOP)/6_place.odb
synth: $(PART)/1_synth/rcw_part.v $(TOP)/1_synth/rcw_top.v
floorplan: $(PART)/2_floorplan.odb $(TOP)/2_floorplan.odb
place: placed

# fill in a level's own top cell: $(1) GDS, $(2) output, $(3) log
define fill_gds
	klayout -zz -r flow/fill.py -rd in=$(1) -rd out=$(2) -rd straps=flow/partition_straps.txt > $(3) 2>&1 || { tail -20 $(3); rm -f $(2); exit 1; }
	tail -1 $(3)
endef

# a stage is redone when the content of its inputs changes: each has a checksum file that is
# rewritten only when the sum differs, and the stage depends on that file
define checksum
	@mkdir -p $(@D)
	@{ echo '$(1)'; sha256sum $(filter-out FORCE,$^); } | sha256sum > $@.next
	@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; fi
endef

# partition

$(PART)/synth.sum: $(RTL_FILES) tools/synth.tcl tools/tools.mk constraints/rcw_part.sdc FORCE
	$(call checksum)
$(PART)/1_synth/rcw_part.v: $(PART)/synth.sum
	$(call synthesize,rcw_part,$(PART)/1_synth,constraints/rcw_part.sdc,$(RTL_FILES),,)

PART_STEP = FLOW_LEVEL=rcw_part FLOW_BUILD=$(PART)

$(PART)/floorplan.sum: $(PART)/1_synth/rcw_part.v constraints/rcw_part.sdc $(KIT_TCL) $(filter-out %/abstract.tcl %/straps.tcl,$(wildcard flow/rcw_part/*.tcl)) FORCE
	$(call checksum)
$(PART)/2_floorplan.odb: $(PART)/floorplan.sum $(PART)/1_synth/rcw_part.v
	$(call layout,flow/rcw_part/floorplan.tcl,$(PART)/logs/2_floorplan.log,$(PART_STEP))

$(PART)/scan.sum: $(PART)/2_floorplan.odb flow/scan_swap.tcl $(KIT_TCL) FORCE
	$(call checksum)
$(PART)/3_scan.odb: $(PART)/scan.sum $(PART)/2_floorplan.odb
	$(call layout,flow/scan_swap.tcl,$(PART)/logs/3_scan.log,$(PART_STEP) FLOW_FROM=2_floorplan FLOW_TO=3_scan)

$(PART)/grid.sum: $(PART)/3_scan.odb flow/rcw_part/grid.tcl flow/rcw_part/settings.tcl flow/partition_straps.txt $(KIT_TCL) FORCE
	$(call checksum)
$(PART)/4_grid.odb: $(PART)/grid.sum $(PART)/3_scan.odb
	$(call layout,flow/rcw_part/grid.tcl,$(PART)/logs/4_grid.log,$(PART_STEP))

$(PART)/global.sum: $(PART)/4_grid.odb constraints/rcw_part.sdc flow/global_place.tcl flow/ties.tcl flow/inner_buffers.tcl $(LAYOUT_HOOKS) flow/rcw_part/settings.tcl $(KIT_TCL) FORCE
	$(call checksum)
$(PART)/5_global.odb: $(PART)/global.sum $(PART)/4_grid.odb
	$(call layout,flow/global_place.tcl,$(PART)/logs/5_global.log,$(PART_STEP))

$(PART)/stitch.sum: $(PART)/5_global.odb flow/stitch.tcl flow/rcw_part/settings.tcl $(KIT_TCL) FORCE
	$(call checksum)
$(PART)/5_stitch.odb: $(PART)/stitch.sum $(PART)/5_global.odb
	$(call layout,flow/stitch.tcl,$(PART)/logs/5_stitch.log,$(PART_STEP))

$(PART)/place.sum: $(PART)/5_stitch.odb constraints/rcw_part.sdc flow/place.tcl flow/spares.tcl flow/ties.tcl flow/inner_buffers.tcl $(LAYOUT_HOOKS) flow/rcw_part/settings.tcl $(KIT_TCL) FORCE
	$(call checksum)
$(PART)/6_place.odb: $(PART)/place.sum $(PART)/5_stitch.odb
	$(call layout,flow/place.tcl,$(PART)/logs/6_place.log,$(PART_STEP))

$(PART)/cts.sum: $(PART)/6_place.odb constraints/rcw_part.sdc flow/cts.tcl flow/rcw_part/settings.tcl $(KIT_TCL) FORCE
	$(call checksum)
$(PART)/7_cts.odb: $(PART)/cts.sum $(PART)/6_place.odb
	$(call layout,flow/cts.tcl,$(PART)/logs/7_cts.log,$(PART_STEP))

$(PART)/route.sum: $(PART)/7_cts.odb constraints/rcw_part.sdc flow/route.tcl flow/rcw_part/settings.tcl $(KIT_TCL) FORCE
	$(call checksum)
$(PART)/8_route.odb: $(PART)/route.sum $(PART)/7_cts.odb
	$(call layout,flow/route.tcl,$(PART)/logs/8_route.log,$(PART_STEP))

$(PART)/eco.sum: $(PART)/8_route.odb constraints/rcw_part.sdc flow/eco.tcl flow/rcw_part/settings.tcl $(KIT_TCL) FORCE
	$(call checksum)
$(PART)/8_eco.odb: $(PART)/eco.sum
	$(call layout,flow/eco.tcl,$(PART)/logs/8_eco.log,$(PART_STEP))

$(PART)/straps.sum: $(PART)/8_eco.odb constraints/rcw_part.sdc flow/rcw_part/straps.tcl flow/rcw_part/settings.tcl flow/partition_straps.txt $(KIT_TCL) FORCE
	$(call checksum)
$(PART)/8_straps.odb: $(PART)/straps.sum $(PART)/8_eco.odb
	$(call layout,flow/rcw_part/straps.tcl,$(PART)/logs/8_straps.log,$(PART_STEP))

$(PART)/finish.sum: $(PART)/8_straps.odb constraints/rcw_part.sdc flow/finish.tcl flow/rcw_part/settings.tcl $(KIT_TCL) FORCE
	$(call checksum)
$(PART)/final.odb: $(PART)/finish.sum $(PART)/8_straps.odb
	$(call layout,flow/finish.tcl,$(PART)/logs/9_finish.log,$(PART_STEP) FLOW_ROUTED=8_straps)
$(PART)/merged.gds: $(PART)/final.odb flow/merge_gds.py
	$(call merge_gds,$(PART)/final.def,$@,$(PART)/logs/9_gds.log,$(KIT_LEFS),$(KIT_GDS))
$(PART)/final.gds: $(PART)/merged.gds flow/fill.py flow/partition_straps.txt
	$(call fill_gds,$<,$@,$(PART)/logs/9_fill.log)

clean:
	rm -rf $(PART) $(TOP)

# continuous integration

ci-flow: $(PART)/5_global.odb
	$(call layout,flow/check_stage.tcl,$(PART)/logs/check_4_grid.log,$(PART_STEP) FLOW_FROM=4_grid FLOW_GRID=1)
	$(call layout,flow/check_stage.tcl,$(PART)/logs/check_5_global.log,$(PART_STEP) FLOW_FROM=5_global)

# partition views for the top: an abstract and a timing model per corner
PART_FROM ?= final
$(PART)/abstract.sum: $(PART)/$(PART_FROM).odb $(wildcard $(PART)/$(PART_FROM).spef) constraints/rcw_part.sdc flow/rcw_part/abstract.tcl flow/rcw_part/settings.tcl flow/partition_straps.txt $(KIT_TCL) FORCE
	$(call checksum)
$(PART)/rcw_part.lef $(PART)/rcw_part_slow.lib &: $(PART)/abstract.sum
	$(call layout,flow/rcw_part/abstract.tcl,$(PART)/logs/abstract_slow.log,$(PART_STEP) FLOW_FROM=$(PART_FROM) FLOW_CORNER=slow)
$(PART)/rcw_part_typical.lib $(PART)/rcw_part_fast.lib: $(PART)/rcw_part_%.lib: $(PART)/abstract.sum
	$(call layout,flow/rcw_part/abstract.tcl,$(PART)/logs/abstract_$*.log,$(PART_STEP) FLOW_FROM=$(PART_FROM) FLOW_CORNER=$*)

# top

TOP_RTL ?= $(RTL)
TOP_RTL_FILES = $(sort $(wildcard $(TOP_RTL)/*.sv))

$(TOP)/synth.sum: $(TOP_RTL_FILES) tools/synth.tcl tools/tools.mk constraints/rcw_top.sdc FORCE
	$(call checksum,NUM_BINS=$(NUM_BINS))
$(TOP)/1_synth/rcw_top.v: $(TOP)/synth.sum
	$(call synthesize,rcw_top,$(TOP)/1_synth,constraints/rcw_top.sdc,$(TOP_RTL_FILES),rcw_part,$(if $(NUM_BINS),NUM_BINS $(NUM_BINS)))

TOP_STEP = FLOW_LEVEL=rcw_top FLOW_BUILD=$(TOP) FLOW_PART_BUILD=$(PART)

$(TOP)/floorplan.sum: $(TOP)/1_synth/rcw_top.v $(PART_VIEWS) constraints/rcw_top.sdc $(KIT_TCL) $(filter-out %/abstract.tcl,$(wildcard flow/rcw_top/*.tcl)) FORCE
	$(call checksum)
$(TOP)/2_floorplan.odb: $(TOP)/floorplan.sum $(TOP)/1_synth/rcw_top.v $(PART_VIEWS)
	$(call layout,flow/rcw_top/floorplan.tcl,$(TOP)/logs/2_floorplan.log,$(TOP_STEP))

$(TOP)/scan.sum: $(TOP)/2_floorplan.odb flow/scan_swap.tcl $(KIT_TCL) FORCE
	$(call checksum)
$(TOP)/3_scan.odb: $(TOP)/scan.sum $(TOP)/2_floorplan.odb
	$(call layout,flow/scan_swap.tcl,$(TOP)/logs/3_scan.log,$(TOP_STEP) FLOW_FROM=2_floorplan FLOW_TO=3_scan)

$(TOP)/grid.sum: $(TOP)/3_scan.odb flow/rcw_top/grid.tcl flow/rcw_top/settings.tcl flow/partition_straps.txt $(KIT_TCL) FORCE
	$(call checksum)
$(TOP)/4_grid.odb: $(TOP)/grid.sum $(TOP)/3_scan.odb
	$(call layout,flow/rcw_top/grid.tcl,$(TOP)/logs/4_grid.log,$(TOP_STEP))

$(TOP)/global.sum: $(TOP)/4_grid.odb constraints/rcw_top.sdc flow/global_place.tcl flow/ties.tcl flow/inner_buffers.tcl $(LAYOUT_HOOKS) flow/rcw_top/settings.tcl $(KIT_TCL) FORCE
	$(call checksum)
$(TOP)/5_global.odb: $(TOP)/global.sum
	$(call layout,flow/global_place.tcl,$(TOP)/logs/5_global.log,$(TOP_STEP))

$(TOP)/stitch.sum: $(TOP)/5_global.odb flow/stitch.tcl flow/rcw_top/settings.tcl $(KIT_TCL) FORCE
	$(call checksum)
$(TOP)/5_stitch.odb: $(TOP)/stitch.sum
	$(call layout,flow/stitch.tcl,$(TOP)/logs/5_stitch.log,$(TOP_STEP))

$(TOP)/place.sum: $(TOP)/5_stitch.odb constraints/rcw_top.sdc flow/place.tcl flow/spares.tcl flow/ties.tcl flow/inner_buffers.tcl $(LAYOUT_HOOKS) flow/rcw_top/settings.tcl flow/rcw_top/ports.tcl $(KIT_TCL) FORCE
	$(call checksum)
$(TOP)/6_place.odb: $(TOP)/place.sum
	$(call layout,flow/place.tcl,$(TOP)/logs/6_place.log,$(TOP_STEP))

$(TOP)/cts.sum: $(TOP)/6_place.odb constraints/rcw_top.sdc flow/cts.tcl flow/rcw_top/settings.tcl $(KIT_TCL) FORCE
	$(call checksum)
$(TOP)/7_cts.odb: $(TOP)/cts.sum
	$(call layout,flow/cts.tcl,$(TOP)/logs/7_cts.log,$(TOP_STEP))

$(TOP)/route.sum: $(TOP)/7_cts.odb constraints/rcw_top.sdc flow/route.tcl flow/rcw_top/antennas.tcl flow/rcw_top/settings.tcl flow/partition_straps.txt $(KIT_TCL) FORCE
	$(call checksum)
$(TOP)/8_route.odb: $(TOP)/route.sum
	$(call layout,flow/route.tcl,$(TOP)/logs/8_route.log,$(TOP_STEP))

# timing ECO on the routed layout against the corners' scaled wire loads
$(TOP)/eco.sum: $(TOP)/8_route.odb constraints/rcw_top.sdc flow/eco.tcl flow/rcw_top/settings.tcl $(KIT_TCL) FORCE
	$(call checksum)
$(TOP)/8_eco.odb: $(TOP)/eco.sum
	$(call layout,flow/eco.tcl,$(TOP)/logs/8_eco.log,$(TOP_STEP))

$(TOP)/finish.sum: $(TOP)/8_eco.odb constraints/rcw_top.sdc flow/finish.tcl flow/rcw_top/settings.tcl $(KIT_TCL) FORCE
	$(call checksum)
$(TOP)/final.odb: $(TOP)/finish.sum
	$(call layout,flow/finish.tcl,$(TOP)/logs/9_finish.log,$(TOP_STEP) FLOW_ROUTED=8_eco)
$(TOP)/merged.gds: $(TOP)/final.odb $(PART)/final.gds flow/merge_gds.py
	$(call merge_gds,$(TOP)/final.def,$@,$(TOP)/logs/9_gds.log,$(KIT_LEFS) $(PART)/rcw_part.lef,$(KIT_GDS) $(PART)/final.gds)
$(TOP)/final.gds: $(TOP)/merged.gds flow/fill.py flow/partition_straps.txt
	$(call fill_gds,$<,$@,$(TOP)/logs/9_fill.log)

# sign-off of both levels from their GDS, the partition first, since the top's check of levels reads its run
# SIGNOFF_FLAGS=--record renews runs/signoff.csv, which is then committed
SIGNOFF_FLAGS ?=
FINAL_NETLISTS = $(TOP)/final.v $(PART)/final.v

# whole runs of the partition, the base top and the changed top (revision 0x02, eco.mk), each followed by its
# release bars (a release run can't also --record, so it has its own folder; a top's release finds the
# partition's whole run in build/signoff/rcw_part), then the own checks on the changed top, which is the one
# handed over. The partition's release runs beside the base top's whole run; the tops' runs go one at a time,
# since each top's DRC takes over 20 GB and two at once ran out of memory (T64).
signoff: part top eco-top eco-synth eco-sources
	status=0; \
	signoff run signoff/rcw_part.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/rcw_part || status=1; \
	signoff run signoff/rcw_part.toml -j $(SIGNOFF_JOBS) --release --out $(BUILD)/signoff/release/rcw_part \
	  > $(BUILD)/signoff/release_rcw_part.log 2>&1 & part_release=$$!; \
	signoff run signoff/rcw_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/rcw_top || status=1; \
	wait $$part_release || status=1; tail -3 $(BUILD)/signoff/release_rcw_part.log; \
	signoff run signoff/rcw_top.toml -j $(SIGNOFF_JOBS) --release --out $(BUILD)/signoff/release/rcw_top || status=1; \
	signoff run signoff/rcw_top_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(ECO_SIGNOFF)/rcw_top || status=1; \
	signoff run signoff/rcw_top_eco.toml -j $(SIGNOFF_JOBS) --release --out $(ECO_SIGNOFF)/release/rcw_top || status=1; \
	$(MAKE) eco-checks || status=1; \
	exit $$status

# the project's own checks of what the command does not judge, on the base top's final netlists and layouts
# (make eco-checks runs them on the changed top)
signoff-scripts:
	status=0; \
	$(MAKE) flat-timing || status=1; \
	$(MAKE) flat-timing-fill || status=1; \
	$(MAKE) sim-scan || status=1; \
	$(MAKE) power-check || status=1; \
	$(MAKE) sim-xcheck SIM_NETLIST="$(FINAL_NETLISTS)" || status=1; \
	$(MAKE) sim-mbist SIM_NETLIST="$(FINAL_NETLISTS)" || status=1; \
	$(MAKE) sim-mbist-fault SIM_NETLIST="$(FINAL_NETLISTS)" || status=1; \
	exit $$status

# the kit's extra DRC rules on the top's GDS, outside CI and the routine runs (over an hour on one core)
drc-extra: top
	signoff run signoff/rcw_top_drc.toml --only drc -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/rcw_top_drc

# each level's worst setup and hold without and with the fill's capacitance, on the flow's own extraction with the
# fill as one grounded net (scripts/fill_timing.tcl); flat timing with both levels' fill: make flat-timing-fill
FILL_DIR = $(BUILD)/fill_timing
.PHONY: fill-timing fill-timing-bad fill-timing-one
fill-timing: $(FILL_DIR)/rcw_part/rcw_part.result $(FILL_DIR)/rcw_top/rcw_top.result
	cat $^
$(FILL_DIR)/%/boxes.txt: $(BUILD)/%/final.gds scripts/fill_boxes.py
	mkdir -p $(@D)
	klayout -zz -r scripts/fill_boxes.py -rd gds=$< -rd out=$@
$(FILL_DIR)/rcw_part/rcw_part.result: $(FILL_DIR)/rcw_part/boxes.txt $(PART)/final.odb scripts/fill_timing.tcl
	$(call layout,scripts/fill_timing.tcl,$(FILL_DIR)/rcw_part/fill_timing.log,$(PART_STEP) FILL_BOXES=$< FILL_OUT=$(@D))
$(FILL_DIR)/rcw_top/rcw_top.result: $(FILL_DIR)/rcw_top/boxes.txt $(TOP)/final.odb $(PART_VIEWS) scripts/fill_timing.tcl
	$(call layout,scripts/fill_timing.tcl,$(FILL_DIR)/rcw_top/fill_timing.log,$(TOP_STEP) FILL_BOXES=$< FILL_OUT=$(@D))
# the same script must stop on a boxes file without fill
fill-timing-bad: $(PART)/final.odb
	mkdir -p $(FILL_DIR)_bad && : > $(FILL_DIR)_bad/boxes.txt
	if $(MAKE) --no-print-directory fill-timing-one FILL_ONE=$(FILL_DIR)_bad > $(FILL_DIR)_bad/make.log 2>&1; then \
	  echo "fill timing: an empty fill passed"; exit 1; fi
	grep -h "no fill" $(FILL_DIR)_bad/fill_timing.log
fill-timing-one:
	$(call layout,scripts/fill_timing.tcl,$(FILL_ONE)/fill_timing.log,$(PART_STEP) FILL_BOXES=$(FILL_ONE)/boxes.txt FILL_OUT=$(FILL_ONE))

# the stricter antenna deck for partition edges on the top's GDS, outside CI (about half an hour), and a gate on a
# large Metal1 plate without a diode, which it must reject
ANTENNA_DIR = $(BUILD)/antenna_strict

# the kit's density rules and their table of each layer's density on each level's GDS, fill included (the
# sign-off command judges the same rules; the top takes about 40 minutes)
DENSITY_PDK_ROOT = $(or $(PDK_ROOT),/opt/pdk)
DENSITY_KLAYOUT = $(DENSITY_PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
density: part top
	rm -rf $(BUILD)/density && mkdir -p $(BUILD)/density
	for level in rcw_part rcw_top; do \
	  PDK=ihp-sg13g2 KLAYOUT_PATH=$(DENSITY_KLAYOUT) $(or $(PYTHON_EXE),python3) $(DENSITY_KLAYOUT)/tech/drc/run_drc.py \
	    --path=$(BUILD)/$$level/final.gds --topcell=$$level --density_only --density_thr=4 \
	    --run_dir=$(BUILD)/density/$$level > $(BUILD)/density/$$level.log 2>&1 || exit 1; \
	done
antenna-strict: top
	scripts/antenna_strict.sh $(TOP)/final.gds rcw_top $(ANTENNA_DIR)
antenna-strict-bad:
	mkdir -p $(ANTENNA_DIR)_bad
	klayout -b -r tests/cases/antenna_bad.py -rd out=$(ANTENNA_DIR)_bad/antenna_bad.gds
	! scripts/antenna_strict.sh $(ANTENNA_DIR)_bad/antenna_bad.gds antenna_bad $(ANTENNA_DIR)_bad

# constraints and taps before routing, on what each level has placed
SIGNOFF_JOBS ?= 4
TOP_EARLY = $(if $(wildcard $(TOP)/6_place.def),$(TOP)/6_place.def,$(TOP)/1_synth/rcw_top.v)

early: early-part early-top
early-part: $(PART)/6_place.odb
	signoff run signoff/rcw_part.toml -j $(SIGNOFF_JOBS) --early $(PART)/6_place.def --out $(BUILD)/signoff_early/rcw_part
early-top: $(TOP)/1_synth/rcw_top.v $(PART_VIEWS)
	signoff run signoff/rcw_top.toml -j $(SIGNOFF_JOBS) --early $(TOP_EARLY) --out $(BUILD)/signoff_early/rcw_top

ci-equiv: $(PART)/5_global.odb
	$(call prove_equivalence,rcw_part,$(BUILD)/equiv/rcw_part,$(PART)/5_global.v,$(RTL_FILES),$(PART)/1_synth/stages)

# floorplan and scan targets on what each level has placed
check-floorplan: check-floorplan-part check-floorplan-taps $(if $(wildcard $(TOP)/6_place.def),check-floorplan-top)
check-floorplan-part: $(PART)/6_place.odb
	python3 scripts/check_floorplan.py rcw_part $(PART)/6_place.def --netlist $(PART)/6_place.v
check-floorplan-taps:
	python3 scripts/check_floorplan.py rcw_top
check-floorplan-top: $(TOP)/6_place.odb
	python3 scripts/check_floorplan.py rcw_top $(TOP)/6_place.def --lef $(PART)/rcw_part.lef --netlist $(TOP)/6_place.v

# the same check must reject a floorplan with a flipped bank, a pin on the wrong edge and no keep-outs, a core
# off its frozen size, a supply tap off its bus and the document's table, and a register beyond a spare
# group's reach
check-floorplan-bad: $(PART)/6_place.odb
	! python3 scripts/check_floorplan.py rcw_part tests/cases/bad_floorplan.def
	! python3 scripts/check_floorplan.py rcw_part $(PART)/6_place.def --settings tests/cases/bad_outline_settings.tcl
	! python3 scripts/check_floorplan.py rcw_top --config tests/cases/bad_taps.toml
	! python3 scripts/check_floorplan.py rcw_part $(PART)/6_place.def --netlist $(PART)/6_place.v --spare-reach 150

# the spare groups' places for the integration notes (doc/spare_cells.rst is a copy of this)
spare-places: part top
	python3 scripts/spare_places.py $(PART)/final.def $(TOP)/final.def > $(BUILD)/spare_cells.rst

# pictures of the GDS of both levels, and a close-up of the spine with its fill; doc/images/rcw_part.png,
# rcw_top.png and rcw_top_fill.png are copies of these
pictures: part top
	mkdir -p $(BUILD)/pictures
	klayout -zz -r scripts/gds_picture.py -rd gds=$(PART)/final.gds -rd lyp=$(KIT)/sg13g2.lyp \
	  -rd png=$(BUILD)/pictures/rcw_part.png -rd width=900 -rd height=602
	klayout -zz -r scripts/gds_picture.py -rd gds=$(TOP)/final.gds -rd lyp=$(KIT)/sg13g2.lyp \
	  -rd png=$(BUILD)/pictures/rcw_top.png -rd width=860 -rd height=660
	klayout -zz -r scripts/gds_picture.py -rd gds=$(TOP)/final.gds -rd lyp=$(KIT)/sg13g2.lyp \
	  -rd png=$(BUILD)/pictures/rcw_top_fill.png -rd width=800 -rd height=560 -rd box=1000,1600,1060,1642 \
	  -rd layers=10/0,10/22,30/0,30/22

include ci.mk
include power.mk
include handoff.mk
include eco.mk
