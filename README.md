# Bantry-ILKB

Bantry-ILKB is an Interlaken rate-matching bridge, one of the two Interlaken
ports of a line-card network processor, on ASAP7. It receives eight 10.3125
Gb/s lanes (two 64-bit words per cycle) on `clk_a` at 1.0625 GHz, stores
packets per channel in eight 256x128 SRAM banks with a 256x32 link memory,
and sends them on `clk_b` at 781.25 MHz to 24 lanes of 3.125 Gb/s that face
an FPGA, in bursts of at most 128 bytes. Registers are on APB at 100 MHz.
The tables hold 32 channels (`NCH`), chosen from the first synthesis to bring
the block nearest its planned 50,000 cells.

![routed layout](runs/f10_final.png)

The picture is the routed block of run f10 (record s11, RTL e938534), drawn
from its GDS on M3 to M5 by `make picture-routed`: the eight banks along the
north edge in back-to-back pairs with their channels, the link memory on the
south edge, and the logic filling the band under the banks and both ends.

## Release 1.1.2, RTL e938534, run f10

Release 1.1.2 mends one more fault of the reset handling and the cause of
the four-state failure of release 1.1.1's netlists, and corrects two points
of the documents (record d02). Its layout is run f10 (record s11). The
documents now also bound when resets of the two domains count as at once,
and require the first resets after power-up to be at once; the RTL and run
f10 are unchanged by that.
**Both builds read `SIGNOFF OPEN` with only the two deferred goals of
release 1.2 open, so neither is signed off.** Every other check of both
sign-off runs passes, as do the clock, Vt, scan, four-state and floorplan
checks of both builds.

Run f10 is `make signoff SIGNOFF_RECORD=--record` in a fresh clone of commit
1c3d113 with an empty build folder and an empty HOME, from synthesis to the
views. It stopped twice and was started again in the same clone, each time
with every finished stage kept: once at the end of a working session, and
once when detailed routing in the second routed ECO stopped on a pin without
access point. Commit 94731df mends that stage (its nets are routed again),
and every stage from the second routed ECO on, both sign-off runs, the own
checks and the views ran on 94731df. The stages up to detailed routing ran on
1c3d113; nothing that they read changed between the two commits. A rebuild
of run f10 therefore takes commit 94731df. The figures below come from run
f10 alone.

