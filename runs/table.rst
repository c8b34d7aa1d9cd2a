Runs
====

One row a run, newest last. WNS and TNS are setup at SS with 5% derates and 28 ps of uncertainty, after the stage reached. Hold, overflow and DRC are given once the stage that measures them has run. Area is the standard-cell area without macros.

==========================================  =========  ===================  ========  ==========  ======  ===================  ======  ==============
Run                                         Level      Stage reached        WNS (ps)  TNS (ps)    Hold    Overflow             DRC     Area (um2)
==========================================  =========  ===================  ========  ==========  ======  ===================  ======  ==============
2026-12-20-slice-trial-place (LANES 16)     pde_slice  detailed placement   -23.6     -130        n/a     15.4% of GP tiles    n/a     10,500
2026-12-20-first-synthesis (LANES 12)       pde_slice  synthesis            n/a       n/a         n/a     n/a                  n/a     8,082 (ABC)
2026-12-20-slice-place-12-lanes             pde_slice  detailed placement   -159.1    -46,162     n/a     4.4% of GP tiles     n/a     8,968
2026-12-21-top-place-33-chains              pde_top    detailed placement   -8.7      -12.7       n/a     32.5% of GP tiles    n/a     2,713
==========================================  =========  ===================  ========  ==========  ======  ===================  ======  ==============
