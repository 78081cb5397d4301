# Chertan-DMTE

Chertan-DMTE is the downstream vectored DMT encoder of a VDSL2 line card.
Encoder lanes take the framer's payload and tone descriptors, extract the
bits, run the G.993.2 16-state four-dimensional trellis code, map each tone
to its QAM constellation and scale it by its gain. Two-port 256x32 SRAMs,
one a lane, double-buffer blocks of 32 tones, a 64x64 SRAM holds the line
order of each 64-tone group, and the read side sends one tone of all lines
every four cycles to the crosstalk precoder on a 128-bit valid/ready bus.
It is hardened flat on IHP SG13G2 at 140 MHz, and at 160 MHz as a second
grade.

Three builds come from the same sources: `dmt_encoder`, the 16-line part
with four lanes; `dmt_encoder_l12`, the 12-line part with three lanes for a
12-port card; and `dmt_encoder_f160`, the 16-line part's 160 MHz grade, the
same top `dmt_encoder` closed at 6.25 ns in release 1.3's outline and pins.
Each part's top (`rtl/dmt_encoder.sv`, `rtl/dmt_encoder_l12.sv`) sets its
`LANES`, `ID` and `REVISION`; the grade's design file `design_f160.json`
sets `DMT_GRADE_MHZ` = 160, which changes only `REVISION`. Flow settings
are in `flow/parts/`.

![160 MHz grade, cells by unit](doc/images/layout_f160.png)

The picture is the layout of the 160 MHz grade's release 1.1 (run 48)
with every cell coloured by unit, drawn by `make unit-image
PART=dmt_encoder_f160 VARIANT=eco`. The five SRAM macros (dark grey) stand in a column at 0.3 of
the width, lanes 0 to 3 (blue, cyan, green, olive) lie to the west, the
read side (red) to the east, and the order table (purple) and the control
registers (orange) in the north band; the spare clusters are drawn black.
`doc/images/layout_l12.png` is the 12-line part's release 1.0 (run 35) and
`doc/images/layout.png` the 16-line part's release 1.3 (run 31).

## Parts and releases

| Part | Grade | Release | Commit | Run | What it is |
|---|---|---|---|---|---|
| `dmt_encoder` | 140 MHz | 1.0 | 799ad0e | 20 | The first signed-off design |
| `dmt_encoder` | 140 MHz | 1.1 | 6d6d492 | 26 | Shared tie cells, scan chains along the clock tree, delay cells by gate level, IR fed at the chip's crossings |
| `dmt_encoder` | 140 MHz | 1.2 | dac5c69 | 28 | All layers: the `REVISION` register (0x0102) from tie pairs, and 35 clusters of spare cells |
| `dmt_encoder` | 140 MHz | 1.3 | 0b480c4 | 31 | Metal and via layers only, on release 1.2: `BLOCKS_SENT` counts a block once the precoder has taken its last beat, `ERROR` [13] `REPLACED` with `IRQ_ENABLE` [13], `REVISION` 0x0103 |
| `dmt_encoder_l12` | 140 MHz | 1.0 | 3a0edc2 | 35 | Three lanes and three banks in an outline of its own, with release 1.3's function, `ID` 0x444D_3132, `REVISION` 0x0100 |
| `dmt_encoder` (built as `dmt_encoder_f160`) | 160 MHz | 1.0 | 22ac7f1 | 41 | Release 1.3's function, outline and pins at 6.25 ns, `REVISION` 0x0180 |
| `dmt_encoder` (built as `dmt_encoder_f160`) | 160 MHz | 1.1 | da68f5e | 48 | Release 1.0's RTL and settings, laid out by a flow whose builds repeat byte for byte; the same `REVISION` 0x0180 |

`doc/interface.rst` lists which `REVISION` values carry which function on
each part.

## Status

The 160 MHz grade `dmt_encoder_f160` is **signed off** as its release 1.1.
Run 48, a `make signoff` of commit da68f5e from a clean checkout and an
empty build folder, gave SIGNOFF PASS (29 checks passed; `frozen`,
`rebuilt`, `levels`, `faults` and `record` not applicable), and every
project check passed, the pin comparison with release 1.3 among them (all
672 pin shapes and the outline equal). `signoff run
signoff/dmt_encoder_f160.toml -D variant=eco --release` on that build gave
SIGNOFF PASS with 30 checks passed, `record` among them. Its GDS digest
(`218ac261...6fcc19`) is the one that runs 46 and 47 built from the same
flow, so the release is rebuilt byte for byte, which `make
check-release-f160-1.1` checks. No RTL stage was added: the grade's logic is
release 1.3's, with `REVISION` 0x0180, and its latencies stay 7 and 8
cycles.

