include = "signoff/int_issue.limits.toml"
design = "design.json"

[files]
synth = "build/int_issue/1_synth.v"
odb = "build/int_issue/6_final.odb"
gds = "build/int_issue/6_final.gds"

[[macro]]
name = "fakeregfile_32x46"
model = ["sim/fakeregfile_32x46.sv"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after synthesis, on the floorplanned and placed database"
