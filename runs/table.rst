Runs
====

One row a run, newest last. WNS and TNS are setup at SS with 5% derates and 28 ps of uncertainty, after the stage reached. Hold, overflow and DRC are given once the stage that measures them has run; DRC is the detailed router's count at the last iteration it finished. Area is the standard-cell area without macros.

==========================================  =========  ===================  ========  ==========  ======  ===================  ======  ==============
Run                                         Level      Stage reached        WNS (ps)  TNS (ps)    Hold    Overflow             DRC     Area (um2)
==========================================  =========  ===================  ========  ==========  ======  ===================  ======  ==============
2026-12-20-slice-trial-place (LANES 16)     pde_slice  detailed placement   -23.6     -130        n/a     15.4% of GP tiles    n/a     10,500
2026-12-20-first-synthesis (LANES 12)       pde_slice  synthesis            n/a       n/a         n/a     n/a                  n/a     8,082 (ABC)
2026-12-20-slice-place-12-lanes             pde_slice  detailed placement   -159.1    -46,162     n/a     4.4% of GP tiles     n/a     8,968
2026-12-21-top-place-33-chains              pde_top    detailed placement   -8.7      -12.7       n/a     32.5% of GP tiles    n/a     2,713
2026-12-21-slice-cts (run 6)                pde_slice  global route         +3.1      0           +9.8    0 (23.4%)            n/a     n/a
2026-12-21-slice-route (run 7)              pde_slice  detailed route 60%   n/a       n/a         +9.7    0                    n/a     n/a
2026-12-21-slice-route (run 8)              pde_slice  detailed route (5)   +5.4      0           +10.0   0 (25.4%)            499     9,668
2026-12-21-top-clock-tree                   pde_top    global route         -183.2    -1,572      +10.0   0 (6.6%)             n/a     n/a
2026-12-21-slice-route (run 9)              pde_slice  GDS, unfinished      -50.9     -124.1      -6.8    0 (25.4%)            1,479   9,668
2026-12-21-top-clock-tree (tree views)      pde_top    detailed route (6)   -117.9    -805        +10.0   0 (5.9%)             5       n/a
2026-12-21-top-signoff (run 1)              pde_top    GDS                  -59.9     -354.5      -21.1   0 (6.1%)             0       3,141
2026-12-21-slice-run10 (run 10)             pde_slice  GDS, sign-off OPEN   -66.4     -619.7      +9.6    0 (24.8%)            0       9,598
2026-12-21-top-run2 (run 2)                 pde_top    GDS, sign-off FAIL   -160.7    -7,045      -504.9  0 (6.3%)             0       n/a
2026-12-22-slice-run12-top-run3 (run 12)    pde_slice  GDS, sign-off OPEN   -12.5     -12.5       +9.5    0 (24.8%)            0       9,596
2026-12-22-slice-run12-top-run3 (run 3)     pde_top    ECO stopped          -52.4     -668.3      -13.1   0 (6.3%)             0       n/a
2026-12-22-slice-run13-top-run4 (run 13)    pde_slice  GDS, sign-off OPEN   +12.0     0           +9.9    0 (24.8%)            0       9,598
2026-12-22-slice-run13-top-run4 (run 4)     pde_top    GDS, sign-off FAIL   -34.5     -124.6      +8.6    0 (6.3%)             693     3,523
2026-12-23-slice-run14-top-run5 (run 14)    pde_slice  GDS, sign-off OPEN   +12.0     0           +8.9    0 (24.8%)            0       9,598
2026-12-23-slice-run14-top-run5 (run 5)     pde_top    GDS, sign-off FAIL   -34.3     -103.8      +8.6    0 (6.3%)             0       3,523
2026-12-23-clock-budget (run 15)            pde_slice  ECO round 1          +2.3      n/a         -2.2    n/a                  0       n/a
2026-12-23-clock-budget (run 6)             pde_top    route, WNS at GRT    -129.3    n/a         +10.0   0                    0       n/a
2026-12-23-clock-budget (run 7)             pde_top    route, WNS at GRT    -114.0    n/a         n/a     0                    0       n/a
2026-12-24-slice-run16-top-run8 (run 16)    pde_slice  ECO round 2          +8.5      n/a         +10.0   0                    0       n/a
2026-12-24-slice-run16-top-run8 (run 8)     pde_top    route, WNS at GRT    -52.1     n/a         n/a     0                    0       n/a
2026-12-24-slice-run17-top-run11 (run 17)   pde_slice  GDS, sign-off OPEN   +6.5      0           +8.8    0                    0       9,717
2026-12-24-slice-run17-top-run11 (run 9)    pde_top    route, WNS at GRT    -112.1    n/a         +10.1   0                    0       n/a
2026-12-24-slice-run17-top-run11 (run 10)   pde_top    global route         -118.2    n/a         +10.3   0                    n/a     n/a
2026-12-24-slice-run17-top-run11 (run 11)   pde_top    route, WNS at GRT    +5.0      0           +10.0   0                    0       3,120
2026-12-25-top-run11-signoff (run 18)       pde_slice  ECO round 2          -214.6    -777.5      +9.5    n/a                  0       n/a
2026-12-25-top-run11-signoff (run 11)       pde_top    GDS, sign-off OPEN   +3.2      0           +5.9    0                    0       3,139
2026-12-25-slice-run19 (run 19)             pde_slice  GDS, sign-off PASS   +6.6      0           +8.7    0                    0       9,717
2026-12-25-slice-run19 (run 11)             pde_top    GDS, sign-off OPEN   +3.2      0           +5.9    0                    0       3,139
==========================================  =========  ===================  ========  ==========  ======  ===================  ======  ==============
