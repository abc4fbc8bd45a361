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