Release 1.0 of the grade (run 41, commit 22ac7f1) was signed off the same
way, but a second build of its flow gave another layout (run 44): the clock
tree step removed its rebuffer chains in an order taken from memory
addresses. The step now works in name order (commit 7cd2b1f), and release
1.1 is the first layout of the fixed flow. Release 1.0's figures stay in
the table below with its run.

The 12-line part `dmt_encoder_l12` is signed off as its release 1.0 (run
35, commit 3a0edc2), and the 16-line part as its release 1.3 (run 31,
commit 0b480c4); their figures below are unchanged. In runs 41 and 48
`make check-release-source` proved the 16-line top sequentially equivalent to
release 1.3's RTL (15,528 `$equiv` cells) and the 12-line top to its
release 1.0's (12,625). In run 42, beside the grade's run, `make
release-1.3` and `make release-l12-1.0` rebuilt both releases from their
commits with every GDS digest equal to its record, and `signoff run
signoff/dmt_encoder.toml`, which judges these sources against the rebuilt
release 1.3, gave SIGNOFF PASS with 31 checks passed, `rtl`, `gatesim`,
`frozen` and `record` among them, and `--release` SIGNOFF PASS with 31.
Run 49 did all of this again beside release 1.1 of the grade, with the
same results.

### 160 MHz grade against its targets

| Target (slow corner, 1.08 V, 125 C, 5% OCV) | Required | Release 1.0, run 41 | Release 1.1, run 48 |
|---|---|---|---|
| Compute clock, setup | 160 MHz, WNS >= 0 | +0.065 ns at slow (+0.893 typical, +1.260 fast) | +0.103 ns at slow (+0.898 typical, +1.261 fast) |
| Hold, both modes | >= 0 at slow, typical and fast | +0.241 ns slow, +0.135 typical, +0.076 fast; shift +0.061 fast | +0.198 ns slow, +0.116 typical, +0.065 fast; shift +0.060 fast |
| Clock slew, port-register skew | 150 ps, 0.5 ns | 95.8 ps; 0.313 ns | 96.9 ps; 0.316 ns |
| Precoder bus | 4.063 ns outside (65%), against the clock at the pin | outputs driven 1.18 to 1.70 ns after the pin edge; `pc_ready` +0.223 ns | outputs driven 1.19 to 1.70 ns after the pin edge; `pc_ready` +0.231 ns |
| Throughput | >= 445.312 M line-tones/s | 616.9 | 616.9 |
| Lane latency, block latency | <= 9 cycles | 7, 8 | 7, 8 |
| Idle standard-cell power | <= 15% of full load | 7.3% (3.35 of 46.12 mW, typical corner) | 7.2% (3.34 of 46.11 mW, typical corner) |
| Quarter-load standard-cell power (lines 0, 4, 8, 12) | <= 40% of full load | 36.4% (16.77 mW) | 36.4% (16.76 mW) |
| Flops behind clock gates | >= 90% | 97.6% (4,646 of 4,758, spares included) | 97.6% (4,646 of 4,758) |
| Outline and pins | release 1.3's, die at most 1,823,454 um2 | 1,646.4 x 1,107.54 um; all 672 pin shapes equal to release 1.3's | the same; all 672 pin shapes equal |
| Utilization at RTL freeze | <= 54% | 53.1% (frozen netlist and macros; 55.3% with spares and placement repair) | the same netlist and placement |
| Signal layers | Metal1 to Metal5, TopMetal2 unused | met | met |
| Static IR drop | <= 0.5% per rail for the block, fed at the chip's TopMetal2 crossings | 0.068% (0.811 mV) on VSS, 0.062% on VDD | 0.069% (0.823 mV) on VSS, 0.062% on VDD |
| Placed cells | about 33,000 (an estimate) | 33,217, 888 of them spare cells | 33,214, 888 of them spare cells |
| DRC, LVS | clean | 0 DRC violations (862 rules), LVS clean | 0 DRC violations (862 rules), LVS clean |
| Coverage | 90% lines and branches | 100% lines, 100% branches | 100% lines, 100% branches |
| Mutants | 85% of all, 70% in control | 29 of 30 (96.7%), 18 of 20 in control (90%) | 29 of 30, 18 of 20 |

