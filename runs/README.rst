Runs
====

Each run that decided something has a record in this folder. Setup figures are for the slow
corner at global route, with 5% OCV, 3% uncertainty, scan and clock gates. Hold is taken before
the clock tree and is repaired after it. Area is the movable standard-cell area after repair.

===================================== ===================== ============== ========== ========== ========== ============================ ===== ==============
Run                                   State                 Stage reached  WNS (ns)   TNS (ns)   Hold (ns)  Overflow                     DRC   Area (um2)
===================================== ===================== ============== ========== ========== ========== ============================ ===== ==============
`0001 <0001-first-placement.rst>`_    commit c41ec10        global route   -0.487     -1.048     -0.674     11% of the die, 278% peak    n/a   584,843
`0002 <0002-floorplan-rework.rst>`_   working tree on       global route   +1.49      0          -0.689     none (61 edges over the      n/a   567,203
                                      c41ec10                                                               adjusted capacity)
`0003 <0003-first-route.rst>`_        working tree on       routed,        +1.474     0          -0.641     none (270 edges over the     0     625,601
                                      c41ec10               sign-off                                        adjusted capacity)
`0004 <0004-balanced-clocks.rst>`_    working tree on       routed,        +1.700     0          +0.052     none (55 edges over the      0     592,931
                                      f03c893               sign-off                                        adjusted capacity)
`0005 <0005-stress-run.rst>`_         working tree on       final netlist, n/a        n/a        n/a        n/a                          n/a   n/a
                                      671d611               stress run
`0006 <0006-signoff.rst>`_            commit 3a4a82b        SIGNOFF PASS   +1.430     0          +0.023     none                         0     601,553
`0007 <0007-closing-checks.rst>`_     commit 8264a9c,       SIGNOFF PASS   +1.430     0          +0.023     none                         0     601,553
                                      layout of 3a4a82b
`0008 <0008-cell-count.rst>`_         commit b1f64fc        synthesis      n/a        n/a        n/a        n/a                          n/a   469,614
`0009 <0009-frozen-layout.rst>`_      commit bd281dd        routed         +2.205     0          +0.194     none (270 edges over the     0     591,378
                                                                                                            adjusted capacity)
`0010 <0010-mutant-survivors.rst>`_   commit 40adbc3        mutants        n/a        n/a        n/a        n/a                          n/a   n/a
`0011 <0011-signoff.rst>`_            clean clone of        SIGNOFF PASS   +0.615     0          +0.059     none                         0     591,378
                                      b155a48
`0012 <0012-handoff-signoff.rst>`_    clean clone of        SIGNOFF PASS   +0.884     0          +0.038     none                         0     601,521
                                      b83aca7
`0013 <0013-release-candidate.rst>`_  clean clone of        SIGNOFF PASS   +0.884     0          +0.038     none                         0     601,521
                                      53e8e63
`0014 <0014-release-1.0.rst>`_        clean clone of        SIGNOFF PASS   +0.884     0          +0.038     none                         0     601,521
                                      53e8e63, --release
`0015 <0015-release-1.1.rst>`_        clean clone of        SIGNOFF PASS   +0.884     0          +0.038     none                         0     601,521
                                      8419302, release 1.1
`0016 <0015-release-1.1.rst>`_        clean clone of        SIGNOFF PASS   +0.884     0          +0.038     none                         0     601,521
                                      8419302, --release
`0017 <0017-release-1.2.rst>`_        clean clone of        sign-off       +0.241     0          +0.063     none (GRT edges over the     0     n/a
                                      2a2c152, release 1.2  FAIL (rtl)                                      adjusted capacity only)
`0018 <0018-release-1.2.rst>`_        clean clone of        SIGNOFF PASS   +0.186     0          +0.050     none (GRT edges over the     0     625,378
                                      5319a5f, release 1.2                                                  adjusted capacity only)
`0019 <0018-release-1.2.rst>`_        clean clone of        SIGNOFF PASS   +0.186     0          +0.050     none (GRT edges over the     0     625,378
                                      5319a5f, --release                                                    adjusted capacity only)
`0020 <0020-speed-grade-study.rst>`_  layout of run 0018,   timing study   -1.579 at  n/a        n/a        n/a                          n/a   625,378
                                      sign-off parasitics                  10 ns
`0021 <0021-release-1.3.rst>`_        clean clone of        FAIL (gatesim) +2.627     0          +0.035     none (GRT edges over the     0     670,201
                                      e826362, 85 MHz       and OPEN                                        adjusted capacity only)
`0021 <0021-release-1.3.rst>`_        the same, 100 MHz     FAIL (power,   +0.863     0          +0.035     none                         0     670,201
                                                            ir, goals),
                                                            OPEN
`0022 <0022-release-1.3-hold.rst>`_   clean clone of        OPEN           +2.616     0          +0.075     none (GRT edges over the     0     673,950
                                      ac28669, 85 MHz                                                       adjusted capacity only)
`0022 <0022-release-1.3-hold.rst>`_   the same, 100 MHz     OPEN           +0.852     0          +0.075     none                         0     673,950
`0023 <0023-release-1.3-second.rst>`_ clean clone of        PASS           +1.878     0          +0.077     none (GRT edges over the     0     656,200
                                      9523e43, 85 MHz                                                       adjusted capacity only)
`0023 <0023-release-1.3-second.rst>`_ the same, 100 MHz     OPEN           +0.114     0          +0.077     none                         0     656,200
`0024 <0024-reset-mends.rst>`_        clean clone of        PASS           +1.808     0          +0.077     none (GRT edges over the     0     656,346
                                      f4c405c, 85 MHz                                                       adjusted capacity only)
`0024 <0024-reset-mends.rst>`_        the same, 100 MHz     OPEN           +0.044     0          +0.077     none                         0     656,346
===================================== ===================== ============== ========== ========== ========== ============================ ===== ==============
