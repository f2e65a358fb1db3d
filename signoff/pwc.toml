include = "signoff/pwc.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/pwc/1_synth/synth.v"
def = "build/pwc/final/final.def"
gds = "build/pwc/final/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pwc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pwc_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["rtl/macros/fakeregfile_32x46.sv"]

[[macro]]
name = "pwc_bank"
lef = "build/pwc_bank/views/pwc_bank.lef"
gds = "build/pwc_bank/final/final.gds"
lib = { slow = "build/pwc_bank/views/pwc_bank_slow.lib", typical = "build/pwc_bank/views/pwc_bank_typical.lib", fast = "build/pwc_bank/views/pwc_bank_fast.lib" }

[[macro]]
name = "pwc_epoch"
lef = "build/pwc_epoch/views/pwc_epoch.lef"
gds = "build/pwc_epoch/final/final.gds"
lib = { slow = "build/pwc_epoch/views/pwc_epoch_slow.lib", typical = "build/pwc_epoch/views/pwc_epoch_typical.lib", fast = "build/pwc_epoch/views/pwc_epoch_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "pin resets, each taken in by a two-flop reset synchronizer in its own domain"
