# Sign-off of the asap7 hard macro
include = "signoff/gadwall_asap7.limits.toml"
design = "designs/gadwall_asap7.json"

[files]
synth = "build/gadwall_asap7/synth/gadwall_htf.v"
def = "build/gadwall_asap7/final/gadwall_htf.def"
gds = "build/gadwall_asap7/final/gadwall_htf.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { KIT = "asap7" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { KIT = "asap7" }

# scan is stitched by the layout flow; the RTL holds the ports only
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after the floorplan; functional mode holds scan_en and scan_mode low"
