# Hayle-STC channel partition, 1.25 GHz grade: the specification's limits

kind = "block"
kit = "asap7"
# Ceiling: twice the planned size of about 9,500 cells
cells = 19000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M5"

[[timing.clock]]
name = ["cclk"]
modes = ["func"]
period_ns = 0.8
uncertainty_ns = [0.010, 0.027]

[[timing.clock]]
name = ["lclk_*"]
modes = ["func"]
period_ns = 3.2
uncertainty_ns = [0.010, 0.100]

[[timing.clock]]
name = ["cclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.027]

[[timing.clock]]
name = ["lclk_*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.100]

# Same outline as the 1.12 GHz grade: 77.328 x 44.28 um at 58% utilization
[[goal]]
figure = "die_area_um2"
min = 3424.0
max = 3424.2
