# Bourget-RDP

Bourget-RDP is the range-Doppler correlator of a 77 GHz corner-radar SoC. It
correlates a dwell of 4,350 complex samples against the 4,095-chip code that
was sent, forms the 16 segment sums of each of 256 range lags, combines them
under eight Doppler hypotheses and streams out the strongest hypothesis of
each range bin. The block is one flat level, `rdp`, in IHP SG13G2, with eight
SRAM macros and 8 parallel lags, closed at 7.5 ns on `core_clk` at the slow
corner. The Bourget-RDP specification, the Bourget-RDP interface (ports and
registers) and the review table of the plan are in `doc/`.

![Placed trial netlist](runs/img/place_trial.png)

The picture shows the placed trial netlist: the six sample SRAMs in three
rows along the north edge, the two turned sum SRAMs in the north-west, and the
logic south of them, over the stream pins on the south edge.

## Status

The block is **not signed off**. The RTL, the testbench, the constraints and
the layout flow through detailed placement are in place. The clock tree,
routing, GDS and the whole sign-off run are not yet committed, so the figures
below are from synthesis, placement and the testbench.

The table gives each target of the specification against its measured figure,
with the run record in `runs/` and the commit that made it.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Standard cells | about 30,000 (at most 60,000) | 27,168 (26,506 without buffers), LAGS 8 | `synth_size` | b3e512b |
| Size parameter | nearest 30,000 cells, 4 to 16 | 8 (4: 16,102, 16: 50,054) | `synth_size` | b3e512b |
| `core_clk` setup, slow corner | 7.5 ns, WNS >= 0 | +0.677 ns placed, ideal clocks | `place_trial` | a9efc4f |
| `axi_clk` setup, slow corner | 15 ns, WNS >= 0 | +1.839 ns placed, ideal clocks | `place_trial` | a9efc4f |
| Placed WNS on `core_clk` | no worse than -0.375 ns | +0.677 ns | `place_trial` | a9efc4f |
| Dwell overhead | at most 700 cycles | 583 (N = 16,967 at L = 8) | bench `test=workload` | 7f268f4 |
| Utilization | 52% at RTL freeze | 52.1% placed | `place_trial` | a9efc4f |
| Outline | about 2:1, long edges north and south | 2,200 x 1,120 um (1.96) | `floorplan_grid` | a9efc4f |
| South pin order | as the order file | check passes | `place_trial` | a9efc4f |
| Lag loop, routed slow corner | positive slack | not routed yet | | |
| Static IR drop | at most 3% per rail | not run yet | | |
| Hold, both corners | WNS >= 0 | not run yet (no clock tree) | | |
| Sign-off | SIGNOFF PASS | not run yet | | |

## Tools

The project needs the installed `signoff` command, which is its sign-off,
and the synthesis, layout, simulation and equivalence tools listed in
`tools/`, with their versions and the step that each runs. It also
uses OpenROAD for pictures, KLayout for the GDS merge, Verilator, Python 3.11
and the IHP SG13G2 kit under `$PDK_ROOT`.

## Test command

    make check

This runs the reference model's self-test and case check, the sign-off
groups lock, design, bench, coverage and mutants, the layout flow through detailed
placement (whose stages fail on an unconstrained endpoint, a constraint that
matches nothing, an illegal macro or an unconnected supply), the equivalence
check of the placed netlist against the RTL, the floorplan and scan check
with its self-test on faulty layouts, and `signoff run --early` on the placed
DEF. `.ci/run` calls it.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of every unit, one module per file |
| `tb/` | self-checking testbench and its own reference |
| `model/` | bit-exact reference model and the case generator |
| `tests/cases/` | generated cases: beats, code settings and result words |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | layout stages, pin order, floorplan and scan check |
| `tools/` | tool command lines, synthesis script, equivalence job |
| `signoff/` | sign-off configuration and the specification's limits |
| `doc/` | specification, interface, review table |
| `runs/` | table of runs and a record of each run that decided something |
