# 100 MHz grade of clk_core; the testbench takes the period of the first clock of its design file,
# which make writes from design.json with clk_core at 10 ns
design = "build/grade-100/design.json"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD = "10.0" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# update rate at MULT_COUNT 12: 100 M/s x 12 / 16
[[goal]]
figure = "bench_updates_per_us"
min = 75.0
