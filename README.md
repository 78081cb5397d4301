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

![16-line part, cells by unit](doc/images/layout.png)

The picture is run 65's layout of the 16-line part, its release 1.7, with
every cell coloured by unit, drawn by `make unit-image VARIANT=eco`. The
five SRAM macros (dark grey) stand in a column at 0.3 of the width, lanes 0
to 3 (blue, cyan, green, olive) lie to the west and in the channels, the
read side (red) to the east, and the order table (purple) and the control
registers (orange) in the north band; the spare clusters are drawn black.
`doc/images/layout_l12.png` and `doc/images/layout_f160.png` are the
12-line part and the grade from the same run.

## Parts and releases

| Part | Grade | Release | Commit | Run | What it is |
|---|---|---|---|---|---|
| `dmt_encoder` | 140 MHz | 1.0 | 799ad0e | 20 | The first signed-off design |
| `dmt_encoder` | 140 MHz | 1.1 | 6d6d492 | 26 | Shared tie cells, scan chains along the clock tree, delay cells by gate level, IR fed at the chip's crossings |
| `dmt_encoder` | 140 MHz | 1.2 | dac5c69 | 28 | All layers: the `REVISION` register (0x0102) from tie pairs, and 35 clusters of spare cells |
| `dmt_encoder` | 140 MHz | 1.3 | 0b480c4 | 31 | Metal and via layers only, on release 1.2: `BLOCKS_SENT` counts a block once the precoder has taken its last beat, `ERROR` [13] `REPLACED`, `REVISION` 0x0103 |
| `dmt_encoder` | 140 MHz | 1.4 | e2c74d7 | 51 | The lanes and block tracker repaired (below), reset clears timed, `REVISION` 0x0104; a new layout in release 1.3's outline and pins |
| `dmt_encoder_l12` | 140 MHz | 1.0 | 3a0edc2 | 35 | Three lanes and three banks in an outline of its own, with release 1.3's function, `ID` 0x444D_3132, `REVISION` 0x0100 |
| `dmt_encoder_l12` | 140 MHz | 1.1 | e2c74d7 | 51 | Release 1.4's function, `REVISION` 0x0101, a new layout in release 1.0's outline |
| `dmt_encoder` (built as `dmt_encoder_f160`) | 160 MHz | 1.0 | 22ac7f1 | 41 | Release 1.3's function, outline and pins at 6.25 ns, `REVISION` 0x0180 |
| `dmt_encoder` (built as `dmt_encoder_f160`) | 160 MHz | 1.1 | da68f5e | 48 | Release 1.0's RTL and settings, laid out by a flow whose builds repeat byte for byte |
| `dmt_encoder` (built as `dmt_encoder_f160`) | 160 MHz | 1.2 | e2c74d7 | 51 | Release 1.4's function at 6.25 ns, `REVISION` 0x0182, release 1.3's outline and pins |
| `dmt_encoder` (built as `dmt_encoder_f160`) | 160 MHz | 1.3 | 5da45dc | 60 | The second repair of the lanes and the block tracker at 6.25 ns, `REVISION` 0x0183, release 1.3's outline and pins |
| `dmt_encoder` | 140 MHz | 1.6 | b318256 | 62 | The second repair, and only a lane that is off when `rst_n` ends takes blocks as cut off, `REVISION` 0x0106; release 1.3's outline and pins |
| `dmt_encoder_l12` | 140 MHz | 1.3 | b318256 | 62 | Release 1.6's function, `REVISION` 0x0103, release 1.0's outline |
| `dmt_encoder` (built as `dmt_encoder_f160`) | 160 MHz | 1.4 | b318256 | 62 | Release 1.6's function at 6.25 ns, `REVISION` 0x0184, release 1.3's outline and pins |
| `dmt_encoder` | 140 MHz | 1.7 | 8ca6104 | 65 | Every configuration adopted at block `T`, `REVISION` 0x0107; release 1.3's outline and pins |
| `dmt_encoder_l12` | 140 MHz | 1.4 | 8ca6104 | 65 | Release 1.7's function, `REVISION` 0x0104, release 1.0's outline |
| `dmt_encoder` (built as `dmt_encoder_f160`) | 160 MHz | 1.5 | 8ca6104 | 65 | Release 1.7's function at 6.25 ns, `REVISION` 0x0185, release 1.3's outline and pins |

