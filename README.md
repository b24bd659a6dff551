# Bourget-RDP

Bourget-RDP is the range-Doppler correlator of a 77 GHz corner-radar SoC. It
correlates a dwell of 4,350 complex samples against the 4,095-chip code that
was sent, forms the 16 segment sums of each of 256 range lags, combines them
under eight Doppler hypotheses and streams out the strongest hypothesis of
each range bin. The block is one flat level, `rdp`, in IHP SG13G2, with eight
SRAM macros and 8 parallel lags, closed at 7.5 ns on `core_clk` at the slow
corner. The Bourget-RDP specification, the Bourget-RDP interface (ports and
registers), the integration notes and the review table of the plan are in
`doc/`.

![Routed block](runs/img/final.png)

The picture shows the routed block: the six sample SRAMs in three rows along
the north edge, the two turned sum SRAMs in the north-west, and the logic and
its routing south of them, over the stream pins on the south edge. The
hatched strip in the east is the filler cells of the east corridor, which
the placer leaves empty (specification, section 9.3). Where each unit was
placed is drawn in `runs/img/unit_placement.png`.

## Status

This is **release 1.0** of the block, commit 3cbeed2 (tag `v1.0`), and it
is **signed off**. `make release` from a clean checkout of that commit
rebuilt every result, gave SIGNOFF PASS at the sign-off command's release
bars in both modes (`func` and `shift`) at the slow, typical and fast
corners, with nothing pending and every figure within 2% of
`runs/signoff.csv`, and passed the project's own checks (scan shift through
every chain, four-state reset, layout and clock targets) on the same layout
(run record `release_1_0`). The hand-off views were read back as the top
would read them (run record `views_read_back`), and the lag loop and SRAM
read path are printed in full in run record `lag_loop_release`.

The table gives each target of the specification against its measured
figure, with the run record in `runs/`. Sign-off figures are from the
release run `release_1_0`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF PASS | `release_1_0` |
| Standard cells | about 30,000 (at most 60,000) | 27,006 synthesized (26,383 without buffers) | `library_revision` |
| Size parameter | nearest 30,000 cells, 4 to 16 | 8 (4 lags: 16,102, 16 lags: 50,054) | `synth_size` |
| `core_clk` setup, `func` | 7.5 ns, WNS >= 0 | slow +1.134, typical +2.073, fast +2.510 ns, TNS 0 | `release_1_0` |
| `axi_clk` setup, `func` | 15 ns, WNS >= 0 | slow +0.891, typical +1.574, fast +1.975 ns, TNS 0 | `release_1_0` |
| Hold, `func` | WNS >= 0 | `core_clk` +0.072, `axi_clk` +0.069 ns (fast), TNS 0 | `release_1_0` |
| `core_clk` setup, `shift` | 40 ns, WNS >= 0 | slow +11.948, typical +13.838, fast +14.870 ns, TNS 0 | `release_1_0` |
| `axi_clk` setup, `shift` | 40 ns, WNS >= 0 | slow +13.474, typical +14.629, fast +15.320 ns, TNS 0 | `release_1_0` |
| Hold, `shift` | WNS >= 0 | `core_clk` +0.072, `axi_clk` +0.069 ns (fast), TNS 0 | `release_1_0` |
| Lag loop, routed, slow corner | positive slack | +1.226 ns with sign-off's extraction (SRAM read path +1.558 ns) | `release_1_0` |
| Placed WNS on `core_clk` | no worse than -0.375 ns | +1.141 ns (TNS 0), `axi_clk` +1.654 ns | `placement_units` |
| Dwell overhead | at most 700 cycles | 583 (N = 16,967 at L = 8) | `release_1_0` |
| Static IR drop | at most 3% per rail | VDD 0.133% (1.59 mV), VSS 0.118% (1.41 mV) | `release_1_0` |
| Power, workload | no limit | 59.49 mW | `release_1_0` |
| Utilization at freeze | 52% | 52.43% at freeze, 52.2% on the netlist signed off | `rtl_freeze`, `placement_units` |
| Outline | about 2:1, long edges north and south | 2,200 x 1,120 um (1.96) | `rtl_freeze` |
| South pin order | as the order file | 166 pins in order | `release_1_0`, `views_read_back` |
| DRC, LVS | clean | 0 markers (extra rules in `closure_second`), LVS match | `release_1_0` |
| Coverage | 90% lines and branches | 99.63% lines, 99.52% branches | `release_1_0` |
| Mutants | 85% and 70% caught | design's bench 96.7% (29 of 30), 75% (15 of 20); with the pin checks (CI) 29 of 30, 19 of 20 | `release_1_0`, `mutants_second` |

The RTL was frozen at commit 7f268f4 (run record `rtl_freeze`) and has not
changed since. The block is flat, so the flat timing that the requirements
ask for across a hierarchy is the sign-off command's own timing of this
level.

Closed since the first release candidate: the outline is in the locked
limits, the grid has Metal5 straps over the whole core, every step reads
the same library revision, the SRAM landing registers are placed at their
pins, and four of six mutant survivors are caught by pin checks (run records
`library_revision`, `power_grid_metal5`, `placement_units`,
`mutants_second`, `closure_second`).

Open points:

- Mutant 93 (the code generator's step enable stuck at 1) survives, and no
  proof of its equivalence finished (run record `mutants_second`). A
  release counts the design's own bench alone, because the pin checks stand
  in an extra bench, and there mutants 90, 94, 102 and 109 survive too
  (15 of 20 in control logic at release 1.0).
- Metal density is not checked, because the block carries no metal fill and
  the sign-off DRC deck was run without its density rules.
- The hand-off parasitics are the router's extraction scaled by 1.12 and
  0.88 for the slow and fast corners, as sign-off treats the kit's nominal
  rules.
- The clock-pin skew bound of 0.2 ns must be checked at the top (integration
  notes, section 3.1).

## Tools

The project needs the installed `signoff` command, which is its sign-off,
and the synthesis, layout, simulation and equivalence tools listed in
`tools/`, with their versions and the step that each runs. It also uses
OpenROAD for pictures, KLayout for the GDS merge, Verilator, Python 3.11 and
the IHP SG13G2 kit under `$PDK_ROOT`.

## Building

    make                # netlist, layout to GDS and the hand-off views
    make views          # GDS, LEF, Liberty (slow, fast), netlist, SPEF, SDC in build/views
    make signoff        # rebuild, whole sign-off, then the project's own checks
    make release        # from a clean checkout: rebuild, sign-off at the release bars, own checks

## Test command

    make check

This runs the reference model's self-test and case check, the sign-off
groups lock, design, bench, coverage and mutants, the layout flow through
detailed placement (whose stages fail on an unconstrained endpoint, a
constraint that matches nothing, an illegal macro or an unconnected supply),
the equivalence check of the placed netlist against the RTL, the floorplan
and scan check with its self-test on faulty layouts, and `signoff run
--early` on the placed DEF. `.ci/run` calls it.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of every unit, one module per file |
| `tb/` | self-checking testbench with its own reference, scan and four-state benches |
| `model/` | bit-exact reference model and the case generator |
| `tests/cases/` | generated cases: beats, code settings and result words |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | layout stages, pin order, floorplan and scan check |
| `scripts/` | the project's own checks: scan shift, four-state, layout and clock targets; unit placement report and picture; read-back of the views |
| `tools/` | tool command lines, synthesis script, equivalence job |
| `signoff/` | sign-off configuration and the specification's limits |
| `doc/` | specification, interface, integration notes, review table |
| `runs/` | table of runs and a record of each run that decided something |
