# Chiavari-MRC

Chiavari-MRC is a two-antenna maximum-ratio-combining receiver for Bluetooth
high-data-throughput packets. It reads each packet's samples from an upstream
buffer over AXI4-Stream, finds the preamble timing and the channel of both
branches, tracks phase and channel through the payload with a
decision-directed loop, and writes six 6-bit LLRs per symbol (QPSK, 16-QAM or
64-QAM) followed by a status record. One SystemVerilog RTL is hardened flat on
two processes: level `mrc_asap7` (ASAP7, 900 MHz, 8 cycles per symbol) and
level `mrc_ihp` (IHP SG13G2, 183 MHz, 6 cycles per symbol).

![mrc_asap7, routed, one colour per unit](doc/images/mrc_asap7_final.png)

Both levels are routed, with a GDS and a full signoff run in both modes
(`func` and `shift`) at every corner. The verdict is SIGNOFF OPEN on both:
nothing fails outside `signoff/pending`, but neither level is signed off. The
open items are listed below.

## Targets and results

| Target | Specification | mrc_asap7 | mrc_ihp |
|---|---|---|---|
| Throughput, cycles per 1000 symbols | 8000 / 6000 | 8000 | 6000 |
| Testbench runs, RTL and gate level | all pass | 12 of 12, RTL, synthesized and final netlists | 12 of 12, RTL, synthesized and final netlists |
| Mutants caught, all / control | 85% / 70% | 27/30, 18/20 | 27/30, 18/20 |
| Coverage, lines and branches | 90% | 99.3%, 97.9% | 99.3%, 97.9% |
| Setup WNS, func, slow / typical / fast | 0 | +5.9 ps / +279.7 ps / +359.4 ps | -0.197 ns / +1.361 ns / +1.912 ns |
| Hold WNS, func, slow / typical / fast | 0 | +4.6 ps / +4.3 ps / +4.0 ps | +0.172 ns / +0.094 ns / +0.033 ns |
| Setup WNS, shift, slow / typical / fast | 0 | +4.782 ns / +5.043 ns / +5.194 ns | +17.417 ns / +20.030 ns / +21.240 ns |
| Hold WNS, shift, slow / typical / fast | 0 | +4.6 ps / +4.3 ps / +2.2 ps | +0.172 ns / +0.094 ns / +0.033 ns |
| DRC markers judged | 0 | 0 (36 of 143 windows) | 0 (main rules) |
| LVS | clean | clean | clean |
| Antennas | clean | no rules in the kit | clean |
| Static IR drop, worst rail | 3% | 2.27% (15.9 mV) | 0.53% (6.4 mV) |
| Power, workload at the signed-off period | | 9.99 mW | 70.1 mW |
| Utilization, fill and decap aside | 62% | 55.7% | 59.2% |
| SLVT share of cells | at most 25% | 6 of 51,677 cells (0.01%) | no Vt choice |
| RTL against netlist (rtl check) | proved | fails, see below | fails, see below |
| Scan shift, every chain, final netlist | pass | 8 x 568, pass | 8 x 548, pass |

Every figure comes from the full signoff run of each level on commit
4003245 (`runs/signoff.csv`, recorded with `--record`), except the scan
shift simulation, which is the project's own check in `make signoff`
(`scripts/scan_shift.py` on `build/LEVEL/6_final.v`). The typical corner is
signoff's own. The four-state check and the targets script also pass on both
final databases.

## Status

RTL freeze: the RTL is frozen. The `rtl/` tree has not changed since commit
6946687, and the freeze is declared with the sign-off of commit 4003245. From
here on an RTL change needs a reason from a report, a review or a failing
test, named in its commit.

Closed:

- The specification, the interface, the bit-exact model with its tests and
  vectors, the RTL at full size with N_HYP = 4, and the testbench with its
  mutant and coverage checks.