Releases 1.5 of the 16-line part (0x0105) and 1.2 of the 12-line part
(0x0102) were laid out but never signed off. They and the grade's release
1.3 carry the fault that release 1.6 mends (design review H14). Releases
1.6, 1.3 of the 12-line part and 1.4 of the grade carry the fault that
release 1.7 mends (H15).

`doc/interface.rst` lists which `REVISION` values carry which function on
each part.

The repair of releases 1.4, 1.1 and 1.2 mends six faults of the lanes and
the block tracker, each with a bench test that fails on the releases before
and passes now: a block ended after one to three descriptors no longer
stops all traffic (`short_block`); a change that moves all traffic to other
lanes is adopted (`config_move`); an `APPLY` written after every lane has
started block `T` stays pending (`apply_after_start`); a block 0 with a
wrong number no longer misaligns the payload for good
(`wrong_zero_number`); a wrong number on the lowest lane no longer stops an
adoption (`wrong_low_number`); and a late `APPLY` that changes a started
lane's lines sets `LINE` (`late_apply_flag`). A lane now starts a block at
the edge that takes its first descriptor, and the interface says so. A
review of the repair found three more faults, mended with their tests
(`wrong_one_number`, `late_other`, `resync_apply`), and one that stays
open (below).

## Status

**Every part is signed off.** `make signoff` of commit 8ca6104 (run 65,
`runs/65-releases-1-7-1-4-1-5.rst`), from a clean clone with no `build/`
folder, ended with every part passed:

| Part | Release, `REVISION` | Setup at slow, hold at fast (ns) | `signoff` | Project checks | Idle, quarter (% of full) |
|---|---|---|---|---|---|
| 16-line | 1.7, 0x0107 | +0.370, +0.050 | SIGNOFF PASS (29 checks) | all passed, pins equal to release 1.3's | 8.4, 37.1 |
| 12-line | 1.4, 0x0104 | +0.228, +0.056 | SIGNOFF PASS (29 checks) | all passed | 10.7, 39.7 |
| 160 MHz grade | 1.5, 0x0185 | +0.153, +0.019 | SIGNOFF PASS (29 checks) | all passed, pins equal to release 1.3's | 8.2, 37.2 |

`make signoff` reports a part as signed off only when the report's verdict
is SIGNOFF PASS and every project check has passed, and lists the failed
steps of any other part. `signoff/pending` is empty. `make check-release`
matches each part's layout to its recorded digest. Run 64, `make signoff`
of d63143f (the same RTL and flow, without the ECO fix and the bench tests
below), gave the same 16-line and 12-line digests and signed both off. Its
grade stopped in the ECO stage, and the same grade with the ECO fix, in
that run's tree, gave run 65's digest. The layout pictures and
`runs/signoff.csv` are run 65's.

Release 1.7 mends a fault of the second repair (design review H15). An
`APPLY` that switches a lane off, reaching the compute side in the cycle in
which that lane was granted its buffer while it waited at a block 0's
first descriptor, was adopted at that block instead of at `T`. With a `T`
that no block carries, the lines then stayed wrong for good. The lane's
compare of the waiting descriptor with `T` is a cycle old, and the block
tracker now marks the first cycle of a new `T` (`target_moved`), in which
no lane leaves, joins or takes a first descriptor on that compare. Four
bench tests cover it, each sweeping 20 cycles of the `APPLY` around the
grant: `apply_on_grant` (after `pc_ready` held low), `apply_on_grant_steady`
(steady traffic), `apply_on_restart` (after a compute reset) and
`apply_on_first_start` (as the first lanes come on). Each fails on the RTL
before the mend on all three parts (`APPLY` reads 0x00007F00) and passes
now.

The ECO stage now keeps its best round when the resizer fails to buffer a
net (8ca6104). On the grade, round 3 stopped with RSZ-0074, so the grade is
round 1's repair: setup +0.153 ns and hold +0.021 ns at the ECO's
extraction, under the stage's own hold target of 0.03 ns and above
sign-off's limit of 0.

The second repair mends the faults below. Each has bench tests that fail
on the RTL before its mend and pass now, on the bench lines that sign-off
runs:

- A wrong symbol number on one lane's block 0 no longer throws away good
  payload (`ahead_number`, `far_ahead_number`, `ahead_number_spare`).
