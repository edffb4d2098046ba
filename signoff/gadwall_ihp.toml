# Sign-off of the ihp hard macro
include = "signoff/gadwall_ihp.limits.toml"
design = "designs/gadwall_ihp.json"

[files]
synth = "build/gadwall_ihp/synth/gadwall_htf.v"
def = "build/gadwall_ihp/final/gadwall_htf.def"
gds = "build/gadwall_ihp/final/gadwall_htf.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { KIT = "ihp" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { KIT = "ihp" }

# scan is stitched by the layout flow; the RTL holds the ports only
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after the floorplan; functional mode holds scan_en and scan_mode low"
