kind = "block"
kit = "sky130hd"
# planned size: logic cells of the flow's synthesis at six lanes (the first estimate was about 38,000)
cells = 76000

[limits]
ir_drop_pct = 3.0

[timing]
max_delay_ns = 12.5

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.375]

[[timing.clock]]
name = "apb_pclk"
modes = ["func"]
period_ns = 25.0
uncertainty_ns = [0.05, 0.75]

[[timing.clock]]
name = "tlm_clk"
modes = ["func"]
period_ns = 16.0
uncertainty_ns = [0.05, 0.48]

# scan shift at 20 MHz on every clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

[[timing.port]]
name = "model_*"
modes = ["func"]
input_ns = [0.0, 5.6]
output_ns = [0.0, 5.6]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name = "result_*"
modes = ["func"]
input_ns = [0.0, 6.25]
output_ns = [0.0, 6.25]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name = "tlm_*"
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 6.25]
output_ns = [0.0, 6.25]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[power]
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 4.0

# eight 256x32 macros, 479.78 x 397.5 um each
[[goal]]
figure = "macro_area_um2"
min = 1525000
max = 1526400

[[goal]]
figure = "die_aspect_ratio"
value = "die_width_um / die_height_um"
min = 1.584
max = 1.616

[[goal]]
figure = "bench_lanes"
min = 6
max = 10

[[goal]]
figure = "bench_max_fetch_cycles"
max = 4

# cycles per 12-joint model: 1,400 at 8 lanes, 1,800 at 6
[[goal]]
figure = "model_cycles_allowed"
value = "200 + 9600 / bench_lanes"

[[goal]]
figure = "model_cycles_spare"
value = "model_cycles_allowed - bench_model_cycles"
min = 0

# outline fixed at RTL freeze: die 2,753.56 x 1,720.975 um, 46% starting utilization
[[goal]]
figure = "die_area_um2"
min = 4733000
max = 4744000