- A lane that is off across a compute reset never sends wrong samples when
  it comes back: it is exact from its return, or its lines are zeros until
  it restarts (`off_reset_words`, `off_reset_tlast`, `off_reset_block`,
  `off_reset_wrap`). The blocks that the reset cut off from it are
  discarded without a buffer, so its later blocks pair with the other
  lanes' (`off_reset_owed`, `off_reset_again`, `off_reset_first_take`,
  `off_reset_last_take`, `off_reset_offered`).
- A lane that takes over all traffic after a reset starts in step at
  `T` = 0 and resynchronizes from the `APPLY` at another `T`
  (`first_takeover`).
- The block latency holds with a lane switched off one block behind
  (`lag_latency`, `lag_lead_latency`).
- Lanes active after a compute reset no longer take blocks as cut off
  (H14, `active_reset_cut`, `active_reset_hold`).

The design review lists the fifteen faults of the repair (H1 to H15), all
mended, all but one with a test. The interface gives the rules that changed
(Blocks and symbols, Acceptance and latency, Resynchronization, the
`REVISION` table), among them what the framer must still offer a lane that
is off after a compute reset.

CI (`.ci/run`, fresh clone, empty HOME) on 8ca6104: 16 passed, 0 failed,
in 48 minutes 32 seconds while run 65 shared the machine (the runs before
took 17 to 19 minutes alone): each part's function checks (bench 16 of 16,
coverage 100% of lines and 99.8% of branches, mutants 29 of 30 and 18 of
20 on the 16-line parts, 30 of 30 and 18 of 20 on the 12-line part), the
`main_valid` proof, each part's flow through placement with its floorplan
and early sign-off, the four-state checks and the 16-line parts' pins.

### Targets and results, run 65

| Target (slow corner, 1.08 V, 125 C, 5% OCV) | Required | 16-line, release 1.7 | 12-line, release 1.4 | 160 MHz grade, release 1.5 |
|---|---|---|---|---|
| Compute clock, setup | 140 MHz (160 MHz for the grade), WNS >= 0 | +0.370 ns (+1.114 typical, +1.518 fast) | +0.228 ns (+1.100 typical, +1.512 fast) | +0.153 ns (+0.883 typical, +1.252 fast) |
| Hold, both modes | >= 0 at slow, typical and fast | +0.152 slow, +0.114 typical, +0.050 fast; shift +0.050 fast | +0.060 slow, +0.189 typical, +0.056 fast; shift +0.056 fast | +0.092 slow, +0.082 typical, +0.021 fast; shift +0.019 fast |
| Clock slew, port-register skew | 150 ps, 0.5 ns | 100.6 ps; 0.267 ns | 95.5 ps; 0.411 ns | 102.2 ps; 0.445 ns |
| Reset clears (judged groups, `make reset-clear-timing`) | >= 0 at slow and fast | worst +0.378 ns (fast hold, control reset into the compute domain) | worst +0.250 ns | worst +0.404 ns |
| Throughput | >= 445.312 M line-tones/s (333.984 on the 12-line part) | 539.8 | 404.9 | 616.9 |
| Lane latency, block latency | <= 9 cycles | 7, 8 | 7, 8 | 7, 8 |
| Idle standard-cell power | <= 15% of full load | 8.4% (3.468 of 41.210 mW, typical corner) | 10.7% (3.213 of 30.053 mW) | 8.2% (3.921 of 47.769 mW) |
| Quarter-load standard-cell power, one line a lane | <= 40% of full load | 37.1% (15.272 mW) | 39.7% (11.941 mW) | 37.2% (17.781 mW) |
| Flops behind clock gates | >= 90% | 96.8% (4,780 of 4,937, spares included) | 96.6% (3,718 of 3,848) | 96.8% (4,790 of 4,947) |
| Outline | 1.5:1, long edges N/S; die at most 1,823,454 um2 (1,445,301 on the 12-line part) | 1,646.4 x 1,107.54 um, release 1.3's; all 672 pin shapes equal | 1,464.96 x 986.58 um, release 1.0's | release 1.3's; all 672 pin shapes equal |
| Signal layers | Metal1 to Metal5, TopMetal2 unused | met | met | met |
| Static IR drop | <= 0.5% per rail for the block, fed at the chip's TopMetal2 crossings | 0.075% (0.895 mV) | 0.072% (0.865 mV) | 0.067% (0.806 mV) |
| Placed cells | about 32,000 (25,000, 33,000), estimates | 34,904, 778 of them spare cells | 26,219, 580 spare | 36,022, 889 spare |
| DRC, LVS | clean | 0 DRC violations, LVS clean | 0, clean | 0, clean |
| Coverage (sign-off, run 65) | 90% lines and branches | 100% lines, 99.8% branches | 100%, 99.8% | 100%, 99.8% |
| Mutants (sign-off, run 65) | 85% of all, 70% in control | 29 of 30 (96.7%), 18 of 20 (90%) | 30 of 30, 18 of 20 | 29 of 30, 18 of 20 |

