# Bantry-ILKB

Bantry-ILKB is an Interlaken rate-matching bridge, one of the two Interlaken
ports of a line-card network processor, on ASAP7. It receives eight 10.3125
Gb/s lanes (two 64-bit words per cycle) on `clk_a` at 1.0625 GHz, stores
packets per channel in eight 256x128 SRAM banks with a 256x32 link memory,
and sends them on `clk_b` at 781.25 MHz to 24 lanes of 3.125 Gb/s that face
an FPGA, in bursts of at most 128 bytes. Registers are on APB at 100 MHz.
The tables hold 32 channels (`NCH`), chosen from the first synthesis to bring
the block nearest its planned 50,000 cells.

![routed layout](runs/r04_final.png)

The picture is the routed block of run r04 (RTL of commit 81570ea, flow of
commit 7358d2c), drawn from its GDS on M3 to M5 by `make picture-routed`:
the eight banks along the north edge in back-to-back pairs with their
channels, the link memory on the south edge, and the logic filling the band
under the banks and both ends.

## Status

The design is **not signed off**. The latest whole sign-off run, s04 on
routed run r04 (`make signoff SIGNOFF_RECORD=--record` on a clean clone of
commit 7358d2c, restarted from detailed routing), ends in `SIGNOFF FAIL`
with 24 checks passed, among them routing, DRC, LVS, equivalence,
gate-level simulation, crossings, IR drop and hold. Every miss stands in
`signoff/pending` with its figure, and the runs are recorded in
`runs/index.rst`. The block is one flat level, so sign-off's timing is its
flat timing. Figures below are from run s04 unless the source says
otherwise.

| Target | Limit | Measured | Source |
|---|---|---|---|
| clk_a setup at SS after placement | no worse than -47 ps (5% of the period) | -3.6 ps | run p03, commit e6ee18d |
| setup at SS after routing, sign-off | 0 | -7.0 ps at 9 endpoints, 38.3 ps in all (**miss**) | run s04, commit 7358d2c |
| hold after routing, sign-off, both modes | 0 | +6.0 ps at FF, +27.4 ps at SS | run s04 |
| clk_a insertion delay and skew, every corner, SRAM clock pins included | 350 ps and 80 ps | 393.5 / 100.4 ps at SS, 310.4 / 87.2 at TT, 267.6 / 84.4 at FF (**miss**) | `make check-clock` on run r04 |
| clk_b insertion delay and skew | 350 ps and 80 ps | 229.3 / 50.8 ps at SS | `make check-clock` on run r04 |
| clock slew at TT | 60 ps | 106.7 ps at 46 pins (**miss**) | run s04 |
| signal slew | Liberty's 320 ps | 321.2 ps at 6 pins (FF) (**miss**) | run s04 |
| routing rules, GDS DRC, LVS | no marker, match | none, match | run s04 |
| netlist against the RTL (`rtl` check) | all registers paired and equal | 4,055 of 8,670 registers unpaired or differing; all 198 outputs proved equal (**miss**) | run s04 |
| equivalence, gate-level simulation, crossings, structure | pass | pass | run s04 |
| cells at synthesis | about 50,000 planned, 100,000 ceiling | 50,701 standard cells and 9 macros | runs r02 to r04 |
| utilisation at the floorplan | 52% | 52.0% (55.4% after routing) | `make check-floorplan` on run r04, run s04 |
| aspect ratio | 1.6:1 | 1.600 (246.67 x 154.17 um) | `make check-floorplan` on run r04 |
| SLVT share of cells | at most 25% | 6.5%, no SLVT flop, latch or clock gate, no banned cell | `make vt-mix` on run r04 |
| scan chains | 24, each within one domain | 24 (20 clk_a, 3 clk_b, 1 pclk), 8,794 flops, all shift | `make scan-shift` on run r04 |
| static IR drop | 3% per rail | 2.14% | run s04 |
| transmit payload, workload run | at least 62.0 Gb/s | 63.62 Gb/s | run s04 and CI |
| lost bursts, workload run | 0 | 0 | run s04 and CI |
| mutants caught | 26 of 30 and 14 of 20 | 26 of 30 and 18 of 20 | run s04 and CI |
| coverage of lines and branches | 90% | 99.9% and 99.3% | run s04 and CI |