### 12-line part against its targets

| Target (slow corner, 1.08 V, 125 C, 5% OCV) | Required | Release 1.0, run 35 |
|---|---|---|
| Compute clock, setup | 140 MHz, WNS >= 0 | +0.170 ns at slow (+1.035 typical, +1.506 fast) |
| Hold, both modes | >= 0 at slow, typical and fast | +0.307 ns slow, +0.152 typical, +0.042 fast |
| Clock slew, port-register skew | 150 ps, 0.5 ns | 90.9 ps; 0.455 ns |
| Throughput | >= 333.984 M line-tones/s | 404.9 |
| Lane latency | <= 9 cycles | 8 at most (at the bank write port) |
| Block latency | <= 9 cycles | 8 |
| Idle standard-cell power | <= 15% of full load | 9.1% (2.69 of 29.51 mW, typical corner) |
| Quarter-load standard-cell power (lines 0, 4, 8) | <= 40% of full load | 39.1% (11.54 mW) |
| Flops behind clock gates | >= 90% | 97.4% (3,610 of 3,705, spares included) |
| Outline | 1.5:1, long edges N/S, 54% at RTL freeze, die at most 1,445,301 um2 | die 1,464.96 x 986.58 um, core 53.8% at freeze |
| Signal layers | Metal1 to Metal5, TopMetal2 unused | met |
| Static IR drop | <= 3% per rail (0.5% kept for the block) | 0.074% (0.885 mV), fed only at the chip's TopMetal2 crossings |
| Placed cells | about 25,000 (an estimate) | 24,367, 580 of them spare cells |
| Mean `clk` insertion at slow | shorter than the 16-line part's 2.96 ns | 2.77 ns |
| DRC, LVS | clean | 0 DRC violations, LVS clean |
| Coverage | 90% lines and branches | 100% lines, 100% branches |
| Mutants | 85% of all, 70% in control | 30 of 30 (100%), 19 of 20 in control (95%) |

### 16-line part, release 1.3 (unchanged)

| Target | Required | Release 1.2, run 28 | Release 1.3, run 31 |
|---|---|---|---|
| Compute clock, setup | 140 MHz, WNS >= 0 | +0.369 ns at slow (+1.085 typical, +1.492 fast) | +0.369 ns at slow (+1.084 typical, +1.492 fast) |
| Hold, both modes | >= 0 at slow, typical and fast | +0.223 ns slow, +0.150 typical, +0.077 fast | +0.223 ns slow, +0.150 typical, +0.077 fast |
| Clock slew, port-register skew | 150 ps, 0.5 ns | 110.1 ps; 0.225 ns | 110.1 ps; 0.222 ns |
| Throughput | >= 445.312 M line-tones/s | 539.8 | 539.8 |
| Lane latency, block latency | <= 9 cycles | 8, 8 | 8, 8 |
| Idle, quarter-load power | <= 15%, <= 40% of full load | 6.8%, 36.0% of 39.63 mW | 6.8%, 36.0% of 39.65 mW |
| Flops behind clock gates | >= 90% | 97.7% | 97.7% |
| Outline | die at most 1,823,454 um2 | 1,646.4 x 1,107.54 um | unchanged |
| Static IR drop | <= 3% per rail | 0.047% on VDD, 0.043% on VSS | the same |
| Placed cells | about 32,000 | 32,475, 770 spare | the same cells |
| DRC, LVS | clean | clean | clean |
| Coverage, mutants | 90%; 85% and 70% | 100%; 29 of 30, 18 of 20 | 100%; 29 of 30, 18 of 20 |

The throughput target of the 16-line part is now stated as the exact
445.312 M line-tones/s (3,479 x 8,000 x 16). Both releases' 539.8 meets it.

`runs/runs.csv` lists every run, and each run that decided something has
its record in `runs/`. `signoff/pending` lists the open sign-off items, one a
row with its cause; it is empty.

### Closed

- The 160 MHz grade: the same RTL as release 1.3 with only `REVISION`
  changed, behind the top's `GRADE_MHZ` parameter, whose default keeps the
  140 MHz parts' logic (both proofs in `make check-release-source`, run in
  CI). No stage was added; the worst paths by class at placement, after
  the tree and signed off are in the specification (section Timing budgets
  at 6.25 ns), written by `make path-classes` (run 48, part of `make
  signoff`).
