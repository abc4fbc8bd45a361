# The metal-only change on the released top (revision 0x02, FRAMING.lost). The frozen design's rtl/, model/ and
# tb/ stay as they are; eco/*.patch (for patch -p1) are applied to a copy under $(ECO_SRC), which the change's
# sign-off configuration (signoff/rcw_top_eco.toml, through designs/rcw_top_eco.json) and its synthesis read.
ECO := $(BUILD)/eco
ECO_SRC := $(ECO)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))

.PHONY: eco-sources eco-synth
eco-sources: $(ECO_SRC)/applied
$(ECO)/sources.sum: $(RTL_FILES) $(wildcard model/*.sv) $(wildcard tb/*.sv) $(wildcard tb/*.rst) $(ECO_PATCHES) FORCE
	$(call checksum)
$(ECO_SRC)/applied: $(ECO)/sources.sum
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl model tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SRC) < $$patch || exit 1; done
	echo "$(ECO_PATCHES)" > $@

# the patched RTL synthesized as the base top was, the reference of the change's equivalence check
eco-synth: $(ECO_SRC)/applied
	$(MAKE) --no-print-directory TOP=$(ECO)/rcw_top TOP_RTL=$(ECO_SRC)/rtl $(ECO)/rcw_top/1_synth/rcw_top.v

# the change on release 1.4's routed top: spares connected (patched DEF), the change's nets routed alone in a
# scratch session, their routes spliced into the patched DEF, then the database, the GDS and its fill
TOP_ECO := $(BUILD)/rcw_top_eco
ECO_STEP = FLOW_LEVEL=rcw_top FLOW_BUILD=$(TOP_ECO) FLOW_PART_BUILD=$(PART) FLOW_BASE=$(TOP)

.PHONY: eco-top
eco-top: $(TOP_ECO)/final.gds

# the base's DEF comes with its database
$(TOP)/final.def: $(TOP)/final.odb ;

$(TOP_ECO)/spares.sum: $(TOP)/final.def $(PART)/rcw_part.lef flow/rcw_top/eco_spares.tcl flow/rcw_top/settings.tcl $(KIT_TCL) FORCE
	$(call checksum)
$(TOP_ECO)/9_eco_patched.def: $(TOP_ECO)/spares.sum
	$(call layout,flow/rcw_top/eco_spares.tcl,$(TOP_ECO)/logs/9_eco_spares.log,$(ECO_STEP))

$(TOP_ECO)/route.sum: $(TOP_ECO)/9_eco_patched.def flow/rcw_top/eco_route.tcl flow/rcw_top/settings.tcl $(KIT_TCL) FORCE
	$(call checksum)
$(TOP_ECO)/9_eco_scratch.def: $(TOP_ECO)/route.sum
	$(call layout,flow/rcw_top/eco_route.tcl,$(TOP_ECO)/logs/9_eco_route.log,$(ECO_STEP))

$(TOP_ECO)/9_eco_routed.def: $(TOP_ECO)/9_eco_scratch.def $(TOP_ECO)/9_eco_patched.def flow/eco_splice.py
	python3 flow/eco_splice.py --patched $(TOP_ECO)/9_eco_patched.def --routed $(TOP_ECO)/9_eco_scratch.def \
	  --nets $(TOP_ECO)/eco_nets.txt $(TOP_ECO)/eco_freed.txt --branches $(TOP_ECO)/eco_branches.txt --output $@

$(TOP_ECO)/finish.sum: $(TOP_ECO)/9_eco_routed.def $(PART_VIEWS) constraints/rcw_top.sdc flow/rcw_top/eco_finish.tcl flow/rcw_top/settings.tcl $(KIT_TCL) FORCE
	$(call checksum)
$(TOP_ECO)/final.odb: $(TOP_ECO)/finish.sum
	$(call layout,flow/rcw_top/eco_finish.tcl,$(TOP_ECO)/logs/9_finish.log,$(ECO_STEP))
$(TOP_ECO)/merged.gds: $(TOP_ECO)/final.odb $(PART)/final.gds flow/merge_gds.py
	$(call merge_gds,$(TOP_ECO)/final.def,$@,$(TOP_ECO)/logs/9_gds.log,$(KIT_LEFS) $(PART)/rcw_part.lef,$(KIT_GDS) $(PART)/final.gds)
$(TOP_ECO)/final.gds: $(TOP_ECO)/merged.gds flow/fill.py flow/partition_straps.txt
	$(call fill_gds,$<,$@,$(TOP_ECO)/logs/9_fill.log)

# mask layers that the change touches, from a comparison of the base and the changed GDS; every layer below
# Metal1 must be unchanged, fill included
KIT_LAYERS = $(or $(PDK_ROOT),/opt/pdk)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp
.PHONY: eco-layers eco-layers-bad
eco-layers: $(TOP_ECO)/layers.txt
$(TOP_ECO)/layers.txt: $(TOP)/final.gds $(TOP_ECO)/final.gds scripts/gds_layers.py
	klayout -zz -r scripts/gds_layers.py -rd base=$(TOP)/final.gds -rd changed=$(TOP_ECO)/final.gds \
	  -rd lyp=$(KIT_LAYERS) -rd out=$@.next > /dev/null || { cat $@.next; exit 1; }
	mv $@.next $@
	tail -1 $@
# an Activ shape added beside a moved Metal2 wire must fail
eco-layers-bad:
	rm -rf $(ECO)/layers_bad && mkdir -p $(ECO)/layers_bad
	klayout -zz -r tests/cases/gds_layers_bad.py -rd out=$(ECO)/layers_bad
	! klayout -zz -r scripts/gds_layers.py -rd base=$(ECO)/layers_bad/base.gds -rd changed=$(ECO)/layers_bad/changed.gds \
	  -rd lyp=$(KIT_LAYERS) -rd out=$(ECO)/layers_bad/layers.txt > /dev/null
	grep -F "Activ.drawing" $(ECO)/layers_bad/layers.txt

# a branch's wires go after its net's own, and a branch without a route in the scratch DEF must fail
SPLICE_CASE := tests/cases/splice_branch
.PHONY: eco-splice-bad
eco-splice-bad:
	rm -rf $(ECO)/splice_bad && mkdir -p $(ECO)/splice_bad
	python3 flow/eco_splice.py --patched $(SPLICE_CASE)/patched.def --routed $(SPLICE_CASE)/routed.def \
	  --nets $(SPLICE_CASE)/nets.txt --branches $(SPLICE_CASE)/branches.txt --output $(ECO)/splice_bad/good.def
	grep -A1 -F "NEW Metal2 ( 10000 0 ) Via2_YX" $(ECO)/splice_bad/good.def | grep -qF "NEW Metal3 ( 10000 0 ) ( * 5000 )"
	! python3 flow/eco_splice.py --patched $(SPLICE_CASE)/patched.def --routed $(SPLICE_CASE)/unrouted.def \
	  --nets $(SPLICE_CASE)/nets.txt --branches $(SPLICE_CASE)/branches.txt --output $(ECO)/splice_bad/bad.def \
	  > $(ECO)/splice_bad/bad.log 2>&1
	grep -F "the branch of a has no route" $(ECO)/splice_bad/bad.log

# the kit's extra DRC rules on the changed top's GDS, as drc-extra on the base
.PHONY: drc-extra-eco
drc-extra-eco: eco-top eco-synth
	signoff run signoff/rcw_top_eco_drc.toml --only drc -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/rcw_top_eco_drc

# sign-off of the changed top, whole and with the release bars, then the own checks on it; the partition's
# whole run in $(BUILD)/signoff/rcw_part serves both tops
ECO_SIGNOFF := $(BUILD)/signoff/eco
.PHONY: eco-signoff eco-checks eco-fill-timing
eco-signoff: eco-top eco-synth eco-sources
	status=0; \
	signoff run signoff/rcw_top_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(ECO_SIGNOFF)/rcw_top || status=1; \
	signoff run signoff/rcw_top_eco.toml -j $(SIGNOFF_JOBS) --release --out $(ECO_SIGNOFF)/release/rcw_top || status=1; \
	$(MAKE) eco-checks || status=1; \
	exit $$status

# each level's fill as one grounded net, the changed top's from its own GDS
eco-fill-timing: $(FILL_DIR)/rcw_top_eco/rcw_top.result $(FILL_DIR)/rcw_part/rcw_part.result
	cat $^
$(FILL_DIR)/rcw_top_eco/boxes.txt: $(TOP_ECO)/final.gds scripts/fill_boxes.py
	mkdir -p $(@D)
	klayout -zz -r scripts/fill_boxes.py -rd gds=$< -rd out=$@
$(FILL_DIR)/rcw_top_eco/rcw_top.result: $(FILL_DIR)/rcw_top_eco/boxes.txt $(TOP_ECO)/final.odb $(PART_VIEWS) scripts/fill_timing.tcl
	$(call layout,scripts/fill_timing.tcl,$(FILL_DIR)/rcw_top_eco/fill_timing.log,$(ECO_STEP) FILL_BOXES=$< FILL_OUT=$(@D))

# flat timing with and without fill, scan shift through every chain, four-state, MBIST with both fault
# polarities and the power check, on the changed top with the partition
ECO_NETLISTS = $(TOP_ECO)/final.v $(PART)/final.v
ECO_SIM = $(BUILD)/sim_eco
eco-checks:
	status=0; \
	$(MAKE) flat-timing FLAT_DIR=$(BUILD)/flat_timing_eco FLAT_TOP_NETLIST=$(TOP_ECO)/final.v \
	  FLAT_TOP_SPEF=$(TOP_ECO)/final.spef || status=1; \
	{ $(MAKE) eco-fill-timing && $(MAKE) flat-timing FLAT_DIR=$(BUILD)/flat_timing_eco_fill FLAT_TOP_NETLIST=$(TOP_ECO)/final.v \
	  FLAT_TOP_SPEF=$(FILL_DIR)/rcw_top_eco/rcw_top_fill.spef FLAT_PART_SPEF=$(FILL_DIR)/rcw_part/rcw_part_fill.spef; } || status=1; \
	$(MAKE) sim-scan SIM_BUILD=$(ECO_SIM) SCAN_TOP_NETLIST="$(ECO_NETLISTS)" || status=1; \
	$(MAKE) power-check POWER_TOP_RUNS=$(ECO_SIGNOFF) POWER_TOP_CONFIG=signoff/rcw_top_eco.toml \
	  POWER_MAPS=$(BUILD)/power_check_eco || status=1; \
	$(MAKE) sim-xcheck SIM_BUILD=$(ECO_SIM) SIM_NETLIST="$(ECO_NETLISTS)" || status=1; \
	$(MAKE) sim-mbist SIM_BUILD=$(ECO_SIM) SIM_NETLIST="$(ECO_NETLISTS)" || status=1; \
	$(MAKE) sim-mbist-fault SIM_BUILD=$(ECO_SIM) SIM_NETLIST="$(ECO_NETLISTS)" || status=1; \
	exit $$status

# CI: the patched bench on the patched RTL, so that a change of the frozen sources that breaks a patch fails
.PHONY: eco-ci
eco-ci: eco-sources
	signoff run signoff/rcw_top_eco.toml --only design,bench -j $(SIGNOFF_JOBS) --out $(BUILD)/ci/signoff_eco_bench

# timing of the change: paths through each changed net, and the hold of the clock leaf's sinks
.PHONY: eco-report
eco-report: $(TOP_ECO)/final.odb scripts/eco_report.tcl
	$(call layout,scripts/eco_report.tcl,$(ECO)/report.log,$(ECO_STEP))
	grep -h "eco report: worst" $(ECO)/report.log

# the stricter antenna deck on the changed top's GDS, as antenna-strict on the base
.PHONY: antenna-strict-eco
antenna-strict-eco: eco-top
	scripts/antenna_strict.sh $(TOP_ECO)/final.gds rcw_top $(ANTENNA_DIR)_eco

# the wires and vias that the change adds, in the window of the spine that holds them (doc/images/rcw_top_eco.png),
# and the antenna load's branch (doc/images/rcw_top_eco_antenna.png)
.PHONY: eco-picture
eco-picture: $(TOP)/final.gds $(TOP_ECO)/final.gds scripts/eco_picture.py
	mkdir -p $(BUILD)/pictures
	klayout -zz -r scripts/eco_picture.py -rd base=$(TOP)/final.gds -rd changed=$(TOP_ECO)/final.gds -rd lyp=$(KIT)/sg13g2.lyp \
	  -rd png=$(BUILD)/pictures/rcw_top_eco.png -rd box=1400,1480,2300,1840 -rd width=900 -rd height=360
	klayout -zz -r scripts/eco_picture.py -rd base=$(TOP)/final.gds -rd changed=$(TOP_ECO)/final.gds -rd lyp=$(KIT)/sg13g2.lyp \
	  -rd png=$(BUILD)/pictures/rcw_top_eco_antenna.png -rd box=2530,1530,2610,1570 -rd width=800 -rd height=400
