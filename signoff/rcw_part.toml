include = ["signoff/rcw_part.limits.toml", "signoff/rcw_part.sources.toml"]
design = "designs/rcw_part.json"

[files]
synth = "build/rcw_part/1_synth/rcw_part.v"
def = "build/rcw_part/final.def"
gds = "build/rcw_part/final.gds"

# the partition's own port budgets: every port but the clock is registered at the edge, and the top gets the rest
# the kit's density rules, on the GDS with the fill that flow/fill.py draws
[decks]
density = true

[[timing.port]]
name = ["*"]
input_pct = [0.0, 60.0]
output_pct = [0.0, 60.0]
driver = "sg13g2_buf_4"
load_ff = 10

# the bench runs the banks on its own copy of the kit's functional model, which can hold an output bit stuck
[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
model = "tb/rcw_bank_model.sv"

[[mode]]
name = "func"
sdc = ["constraints/rcw_part_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rcw_part_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/rcw_part_mbist.sdc"]

[[inserted]]
hold = { test_scan_en = 0 }
ports = ["test_scan_in*", "test_scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops after the floorplan and stitched after placement; the RTL ties the chain outputs low"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition has no reset synchronizer or clock mux for test mode to bypass; the port keeps the four partitions on the top's common test wiring"
