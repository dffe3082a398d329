# ulp_top against the final layout of an earlier release: outline, ports, pins and pin order
include = "signoff/ulp_top.toml"

[frozen]
start = "build/frozen-start/ulp_top.def"
keep = ["ports", "pins", "pin_order", "outline"]
