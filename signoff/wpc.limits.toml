# WPC engine, A0 base limits from the specification
kind = "block"
kit = "ihp-sg13g2"
cells = 64000                  # ceiling: twice the planned 32,000 cells

[limits]
ir_drop_pct = 3                # static drop, each rail

[routing]
top_layer = "Metal5"           # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1" # grid on Metal5 and TopMetal1, TopMetal2 left to the SoC

[timing]
max_slew_ns = 1.2              # core nets, A0

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.30               # 137 MHz at slow, 1.08 V, 125 C

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 10.0               # SoC fabric, asynchronous to clk

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0               # scan shift at 25 MHz

[[timing.clock]]
name = "*"
uncertainty_ns = [0.04, 0.22]  # hold at slow and fast, setup; every mode

# PORTS
[[timing.port]]
name = "rb_*"
modes = ["func"]
input_ns = [0.0, 2.9]          # read channel is adjacent

[[timing.port]]
name = ["reg_*", "irq"]
modes = ["func"]
input_ns = [0.0, 5.0]          # fabric is far
output_ns = [0.0, 5.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20.0

# THROUGHPUT
[[goal]]
figure = "bench_msamples_per_s"
min = 547.9                    # four samples a cycle at 7.30 ns

# OUTLINE
# Fixed at RTL freeze: core 2307.84 x 1538.46 um (1.5:1 at 52% of the frozen synthesized area with the twelve macros), die 2328.00 x 1561.14 um.
[[goal]]
figure = "die_area_um2"
min = 3634000.0
max = 3634700.0

[[goal]]
figure = "die_width_um"
min = 2327.99
max = 2328.01

[[goal]]
figure = "die_height_um"
min = 1561.13
max = 1561.15

# AREA AND POWER, release 1.1
# Release 1.0 placed 1,021,551 um2 of standard cells on 708,861 um2 synthesized, and drew 29.99 mW at typical on
# the workload. Release 1.1 removes a third of what the flow added after synthesis, and 5% of the power.
[[goal]]
figure = "cell_area_um2"
max = 920000.0

[[goal]]
figure = "power_mw"
max = 28.5
