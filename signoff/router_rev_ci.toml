include = ["signoff/router_ci.limits.toml", "signoff/router_ci.$memory.toml"]
design = "designs/router_rev_ci.json"

[vars]
results = "build/router_rev_ci/results/asap7/router/base"
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"
start = "$results/6_final.odb"
mode = "func"
memory = "zero"
workload = "+test=$mode +aux_ns=0.85 +host_ns=0.9"

[files]
synth = "$synth"
odb = "$odb"
gds = "$gds"

[[mode]]
name = "func"
sdc = ["tests/cases/router/flow/func.sdc"]

[[mode]]
name = "aux"
sdc = ["tests/cases/router/flow/aux.sdc"]

[[macro]]
name = "fakeram7_256x32"
lib = "build/router_rev_ci/memory/fakeram7_256x32.lib"
model = ["tests/cases/router/tb/fakeram7_256x32.sv"]

[power]
mode = "$mode"
workload = "$workload"

[frozen]
start = "$start"
keep = ["logic", "placement", "pins", "outline", "netlist"]
