# The metal-only change on the released top (revision 0x02, FRAMING.lost). The frozen design's rtl/, model/ and
# tb/ stay as they are; eco/*.patch (for patch -p1) are applied to a copy under $(ECO_SRC), which the change's
# sign-off configuration (signoff/rcw_top_eco.toml, through designs/rcw_top_eco.json) and its synthesis read.
ECO := $(BUILD)/eco
ECO_SRC := $(ECO)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))

.PHONY: eco-sources eco-synth
eco-sources: $(ECO_SRC)/applied
$(ECO_SRC)/applied: $(RTL_FILES) $(wildcard model/*.sv) $(wildcard tb/*.sv) $(ECO_PATCHES)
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
	  --nets $(TOP_ECO)/eco_nets.txt $(TOP_ECO)/eco_freed.txt --output $@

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