| Check | Result | Record |
|---|---|---|
| the three new tests (`close_owed_b_a`, `close_owed_a_b`, `close_owed_b_a_xon`) on RTL dc993ac | fail at NCH = 32 and at NCH = 96 (no close burst, so the packet stays open at the far end) | d02 |
| testbench (`make bench`, `make bench-nch96`, commit 1ff1839; sign-off's `bench` in run f10) | 17 of 17 at NCH = 32 and at NCH = 96; 63.62 Gb/s, no lost burst | d02, s11 |
| coverage and mutants (`make function`, commit 1ff1839; sign-off in run f10) | 100% of lines, 99.671% of branches; mutants 28 of 30 and 18 of 20; the new survivor of this RTL is caught by `start_held_b`, and the other four are the survivors that record m03 proves equivalent (`make mutant-proofs` passed again on a6bd459 in 4,228 s) | d02, s11 |
| four-state reset simulation (`make four-state four-state-netlist`, `make eco-checks`) | pass on the RTL and on both final netlists: 6,403 samples, no miss | s11 |

| Target | Limit | Frozen build (run f10) | ECO build (run f10) |
|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | `SIGNOFF OPEN`, 27 passed, goals open | `SIGNOFF OPEN`, 28 passed, goals open |
| setup at SS, functional mode (sign-off) | 0 | +7.7 ps (`clk_a`) | +5.4 ps (`clk_a`) |
| hold, both modes, every corner (sign-off) | 0 | +4.5 ps at FF | +4.2 ps at FF |
| signal slew and capacitance, every corner | Liberty's limits | no miss (worst 287.5 ps at SS, 12.99 fF) | no miss (worst 314.0 ps at SS, 14.11 fF) |
| `clk_a` insertion and skew, SRAM clock pins included (`make check-clock`, `make eco-checks`) | 350 ps and 80 ps | 326.3 / 65.5 ps at SS, 263.7 / 63.6 at TT, 234.1 / 68.8 at FF | 335.6 / 69.8 ps at SS, 270.3 / 66.2 at TT, 240.2 / 71.6 at FF |
| `clk_b` insertion and skew | as above | 223.8 / 52.9 ps at SS, 172.1 / 41.2 at TT, 143.8 / 34.9 at FF | 225.2 / 53.1 ps at SS, 173.1 / 41.4 at TT, 144.6 / 35.0 at FF |
| static IR drop | 3% per rail | 1.78% (VDD), 1.90% (VSS) | 1.84% (VDD), 1.96% (VSS) |
| routing rules, GDS DRC, LVS, equivalence, gate-level simulation, crossings | pass | pass | pass |
| netlist against the RTL (`rtl` check) | every register paired | 7 of 7 | 7 of 7 |
| banned instances after the kit update, frozen ports and placement | 0, unchanged | not applicable | 0 banned (47 cells swapped to SLVT, nothing added, removed, resized or moved); `frozen` 6 of 6 |
| SLVT share of cells, clock cells; scan chains | the specification's rules | 6.7% SLVT; 16 SLVT and 10 RVT of 1,207 clock buffers (2.2%), 92 gates in LVT; 24 chains shift | 6.8% SLVT, same clock cells; 24 chains shift |
| transmit payload, lost bursts (workload run) | at least 62.0 Gb/s, 0 | 63.62 Gb/s, 0 | 63.62 Gb/s, 0 |
| power and area goals of release 1.2 | 15.9 mW, 54,000 cells | 17.756 mW, 61,631 cells (deferred) | 18.044 mW, 61,631 cells (deferred) |

A close burst that one domain's reset left owed is now kept through a reset
of the other domain: the transmit unit records the packets open at the far
end from the control words that leave the pins, and keeps that record
through its own reset, so it sends every owed close after either reset and
drops queue-side closes for channels with no open packet. The four-state
failure was gate-model pessimism on the transmit FIFO's unwritten rows, whose
tag the transmit unit now reads only with `rd_valid`.

The power and area work of release 1.2 is deferred. Its two goals in the
locked limits (standard-cell power at most 15.9 mW, at most 54,000 placed
cells) stand in the pending list with run f10's figures.

## Release 1.1.1, RTL dc993ac

Release 1.1.1 mends six faults that port-level tests found in the RTL of
release 1.1, with a test for each in the testbench, and brings the
specification, the interface description, the integration notes and the
queue-manager description in line with the design (record d01). Its layout
is run f9, with a second routed ECO (record c05). **Both builds read `SIGNOFF OPEN` with only the two deferred goals of release 1.2 open, so neither is signed off.** Every other check of both sign-off runs passes, as do the clock, Vt, scan and floorplan checks of both builds. Four-state reset simulation of both final netlists failed: unknown values reached `tx_data` and `tx_ctrl` while `tx_valid` was high, and `rxfc_xoff`, after reset; release 1.1.2 mends the cause (record d02).

| Check | Result | Record |
|---|---|---|
| the six new tests on the RTL of release 1.1 (81570ea) | fail at NCH = 32 and at NCH = 96 (bench 11 of 17) | d01 |
| testbench on dc993ac, sign-off's design, bench, coverage and mutants (commit f53e67d) | pass: 17 of 17 bench items, 100% of lines and 99.658% of branches, mutants 28 of 30 and 18 of 20 | d01, m03 |
| testbench at NCH = 96 (`make bench-nch96`, outside CI) | 17 of 17 | d01 |
| transmit payload, lost bursts (workload run) | 63.62 Gb/s, 0, as in release 1.1 | d01, s10 |
| proofs of the mutant survivors (`make mutant-proofs`, commit 5cff9fe) | 10, 29, 105 and 108 proved by k-induction, each script rejecting a caught mutant | m03 |
| layout, run f9 (`make signoff SIGNOFF_RECORD=--record`, flow ff2706e, stages to detailed routing from run f8 of dc993ac) | see the table below | s10 |

Run f9 keeps run f8's stages up to detailed routing, whose inputs did not
change, and runs every later stage again with the flow of commit ff2706e.
Run f8 had missed the clock target because several nets between clock
buffers were routed on M2 to M4 around the link memory, and its VSS drop
came from strong cells on a rail that the core grid's M5 straps do not reach
(record c05). The new stage after detailed routing routes those clock nets
again on the clock layers, moves strong cells out of the row under the
banks, puts a delay buffer at each scan-in port, balances the clocks again
and repeats the timing ECO. The sign-off runs read the pending list of
commit c458d0e, and the figures below come from run f9 alone.

| Target | Limit | Frozen build (run f9) | ECO build (run f9) |
|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | `SIGNOFF OPEN`, 27 passed, goals open | `SIGNOFF OPEN`, 28 passed, goals open |
| setup at SS, functional mode (sign-off) | 0 | +10.2 ps (`clk_a`) | +6.1 ps (`clk_a`) |
| hold, both modes, every corner (sign-off) | 0 | +6.0 ps at FF | +2.7 ps at FF |
| signal slew and capacitance, every corner | Liberty's limits | no miss (worst 284.5 ps at SS, 16.05 fF) | no miss (worst 308.6 ps at SS, 17.5 fF) |
| `clk_a` insertion and skew, SRAM clock pins included (`make check-clock`, `make eco-checks`) | 350 ps and 80 ps | 332.3 / 65.4 ps at SS, 276.8 / 67.2 at TT, 247.3 / 70.2 at FF | 342.8 / 69.9 ps at SS, 286.0 / 71.8 at TT, 255.7 / 74.6 at FF |
| `clk_b` insertion and skew | as above | 220.9 / 45.4 ps at SS, 169.3 / 36.2 at TT, 140.8 / 31.6 at FF | 222.4 / 45.9 ps at SS, 170.5 / 36.6 at TT, 141.8 / 31.9 at FF |
| static IR drop | 3% per rail | 1.63% (VDD), 1.80% (VSS) | 1.67% (VDD), 1.85% (VSS) |
| routing rules, GDS DRC, LVS, equivalence, gate-level simulation, crossings | pass | pass | pass |
| netlist against the RTL (`rtl` check) | every register paired | 7 of 7 | 7 of 7 |
| banned instances after the kit update, frozen ports and placement | 0, unchanged | not applicable | 0 banned (48 cells swapped to SLVT, nothing added, removed, resized or moved); `frozen` 6 of 6 |
| SLVT share of cells, clock cells; scan chains; four-state after reset | the specification's rules | 6.6% SLVT; 77 SLVT and 2 RVT of 1,218 clock buffers (6.5%), 92 gates in LVT; 24 chains shift; four-state passes on the RTL, **fails on the netlist** | 6.7% SLVT, same clock cells; 24 chains shift; four-state **fails** |
| power and area goals of release 1.2 | 15.9 mW, 54,000 cells | 17.762 mW, 61,926 cells (deferred) | 18.06 mW, 61,926 cells (deferred) |

## Release 1.1, RTL 81570ea

Release 1.1 closes the `clk_a` skew by balancing the clock tree on the
extracted routed wires (record c04). **Neither build is signed off**: the
only open sign-off item in either build is the `rtl` check's register
pairing, a fault of the sign-off command. The flow is commit f7e1e4c.
Commits after it change the records, the pending list, the layout picture,
the documents, the mutant proofs and the `clock-nets` report, none of which
`make signoff` runs. Every figure below comes from run f7,
`make signoff SIGNOFF_RECORD=--record` in a fresh clone of f7e1e4c with an
empty build folder and an empty HOME (record s08): the frozen build's
sign-off run s08, the kit-update ECO k04 with its sign-off run, and the own
checks of both builds. The RTL is frozen at commit 81570ea.

The frozen build's sign-off run reads `SIGNOFF OPEN` with 26 items passed
and only `rtl` open, and the ECO build's reads `SIGNOFF OPEN` with 28 items
passed and only `rtl` open. Both `rtl` rows then stood in the pending list with
the command's fault and the stand-ins.

| Target | Limit | Frozen build (run f7, s08) | ECO build (run k04) |
|---|---|---|---|
| setup at SS, functional mode (sign-off) | 0 | +2.0 ps (`clk_a`) | +5.4 ps (`clk_a`) |
| hold, both modes, every corner (sign-off) | 0 | +3.0 ps at FF | +1.8 ps at FF |
| signal slew and capacitance, every corner | Liberty's limits | no miss (worst 310 ps at SS) | no miss (worst 318.2 ps at SS, `place7202/A`) |
| clock slew at TT | 60 ps | 31.4 ps | 32.3 ps |
| `clk_a` insertion and skew, SRAM clock pins included (`make check-clock`, `make eco-checks`) | 350 ps and 80 ps, aim 335 and 70 before the kit update | 327.4 / 60.9 ps at SS, 264.2 / 56.1 at TT, 230.7 / 57.1 at FF | 335.9 / 62.5 ps at SS, 271.5 / 58.6 at TT, 236.9 / 59.3 at FF |
| `clk_b` insertion and skew | as above | 225.3 / 52.5 ps at SS, 174.0 / 45.6 at TT, 145.5 / 43.0 at FF | 227.2 / 53.1 ps at SS, 175.4 / 46.1 at TT, 146.7 / 43.4 at FF |
| routing rules, GDS DRC, LVS | no marker, match | none, match | none, match |
| equivalence, gate-level simulation, crossings, structure | pass | pass | pass (8,770 of 8,770 registers and 222 outputs proved) |
| netlist against the RTL (`rtl` check) | every register paired | 4,389 of 8,680 registers differ once the chains are stitched (tool fault, record x01); stand-in `make rtl-floorplan` and equivalence | the same (tool fault) |
| frozen ports, pins, pin order, outline, placement, clock tree | unchanged | not applicable | unchanged (`frozen` 6 of 6) |
| banned instances after the kit update | 0 | 0 | 0 (39 cells swapped, nothing added, removed, resized or moved) |
| SLVT share of cells, clock cells | at most 25%; clock gates LVT, at most 25% of clock buffers outside LVT | 6.0%; 5 RVT and 19 SLVT of 1,200 clock buffers (2.0%), 92 gates in LVT | same clock cells |
| scan chains, four-state after reset | 24 chains shift, no unknown output | pass | pass |
| static IR drop | 3% per rail | 1.88% | 1.95% |
| transmit payload, lost bursts (workload run) | at least 62.0 Gb/s, 0 | 63.62 Gb/s, 0 | same RTL |
| mutants caught, coverage | 26 of 30 and 14 of 20, 90% | pass; the four survivors (10, 29, 106, 109) are proved equivalent (record m02) | same RTL |

In run f7 the frozen build's own checks passed: floorplan, `rtl-floorplan`
(7 of 7), four-state on the RTL and the final netlist, scan shift through
all 24 chains, Vt mix and every bad input. `make eco-checks` passed on the
ECO build (clock check at every corner, scan shift, four-state, Vt mix, the
banned-cell bad input and the instance count), both by hand on run f7's ECO
database beside the `make signoff` and inside it. `make views` then wrote
both builds' views, and run f7's `make signoff` ended at 00:40 with no
failed step.

## Release 1.0

Release 1.0 was commit abe51e8, from run f5 (`make signoff` of commit
5969086, record s07). Neither build was signed off, and besides the `rtl`
rows it missed the clock check: `clk_a` skew at SS was 91.2 ps in the frozen
build and insertion and skew 356.8 / 93.8 ps in the ECO build.

## RTL

The RTL is commit e938534. Release 1.1.1 (commit dc993ac) mended six faults
that port-level tests found in the RTL of release 1.1 (commit 81570ea), in
the close of a burst cut at the pins by a `clk_b` reset, the APB refusal
after a short `clk_a` reset, the crossing of `BURST_SHORT` into `clk_b`, the
closes after a `clk_a` reset on channels held XOFF, a second close after a
`clk_b` reset, and the last segment of a packet cut for lack of a segment
(record d01). Release 1.1.2 keeps a close owed after one domain's reset
through a reset of the other domain, and reads the FIFO entry's tag only
with `rd_valid` (record d02). Each fault has a test in the testbench that
fails on the RTL before its mend and passes now, at NCH = 32 and at NCH =
96. Scripts and patches of the earlier layouts are
generic: every one ran again in run f10, so none is left outside the
build.

The outline was derived from the first synthesis of the RTL freeze (50,701
standard cells and 18,008.8 um2) at 52% utilisation and aspect 1.6 (die
246.67 x 154.17 um, core 242.35 x 149.85 um) and is fixed at those numbers.
An RTL change needs a reason from a report, a review or a failing test, and
names it in its commit.

## What is closed and what is open

Closed: the specification with its frozen outline, clocking, scan and kit
update, the interface description, the integration notes with the hand-off
views, the review table, the Murphi models, the RTL, the testbench
with its reference model, coverage and mutants (two survivors caught by a new
run, four proved equivalent in record m02), the constraints of both modes,
scan, the clock trees with their latency budget, leaf clock nets routed on
the clock layers, routing, fill and GDS, the routed ECO on sign-off's own
parasitics, register names kept through synthesis, the kit update generated
from the installed kit with its bad inputs, the kit-update ECO (Vt swaps for
setup and for slew) and its sign-off configuration, the ECO note,
`make views`, one `make signoff` that builds both builds, both sign-off runs,
every own check and both sets of views, and CI with the function checks
beside the flow.

Closed in run f5: clock slew at TT (gated leaf clusters, record c03),
`clk_a` insertion delay of the frozen build at every corner, a fresh-checkout
`make signoff` of the release flow, and the ECO's slew step inside `make eco`
(one driver swapped in run k03).

Closed for release 1.1.2 (records d02 and s11):

- a close owed after one domain's reset is sent once, also when the other
  domain is reset before it leaves the pins and the two resets are apart,
  with three tests that fail on dc993ac and pass now at NCH = 32 and 96;
- the cause of the four-state failure of release 1.1.1's netlists, mended
  in the transmit unit; four-state passes on run f10's synthesised netlist
  and on both final netlists;
- the mutant that the new RTL adds to the draw survives no longer: the test
  `start_held_b` catches it;
- the specification's Errors section no longer claims an exception for a
  remap cut before the first data word, and the interface's Transfers
  section gives the bound from which APB accesses are served again after a
  `clk_a` reset (8 `pclk` and 4 `clk_a` cycles, 84 ns at 100 MHz), derived
  from the reset synchroniser, the three low readings and the handshake;
- the layout of RTL e938534 (run f10, record s11): one `make signoff` from
  synthesis in a fresh clone, through the kit-update ECO, both sign-off runs
  (only the deferred goals open), every own check and both builds' views;
  setup, hold in both modes, slew, IR drop and the clock limits are met in
  both builds;
- the second routed ECO routes again the nets of pins on which detailed
  routing found no access point (commit 94731df);
- the specification's Reset of one domain alone bounds when resets of the
  two domains count as at once (pins overlapping by more than 6 ns) and as
  apart (one pin rising more than 6 ns before the other falls), from the
  synchronisers at their worst phase, and the integration notes require the
  first resets of `clk_a` and `clk_b` after power-up to be at once, which
  clears the record of packets open at the far end. This changes the
  documents only: the RTL, the tests and run f10 stand.

Closed for release 1.1.1 (records d01 and m03):

- six RTL faults mended at dc993ac, each with a test that fails on the RTL
  of release 1.1 and passes now, at NCH = 32 and 96; a run of the testbench
  can name several tests, so the new tests fit in the twelve runs;
- the specification, interface description, integration notes and
  queue-manager description say what the mended design does, and correct
  the five false statements and ten gaps found against release 1.1;
- the crossing of `BURST_SHORT` is now a two-flop synchroniser in the
  sign-off configuration, no longer a static waiver;
- the new mutant survivor in the close sweep is caught by `close_order_a`,
  and mutants 10, 29, 105 and 108 are proved equivalent on the mended RTL
  (`make mutant-proofs` passed on commit 5cff9fe in 4,269 s);
- `make bench-nch96` runs the testbench with 96 channels;
- the layout of the mended RTL (run f9, records c05 and s10): the clock
  branch nets that detailed routing had laid on M2 to M4 are routed again
  on the clock layers, and `clk_a` meets 350 / 80 ps at every corner in both
  builds; setup, hold in both modes and IR drop pass in both sign-off runs;
  the kit-update ECO swapped 48 cells and changed nothing else; `rtl`
  passes 7 of 7 in both builds, so the ECO build's `tool:` row has left the
  pending list.

Closed for release 1.1, from runs f6 and f7 and the records named:

- the cause of the routed skew: the placement estimate prices every clock
  wire at one capacitance, while the routed register tree has less and the
  u_qtab row branches more (record c04, `make clock-compare` and
  `make clock-nets`);
- clock balancing on the extracted routed wires by Vt swaps of clock buffers
  (flow/clock_route_balance.tcl): run f7's frozen build meets 335 / 70 ps at
  SS, TT and FF for both clocks, and the ECO build meets 350 / 80 ps at the
  updated capacitance, so both clock rows have left the pending list;
- the specification's rule for clock-buffer Vt, rewritten (clock gates LVT,
  at most a quarter of clock buffers outside LVT), which `make vt-mix` now
  checks, with a bad netlist that fails it; the tree builder's SLVT repeater
  `wire8227` falls under the rule;
