{
  "metal_only": true,
  "changes": [
    {"kind": "connect", "pin": "_25810_/B", "net": "u_regs.revision[1]",
     "reason": "revision bit 0 reads the tie-low of bit 1"},
    {"kind": "connect", "pin": "_25829_/A2", "net": "u_regs.revision[0]",
     "reason": "revision bit 1 reads the tie-high of bit 0"},

    {"kind": "add_net", "net": "eco_ovf_full_n", "reason": "low while the overflow count is 0xFFFF"},
    {"kind": "connect", "pin": "spare_input_0_nand_0/A", "net": "_25047_",
     "reason": "AND of overflow_count[14:0] from the incrementer's carry chain"},
    {"kind": "connect", "pin": "spare_input_0_nand_0/B", "net": "u_input.overflow_count[15]",
     "reason": "with bit 15, low when the overflow count is 0xFFFF"},
    {"kind": "connect", "pin": "spare_input_0_nand_0/Y", "net": "eco_ovf_full_n",
     "reason": "the full detect of the overflow count"},
    {"kind": "add_net", "net": "eco_ovf_count_n", "reason": "the saturated overflow enable, inverted"},
    {"kind": "connect", "pin": "spare_input_0_nand_1/A", "net": "_00939_",
     "reason": "the overflow enable"},
    {"kind": "connect", "pin": "spare_input_0_nand_1/B", "net": "eco_ovf_full_n",
     "reason": "no increment once the count is 0xFFFF"},
    {"kind": "connect", "pin": "spare_input_0_nand_1/Y", "net": "eco_ovf_count_n",
     "reason": "low when an overflow increments the count"},
    {"kind": "add_net", "net": "eco_ovf_count", "reason": "the saturated overflow enable"},
    {"kind": "connect", "pin": "spare_input_0_inv_0/A", "net": "eco_ovf_count_n",
     "reason": "restores the enable's polarity for the moved loads"},
    {"kind": "connect", "pin": "spare_input_0_inv_0/Y", "net": "eco_ovf_count",
     "reason": "the saturated overflow enable"},
    {"kind": "connect", "pin": "_47174_/A", "net": "eco_ovf_count",
     "reason": "count and Gray copy load only below 0xFFFF"},
    {"kind": "connect", "pin": "rebuffer2073/A", "net": "eco_ovf_count",
     "reason": "count and Gray copy load only below 0xFFFF"},
    {"kind": "connect", "pin": "rebuffer2074/A", "net": "eco_ovf_count",
     "reason": "count and Gray copy load only below 0xFFFF"},
    {"kind": "connect", "pin": "rebuffer2075/A", "net": "eco_ovf_count",
     "reason": "count and Gray copy load only below 0xFFFF"},
    {"kind": "connect", "pin": "rebuffer2076/A", "net": "eco_ovf_count",
     "reason": "count and Gray copy load only below 0xFFFF"},
    {"kind": "connect", "pin": "rebuffer2077/A", "net": "eco_ovf_count",
     "reason": "count and Gray copy load only below 0xFFFF"},
    {"kind": "add_net", "net": "eco_ovf_n", "reason": "the overflow enable, inverted and not saturated"},
    {"kind": "connect", "pin": "spare_input_0_inv_1/A", "net": "_00939_",
     "reason": "the toggle keeps the unsaturated enable"},
    {"kind": "connect", "pin": "spare_input_0_inv_1/Y", "net": "eco_ovf_n",
     "reason": "the overflow enable, inverted and not saturated"},
    {"kind": "connect", "pin": "_50411_/B", "net": "eco_ovf_n",
     "reason": "overflow_toggle keeps toggling on every overflow after net2076 is saturated"},

    {"kind": "add_net", "net": "eco_byp_full", "reason": "high while the bypass count is 0xFFFF"},
    {"kind": "connect", "pin": "spare_input_0_mux_0/A1", "net": "_25002_",
     "reason": "AND of bypass_count[14:0] from the incrementer's carry chain"},
    {"kind": "connect", "pin": "spare_input_0_mux_0/S", "net": "u_input.bypass_count[15]",
     "reason": "with bit 15 and A0 on its tie-low, high when the bypass count is 0xFFFF"},
    {"kind": "connect", "pin": "spare_input_0_mux_0/X", "net": "eco_byp_full",
     "reason": "the full detect of the bypass count"},
    {"kind": "add_net", "net": "eco_byp_count", "reason": "the saturated bypass enable"},
    {"kind": "connect", "pin": "spare_input_2_nor_0/A", "net": "_24526_",
     "reason": "take_bypass, inverted"},
    {"kind": "connect", "pin": "spare_input_2_nor_0/B", "net": "eco_byp_full",
     "reason": "no increment once the count is 0xFFFF"},
    {"kind": "connect", "pin": "spare_input_2_nor_0/Y", "net": "eco_byp_count",
     "reason": "high when a bypass word increments the count"},
    {"kind": "add_net", "net": "eco_byp_count_n", "reason": "the saturated bypass enable, inverted"},
    {"kind": "connect", "pin": "spare_input_2_inv_0/A", "net": "eco_byp_count",
     "reason": "the inverted enable that the moved loads read"},
    {"kind": "connect", "pin": "spare_input_2_inv_0/Y", "net": "eco_byp_count_n",
     "reason": "the saturated bypass enable, inverted"},
    {"kind": "connect", "pin": "rebuffer2226/A", "net": "eco_byp_count_n",
     "reason": "bypass count loads only below 0xFFFF"},
    {"kind": "connect", "pin": "rebuffer2241/A", "net": "eco_byp_count_n",
     "reason": "bypass count and Gray copy load only below 0xFFFF"}
  ]
}
