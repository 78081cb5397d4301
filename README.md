# Chertan-DMTE

Chertan-DMTE is the downstream vectored DMT encoder of a 16-line VDSL2 line
card. Four encoder lanes take the framer's payload and tone descriptors,
extract the bits, run the G.993.2 16-state four-dimensional trellis code, map
each tone to its QAM constellation and scale it by its gain. Four two-port
256x32 SRAMs double-buffer blocks of 32 tones, a 64x64 SRAM holds the line
order of each 64-tone group, and the read side sends one tone of all 16 lines
every four cycles to the crosstalk precoder on a 128-bit valid/ready bus. The
block is hardened flat on IHP SG13G2 at 140 MHz.

![Placed cells by unit](doc/images/layout.png)

The picture is the layout of release 1.3 (run 31) with every cell
coloured by unit. `make unit-image` drew it (`flow/unit_map.tcl`,
`flow/render_units.py`). The five SRAM macros (dark grey) stand in a column
west of the middle with their two channels, lanes 0 to 3 (blue, cyan,
green, olive) lie to the west and in the channels, the read side (red) to
the east, and the order table (purple) and the control registers (orange)
in the north band. The 35 spare clusters are drawn black, grown by 4 um so
that they show, and the three whose cells release 1.3 uses magenta.

## Status

The block is **signed off** as release 1.3, a change of function made in
the metal and via layers alone on release 1.2. Run 31, a `make signoff`
of commit 0b480c4 from a clean checkout and an empty build folder, rebuilt
release 1.2 from its own commit with the GDS digest of its record, applied
the change and gave SIGNOFF PASS (30 checks passed, `frozen` among them; `rebuilt`, `levels`, `faults` and `record` not applicable), and every project check passed.
`signoff run signoff/dmt_encoder_meco.toml --release` on that build gave
SIGNOFF PASS with 31 checks passed, `record` among them (the run's figures
against `runs/signoff.csv`).

| Release | Commit | Run | What it is |
|---|---|---|---|
| 1.0 | 799ad0e | 20 | The first signed-off design |
| 1.1 | 6d6d492 | 26 | Shared tie cells, scan chains along the clock tree, delay cells by gate level, IR fed at the chip's crossings |
| 1.2 | dac5c69 | 28 | All layers: the `REVISION` register (0x0102) from tie pairs, and 35 clusters of spare cells |
| 1.3 | 0b480c4 | 31 | Metal and via layers only, on release 1.2: `BLOCKS_SENT` counts a block once the precoder has taken its last beat, `ERROR` [13] `REPLACED` with `IRQ_ENABLE` [13], `REVISION` 0x0103 |

| Target (slow corner, 1.08 V, 125 C, 5% OCV) | Required | Release 1.2, run 28 | Release 1.3, run 31 |
|---|---|---|---|
| Compute clock, setup | 140 MHz, WNS >= 0 | +0.369 ns at slow (+1.085 typical, +1.492 fast) | +0.369 ns at slow (+1.084 typical, +1.492 fast) |
| Hold, both modes | >= 0 at slow, typical and fast | +0.223 ns slow, +0.150 typical, +0.077 fast | +0.223 ns slow, +0.150 typical, +0.077 fast |
| Clock slew, port-register skew | 150 ps, 0.5 ns | 110.1 ps; 0.225 ns | 110.1 ps; 0.222 ns |
| Throughput | >= 445.3 M line-tones/s | 539.8 | 539.8 |
| Lane latency | <= 9 cycles | 8 at most (at the bank write port) | 8 at most |
| Block latency | <= 9 cycles | 8 | 8 |
| Idle standard-cell power | <= 15% of full load | 6.8% (2.68 of 39.63 mW, typical corner) | 6.8% (2.69 of 39.65 mW) |
| Quarter-load standard-cell power | <= 40% of full load | 36.0% (14.26 mW) | 36.0% (14.27 mW) |
| Flops behind clock gates | >= 90% | 97.7% (4,635 of 4,746, spares included) | 97.7% (4,635 of 4,746) |
| Outline | 1.5:1, long edges N/S, die at most 1,823,454 um2 | die 1,646.4 x 1,107.54 um | unchanged |
| Signal layers | Metal1 to Metal5, TopMetal2 unused | met | met |
| Static IR drop | <= 3% per rail (0.5% kept for the block) | 0.047% on VDD, 0.043% on VSS, fed only at the chip's TopMetal2 crossings | 0.047% on VDD, 0.043% on VSS |
| Placed cells | about 32,000 (an estimate) | 32,475, 770 of them spare cells | 32,475, the same cells |
| DRC, LVS | clean | 0 DRC violations, LVS clean | 0 DRC violations, LVS clean |
| Coverage | 90% lines and branches | 100% lines, 100% branches | 100% lines, 100% branches |
| Mutants | 85% of all, 70% in control | 29 of 30 (96.7%), 18 of 20 in control (90%) | 29 of 30 (96.7%), 18 of 20 in control (90%) |