- `make check-clock` prints the earliest sink's budget beside the latest
  one's and writes every sink's arrival;
- mutants 10, 29, 106 and 109 proved equivalent by k-induction, each proof
  script also rejecting a caught mutant (record m02, `make mutant-proofs`);
  the sign-off command's own mutant figures still count them as survivors;
- `make eco-checks` counts the instances that the ECO added, removed,
  resized, swapped and moved (scripts/eco_diff.py), and the ECO note gives
  its table from run f7 alone.

Open:

- the power and area goals of release 1.2 are deferred (pending list).
- thin margins in run f10: hold at FF is +4.5 ps (frozen) and +4.2 ps (ECO),
  setup at SS +5.4 ps in the ECO build, and the ECO build's worst signal
  slew is 314.0 ps at SS against 320 ps.
- the second routed ECO's retry inside one session: in run f10 the second
  try's detailed routing ended with 26 violations that no pass removed; the
  timing ECO's routing in the next session cleared them, and sign-off reads
  no violation, but the stage itself does not check the router's count
  (record s11). After that routing, 32 of the 69 clock nets that the stage
  printed still had more than 10 um below M5.
- the row under the banks, whose VSS rail has no via to M5 (record c05), is
  left as the grid builds it; IR drop passes at 1.96% in the ECO build.
