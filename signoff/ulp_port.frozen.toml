# ulp_port against the final layout of an earlier release: outline, ports, pins and pin order
include = "signoff/ulp_port.toml"

[frozen]
start = "build/frozen-start/ulp_port.def"
keep = ["ports", "pins", "pin_order", "outline"]