`runs/runs.csv` lists every run, and each run that decided something has
its record in `runs/`. `signoff/pending` lists the open sign-off items, one a
row with its cause; it is empty.

### Closed

- Release 1.2 adds the `REVISION` register at 0x038. Each of its 16 bits
  comes from its own tie-high and tie-low cell, placed side by side beside
  the gate that reads the bit and kept out of tie sharing and synthesis's
  constant folding, so a later release moves a bit in metal alone (run 28).
- Release 1.2 carries 35 clusters of spare cells (770 cells, 2.1% of the
  standard-cell area), spaced from the wire that a spare NAND2 may drive at
  the slow corner in an eighth of the period, with two scan flops on a
  clock gate of their own in each. The spare flops are clock-tree sinks,
  sit in the scan chains and count among the gated flops (run 28).
- The tie nets' bounds are checked on the final database as well
  (`make check-ties`), so the lock-up latches' ties are covered.
- Release 1.3 changes function on release 1.2's routed database with 12
  spares in three control-band clusters and four existing cells re-pinned:
  no cell was added, removed, moved or resized, and the clock tree's cells
  and sinks are those of release 1.2 (sign-off's `frozen`, run 31).
  Sign-off's `equiv` proves the patched netlist against the synthesized
  new RTL and `rtl` against the RTL, and `gatesim` runs the bench on it.
- The bench tests both changes on the RTL and, through `gatesim`, on the
  patched netlist: a last beat held with `pc_ready` low, back-to-back
  blocks, a take at the edge where the compute domain enters reset, a
  replaced apply, its clear and interrupt, a compute reset and a control
  reset alone, and the first access after each.
- `make signoff` rebuilds release 1.2 from commit dac5c69 and its GDS
  digest equals the one recorded in run 28 (`make check-base-1.2`).
- CI (`.ci/run`) in a fresh clone with an empty HOME: 6 passed, 0 failed,
  in about 5 minutes (commit f7cdbf8), the release 1.3 change's bench,
  coverage and mutants on its patched copy among them.
- The reference model's known answers, hand-off views and their check
  against flat timing, the integration notes and the chip feed of the IR
  check, as for release 1.1. The reference model holds no registers, so
  neither change touches it.

### Open

- Release 1.3 changes Metal1 to Metal5 and Via1 to Via4; TopVia1,
  TopMetal1, TopVia2, TopMetal2 and every base layer are those of release
  1.2. The aim of changing Metal1 to Metal3 and Via1 to Via2 only was not
  met. The count of a taken block needs the two inputs of the gate that
  feeds `BLOCKS_SENT`'s clock gate swapped, and both nets had Metal4 and
  Metal5 wiring in release 1.2, which goes with their old routes. A run
  that drew the new wires on Metal2 and Metal3 only still changed Metal4
  and Metal5 by those removals, and its router did not converge. The masks
  are listed in `runs/31-release-1-3.rst`.
- The reference model's constellation tables for b = 3 and odd b >= 5 were
  typed in from memory of ITU-T G.993.2, clause 10.3.3, and checked for
  structure (each map one to one, coset bits preserved, peak 191 at b = 15),
  not against the standard's figures, which are not on this machine.
- Three mutants survive. Reasoning, not a proof, finds all three out of reach
  of any input the specification allows: a reset value of `main_valid`
  hidden by the common restart, a payload skip that only adds stall cycles
  within the latency limit, and lane 3 reporting the symbol number of its
  last descriptor when it starts a block only to leave it, which the drop
  rule never compares.
- The spare gates' enable is `scan_en`, not a tie: the timer holds a clock
  gate's output low whenever its enable is low, so with a tied-off enable
  the spare flops would be unclocked in `shift` too. In functional use the
  gates are closed all the same.
- The control band's spare flops are all on `fabric_clk`; a later change to
  a `clk` register there takes a flop from the east or west clusters or a
  channel (design review R28).
- The bank capture registers sit at the east end of each bank rather than
  at their macro pins, and the read data reaches them through repair
  buffers. The read path meets timing.
- Not run: the kit's extra DRC rules, which sign-off leaves out for a
  release of over 10,000 cells; the macros' power at any corner but
  typical, where it rests on their Liberty models and is an estimate.
- There is no Liberty model of shift mode; shift timing at the chip needs
  the netlist and SPEF.
- The chip's own drop in TopMetal2 and TopVia2 is estimated, not measured
  (`runs/23-ir-chip-feed.rst`).

## Release 1.3

Release 1.3 is commit 0b480c4, as built by run 31. Its RTL and bench
change is `eco/release_1_3.patch`, which `make meco-source` applies
to a copy of the sources in `build/meco/source`; `rtl/`, `tb/` and the
flow stay those of release 1.2, so that `make signoff` rebuilds release
1.2's database exactly. The patch on the database is
`eco/meco_connections.tcl`, written from release 1.2's netlist by
`eco/write_connections.py` and applied by `flow/meco.tcl`; the sign-off
configuration is `signoff/dmt_encoder_meco.toml`.

| Figure | Release 1.2 (run 28) | Release 1.3 (run 31) |
|---|---|---|
| Spares used, of those available | none | 12 of 770: scan flop 2 of 70, clock gate 2 of 35, NAND2 2 of 70, AOI22 2 of 35, inverter 2 of 70, AOI21 1 of 35, NOR2 1 of 70 |
| Cells added, removed, moved, resized | | 0, 0, 0, 0 (sign-off's `frozen`) |
| Nets rerouted | | 33 |
| Masks changed | | Metal1 to Metal5 and Via1 to Via4; base layers, TopVia1, TopMetal1, TopVia2 and TopMetal2 unchanged |
| Setup WNS, slow / fast | +0.369 / +1.492 ns | +0.369 / +1.492 ns |
| Hold WNS, slow / fast (`func`), fast (`shift`) | +0.223 / +0.105, +0.077 ns | +0.223 / +0.105, +0.077 ns |
| Worst path through the patch | | setup +2.496 ns at slow and hold +0.248 ns at fast, both into read data bit 13 |
| Standard-cell power, idle / quarter / full | 2.677 / 14.259 / 39.629 mW | 2.692 / 14.274 / 39.646 mW |
| Idle / quarter load, % of full | 6.8 / 36.0 | 6.8 / 36.0 |
| GDS digest, dates zeroed | `ae8df497...4f21b80` | `cba25aa3...7481cf4` |

`runs/31-release-1-3.rst` gives the patch, the masks layer by layer and
the paths; `doc/integration.rst` lists the spares that remain.

## Release 1.2

Release 1.2 is commit dac5c69, as built by run 28 (`make signoff` from a
clean checkout). On that build, `signoff run signoff/dmt_encoder.toml -D
variant=eco --release` gave SIGNOFF PASS with 30 checks passed. Its GDS
digest, with the stream's dates set to zero, is
`ae8df497d0f9f54c02ad0b1c51c67e7c1b1d39874b1861f3bcc8a1b4c4f21b80`. To
build it alone, check out dac5c69 and run `make signoff`.

| Figure | Release 1.1 (run 26) | Release 1.2 (run 28) |
|---|---|---|
| Setup WNS at slow | +0.282 ns | +0.369 ns |
| Hold WNS at fast | +0.046 ns | +0.077 ns |
| Port-register skew | 0.303 ns | 0.225 ns |
| Placed cells | 31,778 | 32,475 (770 spare) |
| Standard-cell area | 554,747 um2 | 565,512 um2 |
| Scan chains | 8 of 584 or 585, 4 lock-up latches | 8 of 593 or 594, 3 lock-up latches |
| Standard-cell power, full load | 39.37 mW | 39.63 mW |
| Clock-tree power, full load / idle | 8.65 / 1.86 mW | 8.98 / 2.03 mW |
| Idle / quarter load, % of full | 6.4 / 35.7 | 6.8 / 36.0 |

Releases 1.0 and 1.1 are commits 799ad0e and 6d6d492; check one out and
run `make signoff` to build it. Their records are `runs/20-signed-off.rst`
and `runs/26-release-1-1.rst`.

The hand-off views are built by `make views` and never committed. Run 31
wrote release 1.3's to `build/views/`:

| View | File |
|---|---|
| Layout | `dmt_encoder.gds` |
| Abstract | `dmt_encoder.lef` |
| Netlist | `dmt_encoder.v` |
| Parasitics, max and min RC | `dmt_encoder_slow.spef`, `dmt_encoder_fast.spef` |
| Constraints by mode | `dmt_encoder_func.sdc`, `dmt_encoder_shift.sdc` |
| Timing models, slow and fast | `dmt_encoder_slow.lib`, `dmt_encoder_fast.lib` |

`doc/integration.rst` says how each was made and what the chip must give
the block.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command, as CI runs it (`.ci/run`): the model's known-answer test, `signoff run --only lock,design,bench,coverage,mutants`, the same for release 1.3's change on its patched copy, the flow through placement with its floorplan and scan check, `signoff run --early` on the placed database, and the four-state reset check of the synthesized netlist |
| `make place` | Synthesis, floorplan, scan replacement, power grid, placement, first chain stitching, tie sharing |
| `make final` | Clock trees, chains stitched again along the tree, routing, fill and GDS |
| `make eco` | Post-route repair of slew, capacitance, setup and hold at the routed extraction, new routes for the changed nets, fill and GDS, as the flow variant `eco` |
| `make extract` | Extraction of the final database at both corners as sign-off extracts it, and each corner's worst paths in `reports/.../6_timing_*.rpt` |
| `make unit-image` | The picture above, from the final database |
| `make views` | Hand-off views in `build/views`: GDS, netlist, SPEF at max and min RC, SDC by mode, LEF, and Liberty at the slow and fast corners, each on its own extraction; checks the LEF as written |
| `make check-views` | Compares every port arc of both Liberty views with flat timing of the routed block at the same corner and extraction |
| `make chip-feed` | Writes the IR check's feed points (`signoff/dmt_encoder.feed.toml`) where the chip's TopMetal2 grid crosses the final database's straps |
| `make base-1.2` | Rebuilds release 1.2 from its commit (`eco/release_1_2.commit`) to its repaired GDS in `build/release-1.2`, and holds its GDS digest to `eco/release_1_2.gds.sha256` |
| `make meco-source`, `make meco-synth` | Applies `eco/release_1_3.patch` to a copy of the RTL, model and bench in `build/meco/source`, and synthesizes it |
| `make meco` | Connects the spares as `eco/meco_connections.tcl` lists on release 1.2's database, routes the changed nets, and writes the flow variant `meco` with its GDS and extraction |
| `make patch-paths` | The worst setup and hold path through each spare of the patch, at slow and fast |
| `make signoff` | Rebuilds release 1.2 from its commit, checks the patch against its netlist, makes the release 1.3 change, writes the views, runs `signoff` on `signoff/dmt_encoder_meco.toml` with `--record` and the project's own checks |

`build/` may be a link to a scratch folder. Release 1.2's results are in
`build/release-1.2/build/flow/results/ihp-sg13g2/dmt_encoder/eco/`, and those
of release 1.3, which are signed off, in
`build/flow/results/ihp-sg13g2/dmt_encoder/meco/`. Release 1.2's own
`make signoff` (at commit dac5c69) signs off the variant `eco`.

### Tools

The project needs the installed `signoff` command, which is its sign-off:
only SIGNOFF PASS from `make signoff` signs the block off. It also needs
Verilator 5, Yosys with `read_slang`, OpenROAD with OpenROAD-flow-scripts,
KLayout, Icarus Verilog and the IHP SG13G2 kit (`$PDK_ROOT/ihp-sg13g2`).

### Own checks

Besides `signoff`, the project keeps these checks of its own. Each was seen
to fail once on a bad input.

| Script | Checks | Seen failing on |
|---|---|---|
| `scripts/run_model_kat.sh` | Known answers of the reference model from ITU-T G.993.2 | one wrong expected constellation point |
| `scripts/check_floorplan.tcl` | Outline, utilization, keep-outs, pin sides, macro orientation, chains, routing layers | a macro turned to R0 and a pin moved north |
| `scripts/xcheck.sh` | No control output unknown after reset, four-state netlist simulation in Icarus | a netlist with the driver of `pc_valid` cut |
| `scripts/scan_flush.sh` | Every bit shifted through all eight scan chains, through the lock-up latches, with a latch at every clock change | a netlist with one SI pin moved, one with the chain 7 latch replaced by a buffer, and one with an SCD pin tied low |
| `make check-chip-feed` | The committed feed points of the IR check against the straps of the final database | a feed file with one point moved by 0.1 um |
| `scripts/gating_share.tcl` | Share of flops behind clock gates, at least 90% | a database with 40 gates bypassed |
| `scripts/power_loads.sh` | Standard-cell power at idle, quarter and full load from the testbench's activity on the gate-level netlist, split by unit, with each macro's power as an estimate | a truncated activity file; a database with the order-table macro removed |
| `scripts/clock_report.tcl` | Insertion and skew at the port registers and the macros' clock pins | a database with one framer port register moved onto the early branch |
| `scripts/cell_breakdown.tcl` | Placed cells by kind, and the hold cells at the macro inputs and on the paths from `pc_ready` | a truncated database, and a routed database with one buffer of no known name added |
| `scripts/check_lef.tcl` | The abstract: every port's pin on its edge and layer, VDD and VSS on TopMetal1 alone, Metal1 to Metal5 obstructed over the whole outline, nothing on TopMetal2 or TopVia2 | the flow's own abstract of the routed block, whose obstructions leave the 14.5 um strip below the core open, and a copy with a TopMetal2 obstruction |
| `scripts/check_ties.tcl` (`make check-ties`) | Every tie net of the final database at most 8 pins within 100 um of its tie cell | the same database with the bound set to 40 um |
| `scripts/gds_digest.py`, `make check-base-1.2` | SHA-256 of a GDS with the stream's dates zeroed, and the rebuilt release 1.2 against its record | a GDS cut short; run 27's GDS against release 1.2's digest |
| `make check-meco-connections` | `eco/meco_connections.tcl` against the patch that `eco/write_connections.py` writes from the rebuilt release 1.2 netlist | a copy of the patch with one pin changed |
| `flow/checks.tcl` (`require_distinct_names`) | No net named like a cell, after detailed placement | run 27's final database, with 140 such nets |
| `scripts/check_views.tcl` | Setup and hold of every `fr_*`, `pc_*`, `s_axil_*` input and clock to output of every output in the Liberty views, against flat timing of the routed block at the same corner and extraction, within 3 ps; missing arcs and unread files fail | a copy of the slow view with the setup of `pc_ready` raised by 50 ps, one with a hold arc of `s_axil_awvalid` deleted, and the slow view as written before the output loads were taken off (clock to output up to 92.5 ps late) |

The design is one flat level, so flat timing across a hierarchy does not
arise.

## Documents

- `doc/spec.rst`: the specification, with the floorplan, clocking and budgets.
- `doc/interface.rst`: everything seen at the ports and registers.
- `doc/integration.rst`: pins, power, clocks, port timing, resets, scan and the hand-off views, for the chip.
- `doc/design_review.rst`: the review of the plan and the tests that cover it.
- `runs/`: the table of runs and a record of each run that decided something.
