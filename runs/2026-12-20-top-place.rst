Top floorplan and placement
===========================

``pde_top`` was taken through synthesis, floorplan and placement around eight copies of the placed 12-lane slice, read as an abstract: the LEF of the placed slice and one Liberty view a corner, each written in a session of its own from the functional SDC without its port driver. The die is 890 x 440 um, set by the slice outline of 210.6 x 194.4 um: four slices and three 10.8 um channels a row, and a strip of 40.5 um between the rows. The lower row stands in R0 and the upper row in MX, so every port edge faces the strip.

The floorplan and the grid now hold. The floorplan check passes the rows, orientations, channels (10.8 um, each under a placement blockage and empty), the strip, the pin edges and the supply pins on M9, and fails only on the scan chains. The M8 and M9 mesh runs over the whole die, with 972 VDD and 816 VSS feed points under the bumps in ``flow/pde_top/bumps.toml``.

Four faults were found and fixed on the way:

* The macro placer refused the floorplan (MPL-0065) while the strip's keep-outs were in place, so the keep-outs are now made after the grid.
* Legalisation failed on buffers that repair had put in the middle channel on the nets from the north pins, so legalisation may move cells a slice height into the strip.
* Taps left under the blockages failed the legaliser's row check, and with them removed the tap rule failed on 41% of the rows. The rows outside the strip are therefore dropped with their taps once the grid is built.
* The slices' VDD straps reached no bump, because their own M7 straps had no via to M8. The slice grid now connects M7 to M8.

Setup at placement is met. Before that, the flow had spent its repair on scan paths that carry no data in functional mode: ``scan_en`` to every scan enable across the die (-415 ps), and scan inputs to lockup latches and slice scan inputs (-126 ps). Both now get ten core periods, like ``scan_en`` in the slice.

==========================================  ===========  ============  ===========
Point                                       WNS (ps)     TNS (ps)      SLVT share
==========================================  ===========  ============  ===========
780 x 390 um, 16-lane slice, scan single    -415         -513,510      0.3%
890 x 440 um, scan inputs false paths       -251         -11,430       5.1%
890 x 440 um, scan inputs ten cycles        0.0          0             1.5%
==========================================  ===========  ============  ===========

The run with false paths shows the cost of the other choice. The false paths left 16 more endpoints unconstrained, so they became ten-cycle paths. In that run, repair also left ``pix_tvalid`` to the ``pix_in`` counters at -251 ps. It met in the next run, so that path is one to watch in ``pix_in``.

Report lines::

    top_keepouts: 7263 rows and 14998 taps outside the strip dropped
    [INFO GPL-0042] Number of overflowed tiles: 26393 (2.19%)
    place_repair: RVT 15095 LVT 2480 SLVT 272 of 17847 cells, SLVT share 1.5%
    place_checks: unconstrained endpoints 148

Open:

* The top's chains are too long. Each of the fifteen core chains passes two or three slice chains of 2,159 flip-flops, which makes 4,317 to 6,476 flip-flops a chain against 2,500. The plan has since widened the top's scan to 33 chains, one slice chain each. The stitching takes the chain count from the RTL's scan ports, which are still 16.
* 148 inputs of ``det_merge``'s arrival registers take slice outputs that the slice drives from constants: bit 63, y[1:0] and y[11], x[1:0] and x[11:8] of the stripe-local record. The abstract has no arc to them, so they are unconstrained.
* Timing uses the abstract with ideal slice clocks and no clock tree at either level. It holds no hold check and no routing.

Synthesis took 0.8 minutes and gave 16,417 cells and 4,194 flip-flops. The floorplan took 1.1 minutes, global placement 13.0, repair 2.4 and detailed placement 6.8.