Power is at the typical corner, from the bench's activity on the routed
netlist; the SRAMs' share (31.3 mW of the 16-line part's full load) rests
on their typical-only models and is an estimate. The quarter loads are
lines 0, 4, 8 and 12 (0, 4 and 8 on the 12-line part).

`runs/runs.csv` lists every run, and each run that decided something has
its record in `runs/`. `signoff/pending` lists the open sign-off items, one a
row with its cause; it has none.

### Closed

- Every part signed off from one `make signoff` of 8ca6104 (run 65), with
  every target met, and `make signoff` reports a part as passed only on
  SIGNOFF PASS with every project check passed
  (`scripts/signoff_verdict.py`).
- A configuration is adopted at block `T` also when its `APPLY` reaches
  the compute side as a waiting lane is granted its buffer (design review
  H15, `apply_on_grant`, `apply_on_grant_steady`, `apply_on_restart`,
  `apply_on_first_start`). This was the fault behind an `APPLY` with an
  unused `T` once seen adopted at once.
- Lanes active after a compute reset no longer take blocks as cut off
  (design review H14, `active_reset_cut`, `active_reset_hold`).
- The six faults of the lanes and the block tracker, and the three that
  the review of the repair found, each with its test (above and in
  `doc/design_review.rst`, F1 to F3). Every part's bench passes its 16
  lines.
- The grade's hand-off SDC: `make views` writes each part's
  `_func.sdc` with its own period in the file, and `make check-views`
  reads the file handed off with no environment and holds its periods and
  budgets to the part's (6.25 ns, 12.5 ns and the 4.063 ns precoder budget
  on the grade; seen failing on a 7.142 ns copy).
- The clears of a one-domain reset are timed with the registers' clear
  arcs on, at both corners, by `make reset-clear-timing`, and the flow
  repairs them from the clock tree on. The groups that it judges met on
  all three parts (specification, section Clocks, with the table). Sign-off
  leaves the clear arcs out, as the timer does by default.
- The interface: the window read latency corrected, and the rules on
  `ERROR` clears, counters in a control reset, no configuration since the
  control reset, a payload word in every symbol, restart symbols 8 apart,
  the first block after `rst_n`, an abandoned pair, writes in flight at a
  compute reset and a descriptor with both errors made explicit.
- The `main_valid` mutant (lane 0's `main_valid` without its reset) is
  proved equivalent from reset in functional mode by `make
  prove-main-valid`, on the repaired lane and tracker, and the proof fails
  as it must on `main_valid` stuck at 1 (CI). The step from the lane and
  the tracker to the whole top is an argument, not a machine check.
- The three releases of run 65 repeat: run 64 (d63143f) gave the same
  16-line and 12-line digests, and its grade with the ECO fix the same
  grade digest.
- The three releases of run 51 repeat: run 53 built them again from one commit and
  every GDS digest equals run 51's (`make check-release`). The releases
  before stay rebuildable from their commits: 1.2, 1.3, the 12-line part's
  1.0 and the grade's 1.1 (`make release-...`, below); not rebuilt this
  time.
- The faults of the second repair, H1 to H15 of the design review, each
  but H13 with a bench test that fails on the RTL before its mend; every
  part's bench passes its 16 items in run 65.

### Open

- A lane that ran traffic before both resets and is switched on beside
  running lanes after them failed a trial bench part (`off_reset_fresh`,
  on no bench line): its bank writes from slot 2 of its first block did
  not match. Whether the RTL or the bench is at fault is not known.
- The records of a compute reset count the blocks that the framer must
  still offer a lane that is off after it, and the interface states that
  rule. Two of its cases have no bench test: a block that another lane
  took in the cycle before the reset (design review H12), and an `APPLY`
  that reaches the compute side around the reset (H13).
- Surviving mutants in sign-off's sample (run 65; 29 of 30 and 18
  of 20 on the 16-line part and the grade, 30 of 30 and 18 of 20 on the
  12-line part): `leave_start` in the start symbol's select, argued
  equivalent in `runs/51-releases-1-4-1-1-1-2.rst`; `closing[~last_opened]`
  stuck at 0 in the close grant, with neither a test nor a written
  argument; and `main_valid` without its reset, proved by `make
  prove-main-valid`.
