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

The picture is the repaired layout of run 26 (release 1.1) with every cell
coloured by unit. `make unit-image` drew it (`flow/unit_map.tcl`, `flow/render_units.py`).
The five SRAM macros (dark grey) stand in a column west of the middle with
their two channels, lanes 0 to 3 (blue, cyan, green, olive) lie to the west
and in the channels, the read side (red) to the east, and the order table
(purple) and the control registers (orange) in the north band.

## Status

The block is **signed off** as release 1.1. Run 26, a `make signoff` of
commit 6d6d492 from a clean checkout and an empty build folder, gave SIGNOFF
PASS (29 checks passed; `frozen`, `rebuilt`, `levels`, `faults` and `record`
not applicable, each with sign-off's reason in `runs/20-signed-off.rst`),
and every project check passed. The releases are described below.

| Target (slow corner, 1.08 V, 125 C, 5% OCV) | Required | Measured in run 26 (commit 6d6d492) |
|---|---|---|
| Compute clock, setup | 140 MHz, WNS >= 0 | +0.282 ns at slow (+1.033 typical, +1.471 fast), 21,365 endpoints |
| Hold, both modes | >= 0 at slow, typical and fast | +0.137 ns slow, +0.083 typical, +0.046 fast, in `func` and `shift` |
| Shift mode, precoder bus | timed against the clock at the pin | output hold met in `shift` at fast |
| Clock slew, port-register skew | 150 ps, 0.5 ns | 104.4 ps at typical; port-register skew 0.303 ns at slow |
| Throughput | >= 445.3 M line-tones/s | 539.8 |
| Lane latency | <= 9 cycles | 8 at most (at the bank write port) |
| Block latency | <= 9 cycles | 8 |
| Idle standard-cell power | <= 15% of full load | 6.4% (2.51 of 39.37 mW, typical corner) |
| Quarter-load standard-cell power | <= 40% of full load | 35.7% (14.07 mW, typical corner) |
| Flops behind clock gates | >= 90% | 97.6% (4,565 of 4,676) |
| Outline | 1.5:1, long edges N/S, die at most 1,823,454 um2 | die 1,646.4 x 1,107.54 um (1,823,454 um2), set at RTL freeze |
| Signal layers | Metal1 to Metal5, TopMetal2 unused | met |
| Static IR drop | <= 3% per rail (0.5% kept for the block) | 0.051% on VSS, 0.049% on VDD (0.62 and 0.59 mV), fed only where the chip's TopMetal2 grid crosses the straps |
| Placed cells | about 32,000 (an estimate) | 31,778: 24,519 logic, 3,259 repair, 1,245 clock tree, 1,195 hold, 803 scan only, 705 tie, 52 antenna diodes |
| DRC, LVS | clean | 0 DRC violations, LVS clean |
| Coverage | 90% lines and branches | 100% lines, 100% branches |
| Mutants | 85% of all, 70% in control | 29 of 30 (96.7%), 18 of 20 in control (90%) |

`runs/runs.csv` lists every run, and each run that decided something has
its record in `runs/`. `signoff/pending` lists the open sign-off items, one a
row with its cause; it is empty.

### Closed

- The RTL was frozen at commit 9d0d013, where the outline was set from 54%
  utilization: core 1,615.7 x 1,077.3 um, die 1,646.4 x 1,107.5 um. The
  second review (cases R12 to R16 in `doc/design_review.rst`) changed it for
  lone tones, symbol numbers on both framer streams, a common restart after
  a compute reset, a late `APPLY`, a lane returning in mid-restart, and
  reset assertion at a clock edge. The closure changed it for power (stage
  flags in gated stage registers, gates of their own for a lane's offer
  fields and synchronization state, a beat select per output slot) and for
  the read side's block-gate enable, which is now computed a cycle earlier;
  a review of these changes showed no fault. The RTL has not changed since
  release 1.0.
- The flow times each corner as sign-off extracts it (capacitance 1.12 times
  nominal at slow, 0.88 at fast), and its routed setup and hold agreed with
  sign-off's within 2 ps on the five worst endpoints of each (run 17). The
  repair margins in `flow/config.mk` are derived from that.
- The post-route repair (`flow/eco.tcl`) times every round on a fresh
  extraction, each corner in a session of its own, counts slew,
  capacitance, fanout and antenna misses as sign-off does, and keeps the
  best round (runs 17 to 26). In run 26 it mended one macro output over its
  capacitance limit and the antenna misses that its fix brought.
- Tie cells are shared: one tie cell serves up to 8 pins within 100 um,
  705 in all against 5,252 in release 1.0 (run 21, run 26).
- The scan chains are stitched again after the clock tree, along the tree
  in eight regions, with lock-up latches where a hop changes clock or leaves
  the precoder output register's early branch. Hold cells on scan hops
  fell from 1,888 to 125 and the chains from 641 and 187 registers to 584
  or 585 (runs 22 and 26).
- The gate trees give delay cells by a gate's level, as the specification
  states: the `clk` registers' insertion at slow fell from 3.04 ns mean and
  4.17 ns at most to 2.93 and 3.72, and the clock tree's power at full load
  from 9.23 to 8.65 mW (runs 24 and 26).
- Port registers meet the skew allowance (0.303 ns against 0.5 ns).
- The static drop with the chip's TopMetal2 crossings as the only feed is
  measured by sign-off itself on every run, at the grid that
  `doc/integration.rst` asks of the chip (run 23).
- The precoder bus is timed against the clock at the block pin in both
  modes, as the specification's limits state.
- The bench kills every mutant that allowed inputs can reach, tests symbol
  numbers through their wrap at 16, and the interface states the framer's
  symbol numbering.
- Placed cells are counted by kind in the specification's section Placed
  cells and in `runs/26-release-1-1.rst`, and power by unit at three loads
  for both releases is in the same record.
- Hand-off views, their check against flat timing, and the integration notes
  (`doc/integration.rst`).
- CI (`.ci/run`) in a fresh clone with an empty HOME: 5 passed, 0 failed, in about 4 minutes (commit af15385, and the tag `v1.0` with today's tools).

### Open

- The reference model's constellation tables for b = 3 and odd b >= 5 were
  typed in from memory of ITU-T G.993.2, clause 10.3.3, and checked for
  structure (each map one to one, coset bits preserved, peak 191 at b = 15),
  not against the standard's figures, which are not on this machine. The
  lone-tone encoding applies the standard's conversion with x = 0; its known
  answers were worked out by hand from that rule.
- Three mutants survive. Reasoning, not a proof, finds all three out of reach
  of any input the specification allows: a reset value of `main_valid`
  hidden by the common restart, a payload skip that only adds stall cycles
  within the latency limit, and lane 3 reporting the symbol number of its
  last descriptor when it starts a block only to leave it, which the drop
  rule never compares.
- The hold cells at the macro inputs doubled (124 to 262), because the
  lanes' stage registers now launch about 0.5 ns earlier against the bank
  clock pins. They stay within the pins' negative setup.
- The flow checks the tie nets' bounds after detailed placement only. The
  lock-up latches join tie nets after the clock tree, within the same
  bounds by construction, and no check runs on them there; sign-off's fanout
  and capacitance checks would catch a net over 8 loads or its capacitance
  limit, but not one over 100 um.
- The bank capture registers sit at the east end of each bank rather than
  at their macro pins, and the read data reaches them through repair
  buffers. The read path meets timing, but one output per build can come
  close to the macro's 64 fF limit, which the post-route repair now mends.
- Not run: the kit's extra DRC rules, which sign-off leaves out for a
  release of over 10,000 cells; a scan simulation of the power changes,
  whose behaviour in `shift` was reviewed by reasoning only; the macros'
  power at any corner but typical, where it rests on their Liberty models
  and is an estimate.
- There is no Liberty model of shift mode; shift timing at the chip needs
  the netlist and SPEF.
- The chip's own drop in TopMetal2 and TopVia2 is estimated, not measured
  (`runs/23-ir-chip-feed.rst`).

## Release 1.1

Release 1.1 is the design of commit 6d6d492, as built by run 26 (`make
signoff` from a clean checkout and an empty build folder). On that build,
`signoff run signoff/dmt_encoder.toml -D variant=eco --release` gave
SIGNOFF PASS with 30 checks passed, the run's figures within 2% of
`runs/signoff.csv` (`record`), and `frozen`, `rebuilt`, `levels` and
`faults` not applicable. Sign-off noted that the kit's extra DRC rules are
not run for a release of over 10,000 cells, so they were not run.
`signoff/pending` is empty. The commits after 6d6d492 change only
documents, records, the picture and `runs/signoff.csv` as that run's
`--record` wrote it, and the release is tagged `v1.1`.

Since release 1.0 the RTL and the testbench are unchanged. The flow shares
tie cells, stitches the scan chains again along the clock tree with
lock-up latches, gives the gate trees' delay cells by level, feeds the IR
check at the chip's TopMetal2 crossings, and its post-route repair times
each corner alone and mends capacitance and antenna misses that it missed
before.

| Figure | Release 1.0 (run 20) | Release 1.1 (run 26) |
|---|---|---|
| Setup WNS at slow | +0.295 ns | +0.282 ns |
| Hold WNS at fast | +0.085 ns | +0.046 ns |
| Port-register skew | 0.455 ns | 0.303 ns |
| `clk` insertion at slow, mean / max | 3.04 / 4.17 ns | 2.93 / 3.72 ns |
| Placed cells | 38,390 | 31,778 |
| Standard-cell area | 620,913 um2 | 554,747 um2 |
| Tie cells | 5,252 | 705 |
| Hold delay cells (on scan hops) | 3,111 (1,888) | 1,195 (125) |
| Scan chains | 7 of 641 or 642, 1 of 187 | 8 of 584 or 585, 4 lock-up latches |
| Standard-cell power, full load | 40.53 mW | 39.37 mW |
| Clock-tree power, full load / idle | 9.23 / 1.89 mW | 8.65 / 1.86 mW |
| Idle / quarter load, % of full | 6.3 / 35.6 | 6.4 / 35.7 |
| Static IR drop, worst rail | 0.08%, every strap fed | 0.051%, chip crossings only |

To build release 1.0, check out its tag and run the same command:
`git checkout v1.0`, then `make signoff`. Release 1.0 is the design of
commit 799ad0e, built by run 20, on which `signoff run --release` gave
SIGNOFF PASS with 30 checks passed.

The hand-off views are built by `make views` and never committed. Run 26
wrote them to `build/views/`:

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
| `make ci` | The test command, as CI runs it (`.ci/run`): the model's known-answer test, `signoff run --only lock,design,bench,coverage,mutants`, the flow through placement with its floorplan and scan check, `signoff run --early` on the placed database, and the four-state reset check of the synthesized netlist |
| `make place` | Synthesis, floorplan, scan replacement, power grid, placement, first chain stitching, tie sharing |
| `make final` | Clock trees, chains stitched again along the tree, routing, fill and GDS |
| `make eco` | Post-route repair of slew, capacitance, setup and hold at the routed extraction, new routes for the changed nets, fill and GDS, as the flow variant `eco` |
| `make extract` | Extraction of the final database at both corners as sign-off extracts it, and each corner's worst paths in `reports/.../6_timing_*.rpt` |
| `make unit-image` | The picture above, from the final database |
| `make views` | Hand-off views in `build/views`: GDS, netlist, SPEF at max and min RC, SDC by mode, LEF, and Liberty at the slow and fast corners, each on its own extraction; checks the LEF as written |
| `make check-views` | Compares every port arc of both Liberty views with flat timing of the routed block at the same corner and extraction |
| `make chip-feed` | Writes the IR check's feed points (`signoff/dmt_encoder.feed.toml`) where the chip's TopMetal2 grid crosses the final database's straps |
| `make signoff` | Rebuilds everything from a clean tree to GDS and through the repair, writes the views, runs `signoff` on the variant `eco` with `--record` and the project's own checks |

`build/` may be a link to a scratch folder. Results of the flow are in
`build/flow/results/ihp-sg13g2/dmt_encoder/base/`, and those of the repair,
which are signed off, in `.../eco/`.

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
| `scripts/check_views.tcl` | Setup and hold of every `fr_*`, `pc_*`, `s_axil_*` input and clock to output of every output in the Liberty views, against flat timing of the routed block at the same corner and extraction, within 3 ps; missing arcs and unread files fail | a copy of the slow view with the setup of `pc_ready` raised by 50 ps, one with a hold arc of `s_axil_awvalid` deleted, and the slow view as written before the output loads were taken off (clock to output up to 92.5 ps late) |

The design is one flat level, so flat timing across a hierarchy does not
arise.

## Documents

- `doc/spec.rst`: the specification, with the floorplan, clocking and budgets.
- `doc/interface.rst`: everything seen at the ports and registers.
- `doc/integration.rst`: pins, power, clocks, port timing, resets, scan and the hand-off views, for the chip.
- `doc/design_review.rst`: the review of the plan and the tests that cover it.
- `runs/`: the table of runs and a record of each run that decided something.