- run f4 (commit bbf6346) stopped in detailed routing; its logs were on a
  machine that has since been replaced, so the cause cannot be examined.

The pending list gives each open item's figure and cause.

## Building

```
make function     # sign-off command: lock, design, testbench, coverage and mutants on the RTL
make place        # synthesis, floorplan and placement (ORFS, 8 threads)
make ci           # everything CI runs
make signoff      # every stage to GDS, both sign-off runs, the kit-update ECO, the own checks and the views
                  # (SIGNOFF_RECORD=--record writes the run's figures to runs/signoff.csv)
make rtl-floorplan   # the rtl check on the floorplan database, standing in for the stitched netlist
make picture-routed ROUTED_PICTURE=runs/NAME.png   # the routed GDS drawn on M3 to M5
make model        # Murphi models (outside CI, about five minutes)
make bench-nch96     # the testbench's runs with NCH = 96 (outside CI, about 3 minutes)
make mutant-proofs   # k-induction proofs of the mutant survivors (outside CI, about 70 minutes)
make clock-compare   # sink arrivals at the tree stage against the routed block (after make check-clock on both)
make clock-nets CLOCK_LEAVES="..."   # routed clock nets of named leaf branches against their estimate
make four-state four-state-netlist scan-shift vt-mix   # the project's own checks
make kit-update   # the kit update from the installed kit, under build/kit_update
make eco          # the kit-update ECO on the frozen routed database (variant eco)
make eco-checks   # the own checks on the ECO build, at the updated capacitance
make views        # hand-off views of both builds, under build/views
```

