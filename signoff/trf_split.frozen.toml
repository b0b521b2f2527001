[frozen]
start = "$build/final/trf.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
