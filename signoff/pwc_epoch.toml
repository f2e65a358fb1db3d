include = "signoff/pwc_epoch.limits.toml"
design = "designs/pwc_epoch.json"
patience = 2

[files]
synth = "build/pwc_epoch/1_synth/synth.v"
def = "build/pwc_epoch/final/final.def"
gds = "build/pwc_epoch/final/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pwc_epoch_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pwc_epoch_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"
