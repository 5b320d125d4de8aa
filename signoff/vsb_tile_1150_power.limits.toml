# release 1.6: the 1.15 GHz grade's tile laid out again for power, a drop-in under release 1.5's top
kind = "block"
kit = "asap7"

# release 1.3's tile drew 3.658 mW at the workload; 1% more covers the spare cells' own clock pins and leakage
[[goal]]
figure = "power_mw"
max = 3.70

# the recovery keeps 10 ps of setup slack at the slow corner
[[goal]]
figure = "setup_slack_ns"
min = 0.010
