# 85 MHz grade of clk_core, the mission's
design = "design.json"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD = "11.764" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