- The bench draws each lane's random stream over all the tests of a bench
  line, so a test appended to a line changes the streams of the tests
  before it on lanes 1 and up. On the 12-line part, both tests of 927addb
  on one line made `off_reset_lag_take` fail its own check; they stand on
  two lines where every test passes on all three parts. What a test
  exercises therefore depends on its line.
- The four tests of H15 hit the fault at one to five of their 20 offsets,
  with 7 to 9 cycles to spare on each side. A change that moves the grant
  by more than that would leave them passing without reaching the fault.
  `apply_on_grant_steady` sets the grant's phase with a framer hold rather
  than at a random point of traffic, and in `apply_on_restart` and
  `apply_on_first_start` the framer, not the lanes' discarding, decides
  when the restart block is offered. A lane switched on in the first
  cycle of a new `T` has no test.
- The grade's ECO kept round 1, with hold +0.021 ns at the ECO's
  extraction against the stage's own target of 0.03 ns (sign-off: +0.019
  ns in shift at fast, limit 0). Its port-register skew is 0.445 ns
  against 0.5 ns, and the 12-line part's quarter load is 39.7% against 40%
  (run 65).
- The lane latency does not hold at the first block 0 after a wrong block
  or symbol number where a lane discards stale payload words one a cycle
  (interface, Acceptance and latency); the bench leaves that block untimed.
