# Mandalay-PDE

Mandalay-PDE is the pedestrian detection engine of an automotive front-camera SoC. Eight identical stripe slices (`pde_slice`, hardened once and placed eight times) extract gradient histograms and score every 24 x 64 window of the scaler's image pyramid in two SVM stages (HOG, then Sparse FIND). A shared top (`pde_top`) cuts each row into stripes, broadcasts weight loads, carries the configuration ring, gates the slice clocks and merges the detections into one stream. The engine is implemented in ASAP7 for 1.0625 GHz (941 ps) at SS, 0.63 V, 100 C.

The design is not signed off. The RTL, testbench and flow are being brought up.

## Documents

| document | contents |
|---|---|
| `doc/plan.rst` | the specification: stripes, arithmetic, memories, units, clocks, sizes |
| `doc/interface.rst` | ports, stream formats, ring packets, registers, resets |
| `doc/design_review.rst` | review findings, fixes and the tests that cover them |

## Tools

The checks need the machine's `signoff` command (the project's sign-off; only `SIGNOFF PASS` is signed off), OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, Yosys, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout and Python 3 with NumPy.

## Test

    make test

runs the checks that continuous integration runs.
