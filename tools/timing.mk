FLAT_BUILD = $(or $(BUILD),build)
FLAT_DIR = $(FLAT_BUILD)/flat_timing
FLAT_MODES = func shift mbist
FLAT_CORNERS = slow typical fast
FLAT_TOP_NETLIST ?= $(FLAT_BUILD)/rcw_top/final.v
FLAT_PART_NETLIST ?= $(FLAT_BUILD)/rcw_part/final.v
FLAT_TOP_SPEF ?= $(FLAT_BUILD)/rcw_top/final.spef
FLAT_PART_SPEF ?= $(FLAT_BUILD)/rcw_part/final.spef
FLAT_PDK_ROOT = $(or $(PDK_ROOT),/opt/pdk)

# one session: $(1) mode, $(2) corner, $(3) output folder, $(4) variables that change the inputs or limits
define flat_session
mkdir -p $(3)/logs && \
FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_OUT=$(3) PDK_ROOT=$(FLAT_PDK_ROOT) THREADS=$(THREADS) \
FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_PART_NETLIST=$(FLAT_PART_NETLIST) \
FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) FLAT_PART_SPEF=$(FLAT_PART_SPEF) $(4) \
$(PNR_TOOL) -exit -no_init -no_splash -threads $(THREADS) -log $(3)/logs/$(1)_$(2).log scripts/flat_timing.tcl \
  > /dev/null 2>&1 || echo "$(1) $(2): the session ended with an error, see $(3)/logs/$(1)_$(2).log"
endef

# verdict over the sessions: $(1) output folder, $(2) modes, $(3) corners
define flat_verdict
status=PASS; \
for mode in $(2); do for corner in $(3); do \
  result=$(1)/$${mode}_$${corner}.result; \
  if [ -s $$result ]; then cat $$result; else echo "$$mode $$corner: no result"; fi; \
  grep -q ' PASS$$' $$result 2> /dev/null || status=FAIL; \
done; done; \
rm -f $(1)/*.spef; \
echo "FLAT $$status" | tee $(1)/verdict; \
test $$status = PASS
endef

.PHONY: flat-timing flat-timing-kit flat-timing-fill flat-timing-bad

flat-timing:
	rm -rf $(FLAT_DIR) && mkdir -p $(FLAT_DIR)
	ls -l --time-style=+%Y-%m-%d.%H:%M $(FLAT_TOP_NETLIST) $(FLAT_PART_NETLIST) $(FLAT_TOP_SPEF) $(FLAT_PART_SPEF) \
	  > $(FLAT_DIR)/inputs 2>&1 || true
	for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	  $(call flat_session,$${mode},$${corner},$(FLAT_DIR),); \
	done; done
	@$(call flat_verdict,$(FLAT_DIR),$(FLAT_MODES),$(FLAT_CORNERS))

# cross-check on the kit's later revision of the cell library; not a signed figure
flat-timing-kit:
	rm -rf $(FLAT_DIR)_kit && mkdir -p $(FLAT_DIR)_kit
	for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	  $(call flat_session,$${mode},$${corner},$(FLAT_DIR)_kit,FLAT_LIBRARIES=kit); \
	done; done
	@$(call flat_verdict,$(FLAT_DIR)_kit,$(FLAT_MODES),$(FLAT_CORNERS))

# with each level's fill as one grounded net, from the SPEF files that make fill-timing writes
flat-timing-fill: fill-timing
	$(MAKE) --no-print-directory flat-timing FLAT_DIR=$(FLAT_DIR)_fill \
	  FLAT_TOP_SPEF=$(FILL_DIR)/rcw_top/rcw_top_fill.spef FLAT_PART_SPEF=$(FILL_DIR)/rcw_part/rcw_part_fill.spef

# the check must fail with an insertion limit below the tree, and with a partition SPEF that does not exist
flat-timing-bad:
	rm -rf $(FLAT_DIR)_bad
	$(call flat_session,func,slow,$(FLAT_DIR)_bad/limit,FLAT_INSERTION_LIMIT=4.0)
	$(call flat_session,func,slow,$(FLAT_DIR)_bad/spef,FLAT_PART_SPEF=$(FLAT_BUILD)/rcw_part/missing.spef)
	@! ( $(call flat_verdict,$(FLAT_DIR)_bad/limit,func,slow) )
	@! ( $(call flat_verdict,$(FLAT_DIR)_bad/spef,func,slow) )
	@echo "flat timing: both bad inputs failed, as they must"
