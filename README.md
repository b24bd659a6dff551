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
its routing south of them, over the stream pins on the south edge.

## Status

The block is **signed off**. One whole run of the sign-off command from a
clean checkout of commit 5aeb4d1 gave SIGNOFF PASS in both modes (`func`
and `shift`) at the slow, typical and fast corners, and the project's own
checks (scan shift through every chain, four-state reset, layout and clock
targets) passed on the same layout (run record `signoff_release`). The
hand-off views are built by `make views`.

The table gives each target of the specification against its measured figure,
with the run record in `runs/` and the commit whose files made it. Sign-off
figures are from the whole run `signoff_release`.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF PASS | `signoff_release` | 5aeb4d1 |
| Standard cells | about 30,000 (at most 60,000) | 27,168 synthesized (26,506 without buffers) | `synth_size` | b3e512b |
| Size parameter | nearest 30,000 cells, 4 to 16 | 8 (4 lags: 16,102, 16 lags: 50,054) | `synth_size` | b3e512b |
| `core_clk` setup, all corners | 7.5 ns, WNS >= 0 | +1.046 ns (slow), TNS 0 | `signoff_release` | 5aeb4d1 |
| `axi_clk` setup | 15 ns, WNS >= 0 | met (worst slack of both clocks above) | `signoff_release` | 5aeb4d1 |
| Hold, both modes, all corners | WNS >= 0 | +0.079 ns (fast) | `signoff_release` | 5aeb4d1 |
| Scan shift mode | 40 ns, WNS >= 0 | setup +10.518 ns, hold +0.079 ns | `signoff_release` | 5aeb4d1 |
| Lag loop, routed, slow corner | positive slack | +1.029 ns (flow extraction) | `signoff_release` | 5aeb4d1 |
| Placed WNS on `core_clk` | no worse than -0.375 ns | +0.984 ns (TNS 0), `axi_clk` +1.692 ns | `platform_views_place` in `runs/runs.csv` | be9ba00 |
| Dwell overhead | at most 700 cycles | 583 (N = 16,967 at L = 8) | bench `test=workload` | 5aeb4d1 |
| Static IR drop | at most 3% per rail | 0.12% (1.4 mV) | `signoff_release` | 5aeb4d1 |
| Power, workload | no limit | 59.86 mW | `signoff_release` | 5aeb4d1 |
| Utilization at freeze | 52% | 52.43% | `rtl_freeze` | dc02feb |
| Outline | about 2:1, long edges north and south | 2,200 x 1,120 um (1.96) | `rtl_freeze` | dc02feb |
| South pin order | as the order file | 166 pins in order | `signoff_release` | 5aeb4d1 |
| DRC, LVS | clean | 0 markers, LVS match | `signoff_release` | 5aeb4d1 |
| Coverage | 90% lines and branches | 99.63% lines, 99.52% branches | `mutants_first` | b7bd364 |
| Mutants | 85% and 70% caught | 96.7% (29 of 30), 75% (15 of 20) | `mutants_first` | b7bd364 |

The RTL was frozen at commit 7f268f4 (run record `rtl_freeze`). The block is
flat, so the flat timing that the requirements ask for across a hierarchy is
the sign-off command's own timing of this level.

Open points:

- Six mutants survive, four with no effect at the ports and two that only
  hold the correlator clock gate open (run record `mutants_first`).
- Metal density is not checked, because the block carries no metal fill and
  the sign-off DRC deck was run without its density rules.
- The hand-off parasitics are the router's extraction scaled by 1.12 and
  0.88 for the slow and fast corners, as sign-off treats the kit's nominal
  rules.
- Synthesis and the simulator read the kit's own Liberty files, which are
  one revision newer than the platform views that the layout and sign-off
  read.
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
| `scripts/` | the project's own checks: scan shift, four-state, layout and clock targets |
| `tools/` | tool command lines, synthesis script, equivalence job |
| `signoff/` | sign-off configuration and the specification's limits |
| `doc/` | specification, interface, integration notes, review table |
| `runs/` | table of runs and a record of each run that decided something |
