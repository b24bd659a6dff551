# Bourget-RDP

Bourget-RDP is the range-Doppler correlator of a 77 GHz corner-radar SoC. It
correlates a dwell of 4,350 complex samples against the 4,095-chip code that
was sent, forms the 16 segment sums of each of 256 range lags, combines them
under eight Doppler hypotheses and streams out the strongest hypothesis of
each range bin. The block is one flat level, `rdp`, in IHP SG13G2, with eight
SRAM macros and 8 parallel lags, closed at 7.5 ns on `core_clk` at the slow
corner, as a 160 MHz grade at 6.25 ns, as a low-power derivative with
register groups behind clock gates of their own, as the derivative's
spare-cell base, whose spare groups allow a later fix in the metal layers
alone, as a compact derivative in 2,100 x 1,000 um for a second slot, and
as a memory derivative on four sample SRAMs in 2,100 x 880 um. From
release 1.3 on, the workload power is above its goal once the SRAMs'
accesses are counted with their joint pin states. The Bourget-RDP specification,
the Bourget-RDP interface (ports and registers), the integration notes and
the review table of the plan are in `doc/`.

![Routed block](runs/img/final.png)

The picture shows the routed block: the six sample SRAMs in three rows along
the north edge, the two turned sum SRAMs in the north-west, and the logic and
its routing south of them, over the stream pins on the south edge. The
hatched strip in the east is the filler cells of the east corridor, which
the placer leaves empty (specification, section 9.3). Where each unit was
placed is drawn in `runs/img/unit_placement.png`, and the routed 160 MHz
grade and low-power derivative, on the same floorplan, in
`runs/img/grade160_final.png` and `runs/img/lp_final.png`. The compact
derivative of release 1.6, in its smaller outline, and the memory
derivative of release 1.7, with two sample rows, are below.

![Routed compact derivative](runs/img/compact_final.png)

![Routed memory derivative](runs/img/mem_final.png)

## Status

Releases 1.0 to 1.2 are signed off. Releases 1.3 to 1.7 are built and
checked but **not signed off on power**. Sign-off's power check passes
releases 1.3 to 1.6, but it weighs each SRAM clock edge by the product of
the enable, write and read duties, as if they were independent, and so
counts the SRAMs' accesses at a half to a fifth of their rate. With the
macros' joint pin states (`make sram-power`, the project's own check that
stands in for that part of the analysis) the workload of releases 1.3 to
1.7 takes 55.65 to 57.06 mW against the goal of at most 51.0 mW, and
release 1.1's baseline 69.29 mW (specification, section 13.9; run record
`sram_power`). The miss stands in `signoff/pending` as a `tool:` row
under `sram_power`, and `make signoff` and `make release` fail on it.
Each release is named by its commit; the repository carries no release
tags.

- **Release 1.7**, commit d1f6e43, is the memory derivative of release
  1.6: release 1.6's function (release 1.5's patched sources with one patch
  of its own, `mem/store.patch`, checked by digest in `mem/sources.sha256`)
  with the sample store on four macros, pair 0 on two 512x64 for beats 0 to
  511 and pair 1 on two 64x64 for beats 512 to 543 (401,183 um2 of sample
  macros, 28% less), synthesized and routed anew in `build/mem` in a die of
  2,100 x 880 um (1,848,000 um2, 12.0% below release 1.6), placed at
  61.26%, with 32 spare groups, one of them on `axi_clk` (5,690 um2;
  `mem/spare_plan.txt`). Its sign-off, `signoff/rdp_mem.toml`, passes
  every check but the power goal: the workload takes 53.27 mW against at
  most 51.0 mW, 16.91 mW of it in the SRAMs (57.06 mW and 20.71 mW with
  the joint SRAM states), and the goal stays open in `signoff/pending`
  after three attempts, so **release 1.7 is not signed off**
  (specification, section 17; integration notes, section 10; run
  records `mem_memories`, `mem_floorplan`, `mem_spares`, `mem_read_path`,
  `mem_closure`, `mem_bench` and `release_1_7`).

- **Release 1.6**, commit 7e12313, is the compact derivative of release 1.5 for a second
  slot: release 1.5's function, from release 1.5's patched RTL, model,
  cases and bench, which make checks by digest (`compact/sources.sha256`),
  in a die of 2,100 x 1,000 um (2,100,000 um2, 14.8% below release 1.5),
  placed at 62.5% and routed anew in `build/compact` with 36 spare groups
  of 13 cells, each with a delay cell and one clock, two of them on
  `axi_clk` (6,401 um2; `compact/spare_plan.txt`). The south pins keep
  release 1.5's places, the 121 west pins their order below the sum SRAMs.
  It passes its sign-off, `signoff/rdp_compact.toml`, but takes 56.44 mW
  with the joint SRAM states, so **release 1.6 is not signed off on
  power** (specification, sections 13.9 and 16; integration notes, section
  9; run records `compact_floorplan`, `compact_spares`, `compact_closure`,
  `release_1_6` and `sram_power`).

- **Release 1.5**, commit 8511485, is release 1.4 changed in the metal
  and via layers alone: it adds STATUS.DETECTED (offset 0x04, bit 4, 1 when
  a result word of the last finished dwell carried DETECT) from 14 spare
  cells of groups 1, 13 and 14, wired as `meco/mapping.txt` names them.
  Every cell of release 1.4 keeps its master, place and orientation, and
  only the Metal1 to Metal4 and Via1 to Via3 masks change. The change's
  RTL, model and bench are one patch, `meco/detected.patch`, on release
  1.3's. It passes its sign-off, `signoff/rdp_meco.toml`, but takes
  56.48 mW with the joint SRAM states, so **release 1.5 is not signed off
  on power** (specification, sections 13.9 and 15; interface, section 4.3;
  integration notes, section 8; run records `meco_change`, `meco_paths`,
  `meco_review`, `release_1_5` and `sram_power`).
  Its layout is the one first built and signed off on commit f4b9f6c;
  8511485 adds checks for the review findings, and builds the same final
  DEF, netlist and masks.

- **Release 1.4**, commit fc85061, is the spare-cell base of release 1.3,
  the database for tape-out: release 1.3's function, RTL, bench, ports,
  pins, pin order, outline, clocks, constraints and power goal,
  implemented anew from release 1.3's synthesized netlist in
  `build/spare` with 36 spare groups of 12 cells (432 cells, 5,813 um2),
  so that a later fix can be made in the metal layers alone. Every cell
  lies within 200 um of a complete, unused group, and a spare map is
  written with the views. It passes its sign-off,
  `signoff/rdp_spare.toml`, but takes 56.49 mW with the joint SRAM
  states, so **release 1.4 is not signed off on power** (specification,
  sections 13.9 and 14; integration notes, section 7; run records
  `spare_placement`, `spare_clock_tree`, `spare_closure`, `release_1_4`
  and `sram_power`).

