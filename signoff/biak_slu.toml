include = "signoff/biak_slu.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/asap7/biak_slu/base/1_synth.v"
odb = "build/flow/results/asap7/biak_slu/base/6_final.odb"
gds = "build/flow/results/asap7/biak_slu/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/sim/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/sim/fakeregfile_64x64.sv"]
