include = ["signoff/balclutha_npu.toml"]


[frozen]
start = "build/flow/results/asap7/balclutha_npu/base/6_final.odb"
keep = ["base_layers", "pins", "pin_order", "outline", "ports", "clock_tree"]
layers = ["M6", "M7", "M8", "M9"]
reason = "a change in metal alone"
