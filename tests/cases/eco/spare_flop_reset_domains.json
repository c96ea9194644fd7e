{
  "metal_only": true,
  "changes": [
    {"kind": "connect", "pin": "spare_registers_0_flop_0/RESET_B", "net": "net5230",
     "reason": "a reset net of clk_apb registers beside the group, accepted"},
    {"kind": "connect", "pin": "spare_registers_0_flop_0/D", "net": "u_regs.force_bypass"},
    {"kind": "connect", "pin": "spare_registers_0_flop_1/RESET_B", "net": "net1595",
     "reason": "a clk_core power-on reset net, refused for a clk_apb flop"},
    {"kind": "connect", "pin": "spare_registers_0_flop_1/D", "net": "u_regs.force_bypass"},
    {"kind": "connect", "pin": "spare_input_0_flop_0/RESET_B", "net": "tie_1000_net",
     "reason": "a tie, refused"},
    {"kind": "connect", "pin": "spare_input_0_flop_0/D", "net": "u_regs.force_bypass"}
  ]
}
