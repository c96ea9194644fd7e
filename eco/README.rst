Change list
===========

``changes.json`` is the change list that the flow's last layout stage (14_eco) applies to the
routed database. It is empty in release 1.3, as is ``release-1.3.json``, the list of the flow
variant release_1_3, which is the base of every later change. The GDS and netlist checksums of
that variant are in ``release-1.3.sha256`` (``make eco-release``). ``release-1.2.json`` and
``release-1.2.sha256`` are the record of release 1.2, whose tag builds them. ``flow/eco_changes.py``
checks a list and writes it as Tcl for the stage, and the stage refuses a list that names an
instance, pin, net or master that the design lacks, or a new name that it already has.

An entry of the list of release 1.1, which named the nets of the 1.0 layout:

.. code-block:: json

   {
     "metal_only": true,
     "changes": [
       {"kind": "connect", "pin": "_25810_/B", "net": "u_regs.revision[1]",
        "reason": "revision bit 0 reads the tie-low of bit 1"}
     ]
   }

``metal_only`` is true from the release on. It refuses every change that adds, removes, resizes
or moves a cell, and the stage fails if a cell changes all the same (the router cures antennas
by metal alone then). Changes are applied in their order. Each carries a ``reason`` for the
record of the change, which the list check only requires to be text.

============== ============================== ========== ==================================================
Kind           Fields                         Metal-only Effect
============== ============================== ========== ==================================================
resize         instance, master               refused    the instance takes a master with the same pins
insert_buffer  net, master, loads, name       refused    a buffer on the net drives the given loads, or all
                                                         of them; it is named ``name`` (default
                                                         ``eco_N``, N the change's place in the list) and
                                                         its output net ``name_net``
add_net        net                            allowed    a new net without pins, for a spare cell's output
connect        pin, net                       allowed    the pin leaves its net, if any, for the given one
disconnect     pin                            allowed    the pin is left open
============== ============================== ========== ==================================================

A spare flop (``spare_*_flop_N``) whose D, Q or CLK pin a list connects must have its RESET_B
moved in the same list to an existing reset net of its domain. ``flow/eco_changes.py`` refuses
a list that leaves it on its tie, and the stage refuses a reset net that is a tie or that resets
no register clocked from the same clock port as the flop.

Names are those of the final netlist: instances are flat, with the hierarchy joined by dots
(``u_regs.apb_prdata[0]$_DFF_PP0_``), and a pin is ``INSTANCE/PIN``. The revision ties are
``u_regs.u_revision.gen_bit[N].gen_high.u_tie`` or ``gen_low.u_tie``, and the spare cells are
``spare_*``. Both, and the tie nets, are dont_touch, which the stage lifts for the edit alone.

The RTL change that goes with a list is kept here as a patch against the repository (``git
diff`` format), which make applies to a copy of ``rtl/``. ``release-1.1.patch`` is the change of
release 1.1 (saturating OVERFLOW_COUNT and BYPASS_COUNT, revision 0x02), which the RTL of 1.2
already holds. It is kept as the record of that change and as the bad case of ``make
eco-equivalence-bad`` and ``make bench-saturation-bad``, which apply it in reverse. Releases 1.0
and 1.1, with the list of 1.1, are built from their tags (``git checkout release-1.0`` or
``release-1.1``, then ``make views``). The procedure, from the patch to sign-off, is in the integration notes under
*Engineering changes*.
