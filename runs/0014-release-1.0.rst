Release 1.0
===========

Release 1.0 is commit 53e8e63. ``signoff run signoff/gowanda_rfc.toml --release -j 8 --out
build/signoff_release`` ran in the clean clone of run 0013, on the same build and layout, with
the committed record and an empty pending list (27 minutes)::

    PASS  bench        16 of 16 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  mutants      2 of 2 items passed
            note: survivor 13 (all): rtl/rfc_sync.sv:13: u_clkrst.u_core_reset_sync.stage2 is never reset
            note: survivor 92 (control): rtl/rfc_fifo_out.sv:166: u_fifo_out.skid_valid is never reset
            note: survivor 97 (control): rtl/rfc_fifo_out.sv:91: u_fifo_out.out_room_core is never reset
    PASS  slack        42 of 42 items passed
    PASS  lvs          12 of 12 items passed
    PASS  drc          3 of 3 items passed, 1593 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  goals        3 of 3 items passed
            bench_updates_per_us: 63.754 (at least 63.75)
            bench_latency_max_ns: 368 (at most 600)
            die_area_um2: 3.6035e+06 (at most 3.6035e+06)
    PASS  record       17 of 17 items passed
    SIGNOFF PASS gowanda_rfc: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every figure that the record holds was measured again and equals it (setup +0.884 ns, hold
+0.038 ns, 32.33 mW, 601,521 um2 of cells, 29,718 cells at synthesis, 63.754 updates per us,
368 ns). A release leaves out the kit's extra DRC rules on a design of this size. They ran on
the same GDS in run 0013 and passed there. Frozen, rebuilt, levels and faults have nothing to
judge: the configuration freezes no layout, lists no committed view or fault, and the block
has no hardened sub-block.

Hand-off views
--------------

``make views`` in the same clone wrote the hand-off and checked it against the layout (die
2325.12 x 1549.80 um, 249 layout pins for 247 ports, 110 clock-to-output arcs per corner, slow
2.217 to 5.060 ns and fast 0.925 to 1.923 ns at the smallest slew and load). The list below is
``build/handoff/release.rst`` as ``scripts/release_record.py`` generated it:

==================================  ==========  ================================================================
File                                Bytes       SHA-256
==================================  ==========  ================================================================
``gowanda_rfc.gds``                 67,327,710  6ba75c6aa3154de39ac189c8478918807c85ba20fc1946898b6baab6d31142b2
``gowanda_rfc.lef``                    128,476  ea74c6f8861cae4809ab0e8351e713f1f79345c3d8c8ee0416bd8d6228be09cc
``gowanda_rfc_slow.lib``               809,335  2454009c2260c0e8c44a8188127f446551a6b48146cbbd4399d084c0f1ccd725
``gowanda_rfc_typ.lib``                819,398  1d2e6d3ed53306185ac88e40701db5249550ee1ec5b3023ea63052db687241cf
``gowanda_rfc_fast.lib``               813,066  40e24a9a809f33a83b75ebca6e25b34ef203fb97a21c0ef2a23478ef9b124601
``gowanda_rfc.v``                    5,634,067  45b4930a20b434b79ca437588683f2068e9d51b11b99371e9ea3eba2c1689215
``gowanda_rfc.scan.json``              208,608  3bc3f1518ebec9bab4b0af1aab55c32eeb382700299bfd28c49034d3d5896778
``gowanda_rfc.scan.rst``               219,294  4fedc2cd9ec3eb4ad3e91396d74db23ebcf55e2dabadcc40b845d2f888506ed7
``gowanda_rfc_slow.spef``           68,077,006  18ee5068d1e4d4e94cb4c0a252897764c70d97c0c4b35a2af8ce0a51fb969536
``gowanda_rfc_typ.spef``            68,101,941  da106dd15a814af0aaaa7eaeea7d9ed7c2272b76691a41f562d06bd625597cbe
``gowanda_rfc_fast.spef``           68,109,406  f64c13dfd10d18688c7c9d53d200e2c28066235cb966715401ffa89158bf9d2e
``gowanda_rfc.func.sdc``                 6,834  9d81b20fdcc4b8972efe159441367a7ca831e17f6132875613889134cd53a3ab
``gowanda_rfc.shift.sdc``                1,453  ab01d4df12a815fa317eb6ac8d2ceaea6f23b8627f70c2cd98c157769fb33a62
``gowanda_rfc.func.resolved.sdc``      109,709  84fb576c863efe0be1fca62531018c48eaa9f4c321079e9effd601c1d1fe2fd6
``gowanda_rfc.shift.resolved.sdc``     107,222  16a88790f9917e9b696a80d362a110603fbfd99c2f1909956f19b25777213a66
==================================  ==========  ================================================================

