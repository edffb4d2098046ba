# Sign-off of the 1.2 GHz speed grade of the asap7 hard macro
include = "signoff/gadwall_asap7_fast.limits.toml"
design = "designs/gadwall_asap7_fast.json"

# the build folder; a run on another copy of the layout passes -D build=FOLDER
[vars]
build = "build"

[files]
synth = "$build/gadwall_asap7_fast/synth/gadwall_htf.v"
def = "$build/gadwall_asap7_fast/final/gadwall_htf.def"
gds = "$build/gadwall_asap7_fast/final/gadwall_htf.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { KIT = "asap7", GRADE = "fast" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { KIT = "asap7", GRADE = "fast" }

# hand-off views: the committed abstract and timing models equal the ones built from this layout
[[rebuilt]]
committed = "views/gadwall_asap7_fast/*.lef"
built = "$build/gadwall_asap7_fast/views/*.lef"

[[rebuilt]]
committed = "views/gadwall_asap7_fast/*.lib"
built = "$build/gadwall_asap7_fast/views/*.lib"

# scan is stitched by the layout flow; the RTL holds the ports only
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after the floorplan; functional mode holds scan_en and scan_mode low"

# scan data in functional mode: the tester's budget of half the port's clock period
[[timing.port]]
name = "scan_in[7]"
modes = ["func"]
input_ns = [0.0, 0.833]

[[timing.port]]
name = "scan_out[7]"
modes = ["func"]
output_ns = [0.0, 0.833]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.4165]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.4165]

# data transition limit of the constraints, from the kit's delay tables
[timing]
max_slew_ns = 0.16

# Structure
[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers only OKAY (00) and SLVERR (10), so bit 0 of each response is always 0"

[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_wdata[14]", "s_axi_wdata[15]", "s_axi_wdata[30]", "s_axi_wdata[31]"]
reason = "registers are word aligned, so address bits 1:0 are ignored, and no register has a field in data bits 14, 15, 30 or 31"

# Clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["core_reset_sync.sync.stage1"]
modes = ["func"]
reason = "the core reset port enters its own two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
to = ["cfg_reset_sync.sync.stage1"]
modes = ["func"]
reason = "the configuration reset port enters its own two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["config_slave.commit_request", "config_slave.snapshot_request", "core_control.commit_acknowledge", "core_control.core_ready", "core_control.snapshot_acknowledge"]
reason = "the request and acknowledge levels of the commit and snapshot handshakes, and the core's ready flag, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["config_slave.hold_base", "config_slave.hold_step", "config_slave.hold_shift", "config_slave.hold_threshold", "config_slave.hold_enable"]
reason = "the hold register changes only on a commit, while the handshake is idle, and on the configuration reset's clear, three cycles after the request has fallen, when the core no longer samples it"

[[crossing]]
scheme = "qualified"
from = ["config_slave.snapshot_index"]
reason = "the counter index is held while the snapshot request is high, and the core reads it only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["core_control.snapshot_value"]
reason = "the snapshot register is held while the snapshot acknowledge is high, and the configuration side takes it only on the synchronized acknowledge"

# Power at the workload: at least 10% below release 1.3's 8.53 mW, by the bin-group gates of
# release 2.0 (gadwall_asap7's 7.87 mW scaled by 1.2 / 1.06 gave 8.91 mW up to release 1.3)
[[goal]]
figure = "power_mw"
max = 7.68
