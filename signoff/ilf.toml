include = "signoff/ilf.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/asap7/ilf/base/1_2_yosys.v"
odb = "build/flow/results/asap7/ilf/base/6_final.odb"
gds = "build/flow/results/asap7/ilf/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ilf_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ilf_shift.sdc"]

# kit macros; the kit ships no model for fakeram7_128x64 and a fakeregfile
# model with other ports, so all four use the project's models
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]
