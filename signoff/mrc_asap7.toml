include = "signoff/mrc_asap7.limits.toml"
design = "designs/mrc_asap7.json"

[files]
synth = "build/mrc_asap7/1_synth.v"
odb = "build/mrc_asap7/6_final.odb"
gds = "build/mrc_asap7/6_final.gds"

[[mode]]
name = "func"
sdc = ["sdc/mrc_asap7.sdc"]
vars = { MRC_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["sdc/mrc_asap7.sdc"]
vars = { MRC_MODE = "shift" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"
