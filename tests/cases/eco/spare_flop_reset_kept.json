{
  "metal_only": true,
  "changes": [
    {"kind": "add_net", "net": "eco_spare_q"},
    {"kind": "connect", "pin": "spare_registers_0_flop_0/D", "net": "u_regs.force_bypass"},
    {"kind": "connect", "pin": "spare_registers_0_flop_0/Q", "net": "eco_spare_q"}
  ]
}