- The grade's frozen netlist fills 53.1% of release 1.3's core, counted as
  release 1.3's freeze netlist was (runs 37 and 41).
- The grade's pins, outline and straps are release 1.3's:
  `scripts/check_pins.sh` compares the abstract with a table written from
  release 1.3's (`make release-1.3-pins`), after `make signoff` and in CI
  on the placed database, and failed on a pin moved by 0.42 um and on run
  39's layout.
- The grade's review: G1 to G5 on the plan and G6 to G10 from a reviewer
  before the full flow, each with its fix and the run that covers it
  (`doc/design_review.rst`). The stall flop rides the early branch (G1),
  the applied configuration's registers launch without a delay cell (G6),
  and the block's IR share of 0.5% is a goal of the grade's sign-off (G5).
- The `main_valid` mutant (lane 0's `main_valid` without its reset) is
  proved equivalent from reset in functional mode: `make prove-main-valid`
  closes a Yosys induction on a miter of the lane and its mutant, and one
  of the block tracker's handling of the lanes' start fields, and fails as
  it must on `main_valid` stuck at 1 (runs 41 and CI). The step from the
  lane and the tracker to the whole top is an argument, not a machine
  check, and a reset pulse in scan test mode with no clock edge inside it
  is not covered.
- The 12-line part's release 1.0 is rebuilt from its commit by `make
  release-l12-1.0`, as the 16-line releases are, since the grade changed
  shared flow scripts. Runs 42 and 49 rebuilt it, and release 1.3, with
  every GDS digest equal to its record.
- The grade's build repeats: the clock tree step removes its rebuffer
  chains in name order (run 44 found them removed in memory-address
  order), and runs 46, 47 and 48 built one GDS from clean checkouts, held
  by `make check-release-f160-1.1`.
- CI (`.ci/run`) in a fresh clone with an empty HOME: 13 passed, 0 failed,
  in 22 minutes 6 seconds on commit 24015d9 with the machine otherwise
  idle (21 minutes 34 seconds on da68f5e beside run 48's flow, 15 minutes
  25 seconds on e694ede), the grade's bench, coverage, mutants and flow
  through placement with its pin comparison among them.

- The 12-line part's function: three beats a tone with `pc_valid` low in
  the fourth cycle, order words with positions 12 to 15 ignored and a field
  naming a line 12 to 15 sent as a zero sample (design review D1), its own
  `ID` (D2), and the bits of the missing lane and lines reading 0. The bench
  covers them on RTL and on the netlists, with an order word never written
  and the SRAM's contents random.
- One bench and one model serve both parts, built for a part by the design
  file's defines, with the expected `ID` and `REVISION` read from the design
  file's run arguments (a wrong expected `ID` was seen to fail).
- The 12-line floorplan is derived from its own placement: column at 0.32
  of the width, a lower channel of 82 um for bank 2 alone, the north band
  taking the rest of the height (runs 32 and 33). The capture registers
  stand at their macro pins (worst bank read +1.06 ns at placement, against
  +0.54 at the channel's end), and the output register and the stall
  register at the precoder pins.
- The 12-line part's review (D3 to D6 in `doc/design_review.rst`): spare
  flops on both clocks in the north band, each register with a spare flop
  of its own clock within 206 um; the output register at its pins; channel
  heights from Metal3 and Metal5 tracks.
- The 12-line part's mean `clk` insertion is 2.77 ns at slow, against
  2.96 ns on the 16-line part, and a buffer at the `clk` pin took the
  maximum from 3.98 to 3.76 ns. The specification gives the tree stage by
  stage.
- Releases 1.2 and 1.3 of the 16-line part are rebuilt by `make
  release-1.2` and `make release-1.3` from their own commits (release 1.3
  with release 1.2 rebuilt inside it), and every GDS digest equals its
  record (`check-release-1.2: GDS digest equals release 1.2's`,
  `check-release-1.3: GDS digest equals release 1.3's`, run 36).

### Open

- The 12-line part's quarter load is 39.1% of full load against the 40%
  limit, as the plan predicted (about 39%). The margin is 0.27 mW. The
  clock tree takes 4.09 mW of the 11.54 mW at quarter load, and its trunk
  runs whatever the load.
