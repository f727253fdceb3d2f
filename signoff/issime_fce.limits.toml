# Issime-FCE sign-off limits, from the specification
kind = "block"
kit = "asap7"

# ceiling at synthesis: twice the specification's estimate of about 48,000 cells; the
# planned size is corrected to about 84,000 cells at 8 lanes, which it holds
cells = 96000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"

# SRAM power while accessed, counted for IR drop
[power]
macro_mw = { fakeram7_256x256 = 5.0, fakeram_256x128 = 3.0 }

# clocks by mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "fabric_clk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# port budgets: delay outside the block, from the mean clock arrival over all registers of the clock
[[timing.port]]
name = "weight_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "hidden_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "grad_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "loss_*"
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# clocks, resets and scan ports in func mode: drive and load only, since scan_in is
# blocked by case analysis and scan_out is not observed there
[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# throughput at hidden size 1,024 with 8 accumulate lanes, weight stalls excluded
[[goal]]
figure = "bench_row_cycles"
max = 4096

# outline fixed at RTL freeze: 52% starting utilization of the frozen netlist's L,
# bounding box of the die (the notch included), shaped about 1.6:1
[[goal]]
figure = "die_area_um2"
max = 69000
