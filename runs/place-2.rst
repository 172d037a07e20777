Engine placement
================

Commit d787bcb, ``make engine-place`` with 4 threads, 21 minutes from RTL to
detailed placement.

The floorplan sizes the core from the synthesized area at 54% utilization:
30,460 um2, a square of 174.5 um (the plan assumed 140 um from a 28,000-cell
estimate). The ten macros stand along the south and west edges in two rows
with pin channels, the notch at the north-east corner holds no rows and blocks
M1 to M3, and every port is on the north edge.

From the project's floorplan check (``scripts/check_floorplan.tcl``)::

    pass constraints read without warnings
    pass check_setup clean
    pass signal routing M2 to M5
    cells 71958, SLVT 18.5%, utilization 53.2% of the core
    pass grid VDD connected
    pass grid VSS connected
    pass every pin on its edge
    pass notch blocked for cells and on M1 M2 M3

From the placed timing report (slow corner, 35 ps uncertainty, 5% derate,
10% on the SRAMs, ideal clocks)::

    worst slack max 23.1
    tns max 0.0
    worst slack min -6.7

The worst setup path runs from ``bfetch``'s product-buffer read pointer
through the operand select into the multiplier's zero-detect register (1,031
ps of data path). Hold is judged only after the clock tree.

Not run: scan insertion, the clock tree and everything after it.
