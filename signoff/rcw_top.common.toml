# settings of the top that every configuration of it shares; each configuration includes the locked limits too,
# and names its own design and [files], since included files add up and none can override another

# supply taps where the pad ring's straps land on the TopMetal2 buses: three on the north edge, two on the south
[power]
sources.VDD = [["TopMetal2", 734.9, 3276.3], ["TopMetal2", 2161.5, 3276.3], ["TopMetal2", 3588.1, 3276.3],
               ["TopMetal2", 1080.8, 42.1], ["TopMetal2", 3242.3, 42.1]]
sources.VSS = [["TopMetal2", 734.9, 3241.3], ["TopMetal2", 2161.5, 3241.3], ["TopMetal2", 3588.1, 3241.3],
               ["TopMetal2", 1080.8, 77.1], ["TopMetal2", 3242.3, 77.1]]

# the bench runs the banks on its own copy of the kit's functional model, which can hold an output bit stuck
[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
model = "tb/rcw_bank_model.sv"

[[macro]]
name = "rcw_part"
lef = "build/rcw_part/rcw_part.lef"
gds = "build/rcw_part/final.gds"
lib = { slow = "build/rcw_part/rcw_part_slow.lib", typical = "build/rcw_part/rcw_part_typical.lib", fast = "build/rcw_part/rcw_part_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/rcw_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rcw_top_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/rcw_top_mbist.sdc"]

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request", "u_reg_port.ack_core"]
reason = "register port request and acknowledge levels, each through rcw_sync into the other clock"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.hold_write", "u_reg_port.hold_addr", "u_reg_port.hold_wdata"]
reason = "address and data held on clk_cfg while the core takes the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_reg_file.access_rdata"]
to = ["u_reg_port.cfg_rdata"]
reason = "read data is loaded on clk_core before the acknowledge rises and held until the next access, which waits for the acknowledge to fall; clk_cfg takes it only after the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_cfg_n"]
modes = ["func", "mbist"]
reason = "each reset is asserted asynchronously and released through a synchronizer in both clock domains"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_cfg_n"]
modes = ["shift"]
reason = "scan test bypasses the reset synchronizers and drives every register from the reset pins"

[[inserted]]
hold = { test_scan_en = 0 }
ports = ["test_scan_in*", "test_scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops after the floorplan and stitched after placement; the RTL ties the chain outputs low"
