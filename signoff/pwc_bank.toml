include = "signoff/pwc_bank.limits.toml"
design = "designs/pwc_bank.json"
patience = 2

[files]
synth = "build/pwc_bank/1_synth/synth.v"
def = "build/pwc_bank/final/final.def"
gds = "build/pwc_bank/final/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pwc_bank_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pwc_bank_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["rtl/macros/fakeregfile_32x46.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"