## RTL freeze

The RTL is frozen at commit 81570ea. Synthesis of that RTL gives 50,710
cells (50,701 standard cells and 9 SRAM macros) and 18,008.8 um2, of which
the macros take 11,587 um2. At the starting utilisation of 52% and an
aspect ratio of 1.6, the die is 246.67 x 154.17 um (core 242.35 x 149.85
um). From here on, an RTL change needs a reason from a report, a review or a
failing test, and names it in its commit.

## What is closed and what is open

Closed: the specification with its floorplan and clocking, the interface
description, the integration notes, the review table, the Murphi models, the
RTL of every unit (frozen), the testbench with the Python reference model,
coverage and mutants in CI, the constraints for both modes, scan (24 chains
stitched by location by the project's own script, none ending on a
synchroniser's first stage, shift constraints, `scan_in` hold repaired in
the flow), the clock trees (clock wires on M5 and above, a BUFx24 trunk, the
SRAM clock pins joined to the register tree after its synthesis, the SDC
read again after the tree), routing on M2 to M7 under the M8 and M9 grid,
fill and the GDS, the ECO stage on the routed wires (extraction in a
session of its own, since extraction in the routing session dropped the
router's end patches in runs s02 and s03), the whole sign-off run in both modes at every corner with
its misses listed, and `make signoff`, which rebuilds from a clean checkout
to GDS and runs the sign-off command and the project's own checks: the
four-state simulation, scan shift, Vt mix, floorplan (utilisation, aspect,
chains) and the clock-tree check, each shown failing on a bad input.

Open, with figures in `signoff/pending`:

- setup (-7.0 ps at 9 endpoints), which the ECO's 556 hold buffers at a
  10 ps hold margin cost once routed, and signal slew at 6 pins at the fast
  corner, which the ECO's slew repair does not look at;
- clk_a insertion delay and skew over 350 ps and 80 ps, and clock slew at
  the gated branches of `u_qtab` and `u_buf` over 60 ps at TT: the clock
  tree needs its own buffering of the gated branches;
- the `rtl` check's register pairing, which needs synthesis to keep register
  names;
- the hand-off views and the kit-update ECO.

The four-state check runs on the RTL; on the routed netlist it finds
`scan_out` unknown in functional mode until the flops that end six chains
are first written. `scan_out` is a test output.

## Building

```
make function     # sign-off command: lock, design, testbench, coverage and mutants on the RTL
make place        # synthesis, floorplan and placement (ORFS, 8 threads)
make ci           # everything CI runs
make signoff      # every stage to GDS, then the sign-off command and the own checks
                  # (SIGNOFF_RECORD=--record writes the run's figures to runs/signoff.csv)
make picture-routed ROUTED_PICTURE=runs/NAME.png   # the routed GDS drawn on M3 to M5
make model        # Murphi models (outside CI, about five minutes)
make four-state scan-shift vt-mix   # the project's own checks
```

The tools are those of the machine image: OpenROAD-flow-scripts with the
ASAP7 platform, Yosys, OpenROAD, Verilator, Icarus Verilog, KLayout, Rumur
(installed from Debian's packages for `make model`) and the `signoff`
command, which is the project's sign-off. `build/` holds every run and is not
committed.

## Test command

CI runs `bash .ci/run`, which installs what the checks import and runs
`make ci`: the model's unit tests, the sign-off function checks (lock, design, testbench, coverage and mutants), the flow
through global placement with its constraint and floorplan checks (each shown
failing on bad inputs), and `signoff run --early` on the placed database.

## Documents

`doc/spec.rst` is the specification with its floorplan and clocking,
`doc/interface.rst` the ports and registers, `doc/integration.rst` the
integration notes, `doc/queue_manager.rst` the queue manager's pipeline,
`doc/models.rst` the Murphi models and `doc/design_review.rst` the review
table.
