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
(`func` and `shift`) at every corner. `mrc_asap7` is signed off: SIGNOFF PASS.
`mrc_ihp` is SIGNOFF OPEN: it misses setup at the slow corner, which stands in
`signoff/pending`. `make signoff` has rebuilt both levels from a clean
checkout.

## Targets and results

| Target | Specification | mrc_asap7 | mrc_ihp |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF OPEN (setup, slow corner) |
| Throughput, cycles per 1000 symbols | 8000 / 6000 | 8000 | 6000 |
| Testbench runs, RTL and gate level | all pass | 12 of 12, RTL, synthesized and final netlists | 12 of 12, RTL, synthesized and final netlists |
| Mutants caught, all / control | 85% / 70% | 27/30, 18/20 | 27/30, 18/20 |
| Coverage, lines and branches | 90% | 99.3%, 97.9% | 99.3%, 97.9% |
| Setup WNS, func, slow / typical / fast | 0 | +11.7 ps / +300.0 ps / +373.1 ps | -0.305 ns / +1.443 ns / +1.964 ns |
| Hold WNS, func, slow / typical / fast | 0 | +6.2 ps / +6.5 ps / +4.9 ps | +0.184 ns / +0.093 ns / +0.032 ns |
| Setup WNS, shift, slow / typical / fast | 0 | +4.775 ns / +5.044 ns / +5.199 ns | +17.37 ns / +20.00 ns / +21.05 ns |
| Hold WNS, shift, slow / typical / fast | 0 | +6.2 ps / +6.5 ps / +4.9 ps | +0.184 ns / +0.093 ns / +0.032 ns |
| DRC markers judged | 0 | 0 (36 of 143 windows) | 0 (main rules) |
| LVS | clean | clean | clean |
| Antennas | clean | no rules in the kit | clean |
| Static IR drop, worst rail | 3% | 2.31% (16.2 mV) | 0.56% (6.7 mV) |
| Power, workload at the signed-off period | | 10.02 mW | 70.0 mW |
| Utilization, fill and decap aside | 62% | 55.7% | 60.0% |
| SLVT share of cells | at most 25% | 7 of 49,880 cells (0.01%) | no Vt choice |
| RTL against netlist (rtl check) | proved | pass (314 of 14,102 points on random runs) | pass (312 of 13,612 points on random runs) |
| Scan shift, every chain, final netlist | pass | 8 chains of 566 to 567, pass | 8 chains of 546 to 547, pass |

Every figure comes from the signoff runs of `make signoff THREADS=8
SIGNOFF_FLAGS=--record`, ASAP7 on commit daee6bc and IHP on commit e5b2a06,
which changed only IHP's ECO setting (`runs/signoff.csv`,
`runs/signoff.rst`), except the scan shift simulation, which is the project's
own check in `make signoff` (`scripts/scan_shift.py` on
`build/LEVEL/6_final.v`). Those runs started from the build of a clean `make
-j2 signoff THREADS=8` of commit e4038eb and redid the stages whose inputs
had changed since (the ECO onwards, and sign-off); ASAP7's figures equal the
clean rebuild's, and `runs/closure.rst` gives both runs. The typical corner is signoff's own. The
four-state check and the targets script also pass on both final databases.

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
- `make signoff` from a clean checkout: both levels side by side in 2 h 24 min
  at 8 threads each (commit e4038eb).
- ASAP7 is signed off (SIGNOFF PASS), with the rtl check among its checks.
- The rtl check passes on both levels: synthesis maps the unpacked arrays
  word by word and keeps the state encoding, so that every flop keeps its
  RTL register's name. Bit 0 of `u_config.total` and `u_config.last_search`
  only ever loads a constant 1, has no reset and is tied by synthesis; both
  stand under `[[retimed]]` in the configurations, and what they feed rests
  on the check's random runs.

Open (the sign-off miss stands in `signoff/pending` with its figure):

- IHP misses setup in the func mode at the slow corner by 0.305 ns.
  The worst path runs from the configuration unit's counters
  (`u_config.last_needed`, `u_config.sample_index`) through their comparison
  into `u_correlator.issue_hyp` (131 of 8,750 endpoints, TNS -21.9 ns). The
  capture flop sits behind the correlator's clock gate, whose branch clocks
  it 0.26 ns before the launch flop: the IHP tree has 0.30 ns of skew on a
  2.2 ns insertion delay. A setup margin of 0.35 ns at the tree left it at
  -0.164 ns, and setup repair by sizing in the ECO made the rerouted layout
  slower (`runs/closure.rst`), so IHP's ECO repairs hold only. The next
  steps are the tree's skew and the comparison's logic depth.
- The planned sizes: IHP maps the RTL to about 50,000 cells against the
  30,000 of the plan, and no N_HYP reaches it (see the specification, "Size").
- Five surviving mutants that no test reaches (doc/verification.rst).

Weaknesses that are known and kept:

- The die follows the synthesized area, so the feed points in the signoff
  configurations, written by `scripts/feed_points.py`, move with each new
  synthesis. The targets script (in CI on the placed database and in `make
  signoff`) fails when they no longer match the layout's straps.
- ASAP7's DRC is judged on 36 of the die's 143 windows, as signoff draws
  them; IHP's extra rules and density are not run.
- In the rtl check, 312 to 314 compare points rest on random runs rather
  than a proof, and three registers behind the two tied bits never changed
  in those runs (`u_config.flag_tlast_late`, `sample_following[13]`,
  `sample_index[13]`).
- The Booth and carry-save functions are written out again in three units
  (the `duplicates` tool lists them); the RTL freeze keeps them.
- The lock check compares the limit files only where the repository sits
  next to the locked copies; the clean rebuild's folder had none, so its lock
  check was not applicable there. It passed in the runs on daee6bc and
  e5b2a06.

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
make -j2 signoff THREADS=8      # both levels to GDS side by side, the signoff command and the
                                # project's own checks; verdicts and build/signoff/summary.txt
                                # (SIGNOFF_FLAGS=--record writes runs/signoff.csv)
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
