include = "signoff/mrc_ihp.limits.toml"
design = "designs/mrc_ihp.json"

[files]
synth = "build/mrc_ihp/1_synth.v"
odb = "build/mrc_ihp/6_final.odb"
gds = "build/mrc_ihp/6_final.gds"

[[mode]]
name = "func"
sdc = ["sdc/mrc_ihp.sdc"]
vars = { MRC_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["sdc/mrc_ihp.sdc"]
vars = { MRC_MODE = "shift" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"
