# The frozen table and the goals on the change's size are generated from the
# patch (make eco-frozen-table).
include = ["signoff/saloum_sync.limits.toml", "signoff/saloum_sync_eco1.frozen.toml"]
design = "designs/saloum_sync_eco1.json"

# Release 1.2: the functional ECO on the routed 1.1 database. Everything
# below is as in saloum_sync.toml.

# ECO build folder, and the 1.1 build that it starts from
[vars]
build = "build/eco1"
base = "build"

[files]
synth = "$build/syn/saloum_sync.v"
def = "$build/pd/final.def"
gds = "$build/pd/final.gds"

# modes

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# the kit's SRAMs

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# crossings between clk_core and clk_reg, and the reset inputs

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_reset.stage1"]
modes = ["func"]
reason = "the core reset pin is asserted and released through its own two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_reg_n"]
to = ["u_reg_reset.stage1"]
modes = ["func"]
reason = "the register port's reset pin is asserted and released through its own two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.host_request", "u_reg_file.host_done"]
reason = "the four-phase request and done levels cross through two-flop synchronizers"

[[crossing]]
scheme = "reset"
from = ["u_sequencer.core_ready"]
reason = "the core's out-of-reset level crosses to the register port through a two-flop synchronizer, so the port holds reg_ack low while the core is in reset"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.host_write", "u_reg_port.host_address", "u_reg_port.host_write_data"]
reason = "the captured direction, address and data are held while the request level is up, and the register file reads them only after the synchronized request has risen"

[[crossing]]
scheme = "qualified"
from = ["u_reg_file.host_read_data"]
to = ["u_reg_port.reg_rdata"]
reason = "the read data is held while the done level is up, and the port loads it only after the synchronized done has risen"

# scan ports in func
# The functional SDC keeps the scan ports timed at half a clk_core period, or of clk_reg for
# the head of chain 0.

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 4.1]
output_ns = [0.0, 4.1]

# scan

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after the floorplan and stitched after placement"

# functional ports in shift
# The shift SDC gives every functional port a budget against clk_scan so that no port is
# left unconstrained while the chains shift.

[[timing.port]]
name = "cell_in_*"
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "corr_*"
modes = ["shift"]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "cell_out_*"
modes = ["shift"]
output_ns = [0.0, 10.0]

# scan lockup

[[allow]]
what = "latch"
names = ["*scan_lockup*"]
reason = "the lockup latch after the clk_reg flops holds chain 0 for half a clk_scan cycle where it passes into the clk_core flops"

# decks
# The extra rules run as at a release, which leaves them out above 10,000 cells.

[decks]
extra_rules = false
