# agc_quad: the four-track partition of Ajka-AGC, hardened once and placed four times.
# Limits from the specification. Port budgets of the partition are the project's own.

kind = "block"
kit = "ihp-sg13g2"
cells = 34000                       # twice the planned 17,000

[limits]
ir_drop_pct = 0.96                  # 1.2% at 1.25 times the virus power

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[power]
workload = "test=virus"

# Clocks by mode: the first entry that matches binds.

[[timing.clock]]
name = ["clk_core"]
modes = ["func", "bist"]
period_ns = 7.27
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = ["clk_cfg"]
modes = ["func", "bist"]
period_ns = 14.54
uncertainty_ns = [0.05, 0.4]
optional = true

[[timing.clock]]
name = ["clk_core"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.4]

[[goal]]
figure = "macro_area_um2"
min = 230000                        # four 256x16 two-port window SRAMs