- The 12-line part's port-register skew is 0.455 ns against the 0.5 ns
  that sign-off allows.
- CI took 22 minutes on 24015d9, above its 20-minute aim: the three parts'
  bench, coverage and mutant runs follow one another and take about 16.5
  minutes of it (mutants 350, 270 and 370 s).
- The read side's tone register still spreads into the channels and the
  north band (about 30,000 um2 of it at placement). A placement region
  around it was tried and dropped, because the placers kept every other
  cell out of the region (design review D4).
- The 12-line part's IR feed points assume the 16-line card's TopMetal2
  grid (10 um straps every 100.8 um); a 12-port card with another grid
  needs `make chip-feed PART=dmt_encoder_l12` with its pitch and offset.
- The `main_valid` mutant still counts as a survivor in sign-off's mutant
  check, which does not read the project's proof. Two more survive on the
  16-line part and the grade, as in release 1.3.
- The grade's tightest paths are the lanes' payload gate enables, +0.103 ns
  at slow in release 1.1 (+0.065 ns in release 1.0), reached from the
  block tracker's `fresh` flag through the lanes' checks of their lines;
  the precoder outputs keep +0.276 ns of their 1.98 ns window.
- The grade's `fabric_clk` mean lies 0.13 ns after the `clk` mean on the
  routed layout at slow, because its root delay is set from the tree's
  estimate; every path between the clocks met.
- The grade's quarter load at 36.4% and idle at 7.2% rest on the bench's
  activity, like the 140 MHz parts', and its SRAM power on their typical
  model.
- Release 1.0 of the grade cannot be rebuilt: a build of its commit gives
  another layout (run 44). Its sign-off stands for the layout that it
  judged, whose digest is recorded.
- Release 1.3 changes Metal1 to Metal5 and Via1 to Via4; the aim of
  changing Metal1 to Metal3 and Via1 to Via2 only was not met
  (`runs/31-release-1-3.rst`).
- The reference model's constellation tables for b = 3 and odd b >= 5 were
  typed in from memory of ITU-T G.993.2, clause 10.3.3, and checked for
  structure, not against the standard's figures, which are not on this
  machine.
- The spare gates' enable is `scan_en`, not a tie, so that the spare flops
  are clocked in `shift`; in functional use the gates are closed all the
  same.
- On the 16-line part's releases the control band's spare flops are all on
  `fabric_clk` (design review R28), and the bank capture registers sit at
  each bank's east end behind repair buffers; the 12-line part changes both.