Each Liberty view was written in a session with only its corner loaded, so the fast view
carries the fast corner's clock-to-output delays. The SPEF files are extracted at the three
corners that sign-off uses, from the nominal rules scaled as sign-off scales them.

Build to build
--------------

``scripts/release_record.py compare`` found all 15 files byte for byte the same in five builds:
clean clones of b83aca7 (run 0012), d8681ae and 53e8e63 (this run), each built from an empty
folder at 8 threads, a clean clone of 53e8e63 built from an empty folder at 4 threads (synthesis
and every layout stage, 5 minutes), and a build of 53e8e63's content whose ECO stage, GDS, fill
and views were made again at 4 threads. The thread count therefore does not change the files at
this commit. None of the files holds a date, a user or a path of the build (searched in the text
views and the GDS's strings), but the Liberty and SPEF files name the layout tool's version.
Only ``release.json`` and ``release.rst`` differ, because they name the commit they were built
from. A view changes whenever its inputs change, so a change of RTL, constraints, settings, tool
version or kit gives different files throughout.

Checks on the release content
-----------------------------

``make eco-checks`` on a build of 53e8e63's content (38 minutes at 4 threads) passed: the empty
list left the final DEF equal to the routed one and the moved-SRAM copy differed; the metal-only
revision change (0x01 to 0x02) left all 12 base layers identical and a resize did not; the
metal-only switch refused a resize; missing instance, pin, net and master were refused; the
spare flop reset rule refused a flop left on its tie, a clk_core reset net for a clk_apb flop
and a tie, and accepted a clk_apb reset net; the revision netlist was EQUIVALENT to the patched
RTL and NOT-EQUIVALENT to the RTL as released. Density and the fill rules passed in run 0013's
call on this layout.

Required results at the released layout
---------------------------------------

Recovery and removal slack per domain (``make recovery-removal`` in run 0013, on sign-off's
parasitics of this layout):

========= ======================= ======================= ======================= =======================
Domain    Recovery, slow          Removal, slow           Recovery, fast          Removal, fast
========= ======================= ======================= ======================= =======================
clk_core  +6.745 ns (1,114 pins)  +0.849 ns (1,112 pins)  +9.631 ns               +0.282 ns
clk_fft   +8.448 ns (517 pins)    +0.712 ns (515 pins)    +10.384 ns              +0.279 ns
clk_apb   +8.456 ns (428 pins)    +0.818 ns (426 pins)    +10.389 ns              +0.281 ns
========= ======================= ======================= ======================= =======================

Stress run (``make stress-netlist`` in run 0013, seed 11, on the final netlist): each stoppable
clock stopped and restarted 16 times and each domain reset alone 4 times at random phases within
50,000 core cycles; 14,882 words sent, 13,666 through the engine, 1,209 bypassed, 7 dropped in
clk_fft resets as the specification allows, every delivered word matched the model; the
shortest gated pulse was 50.0% of its period over 51,906 gated clk_core and 42,995 gated clk_fft
pulses (limit 45%). The RTL run gave the same counts.