- The compute reset's clears reach the order table's SRAM later than one
  period allows (-3.11 ns at slow on the 16-line part in run 65, at
  the SRAM's `A_MEN`), and the clears of the output port registers
  reach the pins after their budgets (-4.08 ns at `pc_tone` on the 16-line
  part at slow, -0.32 ns at fast, run 65). In the cycle in which the
  compute reset asserts, the order table's SRAM can see a read or write
  enable change inside its setup window, and the precoder, the framer and
  the control port can see an output change inside theirs. The flow leaves
  these paths to this list, and `make reset-clear-timing` shows them
  without judging them.
- The lone-tone rule has not been checked against the bit conversion of
  ITU-T G.993.2, whose text is not on this machine; neither have the
  model's constellation tables for b = 3 and odd b >= 5, typed in from
  memory of the standard.
- `symbol_start_flag`, which kills the mutant of `skip` in the payload
  buffer's `last_consumed`, needs unused bits in the two tlast words before
  the symbols that it measures; it prints them and does not require them.
- An `APPLY`, or a control reset, that reaches the compute side at the
  edge at which the compute domain leaves reset takes effect one cycle
  later (design review F4, stated in the interface).
- Power rests on the bench's activity, and the SRAMs' on their typical
  model (an estimate); the macros' power at other corners was not run.
- The kit's extra DRC rules run in `make signoff` but not in a
  `--release`, which leaves them out at this size; density rules are not
  run by sign-off.
- Release 1.0 of the grade cannot be rebuilt byte for byte (run 44); its
  digest stays recorded.
- Release 1.3 changed Metal1 to Metal5 and Via1 to Via4; the aim of
  Metal1 to Metal3 only was not met (`runs/31-release-1-3.rst`).
- The figures of the integration notes and of the specification that name
  an older run (clock insertion, IR by feed alignment, cell counts of
  release 1.2, the 12-line part's tree) were not measured again on run 65;
  most of the integration notes' figures are run 51's.
- The chip's own drop in TopMetal2 and TopVia2 is estimated, not measured
  (`runs/23-ir-chip-feed.rst`).

## Rebuilding each release

| Part and release | How to rebuild it |
|---|---|
| `dmt_encoder` 1.7, `dmt_encoder_l12` 1.4, `dmt_encoder_f160` 1.5 | `make signoff` here (every part's flow to its repaired layout at 4 threads, views, `signoff` with `--record` and every project check), then `make check-release PART=...`, which holds each GDS to `eco/PART_release_N.gds.sha256` (`7ba07477...cbf02a`, `77e20766...bc7b95`, `2717e333...24aeeb`, the stream's dates zeroed) |
| `dmt_encoder` 1.6, `dmt_encoder_l12` 1.3, `dmt_encoder_f160` 1.4 | Check out b318256 and run `make signoff` there, then `make check-release PART=...` there, which holds each GDS to its `eco/PART_release_N.gds.sha256` (`67b33ca6...e10788`, `913fbb01...a875f1`, `365d131c...c42d8b`) |
| `dmt_encoder_f160` 1.3 | Check out 5da45dc and run `make signoff` there (the grade's flow to its repaired layout at 4 threads, views, `signoff` with `--record` and every project check), then `make check-release PART=dmt_encoder_f160`, which holds its GDS to `eco/dmt_encoder_f160_release_1_3.gds.sha256` (`bdaae02c...e267e`, the stream's dates zeroed) |
| `dmt_encoder` 1.4, `dmt_encoder_l12` 1.1, `dmt_encoder_f160` 1.2 | Check out e2c74d7, make `build/` (its `make signoff` does not), run `make signoff` (every part's flow to its repaired layout at 4 threads, views, `signoff` with `--record` and every project check), then `make check-release PART=...`, which holds each GDS to `eco/PART_release_N.gds.sha256` (`bdd834e4...c961da`, `a67d1abd...349706`, `b976650f...0b556ac`, the stream's dates zeroed) |
| `dmt_encoder_f160` 1.1 | `make release-f160-1.1` here: a tree of commit da68f5e in `build/release-f160-1.1`, built to its repaired GDS and held to `eco/dmt_encoder_f160_release_1_1.gds.sha256` (`218ac261...6fcc19`) |
| `dmt_encoder_f160` 1.0 | Not rebuilt byte for byte: a build of commit 22ac7f1 gives another layout (run 44). The digest that run 41 signed off is in `eco/dmt_encoder_f160_release_1_0.gds.sha256` |
| `dmt_encoder_l12` 1.0 | `make release-l12-1.0` here: a tree of commit 3a0edc2, held to `eco/dmt_encoder_l12_release_1_0.gds.sha256` |
| `dmt_encoder` 1.3 | `make release-1.3` here: a tree of commit 0b480c4, release 1.2 rebuilt inside it, the metal-only change, held to `eco/release_1_3.gds.sha256` |
| `dmt_encoder` 1.2 | `make release-1.2` here: a tree of commit dac5c69, held to `eco/release_1_2.gds.sha256` |
| `dmt_encoder` 1.0, 1.1 | Check out 799ad0e or 6d6d492 and run `make signoff` |

The releases before 1.4 are rebuilt at 8 threads, the count that their
records were made with, and the later ones at 4, since the router repeats
exactly only at a fixed count. Each release's sign-off is its own commit's
`make signoff`. The scripts and patches of earlier releases that the
current layouts do not use stay in the tree outside the build and CI:
`eco/release_1_3.patch` and the metal-only flow of release 1.3 run in a
tree of commit 0b480c4 (`make release-1.3`), and the release targets above
build each older release from the commit that the table names.

## Using the repository

Every flow target takes `PART=dmt_encoder` (the default),
`PART=dmt_encoder_l12` or `PART=dmt_encoder_f160`.

| Command | What it does |
|---|---|
| `make ci` | The test command, as CI runs it (`.ci/run`): the model's known-answer test, `signoff run --only lock,design,bench,coverage,mutants` for each part, the `main_valid` proof, each part's flow through placement with its floorplan and scan checks, `signoff run --early` on each placed database, the four-state reset check of each synthesized netlist, and the two 16-line parts' pins against release 1.3's |
| `make place` | Synthesis, floorplan, scan replacement, power grid, placement with the capture and output registers at their pins, spare clusters, first chain stitching, tie sharing, and the layout and congestion pictures |
| `make final` | Clock trees, chains stitched again along the tree, routing, fill and GDS |
| `make eco` | Post-route repair of slew, capacitance, setup and hold at the routed extraction, new routes for the changed nets, fill and GDS, as the flow variant `eco` |
| `make extract` | Extraction of the final database at both corners as sign-off extracts it, and each corner's worst paths |
| `make unit-image` | The picture above, from the final database |
| `make path-classes` | The worst setup path of each path class at the slow corner on the placed, tree and routed databases, as the specification's timing budgets give them |
| `make reset-clear-timing` | The paths through the registers' clear arcs at slow and fast on the routed extraction, judged by group; fails on a negative slack or a group with no path |
| `make views`, `make check-views` | Hand-off views in `build/views/PART` (Liberty of functional and shift mode at both corners, the functional SDC with the part's period), and their check |
| `make chip-feed` | The IR check's feed points (`signoff/PART.feed.toml`) where the chip's TopMetal2 grid crosses the straps |
| `make check-release` | The part's repaired GDS against its release's digest |
| `make release-1.2`, `make release-1.3`, `make release-l12-1.0`, `make release-f160-1.1` | Rebuild a release before 1.4 from its commit and check its GDS digest |
| `make check-pins`, `make check-placed-pins` | A 16-line part's abstract, or its placed database's, against release 1.3's pin table; `make release-1.3-pins` writes the table from the rebuilt release 1.3 |
| `make prove-main-valid` | The proof that the `main_valid` mutant is equivalent from reset in functional mode, and its failure on a wrong variant |
| `make signoff` | Signs off all three parts from an empty build folder, side by side: each part's flow, views, sign-off and project checks, and the 16-line parts' pins against release 1.3's. A part is reported as signed off only when the verdict is SIGNOFF PASS and every project check passed; any other part is reported NOT signed off with its failed steps |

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
| `scripts/gds_digest.py`, `make check-release`, `make check-release-1.2`, `make check-release-1.3`, `make check-release-f160-1.1` | SHA-256 of a GDS with the stream's dates zeroed, against each release's record | a GDS cut short; run 27's GDS against release 1.2's digest; run 44's GDS against the grade's release 1.1 |
| `flow/checks.tcl` | After detailed placement: no net named like a cell; every logic cell within the spare reach | run 27's final database, with 140 such nets |
| `flow/spares.tcl` | Every register with a spare flop of its own clock within the reach | the 12-line north band with every spare flop on `clk` (a `fabric_clk` register out of reach) |
| `scripts/signoff_verdict.py` | The verdict in a sign-off run's `report.json`: passes on SIGNOFF PASS only, and lists the checks that did not pass | run 61's 16-line report (SIGNOFF FAIL on a pending row) and a PARTIAL report of an `--only lock` run |
| `scripts/check_pins.sh`, `scripts/lef_pins.py` | Every pin shape (name, layer, rectangle) and the outline of a 16-line part's abstract against release 1.3's table | release 1.3's abstract with `pc_data[0]` moved by 0.42 um; run 39's grade layout (260 lines) |
| `scripts/prove_main_valid_reset.tcl` | The `main_valid` mutant equivalent from reset in functional mode (Yosys induction on the lane and the block tracker) | `main_valid` stuck at 1 (outputs differ within 8 cycles); a tracker harness that also masked `block_banked` |
| `scripts/path_classes.tcl` | The worst setup path of each class at one stage; fails when the worst path of all falls in no class | run 41's routed database with the bit extractor's class left out (`SKIP_CLASS=extractor`) |
| `scripts/reset_clear_timing.tcl` | The paths through the registers' clear arcs, one corner a session on the routed extraction: each reset into the other domain and the control reset into the order table's SRAM in one period, each reset into its own domain in two | the grade's placement before the configuration in force became a register (-3.4 ns); run 51's 12-line layout with a tie cell named like the synchronizer's flop |
| `scripts/check_view_sdc.tcl` | The functional SDC handed off, read with no `CLOCK_PERIOD`: clock periods and port budgets against the part's period | a 7.142 ns copy as the grade's file |
| `scripts/check_views.tcl` | Every port arc of the Liberty views, functional and shift, against flat timing of the routed block in the same mode, within 3 ps (scan ports in shift within 10 ps) | a slow view with the setup of `pc_ready` raised by 50 ps; a hold arc deleted; a shift view with the setup of `scan_in[0]` raised by 50 ps |

The design is one flat level, so flat timing across a hierarchy does not
arise.

## Documents

- `doc/spec.rst`: the specification, with the floorplan, clocking and budgets, and sections on the 12-line part and the 160 MHz grade.
- `doc/interface.rst`: everything seen at the ports and registers, for both parts and the grade.
- `doc/integration.rst`: pins, power, clocks, port timing, resets, scan and the hand-off views, for the chip, for both parts and the grade.
- `doc/design_review.rst`: the reviews of the plan, of the 12-line part and of the 160 MHz grade, and the tests that cover them.
- `runs/`: the table of runs and a record of each run that decided something.