- Not run: the macros' power at any corner but typical, where it rests on
  their Liberty models and is an estimate. Not run either: the kit's
  extra DRC rules in a `--release`, which leaves them out at this size
  whatever the configuration says (run 48's ran 590 rules). Every `make
  signoff` runs them, 862 rules with 0 markers in runs 31, 35, 41 and 48.
- The 140 MHz releases' views have no Liberty model of shift mode; shift
  timing of those at the chip needs the netlist and SPEF. `make views` now
  writes shift models too (the grade's from run 45 on), checked against
  flat timing like the functional ones; the scan outputs' arcs differ from
  flat timing by up to 6.3 ps, as the view lumps their long wires, and are
  held to 10 ps where every other arc is held to 3 ps.
- The chip's own drop in TopMetal2 and TopVia2 is estimated, not measured
  (`runs/23-ir-chip-feed.rst`).

## Rebuilding each release

| Part and release | How to rebuild it |
|---|---|
| `dmt_encoder_f160` 1.1 | `make signoff` here, at commit da68f5e or later with the same flow (the grade's flow to the repaired layout, views, `signoff` with `--record`, every project check, the pin comparison and the release-source proofs), then `make check-release-f160-1.1`, which holds the GDS to `eco/dmt_encoder_f160_release_1_1.gds.sha256` (`218ac261...6fcc19`, the stream's dates zeroed) |
| `dmt_encoder_f160` 1.0 | Not rebuilt byte for byte: a build of commit 22ac7f1 gives another layout (run 44). The digest that run 41 signed off is in `eco/dmt_encoder_f160_release_1_0.gds.sha256` (`eb1abfdf...07472173`) |
| `dmt_encoder_l12` 1.0 | `make release-l12-1.0` here: a tree of commit 3a0edc2 in `build/release-l12-1.0`, built to its repaired GDS and held to `eco/dmt_encoder_l12_release_1_0.gds.sha256` (`e172b85d...ecca3243`). Its sign-off is that commit's `make signoff` |
| `dmt_encoder` 1.3 | `make release-1.3` here: a tree of commit 0b480c4 in `build/release-1.3`, release 1.2 rebuilt inside it, the metal-only change, and the GDS held to `eco/release_1_3.gds.sha256`. Its sign-off is that commit's `make signoff` |
| `dmt_encoder` 1.2 | `make release-1.2` here: a tree of commit dac5c69 in `build/release-1.2`, built to its repaired GDS and held to `eco/release_1_2.gds.sha256`. Its sign-off is that commit's `make signoff` |
| `dmt_encoder` 1.0, 1.1 | Check out 799ad0e or 6d6d492 and run `make signoff` |

The releases are rebuilt at 8 threads, the count that their records were
made with, since the router repeats exactly only at a fixed count.

## Using the repository

Every flow target takes `PART=dmt_encoder` (the default),
`PART=dmt_encoder_l12` or `PART=dmt_encoder_f160`. The 16-line part's own
layouts come only from its release commits; the flow here is the grade's
and the 12-line part's.

| Command | What it does |
|---|---|
| `make ci` | The test command, as CI runs it (`.ci/run`): the model's known-answer test, `signoff run --only lock,design,bench,coverage,mutants` for the grade and the 12-line part and `--only design,bench,coverage,mutants` for the 16-line part, the `main_valid` proof, the release-source proofs, the grade's and the 12-line part's flows through placement with their floorplan and scan checks, `signoff run --early` on each placed database, the four-state reset check of each synthesized netlist, and the grade's pins against release 1.3's |
| `make place` | Synthesis, floorplan, scan replacement, power grid, placement with the capture and output registers at their pins, spare clusters, first chain stitching, tie sharing, and the layout and congestion pictures |
| `make final` | Clock trees, chains stitched again along the tree, routing, fill and GDS |
| `make eco` | Post-route repair of slew, capacitance, setup and hold at the routed extraction, new routes for the changed nets, fill and GDS, as the flow variant `eco` |
| `make extract` | Extraction of the final database at both corners as sign-off extracts it, and each corner's worst paths |
| `make unit-image` | The picture above, from the final database |
| `make path-classes` | The worst setup path of each path class at the slow corner on the placed, tree and routed databases, as the specification's timing budgets give them; part of `make signoff` |
| `make views`, `make check-views` | Hand-off views in `build/views/PART` (Liberty of functional and shift mode at both corners), and their check against flat timing |
| `make chip-feed` | The IR check's feed points (`signoff/PART.feed.toml`) where the chip's TopMetal2 grid crosses the straps |
| `make check-release-source` | Proves the 16-line top of these sources sequentially equivalent to release 1.3's RTL and the 12-line top to its release 1.0's |
| `make release-1.2`, `make release-1.3`, `make release-l12-1.0` | Rebuild a release from its commit and check its GDS digest |
| `make check-pins`, `make check-placed-pins` | The grade's abstract, or its placed database's, against release 1.3's pin table; `make release-1.3-pins` writes the table from the rebuilt release 1.3 |
| `make prove-main-valid` | The proof that the `main_valid` mutant is equivalent from reset in functional mode, and its failure on a wrong variant |
| `make signoff` | Signs off the 160 MHz grade from an empty build folder, compares its pins with release 1.3's and runs `make check-release-source` |

`build/` may be a link to a scratch folder.

### Tools

The project needs the installed `signoff` command, which is its sign-off:
only SIGNOFF PASS from `make signoff` signs a part off. It also needs
Verilator 5, Yosys with `read_slang`, OpenROAD with OpenROAD-flow-scripts,
KLayout, Icarus Verilog and the IHP SG13G2 kit (`$PDK_ROOT/ihp-sg13g2`).

### Own checks

Besides `signoff`, the project keeps these checks of its own. Each takes the
part from `PART` and was seen to fail once on a bad input.

| Script | Checks | Seen failing on |
|---|---|---|
| `scripts/run_model_kat.sh` | Known answers of the reference model, 12 and 16 lines | one wrong expected constellation point; a model with a broken beat selection |
| `scripts/check_floorplan.tcl` | Outline, utilization, keep-outs, pin sides, macro orientation, chains, routing layers | a macro turned to R0 and a pin moved north |
| `scripts/xcheck.sh` | No control output unknown after reset, four-state netlist simulation in Icarus | a netlist with the driver of `pc_valid` cut; lane 2's `fr_desc_tready` forced unknown; another part's netlist |
| `scripts/scan_flush.sh` | Every bit shifted through all eight scan chains, through the lock-up latches | a netlist with one SI pin moved, one with a latch replaced by a buffer, one with an SCD pin tied low; another part's netlist |
| `make check-chip-feed` | The committed feed points of the IR check against the straps of the final database | a feed file with one point moved by 0.1 um |
| `scripts/gating_share.tcl` | Share of flops behind clock gates, at least 90% | a database with 40 gates bypassed |
| `scripts/power_loads.sh` | Standard-cell power at idle, quarter and full load from the testbench's activity on the gate-level netlist, split by unit, with each macro's power as an estimate | a truncated activity file; a database with the order-table macro removed; a quarter load with two lines in one lane; a bench of 4 lanes on a 3-lane netlist |
| `scripts/clock_report.tcl` | Insertion and skew at the port registers and the macros' clock pins | a database with one framer port register moved onto the early branch |
| `scripts/cell_breakdown.tcl` | Placed cells by kind, and the hold cells at the macro inputs and on the paths from `pc_ready` | a routed database with one buffer of no known name added; run 34's database, whose `clk` pin buffer it did not know |
| `scripts/check_lef.tcl` | The abstract: every port's pin on its edge and layer, supplies on TopMetal1 alone, Metal1 to Metal5 obstructed, nothing on TopMetal2 | the flow's own abstract with the strip below the core open; a TopMetal2 obstruction; another part's outline |
| `scripts/check_ties.tcl` | Every tie net of the final database at most 8 pins within 100 um of its tie cell | the same database with the bound set to 40 um |
| `scripts/gds_digest.py`, `make check-release-1.2`, `make check-release-1.3`, `make check-release-f160-1.1` | SHA-256 of a GDS with the stream's dates zeroed, against each release's record | a GDS cut short; run 27's GDS against release 1.2's digest; run 44's GDS against the grade's release 1.1 |
| `scripts/release_equiv.tcl` | Sequential equivalence of two RTL trees, registers matched by name, macros and clock gates cut at their pins | the 16-line top with `REVISION` 0x0107 (3 unproven cells at bit 2); the 12-line top with `REVISION` 0x0101 (3 unproven cells) |
| `flow/checks.tcl` | After detailed placement: no net named like a cell; every logic cell within the spare reach | run 27's final database, with 140 such nets |
| `flow/spares.tcl` | Every register with a spare flop of its own clock within the reach | the 12-line north band with every spare flop on `clk` (a `fabric_clk` register out of reach) |
| `scripts/check_pins.sh`, `scripts/lef_pins.py` | Every pin shape (name, layer, rectangle) and the outline of an abstract against release 1.3's table | release 1.3's abstract with `pc_data[0]` moved by 0.42 um; run 39's grade layout (260 lines) |
| `scripts/prove_main_valid_reset.tcl` | The `main_valid` mutant equivalent from reset in functional mode (Yosys induction on the lane and the block tracker) | `main_valid` stuck at 1 (outputs differ within 8 cycles); a tracker harness that also masked `block_banked` |
| `scripts/path_classes.tcl` | The worst setup path of each class at one stage; fails when the worst path of all falls in no class | run 41's routed database with the bit extractor's class left out (`SKIP_CLASS=extractor`) |
| `scripts/check_views.tcl` | Every port arc of the Liberty views, functional and shift, against flat timing of the routed block in the same mode, within 3 ps (scan ports in shift within 10 ps) | a slow view with the setup of `pc_ready` raised by 50 ps; a hold arc deleted; a shift view with the setup of `scan_in[0]` raised by 50 ps |

The design is one flat level, so flat timing across a hierarchy does not
arise.

## Documents

- `doc/spec.rst`: the specification, with the floorplan, clocking and budgets, and sections on the 12-line part and the 160 MHz grade.
- `doc/interface.rst`: everything seen at the ports and registers, for both parts and the grade.
- `doc/integration.rst`: pins, power, clocks, port timing, resets, scan and the hand-off views, for the chip, for both parts and the grade.
- `doc/design_review.rst`: the reviews of the plan, of the 12-line part and of the 160 MHz grade, and the tests that cover them.
- `runs/`: the table of runs and a record of each run that decided something.