- **Release 1.3**, commit 26f132e, is the low-power derivative of release
  1.1: the same function, ports, pins, pin order, outline, clocks and
  constraints, with a workload power by sign-off's check of 46.49 mW
  against release 1.1's 60.12 mW (goal: at most 51.0 mW). A power patch in
  `lp/` gates the register groups that hold or move unneeded data with 46
  clock gates of their own, and writes the combiner's accumulators and the
  result FIFO in place; it is implemented anew from synthesis to GDS in
  `build/lp` and passes its sign-off, `signoff/rdp_lp.toml`. With the
  joint SRAM states it takes 55.65 mW against release 1.1's 69.29 mW, 19.7%
  less but above the goal, so **release 1.3 is not signed off on power**
  (specification, section 13; integration notes, section 6; run records
  `power_split_1_1`, `lp_power`, `lp_clock_tree`, `lp_closure` and
  `sram_power`).

- **Release 1.2**, commit a1976cd, is the 160 MHz grade of release 1.1: the
  same function, ports, pins, pin order and outline, with `core_clk` at
  6.25 ns and `axi_clk` at 12.5 ns, implemented anew from synthesis to GDS
  in `build/grade160` and signed off as `signoff/rdp_160.toml`
  (specification, section 12; integration notes, section 5). No RTL change
  was needed: synthesis for the shorter period and placement closed every
  class that release 1.1's layout missed at 6.25 ns (run records
  `grade_synth` and `grade_closure`).
- **Release 1.1**, commit d44466e, adds the detection flag: bit 25 of each
  result word is DETECT and the register THRESHOLD at 0x20 sets the
  threshold (interface, sections 3 and 4.3; specification, section 11). It
  was built as an ECO on release 1.0's routed database: 697 cells added, 70
  removed, none moved, 1,395 nets rerouted (run record `eco_detect`).
- **Release 1.0**, commit 3cbeed2, the block without the flag (run record
  `release_1_0`).

`make release` from a clean checkout of e006766, with an empty build folder
and an empty home, rebuilt and checked releases 1.0 to 1.7 as before and
gave the same sign-off verdicts: SIGNOFF PASS at the release bars on the
seven configurations of releases 1.0 to 1.6 and SIGNOFF FAIL on `rdp_mem`
(goals, the power goal). The own checks passed on all eight layouts, the
eight sets of views were read back, the resets through set and clear arcs
met setup and hold at both corners on every release, and the workload
power with joint SRAM states missed the goal on releases 1.3 to 1.7. The
run took 220 min 43 s and ended "release: not released, failed:
release-run-mem sram-power on e006766" (run record `release_checks`).

`make release` from a clean checkout of d1f6e43, with an empty build folder
and an empty home, rebuilt releases 1.0 to 1.6 and checked them against
their digests, release 1.6's final DEF and netlist against
`mem/release_1_6.sha256`, checked the memory derivative's sources against
`mem/sources.sha256`, built release 1.7, and gave SIGNOFF PASS at the
release bars on the seven released configurations (`rdp` 30 passed,
`rdp_detect` 31, `rdp_160` 31, `rdp_lp` 31, `rdp_spare` 31, `rdp_meco`
31, `rdp_compact` 31) and SIGNOFF FAIL on `rdp_mem` (30 passed; failed:
goals, the power goal), with the project's own checks passing on all eight
layouts and the eight sets of views read back, in 168 min 28 s, and ended
"release: not released, failed: release-run-mem on d1f6e43" (run record
`release_1_7`). Release 1.7 is therefore not released.

`make release` from a clean checkout of 7e12313, with an empty build folder
and an empty home, rebuilt releases 1.0 to 1.5 and checked them against
their digests, release 1.5's final DEF and netlist against
`compact/release_1_5.sha256`, checked the derivative's sources against
`compact/sources.sha256`, built release 1.6, and gave SIGNOFF PASS at the
release bars on the seven configurations (`rdp` 30 passed, `rdp_detect`
31, `rdp_160` 31, `rdp_lp` 31, `rdp_spare` 31, `rdp_meco` 31,
`rdp_compact` 31), with the project's own checks on the seven layouts and
the seven sets of views read back, in 114 min 42 s (run record
`release_1_6`).

`make release` from a clean checkout of 8511485, with an empty build folder
and an empty home, rebuilt releases 1.0 to 1.4 and checked them against
their digests, release 1.4's final DEF against `meco/release_1_4.sha256`
before the change's first stage, built release 1.5 from release 1.4's
routed database, and gave SIGNOFF PASS at the release bars on the six
configurations (`rdp` 30 passed, `rdp_detect` 31, `rdp_160` 31, `rdp_lp`
31, `rdp_spare` 31, `rdp_meco` 31), with the project's own checks on the
six layouts and the six sets of views read back, in 110 min 18 s (run
record `release_1_5`). The same target on e5f4047, before the review
checks were added, gave the same verdicts in 97 min 58 s, with release
1.5's final DEF and netlist at the same digests and no mask shape
different.

`make release` from a clean checkout of fc85061 rebuilt releases 1.0 to
1.2 and checked them against their digests, rebuilt release 1.3 and
checked its synthesized netlist and final DEF against the digests in
`spare/`, built the spare-cell base, and gave SIGNOFF PASS at the release
bars on the five configurations (`rdp` 30 passed, `rdp_detect` 31,
`rdp_160` 31, `rdp_lp` 31, `rdp_spare` 31), with the project's own checks
on the five layouts and the five sets of views read back, in 63 min 16 s
(run record `release_1_4`).

`make release` from a clean checkout of 26f132e rebuilt releases 1.0, 1.1
and 1.2, checked their final layouts and netlists against the recorded
digests, built the derivative, and gave SIGNOFF PASS at the release bars on
the four configurations (`rdp` 30 passed, `rdp_detect` 31, `rdp_160` 31,
`rdp_lp` 31), with the project's own checks on the four layouts and the
four sets of views read back (run record `release_1_3`). A lockstep of
release 1.1's RTL beside the derivative found every output port but
`scan_out` equal at every edge of the twelve runs of the bench.

`make release` from a clean checkout of a1976cd rebuilt releases 1.0 and
1.1, checked their final layouts and netlist against the recorded digests,
built the grade, and gave SIGNOFF PASS at the release bars on the three
configurations, with the project's own checks on the three layouts and the
three sets of views read back (run record `release_1_2`). `make signoff`
from a clean checkout of 19b1252 gave the same three verdicts.

`make release` from a clean checkout of d44466e rebuilt release 1.0's
database, applied the patch in `eco/detect/` to a copy of the sources,
built the ECO, and gave SIGNOFF PASS at the sign-off command's release bars
on both configurations, `signoff/rdp.toml` (release 1.0) and
`signoff/rdp_detect.toml` (release 1.1), in both modes (`func` and `shift`)
at the slow, typical and fast corners, with nothing pending and every
figure within 2% of `runs/signoff.csv`. The project's own checks (scan
shift through every chain, four-state reset, layout and clock targets)
passed on both layouts, and the 1.1 views were read back as the top would
read them (run record `release_1_1`). What changes for the top between the
two releases is in the integration notes, section 4.

