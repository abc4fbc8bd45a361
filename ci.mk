.PHONY: ci early-top-synth

# the checks of every landing, summed up by one script
ci:
	bash scripts/ci.sh

# CI does not route the partition, so the top is judged on its netlist alone
early-top-synth: $(TOP)/1_synth/rcw_top.v
	signoff run signoff/rcw_top.toml -j $(SIGNOFF_JOBS) --early $(TOP)/1_synth/rcw_top.v --out $(BUILD)/signoff_early/rcw_top_synth