The tools are those of the machine image: OpenROAD-flow-scripts with the
ASAP7 platform, Yosys, OpenROAD, Verilator, Icarus Verilog, KLayout, Rumur
(installed from Debian's packages for `make model`) and the `signoff`
command, which is the project's sign-off. `build/` holds every run and is not
committed.

## Test command

CI runs `bash .ci/run`, which installs what the checks import and runs
`make ci`: the model's unit tests, then the sign-off function checks (lock,
design, testbench, coverage and mutants) side by side with the flow through
global placement and its constraint and floorplan checks, then the bad inputs
of the flow checks and of the kit update, and `signoff run --early` on the
placed database. Clean-clone CI runs with an empty HOME took 18 minutes on commit 1163862,
while run f2's detailed routing shared the machine, and 19 minutes (1,113 s)
on commit 7c46a86 with the machine otherwise idle, and 898 s on commit 5969086 while run f5's sign-off checks ran beside it. On commit 8dbef81 it passed in 20 min 32 s at the lowest CPU priority while run f7's detailed routing ran beside it, and on commit a728a8c in 18 min 38 s while run f7's views were written. On commit c080941 it passed in 2,029 s at the lowest CPU priority while run f8's detailed routing ran beside it. On commit 8c504f5 it passed in 2,382 s at the lowest CPU priority beside run f9's sign-off runs, and on commit c28e334 in 1,706 s. On commits f75aa60 and a6bd459 it passed in 2,002 s and 2,092 s at the lowest CPU priority beside run f10's tree, global and detailed routing stages. On commit 94731df it passed in 1,874 s at the lowest CPU priority beside run f10's second routed ECO. On commit 581e76c, with run f10 finished, it passed in 1,814 s.

## Documents

`doc/spec.rst` is the specification with its floorplan and clocking,
`doc/interface.rst` the ports and registers, `doc/integration.rst` the
integration notes, `doc/queue_manager.rst` the queue manager's pipeline,
`doc/models.rst` the Murphi models, `doc/kit_update.rst` the kit update,
`doc/eco.rst` the ECO note and `doc/design_review.rst` the review table.
`formal/mutants/` holds the equivalence proofs of the mutant survivors.
`runs/index.rst` lists every run that decided something.
