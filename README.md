# Bantry-ILKB

Bantry-ILKB is an Interlaken rate-matching bridge, one of the two Interlaken
ports of a line-card network processor, on ASAP7. It receives eight 10.3125
Gb/s lanes (two 64-bit words per cycle) on `clk_a` at 1.0625 GHz, stores
packets per channel in eight 256x128 SRAM banks with a 256x32 link memory,
and sends them on `clk_b` at 781.25 MHz to 24 lanes of 3.125 Gb/s that face
an FPGA, in bursts of at most 128 bytes. Registers are on APB at 100 MHz.
The tables hold 32 channels (`NCH`), chosen from the first synthesis to bring
the block nearest its planned 50,000 cells.

![routed layout](runs/r03_final.png)

The picture is the routed block of run r03 (RTL of commit 81570ea, flow of
commit 263ab5a), drawn from its GDS on M3 to M5 by `make picture-routed`:
the eight banks along the north edge in back-to-back pairs with their
channels, the link memory on the south edge, and the logic filling the band
under the banks and both ends.

## Status

The design is **not signed off**. The latest whole run of `make signoff`
(run r03 with its sign-off run s03, on a clean clone of commit 263ab5a)
ends in `SIGNOFF FAIL`; every miss stands in `signoff/pending` with its
figure, and the runs are recorded in `runs/index.rst`. The block is one flat
level, so sign-off's timing is its flat timing.

The main miss of runs s02 and s03 is routing: about 23,000 M2 minimum-area
markers, the same number of V1 enclosure errors in the GDS and 7 M2 wires
missing from it. The cause is the ECO stage's parasitic extraction inside
the routing session, which re-encodes the routed wires and drops the
router's end patches. Commit 7358d2c moves the extraction into a session of
its own on a copy of the database; **that commit has not had a whole run
yet**, so the figures below are those of run s03 on commit 263ab5a.

| Target | Limit | Measured | Source |
|---|---|---|---|
| clk_a setup at SS after placement | no worse than -47 ps (5% of the period) | -3.6 ps | run p03, commit e6ee18d |
| setup at SS after routing, sign-off | 0 | -12.6 ps at 13 endpoints (+6.3 ps in run s02) | run s03, commit 263ab5a |
| hold at FF after routing, sign-off | 0 | +5.3 ps in both modes | run s03 |
| hold at SS in shift mode, sign-off | 0 | +25.8 ps | run s03 |
| clk_a insertion delay and skew, every corner, SRAM clock pins included | 350 ps and 80 ps | 394.1 / 102.3 ps at SS, 310.8 / 88.8 at TT, 268.0 / 86.0 at FF (**miss**) | `make check-clock` on run r03 |
| clk_b insertion delay and skew | 350 ps and 80 ps | 230.4 / 51.7 ps at SS | `make check-clock` on run r03 |
| clock slew at TT | 60 ps | 106.1 ps at 42 pins (**miss**) | run s03 |
| signal slew | Liberty's 320 ps | 354.5 ps at 2 pins (SS), 322.8 ps at 8 (FF) (**miss**) | run s03 |
| routing rules and GDS DRC | no marker | 34,482 markers, 26,089 DRC errors (**miss**) | run s03 |
| LVS | match | 7 database wires missing from the GDS (**miss**) | run s03 |
| netlist against the RTL (`rtl` check) | all registers paired and equal | 4,055 of 8,670 registers unpaired or differing; all 198 outputs proved equal (**miss**) | run s03 |
| equivalence, gate-level simulation, crossings, structure | pass | pass | run s03 |
| cells at synthesis | about 50,000 planned, 100,000 ceiling | 50,701 standard cells and 9 macros | run r02 |
| utilisation at the floorplan | 52% | 52.0% (55.4% after routing) | `make check-floorplan` on run r03, run s03 |
| aspect ratio | 1.6:1 | 1.600 (246.67 x 154.17 um) | `make check-floorplan` on run r03 |
| SLVT share of cells | at most 25% | 6.5%, no SLVT flop, latch or clock gate, no banned cell | `make vt-mix` on run r02 |
| scan chains | 24, each within one domain | 24 (20 clk_a, 3 clk_b, 1 pclk), 8,794 flops, all shift | `make scan-shift` on run r02 |
| static IR drop | 3% per rail | 2.15% | run s03 |
| transmit payload, workload run | at least 62.0 Gb/s | 63.62 Gb/s | run s03 and CI |
| lost bursts, workload run | 0 | 0 | run s03 and CI |
| mutants caught | 26 of 30 and 14 of 20 | 26 of 30 and 18 of 20 | run s03 and CI |
| coverage of lines and branches | 90% | 99.9% and 99.3% | run s03 and CI |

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
fill and the GDS, the whole sign-off run in both modes at every corner with
its misses listed, and `make signoff`, which rebuilds from a clean checkout
to GDS and runs the sign-off command and the project's own checks: the
four-state simulation, scan shift, Vt mix, floorplan (utilisation, aspect,
chains) and the clock-tree check, each shown failing on a bad input.

Open, with figures in `signoff/pending`:

- routing, DRC and LVS: the lost end patches, fixed in commit 7358d2c
  without a whole run yet;
- setup (-12.6 ps) and signal slew (2 pins at SS, 8 at FF) of run s03,
  which follow from routing every net again in commit 263ab5a; commit
  7358d2c routes only the touched nets again, as in run s02, which met both;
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
