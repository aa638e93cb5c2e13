kind = "block"
kit = "sky130hd"
cells = 68000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "met5"
top_supply_layer = "met5"

[power]
corner = "ss_100C_1v60"
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 5.0
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 3.0

[timing]
max_delay_ns = 12.5

[[timing.clock]]
name = "clk_pat"
modes = ["func"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.375]

[[timing.clock]]
name = "clk_drain"
modes = ["func"]
period_ns = 16.0
uncertainty_ns = [0.05, 0.48]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.port]]
name = "cmp_*"
modes = ["func"]
input_ns = [0.5, 5.0]

[[timing.port]]
name = "pg_*"
modes = ["func"]
input_ns = [0.0, 5.6]

[[timing.port]]
name = "drain_ready"
modes = ["func"]
input_ns = [0.0, 8.0]

[[timing.port]]
name = "drain_*"
modes = ["func"]
output_ns = [0.0, 7.2]

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[goal]]
figure = "bench_vectors_per_site_cycle"
min = 1.0

[[goal]]
figure = "die_area_um2"
max = 7127000
