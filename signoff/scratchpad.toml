include = ["signoff/scratchpad.limits.toml", "signoff/scratchpad.$memory.toml"]
design = "designs/scratchpad.json"

[vars]
results = "build/scratchpad/results/asap7/scratchpad/base"
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"
start = "$results/6_final.odb"
mode = "func"
memory = "zero"
workload = "+test=$mode +aux_ns=1.0"

[files]
synth = "$synth"
odb = "$odb"
gds = "$gds"

[[mode]]
name = "func"
sdc = ["tests/cases/scratchpad/flow/func.sdc"]

[[mode]]
name = "aux"
sdc = ["tests/cases/scratchpad/flow/aux.sdc"]

[[macro]]
name = "fakeram7_256x32"
lib = "build/scratchpad/memory/fakeram7_256x32.lib"
model = ["tests/cases/scratchpad/tb/fakeram7_256x32.sv"]

[power]
mode = "$mode"
workload = "$workload"

[frozen]
start = "$start"
keep = ["logic", "placement", "pins", "outline", "netlist"]