- The flow from synthesis to GDS on both levels: scan stitched in placement
  order (8 chains), a clock tree with its gated branches, global and detailed
  routing, an ECO stage on the extracted routed database, fill, GDS by
  KLayout, the final netlist and SPEF.
- ASAP7 meets setup and hold in both modes at every corner, with DRC, LVS and
  the drop inside their limits (see `signoff/pending` for what remains).

Open (the sign-off misses stand in `signoff/pending` with their figures):

- The steps of `make signoff` (`make LEVEL=... signoff-level` and the
  summary) have been run on the build above, with every stage up to date, but
  not from a clean checkout, which rebuilds both levels in about four hours at
  8 threads.
- IHP misses setup in the func mode at the slow corner by 0.197 ns
  (101 of 8,772 endpoints). Sign-off's slow corner takes the nominal extraction
  rules' capacitance times 1.12, which the flow does not, and the ECO cannot
  resize IHP nets that carry an antenna diode (RSZ-0074), so the repair must
  move ahead of routing (`runs/first_route.rst`).
- The rtl check fails on both levels: synthesis names each flop after its
  register bit, but registers that drive ports, the recoded configuration
  state and merged correlator operands still have no partner, and the
  registers they feed differ through them.
- IHP's Metal5 mesh is removed by the ECO stage because it shorts to the rail
  stacks; the floorplan should leave it out. The clock-tree stage's hold
  repair does not see the `scan_en` paths (a case analysis that persists
  between modes); the ECO repairs them.
- The planned sizes: IHP maps the RTL to about 50,000 cells against the
  30,000 of the plan, and no N_HYP reaches it (see the specification, "Size").
- Five surviving mutants that no test reaches (doc/verification.rst).

## Repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review, verification |
| `rtl/` | the RTL, one module per file, with the clock-gate wrapper per PDK |
| `model/` | the bit-exact Python model, its tests and the vector generator |
| `tests/cases/` | the vectors, generated by `model/gen_vectors.py` |
| `tb/` | the testbench and the four-state check |
| `sdc/` | one SDC per level, with the modes `func`, `shift` and `flow` |
| `flow/`, `scripts/` | the Tcl stages, per-level settings and OpenDB scripts |
| `designs/`, `signoff/` | the level files and the signoff configurations |
| `runs/` | the table of runs and the records of runs that decided something |

## Building and testing

The project needs Yosys (with `read_slang`), OpenROAD, OpenSTA, Verilator,
Icarus Verilog, KLayout, Python 3.11 with pytest, the asap7 and ihp-sg13g2
PDKs in `$PDK_ROOT` and the flow platforms in `$FLOW_HOME`, and the `signoff`
command, which is the project's sign-off.

```sh
make ci                         # the test command: model, function checks, four-state check,
                                # flow through global placement and early signoff, both levels
make signoff THREADS=8          # both levels to GDS, the signoff command and the project's own
                                # checks; verdicts and build/signoff/summary.txt
make LEVEL=mrc_ihp final        # one level to GDS, with the final reports and picture
make LEVEL=mrc_ihp place        # one level through detailed placement
make LEVEL=mrc_ihp check CHECK_DB=build/mrc_ihp/6_final.odb   # floorplan, grid and scan targets
make LEVEL=mrc_ihp early        # signoff --early on the placed database
make unit UNIT=mrc_lms LEVEL=mrc_ihp   # one unit alone at the slow corner
```

The scan shift simulation needs Icarus Verilog 13 or later first on the
`PATH`. Stages run again when the content of their inputs changes, and detailed
routing repeats exactly only at the same thread count; the results above were
built with `THREADS=8`.

`.ci/run` installs pytest and runs `make -j4 ci THREADS=4`. The layout
pictures in `doc/images/` are copies of `build/LEVEL/reports/6_final.png`,
which `scripts/layout_image.py` draws from the final DEF in `make final`, one
colour per unit, with fill cells in grey.

Short excerpts of the reports (worst paths, congestion, drop) are in
`runs/signoff.rst`.
