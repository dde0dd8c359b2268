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