The worst `axi_clk` setup path of both releases, +0.891 ns at the slow
corner, runs from `scan_in[1]` to the scan data pin of
`u_regs.s_axil_rdata[21]`: `func` times it although `scan_en` is held low
there. The worst functional register-port path is given beside it in each
table.

### Release 1.7

Figures are from the recorded sign-off run `mem_signoff` of the layout and
its own checks (run record `release_1_7`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF OPEN (29 passed; the power goal open) | `mem_signoff` |
| Outline | die at most 1,848,000 um2 | 2,100 x 880 um (aspect 2.39, against the requirements' 2:1); core 2,059.68 x 835.38 um (221 rows) | `mem_floorplan` |
| Utilization, placed | 61.7% +/- 1.0 | 61.26% | `mem_floorplan` |
| Power, workload | at most 51.0 mW | **57.06 mW with the joint SRAM states, missed**; sign-off 53.27 mW, also missed: clock network 6.83, sequential 17.96, combinational 11.57, SRAMs 16.91 mW (20.71 mW joint) | `sram_power`, `mem_closure`, `mem_signoff` |
| `core_clk` setup, `func` | 7.5 ns, WNS >= 0 | slow +0.437, typical +1.941, fast +2.494 ns, TNS 0 | `mem_signoff` |
| `axi_clk` setup, `func` | 15 ns, WNS >= 0 | slow +0.864, typical +1.548, fast +1.957 ns, TNS 0 | `mem_signoff` |
| Hold, `func` and `shift` | WNS >= 0 | `core_clk` +0.089, `axi_clk` +0.083 ns (fast), TNS 0 | `mem_signoff` |
| `core_clk` / `axi_clk` setup, `shift` | 40 ns, WNS >= 0 | slow +7.571 / +12.137 ns | `mem_signoff` |
| Pair 0's read, slow | positive | +0.452 ns with sign-off's extraction | `mem_read_path` |
| Resets through set and clear arcs | positive slack, setup and hold | setup +0.864 (AXI), +1.298 ns (core) at the slow corner; hold +0.786, +0.715 ns at the fast corner | `reset_arcs` |
| Static IR drop | at most 3% per rail | VDD 0.090% (1.08 mV), VSS 0.097% (1.16 mV) | `mem_signoff` |
| Global route | at most 40 tracks, at most 2 outside pair 0's mouths | 3 tracks, all at pair 0's west mouth | `mem_floorplan` |
| DRC, LVS | clean | 0 router violations, sign-off DRC and LVS pass | `mem_signoff` |
| Spares | at most 6,500 um2; three coverage rules | 32 groups, 5,690 um2; every cell within 191.0 um of a group and 193.6 um of a delay cell, every flip-flop within 194.8 (`core_clk`) and 156.0 um (`axi_clk`) of its own clock's spare flip-flop | `mem_spares` |
| Scan chains | eight, every flip-flop | 521 to 523 flip-flops, 4,175, and 4 lockup latches; shift passes | `release_1_7` |
| Bench | locked bench passes; own copies; lockstep | design file's runs and the 20 runs with the copies pass; release 1.5 in lockstep, 13 ports equal at every edge; locked checkers fail as recorded | `mem_bench` |
| Mutants, changed RTL | killed | 28 of 30; the two survivors (the 32-63 guard) unreachable from the ports; sign-off's 29 of 30 and 19 of 20 | `mem_bench`, `mem_signoff` |

### Release 1.6

Figures are from the recorded sign-off run `compact_signoff` and the
layout's own checks; the release run `release_1_6` repeats them.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF PASS (30 passed) | `compact_signoff` |
| Outline | die at most 2,100,000 um2, about 2:1 | 2,100 x 1,000 um; core 2,059.68 x 956.34 um (253 rows) | `compact_floorplan` |
| Utilization, placed | 62.5% +/- 1.0 | 62.53% | `compact_floorplan` |
| Power, workload | at most 51.0 mW | **56.44 mW with the joint SRAM states, missed**; sign-off 47.27 mW: clock network 8.78, sequential 19.17, combinational 12.46, SRAMs 6.86 mW (16.03 mW joint) | `sram_power`, `compact_signoff` |
| `core_clk` setup, `func` | 7.5 ns, WNS >= 0 | slow +0.818, typical +2.191, fast +2.561 ns, TNS 0 | `compact_signoff` |
| `axi_clk` setup, `func` | 15 ns, WNS >= 0 | slow +0.826, typical +1.518, fast +1.925 ns, TNS 0 | `compact_signoff` |
| Hold, `func` and `shift` | WNS >= 0 | `core_clk` +0.074, `axi_clk` +0.080 ns (fast), TNS 0 | `compact_signoff` |
| `core_clk` setup, `shift` | 40 ns, WNS >= 0 | slow +10.771, typical +13.105, fast +14.415 ns | `compact_signoff` |
| `axi_clk` setup, `shift` | 40 ns, WNS >= 0 | slow +12.340, typical +13.886, fast +14.831 ns | `compact_signoff` |
| Static IR drop | at most 3% per rail | VDD 0.132% (1.59 mV), VSS 0.116% (1.39 mV) | `compact_signoff` |
| Resets through set and clear arcs | positive slack, setup and hold | setup +1.305 (AXI), +1.149 ns (core) at the slow corner; hold +0.723, +0.686 ns at the fast corner | `reset_arcs` |
| Global route | at most 40 tracks, only at the pair 0 mouths | 11 tracks, 9 at the mouths and 2 in the sum register channel | `compact_floorplan` |
| DRC, LVS | clean | 0 router violations, sign-off DRC and LVS pass | `compact_signoff` |
| Spares | at most 6,500 um2; three coverage rules | 36 groups, 6,401 um2; every cell within 190.1 um of a group and 193.4 um of a delay cell, every flip-flop within 190.0 (`core_clk`) and 186.4 um (`axi_clk`) of its own clock's spare flip-flop | `compact_spares` |
| Scan chains | eight, every flip-flop | 541, 542, 542, 542, 541, 541, 541 and 536 cells, 4,323 flip-flops, 3 lockup latches; shift passes | `compact_closure` |
| Sources | release 1.5's patched sources | equal by digest; mutant and coverage figures are release 1.5's | `compact_signoff` |

### Release 1.5

Sign-off figures are from the release run `release_1_5`; the change's own checks are in `meco_checks` and `meco_review`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF PASS at the release bars (31 passed) | `release_1_5` |
| Metal-only | every cell of release 1.4 kept; Metal5, Via4, TopVia1, TopMetal1 kept | cells added, removed, moved, resized 0; GDS differs from release 1.4's on Metal1 to Metal4 and Via1 to Via3 alone | `meco_checks`, `meco_change` |
| Spare cells used | from complete groups near the result FIFO head and at the register block | 14 cells of groups 1, 14 (`core_clk`) and 13 (`axi_clk`); 27 nets changed (12 new, 8 routed anew, 7 with a branch spliced on) | `meco_change` |
| Power, workload | at most 51.0 mW | **56.48 mW with the joint SRAM states, missed**; sign-off 47.31 mW: clock network 8.66, sequential 19.19, combinational 12.60, SRAMs 6.87 mW (16.03 mW joint) | `sram_power`, `release_1_5` |
| Equivalence | final netlist equal to the patched RTL | EQUIVALENT; sign-off equiv and rtl PASS | `release_1_5`, `meco_checks` |
| `core_clk` setup, `func` | 7.5 ns, WNS >= 0 | slow +0.435, typical +1.711, fast +2.371 ns, TNS 0 | `release_1_5`, `meco_paths` |
| `axi_clk` setup, `func` | 15 ns, WNS >= 0 | slow +0.765, typical +1.498, fast +1.935 ns, TNS 0 | `release_1_5` |
| Hold, `func` and `shift` | WNS >= 0 | `core_clk` +0.064, `axi_clk` +0.073 ns (fast), TNS 0; new crossing +0.113 ns | `release_1_5`, `meco_paths` |
| `core_clk` setup, `shift` | 40 ns, WNS >= 0 | slow +10.913, typical +12.999, fast +14.222 ns, TNS 0 | `release_1_5` |
| `axi_clk` setup, `shift` | 40 ns, WNS >= 0 | slow +12.751, typical +14.157, fast +14.982 ns, TNS 0 | `release_1_5` |
| Static IR drop | at most 3% per rail | VDD 0.108% (1.30 mV), VSS 0.131% (1.57 mV) | `release_1_5` |
| Resets through set and clear arcs | positive slack, setup and hold | setup +0.432 (AXI), +0.403 ns (core) at the slow corner; hold +0.707, +0.813 ns at the fast corner; STATUS.DETECTED's flip-flop into `s_axil_rdata[4]` +3.317 and +0.823 ns | `reset_arcs` |
| Cells | at most 60,000 | 33,974 placed (432 spare, 14 of them used), 26,834 synthesized in the reference of the patched RTL | `release_1_5` |
| DRC, LVS | clean | 0 markers, LVS match | `release_1_5` |
| Bench, coverage, mutants | 90%; 85% and 70% | 12 runs pass; 99.66% lines, 99.57% branches; 29 of 30, 16 of 20 with the design's bench; mutants of the changed RTL 14 of 14 killed | `release_1_5`, `meco_checks` |
| Lockstep with release 1.4 | only `s_axil_rdata[4]`, only after a STATUS read that follows a detection | 12 runs pass, bit 4 inside each window equal to the dwell summary; self-test fails on four read-data faults | `meco_review` |
| Scan chains | release 1.4's | seven of 541 flip-flops and one of 534; shift passes through all eight | `meco_checks` |
| Spare coverage | release 1.5: a figure; release 1.4: every cell within 200 um | 33 complete, unused groups; 3,171 cells beyond 200 um, worst 381.5 um | `meco_change` |

### Release 1.4

Sign-off figures are from the release run `release_1_4`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF PASS (31 passed) | `release_1_4` |
| Power, workload | at most 51.0 mW | **56.49 mW with the joint SRAM states, missed**; sign-off 47.33 mW: clock network 8.66, sequential 19.21, combinational 12.60, SRAMs 6.87 mW (16.03 mW joint) | `sram_power`, `release_1_4`, `spare_clock_tree` |
| Spare groups | every cell within 200 um of a complete group; at most 6,000 um2 | 36 groups of 12 cells, 5,813 um2; 0 of 33,975 cells beyond 200 um, worst 194.4 um; 36 of 36 groups complete and unused | `release_1_4`, `spare_placement` |
| Utilization, placed | 52% +/- 1.0 | 52.86% (release 1.3: 52.62%) | `release_1_4`, `spare_placement` |
| Slot of releases 1.1 and 1.3 | same ports, pins, pin order, outline | frozen table against release 1.3: 0 changes; abstract against release 1.3: 289 pins and 346 shapes equal | `release_1_4` |
| Equivalence | placed and final netlists equal to the RTL | EQUIVALENT (final in the release run, placed in CI) | `release_1_4` |
| `core_clk` setup, `func` | 7.5 ns, WNS >= 0 | slow +0.435, typical +1.891, fast +2.476 ns, TNS 0 | `release_1_4`, `spare_closure` |
| `axi_clk` setup, `func` | 15 ns, WNS >= 0 | slow +0.763, typical +1.497, fast +1.935 ns, TNS 0 | `release_1_4` |
| Hold, `func` and `shift` | WNS >= 0 | `core_clk` +0.064, `axi_clk` +0.073 ns (fast), TNS 0 | `release_1_4` |
| `core_clk` setup, `shift` | 40 ns, WNS >= 0 | slow +10.919, typical +13.002, fast +14.223 ns, TNS 0 | `release_1_4` |
| `axi_clk` setup, `shift` | 40 ns, WNS >= 0 | slow +12.757, typical +14.161, fast +14.985 ns, TNS 0 | `release_1_4` |
| Clock tree | spare flip-flops at leaf level | 49 gates, 868 buffers, 140.2 mm of clock wire (release 1.3: 847, 134.8 mm) | `spare_clock_tree` |
| Dwell overhead | at most 700 cycles | 583 | `release_1_4` |
| Static IR drop | at most 3% per rail | VDD 0.108% (1.30 mV), VSS 0.131% (1.57 mV) | `release_1_4` |
| Resets through set and clear arcs | positive slack, setup and hold | setup +0.433 (AXI), +0.403 ns (core) at the slow corner; hold +0.706, +0.811 ns at the fast corner | `reset_arcs` |
| Cells | at most 60,000 | 33,974 placed (432 spare), 26,769 synthesized (release 1.3's netlist) | `release_1_4` |
| DRC, LVS | clean | 0 markers, LVS match | `release_1_4` |
| Coverage, mutants | 90%; 85% and 70% | release 1.3's RTL and bench: 99.65% lines, 99.56% branches; 29 of 30, 16 of 20 with the design's bench | `release_1_4` |
| Scan chains | eight, balanced, every flip-flop | seven of 541 flip-flops and one of 534, spares included; 4 lockup latches | `release_1_4` |

### Release 1.3

Sign-off figures are from the release run `release_1_3`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF PASS (31 passed) | `release_1_3` |
| Power, workload | at most 51.0 mW (release 1.1: 60.12 mW, 69.29 mW with the joint SRAM states) | **55.65 mW with the joint SRAM states, missed**; sign-off 46.49 mW: clock network 8.15, sequential 18.90, combinational 12.57, SRAMs 6.87 mW (16.03 mW joint) | `sram_power`, `release_1_3`, `lp_power` |
| Slot of release 1.1 | same ports, pins, pin order, outline | frozen table: 0 changes; abstract: 289 pins and 346 shapes equal | `release_1_3` |
| Ports against release 1.1 | every output port but `scan_out` equal at every edge | lockstep on the 12 runs of the bench: no difference | `release_1_3` |
| Equivalence | placed and final netlists equal to the RTL | EQUIVALENT (final in the release run, placed in CI) | `release_1_3` |
| `core_clk` setup, `func` | 7.5 ns, WNS >= 0 | slow +0.930, typical +1.963, fast +2.509 ns, TNS 0 | `release_1_3` |
| `axi_clk` setup, `func` | 15 ns, WNS >= 0 | slow +0.849 (scan path), typical +1.545, fast +1.958 ns, TNS 0 | `release_1_3` |
| Hold, `func` and `shift` | WNS >= 0 | `core_clk` +0.076, `axi_clk` +0.077 ns (fast), TNS 0 | `release_1_3` |
| `core_clk` setup, `shift` | 40 ns, WNS >= 0 | slow +10.945, typical +13.040, fast +14.305 ns, TNS 0 | `release_1_3` |
| `axi_clk` setup, `shift` | 40 ns, WNS >= 0 | slow +13.163, typical +14.446, fast +15.202 ns, TNS 0 | `release_1_3` |
| Clock tree | gates at the roots of their subtrees | 49 gates (46 new), 847 buffers, 134.8 mm of clock wire (release 1.1: 3, 724, 97.8 mm) | `lp_clock_tree` |
| Dwell overhead | at most 700 cycles | 583 | `release_1_3` |
| Static IR drop | at most 3% per rail | VDD 0.120% (1.44 mV), VSS 0.147% (1.77 mV) | `release_1_3` |
| Resets through set and clear arcs | positive slack, setup and hold | setup +1.034 (AXI), +0.341 ns (core) at the slow corner; hold +0.737, +0.778 ns at the fast corner | `reset_arcs` |
| Cells | at most 60,000 | 33,591 placed, 26,769 synthesized (27,512 for release 1.1) | `release_1_3`, `lp_synth` |
| DRC, LVS | clean | 0 markers, LVS match | `release_1_3` |
| Coverage | 90% lines and branches | 99.65% lines, 99.56% branches | `release_1_3` |
| Mutants | 85% and 70% caught | design's bench 96.7% (29 of 30), 80% (16 of 20), as CI counts them; with the pin and gate checkers 29 of 30, 19 of 20 | `release_1_3`, `lp_signoff` |
| Scan chains | eight, balanced | seven of 536 flip-flops and one of 533, 4 lockup latches | `release_1_3` |

### Release 1.2

Sign-off figures are from the release run `release_1_2`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF PASS (31 passed) | `release_1_2` |
| Slot of release 1.1 | same ports, pins, pin order, outline | frozen table: 0 changes; abstract: 289 pins and 346 shapes equal | `release_1_2` |
| Equivalence | placed and final netlists equal to the RTL | EQUIVALENT (final in the release run, placed in CI) | `release_1_2` |
| `core_clk` setup, `func` | 6.25 ns, WNS >= 0 | slow +0.206, typical +1.046, fast +1.486 ns, TNS 0 | `release_1_2` |
| `axi_clk` setup, `func` | 12.5 ns, WNS >= 0 | slow +1.009 (scan path), typical +1.458, fast +1.727 ns, TNS 0; worst functional register-port path +1.650 ns (`s_axil_araddr[3]` to `u_regs.s_axil_rdata[0]`) | `release_1_2` |
| Hold, `func` and `shift` | WNS >= 0 | `core_clk` +0.072, `axi_clk` +0.034 ns (fast, scan path), TNS 0; functional inputs +0.05 ns or more | `release_1_2` |
| `core_clk` setup, `shift` | 40 ns, WNS >= 0 | slow +12.710, typical +14.192, fast +15.060 ns, TNS 0 | `release_1_2` |
| `axi_clk` setup, `shift` | 40 ns, WNS >= 0 | slow +14.045, typical +14.940, fast +15.460 ns, TNS 0 | `release_1_2` |
| Lag loop, SRAM read, slow corner | positive slack | +0.205 ns and +0.482 ns with sign-off's extraction | `release_1_2`, `grade_closure` |
| Resets through set and clear arcs | positive slack, setup and hold | setup +0.445 (AXI), +1.035 ns (core) at the slow corner; hold +0.697, +0.691 ns at the fast corner | `reset_arcs` |
| Dwell overhead | at most 700 cycles | 583 (106 us at 160 MHz) | `release_1_2` |
| Static IR drop | at most 3% per rail | VDD 0.141% (1.69 mV), VSS 0.157% (1.89 mV) | `release_1_2` |
| Power, workload | no limit | 72.16 mW; 83.16 mW with the joint SRAM states | `release_1_2`, `sram_power` |
| Cells | at most 60,000 | 34,246 placed, 28,028 synthesized (27,512 for release 1.1) | `release_1_2`, `grade_synth` |
| DRC, LVS | clean | 0 markers, LVS match | `release_1_2` |
| Coverage, mutants | 90%; 85% and 70% | release 1.1's RTL and bench: 99.64% lines, 99.56% branches; 29 of 30 (96.7%), 15 of 20 in control logic (75%) | `release_1_2` |
| Scan chains | eight, balanced | 534 cells each, 4 lockup latches | `release_1_2` |

### Release 1.1

Sign-off figures are from the release run `release_1_1`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF PASS | `release_1_1` |
| ECO bounds | 0 cells moved, at most 780 added, 1,850 nets rerouted | 0 moved, 697 added, 70 removed, 1,395 nets rerouted | `release_1_1`, `eco_detect` |
| Equivalence | final netlist equal to the patched RTL | EQUIVALENT | `release_1_1` |
| `core_clk` setup, `func` | 7.5 ns, WNS >= 0 | slow +0.970, typical +1.947, fast +2.492 ns, TNS 0 | `release_1_1` |
| `axi_clk` setup, `func` | 15 ns, WNS >= 0 | slow +0.891 (scan path), typical +1.573, fast +1.975 ns, TNS 0; worst functional register-port path +2.351 ns (`s_axil_araddr[7]` to `u_regs.s_axil_rdata[21]`) | `release_1_1` |
| Hold, `func` and `shift` | WNS >= 0 | `core_clk` +0.077, `axi_clk` +0.061 ns (fast), TNS 0 | `release_1_1` |
| `core_clk` setup, `shift` | 40 ns, WNS >= 0 | slow +10.671, typical +13.100, fast +14.448 ns, TNS 0 | `release_1_1` |
| `axi_clk` setup, `shift` | 40 ns, WNS >= 0 | slow +12.046, typical +13.820, fast +14.858 ns, TNS 0 | `release_1_1` |
| New paths, slow corner | positive slack | into the new registers +0.998 ns, out of them +2.335 ns, `m_axis_tdata[25]` +2.485 ns; crossing +4.538 ns | `release_1_1`, `eco_detect` |
| Dwell overhead | at most 700 cycles | 583 | `release_1_1` |
| Static IR drop | at most 3% per rail | VDD 0.133% (1.59 mV), VSS 0.118% (1.41 mV) | `release_1_1` |
| Power, workload | no limit | 60.12 mW; 69.29 mW with the joint SRAM states | `release_1_1`, `sram_power` |
| Resets through set and clear arcs | positive slack, setup and hold | setup +0.547 (AXI), +0.796 ns (core) at the slow corner; hold +0.802, +0.739 ns at the fast corner | `reset_arcs` |
| Cells | at most 60,000 | 33,599 placed, 27,512 in a fresh synthesis of the patch | `release_1_1` |
| DRC, LVS | clean | 0 markers, LVS match | `release_1_1` |
| Coverage | 90% lines and branches | 99.64% lines, 99.56% branches | `release_1_1` |
| Mutants | 85% and 70% caught | design's bench 96.7% (29 of 30), 75% (15 of 20); with the pin checks 29 of 30, 19 of 20 | `release_1_1`, `eco_detect` |
| Scan chains | eight, balanced | 538, 538, 538, 538, 538, 538, 529 and 518 cells | `eco_detect` |

### Release 1.0

Sign-off figures are from the release run `release_1_0`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF PASS | `release_1_0` |
| Standard cells | about 30,000 (at most 60,000) | 27,006 synthesized (26,383 without buffers) | `library_revision` |
| Size parameter | nearest 30,000 cells, 4 to 16 | 8 (4 lags: 16,102, 16 lags: 50,054) | `synth_size` |
| `core_clk` setup, `func` | 7.5 ns, WNS >= 0 | slow +1.134, typical +2.073, fast +2.510 ns, TNS 0 | `release_1_0` |
| `axi_clk` setup, `func` | 15 ns, WNS >= 0 | slow +0.891 (scan path), typical +1.574, fast +1.975 ns, TNS 0; worst functional register-port path +3.662 ns (`s_axil_araddr[5]` to `u_regs.s_axil_rdata[5]`) | `release_1_0`, `release_1_1` |
| Hold, `func` | WNS >= 0 | `core_clk` +0.072, `axi_clk` +0.069 ns (fast), TNS 0 | `release_1_0` |
| `core_clk` setup, `shift` | 40 ns, WNS >= 0 | slow +11.948, typical +13.838, fast +14.870 ns, TNS 0 | `release_1_0` |
| `axi_clk` setup, `shift` | 40 ns, WNS >= 0 | slow +13.474, typical +14.629, fast +15.320 ns, TNS 0 | `release_1_0` |
| Hold, `shift` | WNS >= 0 | `core_clk` +0.072, `axi_clk` +0.069 ns (fast), TNS 0 | `release_1_0` |
| Lag loop, routed, slow corner | positive slack | +1.226 ns with sign-off's extraction (SRAM read path +1.558 ns) | `release_1_0` |
| Placed WNS on `core_clk` | no worse than -0.375 ns | +1.141 ns (TNS 0), `axi_clk` +1.654 ns | `placement_units` |
| Dwell overhead | at most 700 cycles | 583 (N = 16,967 at L = 8) | `release_1_0` |
| Static IR drop | at most 3% per rail | VDD 0.133% (1.59 mV), VSS 0.118% (1.41 mV) | `release_1_0` |
| Power, workload | no limit | 59.49 mW; 68.66 mW with the joint SRAM states | `release_1_0`, `sram_power` |
| Resets through set and clear arcs | positive slack, setup and hold | setup +1.166 (AXI), +1.386 ns (core) at the slow corner; hold +0.760, +0.746 ns at the fast corner | `reset_arcs` |
| Utilization at freeze | 52% | 52.43% at freeze, 52.2% on the netlist signed off | `rtl_freeze`, `placement_units` |
| Outline | about 2:1, long edges north and south | 2,200 x 1,120 um (1.96) | `rtl_freeze` |
| South pin order | as the order file | 166 pins in order | `release_1_0`, `views_read_back` |
| DRC, LVS | clean | 0 markers (extra rules in `closure_second`), LVS match | `release_1_0` |
| Coverage | 90% lines and branches | 99.63% lines, 99.52% branches | `release_1_0` |
| Mutants | 85% and 70% caught | design's bench 96.7% (29 of 30), 75% (15 of 20); with the pin checks (CI) 29 of 30, 19 of 20 | `release_1_0`, `mutants_second` |

The RTL was frozen at commit 7f268f4 (run record `rtl_freeze`) and has not
changed since; release 1.1's change lives in the patch in `eco/detect/`,
which make applies to a copy under `build/`, and release 1.2 builds the same
patched copy. The block is flat, so the flat timing that the requirements
ask for across a hierarchy is the sign-off command's own timing of this
level.

Open points, for every release unless named:

- Releases 1.3 to 1.7: the workload power with the joint SRAM states is
  55.65, 56.49, 56.48, 56.44 and 57.06 mW against the goal of at most
  51.0 mW, where sign-off's own analysis gives 46.49 to 53.27 mW. The SRAMs'
  accesses follow from the function, and no layout of releases 1.3 to 1.6
  was changed for it; smaller clock-tree leaves, the largest layout saving
  found on release 1.7, gave 1.49 mW (run records `sram_power` and
  `mem_closure`). The miss is open in `signoff/pending` (`sram_power`,
  a `tool:` row), and release 1.7's sign-off goal
  (`rdp_mem:goals:power_mw`, 53.27 mW) as well. `make signoff` and `make
  release` fail on both. The check corrects the SRAM clock pins' share
  alone; the other SRAM pins' internal power, 0.02 to 0.07 mW a macro,
  keeps sign-off's weighting. The static drop was not analysed at the
  corrected power.
- Release 1.7: the outline's aspect of 2.39 departs from the requirements'
  2:1, as the derivative's plan sets it, and no narrower die was placed;
  the layout check holds the derivative to 2.3 to 2.5. One `axi_clk` spare
  group serves the register block with a margin that holds for this
  placement alone, and the `core_clk` own-clock margin is 5.2 um. The west
  pin pitch of 1.68 um, the removed rows and the mouth boxes have no
  bad-input case (review rows N4, N8, N9 and N10).

- Release 1.6: the global route before detailed routing ends with 11
  tracks of overflow, within the 40 allowed, but 2 of them lie in the sum
  register channel beside `SUM_A`'s pins, outside the pair 0 mouths to
  which the gate limits overflow; an earlier attempt had them at the read
  channel's west end. Six attempts and two withdrawn trials moved them but
  did not clear them, and detailed routing ended with 0 violations each
  time (review rows C1 and D6, run record `compact_floorplan`).
- Release 1.6: two spare flip-flops serve the 155 `axi_clk` flip-flops,
  with 13.6 um of margin on the own-clock rule on the final DEF; the read
  channel takes 10 of the 36 groups in pairs, and the budget left no room
  for a third `axi_clk` group or for sample rows further east (review rows
  D5 and D8, run record `compact_spares`). The pin places of the west
  edge, the removed rows and the density setting have no bad-input case in
  the floorplan check's self-test, and the supply straps' places are not
  compared with release 1.5's (review rows D2 and D9).

- Mutant 93 (the code generator's step enable stuck at 1) survives, and no
  proof of its equivalence finished (run record `mutants_second`). A
  release counts the design's own bench alone, because the pin checks stand
  in an extra bench, and there mutants 90, 94, 102 and 109 survive too
  (15 of 20 in control logic at release 1.0).
- The block carries no fill, and sign-off's DRC runs without the kit's
  density rules. `make density-probe` runs them on release 1.5's GDS: every
  metal and Activ lie below their minimum density, so the top must fill
  over the block (run record `meco_review`).
- The hand-off parasitics are the router's extraction scaled by 1.12 and
  0.88 for the slow and fast corners, as sign-off treats the kit's nominal
  rules.
- The clock-pin skew bound of 0.2 ns must be checked at the top (integration
  notes, section 3.1).
- Release 1.1: the sweep of the AXI reset's entry edge around an automatic
  re-arm (review row E3) was not run on the bench; only its path through
  THRESHOLD's set arcs was timed (+2.827 ns at the slow corner, run record
  `eco_detect`).
- Release 1.1: the 1.0 DEF that the ECO starts from is checked against a
  digest of the rebuild made in the same session, not against files kept
  from the release 1.0 run.
- Release 1.2: the SRAM read path's +0.482 ns includes 0.230 ns by which
  its landing register is clocked after the macro; with aligned clocks it
  would keep about +0.25 ns (specification, section 12.2.2).
- Release 1.3: mutants 14, 90, 93, 94 and 104 survive the design's bench,
  which is locked (29 of 30, 16 of 20 in control logic); with the pin and
  gate checkers only 14 and 93 survive. The lockstep runs on the RTL only,
  and no mutant run sees it (review row P7). Power was judged on routed
  layouts only, and the eight hypothesis subtrees of a lane overlap, which
  added 37 mm of clock wire (run record `lp_clock_tree`).
- Release 1.4: 262 of 4,130 `core_clk` flip-flops and 2 of 155 `axi_clk`
  flip-flops have no spare flip-flop of their own clock within 200 um, and
  the groups carry no delay cell for a metal-only hold fix (review rows S6
  and S10). Release 1.5 made the first metal-only change and signed it off
  with placement frozen (review row S8).
  The base's worst `core_clk` setup slack is 0.5 ns below release 1.3's,
  with no class missed (run record `spare_closure`).
- Release 1.5: the coverage of the 33 groups left is a figure, not a bar:
  3,171 cells lie beyond 200 um of a complete, unused group (worst
  381.5 um), against none on release 1.4, and by cell type 2,791 cells lie
  beyond 200 um of a free spare flip-flop and 3,084 of a free multiplexer
  (run records `meco_change` and `meco_review`). The accepted-word net's
  paths lost 0.31 ns to its branch, which lowers the worst `core_clk`
  setup slack at the typical and fast corners, and the setup time of
  `s_axil_arvalid` in the timing models grew by up to 0.84 ns at the slow
  corner (integration notes, section 8). Release 1.1's locked bench passes
  4 of its 12 runs on release 1.5; the other 8 stop at the first STATUS
  read after a detection, which differs in bit 4 alone, so the checks
  behind that read do not run there. The reset sweep around the TLAST edge
  does not check BUSY and ARMED there (review row R4). The block has no
  metal fill, and the kit's density rules fail on it (run record
  `meco_review`).
- Release 1.2: no gate-level run with delays of a reset at the arming edge,
  and no sweep of the skew between the two reset pins, was made (review
  rows G8 and G16). The resets' paths through set and clear arcs are timed
  by the project's reset-arc check on every release, since sign-off leaves
  those arcs out.

## Tools

The project needs the installed `signoff` command, which is its sign-off,
and the synthesis, layout, simulation and equivalence tools listed in
`tools/`, with their versions and the step that each runs. Where sign-off
cannot judge a target, a small check of the project's own stands in and
`signoff/pending` says so: the resets' paths through set and clear arcs,
which sign-off's timing leaves out (`make reset-arcs-released`), and the
SRAMs' share of the workload power, which its analysis weighs by
independent pin duties (`make sram-power`, a `tool:` row). It also uses
OpenROAD for pictures, KLayout for the GDS merge, Verilator, Python 3.11 and
the IHP SG13G2 kit under `$PDK_ROOT`.

## Building

    make                # netlist, layout to GDS and the hand-off views
    make views          # GDS, LEF, Liberty (slow, fast), netlist, SPEF, SDC in build/views
    make signoff        # rebuild the eight releases, whole sign-off of each, own checks on each
    make eco-flow       # release 1.1: patch, ECO stages on the 1.0 database, GDS
    make eco-views      # release 1.1 views in build/eco/detect/views
    make eco-report     # the ECO's new leaves, sink latency and new paths
    make grade-route    # release 1.2: the 160 MHz grade from synthesis to GDS in build/grade160
    make grade-views    # release 1.2 views in build/grade160/views
    make grade-classes  # the grade's closure classes at the slow and fast corners
    make lp-route       # release 1.3: the low-power derivative from synthesis to GDS in build/lp
    make lp-views       # release 1.3 views in build/lp/views
    make lp-lockstep    # release 1.1's RTL beside the derivative on every run of the bench
    make lp-gates       # the derivative's gate checker on three runs and the four-state run
    make spare-route    # release 1.4: the spare-cell base from release 1.3's netlist to GDS in build/spare
    make spare-views    # release 1.4 views in build/spare/views
    make spare-map      # the spare map, rdp_spare_map.txt, beside the release 1.4 views
    make spare-coverage # reach of the spare groups and their wiring on the base's final DEF
    make meco-flow      # release 1.5: release 1.4 rebuilt and checked, the mapping wired, the change's nets routed, GDS
    make meco-views     # release 1.5 views and the spare map with the used cells, in build/meco/views
    make meco-masks     # release 1.5's GDS against release 1.4's, layer by layer
    make meco-lockstep  # release 1.4's RTL beside release 1.5 on every run of the bench
    make meco-liberty   # release 1.5's timing models against release 1.4's, arc by arc
    make meco-gate-level  # the change's combined bench run on release 1.5's final netlist, from X
    make density-probe  # the kit's density rules on release 1.5's GDS, a measurement outside sign-off
    make compact-route  # release 1.6: release 1.5's patched sources, checked by digest, placed and routed in 2,100 x 1,000 um in build/compact
    make compact-views  # release 1.6 views in build/compact/views
    make compact-map    # the spare map, rdp_spare_map.txt, beside the release 1.6 views
    make compact-coverage   # the spare plan's three coverage rules on the derivative's final DEF
    make compact-channel-demand   # nets leaving the read channel, tracks at its ends, routing use and overflow by region
    make mem-route      # release 1.7: the memory derivative from synthesis to GDS in 2,100 x 880 um in build/mem
    make mem-views      # release 1.7 views in build/mem/views
    make mem-map        # the spare map, rdp_spare_map.txt, beside the release 1.7 views
    make mem-memories   # the kit's SRAM figures that decided the memories
    make mem-channel-exits-1-6    # nets leaving release 1.6's read channel, by pair
    make mem-bench      # the derivative's bench with its checker copies on every run of the extra bench
    make mem-lockstep   # release 1.5's RTL beside the derivative on every run, every port at every edge
    make mem-mutants    # mutants of the changed RTL against the derivative's bench
    make mem-locked-checkers  # release 1.5's locked checkers on the derivative, failures counted by cause
    make clock-tree-report FLOW_OUT=build/lp/flow   # gates, buffers and clock wire of a layout
    make reset-arcs-released  # resets through set and clear arcs on every release, with the sign-off runs' extraction
    make sram-power     # workload power of every release with the SRAMs' joint pin states, against its goal
    make release        # from a clean checkout: the eight releases, release bars, own checks

## Test command

    make check

This runs the reference model's self-test and case check, the sign-off
groups lock, design and bench on the configurations of releases 1.0 and 1.1
(release 1.1 on the patched copy, whose model and cases are checked when
the patch is applied), the layout flow through detailed placement (whose
stages fail on an unconstrained endpoint, a constraint that matches
nothing, an illegal macro or an unconnected supply), the equivalence check
of the placed netlist against the RTL, the floorplan and scan check with
its self-test on faulty layouts, and `signoff run --early` on the placed
DEF. For releases 1.2 to 1.6 it runs the groups lock and design of each
configuration, with the digest checks of the sources each starts from.
For the memory derivative it runs the groups lock and design of
`signoff/rdp_mem.toml`, the digest checks of its sources and constraints
with their self-tests, the copies' pinned differences with their
self-test, its bench with the checker copies on the 20 runs of the extra
bench (`make mem-bench`), the mutants of the changed RTL and their
coverage, the derivative's synthesis and flow through detailed placement,
the equivalence of its placed netlist, the floorplan and scan check with
its self-test, the spare plan's coverage rules on the placed DEF with
their self-test, and `signoff run --early`. `.ci/run` calls it.

The derivative's mutant run (`make check-mutants-lp`, the design's bench
alone) moved out of CI with release 1.4, to keep CI near 20 minutes, and
runs in `make signoff` and `make release`; the derivative's RTL and bench
did not change. The coverage and mutant runs of releases 1.0 and 1.1 moved
out of CI with release 1.3, for the same reason: their RTL, bench and patch are
held by the lock, and `make signoff` and `make release` run every check on
all five configurations. The grade has no RTL change of its own, so
release 1.1's runs cover its RTL and bench. The metal-only change's
layout needs releases 1.3 and 1.4 routed, so its layout, lockstep,
mutants and the run of release 1.1's bench on it stand in `make signoff`
and `make release` alone. With the sign-off's bench group on the change,
CI took 29 min 38 s alone (commit 7f460a2), 528 s of it that group, most
of which is the bench's build. That group moved to `make signoff` and
`make release`, where every configuration runs whole, and the grade's
bench group left CI too, since it is release 1.1's bench on release 1.1's
RTL, which CI runs for release 1.1. CI then took 20 min 54 s alone, at the
landing of commit e5f4047. The reset sweep added to the change's combined
bench run lengthens that run in the lockstep to 102 s: CI took 21 min 36 s
alone on commit fecf438, in a clean clone with an empty home, and 24 min
20 s on 8511485 beside a release run (run record `release_1_5`). The
compact derivative's checks joined CI with release 1.6, and the lockstep
runs of releases 1.3 (`make check-lockstep-lp`, with the gate checker) and
1.5 (`make meco-lockstep`) moved out of it to keep CI near 20 minutes. They
run in `make signoff` and `make release`, with the own checks of those
layouts, and release 1.5's patched sources, which are release 1.6's, stay
held in CI by the derivative's digest check. CI took 19 min 13 s alone on
7e12313, in a clean clone with an empty home, and 17 min 3 s beside the
release run (run record `release_1_6`). The memory derivative's checks
joined CI with release 1.7, and release 1.6's flow through placement, its
placed equivalence and its early sign-off run moved out of it, as did the
memory derivative's lockstep and locked-checker runs; CI then took 36 min
3 s alone on ca5adf3, 10 min of it sign-off's bench group on `rdp_mem`,
which builds its 32 runs one by one, and 6 min the mutants. Sign-off's
bench group on `rdp_mem` moved to `make signoff` and `make release`, and
CI runs the same 20 extra-bench runs as `make mem-bench`, built side by
side. The flows through placement, placed equivalence and early sign-off
runs of releases 1.2, 1.3 and 1.4, release 1.3's bench and coverage
groups, and release 1.5's mapping self-test moved to the build targets of
`make signoff` and `make release` (`grade-build`, `lp-build`,
`spare-build`, `compact-build`), where they run as before; every release's
lock and design groups, which hold its sources by digest, stay in CI. CI
took 16 min 42 s alone on dc071fb, in a clean clone with an empty home
("check: 13 passed, 0 failed"; run record `release_1_7`).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of every unit, one module per file |
| `tb/` | self-checking testbench with its own reference, scan and four-state benches |
| `model/` | bit-exact reference model and the case generator |
| `tests/cases/` | generated cases: beats, code settings and result words |
| `constraints/` | SDC of the `func` and `shift` modes, of the 160 MHz grade, of the low-power derivative, of the spare-cell base, of the metal-only change, of the compact derivative and of the memory derivative |
| `flow/` | layout stages, ECO stages, the spare step and spare map, pin order, floorplan and scan check, the reset-arc check on every release |
| `scripts/` | the project's own checks: scan shift, four-state, layout and clock targets; unit placement report and picture; read-back of the views; the slot comparison; the ECO's netlist change and its picture; the power split by group and register group; the workload power with joint SRAM states; the module renaming of the lockstep; the spare coverage and wiring check and the spare groups' picture |
| `power/` | the counter of SRAM pin states that the workload power check binds to every macro |
| `eco/` | the patch of release 1.1, its design file, removed cells and the digest of the 1.0 layout |
| `grade/` | the 160 MHz grade's design file and the digests of release 1.1's final layout and netlist |
| `lp/` | the low-power derivative's power patch, design file, gate checker and lockstep bench, and the digests of release 1.2's final layout and netlist |
| `spare/` | the digests of release 1.3's synthesized netlist and final layout, which the spare-cell base starts from |
| `meco/` | the metal-only change's patch, mapping, design file, lockstep bench and its faults, and the digest of release 1.4's final layout |
| `compact/` | the compact derivative's spare plan, the digests of its sources and of release 1.5's final layout and netlist, and the region files of the channel measurement |
| `mem/` | the memory derivative's patch, design file, spare plan, region file, bench copies with their pinned differences, lockstep bench and its faults, tie-off checker, and the digests of its sources and of release 1.6's final layout and netlist |
| `tools/` | tool command lines, synthesis script, equivalence job |
| `signoff/` | sign-off configuration and the specification's limits |
| `doc/` | specification, interface, integration notes, review table |
| `runs/` | table of runs and a record of each run that decided something |
