# Vryburg-TNR sign-off limits, from the specification's targets.
kind = "block"
kit = "asap7"
cells = 100000                   # twice the 50,000-cell estimate, since synthesis settings move the count by half

[limits]
ir_drop_pct = 3.0                # static drop on each rail

[timing]
max_fanout = 24                  # every net, so every datapath register, drives at most 24 loads

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.889                # 1.125 GHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["axil_clk"]
modes = ["func"]
period_ns = 1.778                # 562.5 MHz, clk divided by two
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0                 # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.027]

[[timing.port]]
name = ["pix_*"]
modes = ["func"]
input_ns = [0.0, 0.355]          # tone mapper adjacent

[[timing.port]]
name = ["ref_*"]
modes = ["func"]
input_ns = [0.0, 0.445]          # frame-store DMA across the ISP

[[timing.port]]
name = ["out_*"]
modes = ["func"]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["axil_*"]
modes = ["func"]
input_ns = [0.0, 0.890]
output_ns = [0.0, 0.890]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]            # tester skew allowance, a fifth of the shift period
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[routing]
top_layer = "M7"                 # M8 and M9 carry the SoC grid

[power]
macro_mw = { fakeram_256x64 = 2.5, fakeram7_256x32 = 1.5 }

[[goal]]
figure = "bench_pixels_per_cycle"   # from the workload's FIGURE pixels_per_cycle line
min = 1.0

[[goal]]
figure = "die_area_um2"             # frozen outline 239.76 x 119.88 um (2:1, 54% utilization at the floorplan)
max = 28743
