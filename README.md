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

Release 1.2 (tag `v1.2`) gates register banks by their load condition, so
that in payload a bank's clock runs only on the cycles in which it loads
(`doc/specification.rst`, "Clock gating of register banks";
`runs/power_recovery.rst`). The function at the ports is release 1.1's. Both
levels and the ASAP7 leakage ECO are signed off: SIGNOFF PASS from the
`signoff` command for `mrc_asap7`, `mrc_ihp` and `mrc_asap7_leakage`, with
the project's own checks passing, in one `make -j2 signoff THREADS=8
SIGNOFF_FLAGS=--record` of a fresh clone of commit d15d77b with an empty HOME
and no pull (the release run), and SIGNOFF PASS again from `signoff run
--release` of the three configurations on that build, with the lock
compared. ASAP7 hands off the ECO's database. The IHP layout was built and
signed off again after release 1.2 on commit 6ad655f, whose TopMetal1 straps
run to the north and south die edges as the integration notes (Power) state
(the IHP sign-off run: `make signoff-build-mrc_ihp THREADS=8
SIGNOFF_FLAGS=--record` on a fresh clone with an empty HOME, SIGNOFF PASS
with the project's own checks, then SIGNOFF PASS from `signoff run
--release` with the lock compared). The tag `v1.2` holds the earlier IHP
layout, whose straps end 6.9 to 7.4 um inside those edges. The IHP layout
is in `doc/images/mrc_ihp_final.png`.
Release 1.1 is the tag `v1.1` (commit a708fcf), with its own records.

## Targets and results

The ASAP7 figures are from the release run of release 1.2 and the IHP
figures from the IHP sign-off run of commit 6ad655f, except where a note
names another run. Figures move between rebuilds of the same commit although
no stage's input differs; `runs/signoff.rst` ("Figures across rebuilds")
gives the spread seen so far.

| Target | Specification | mrc_asap7 | mrc_ihp |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS (closed layout and leakage ECO) | SIGNOFF PASS |
| Throughput, cycles per 1000 symbols | 8000 / 6000 | 8000 | 6000 |
| Testbench runs, RTL and gate level | all pass | 15 of 15 items, gatesim 24 of 24 | 15 of 15 items, gatesim 24 of 24 |
| Mutants caught, all / control | 85% / 70% | 28/30, 19/20 | 28/30, 19/20 |
| Coverage, lines and branches | 90% | 99.3%, 98.5% with the extra bench; 99.1%, 96.8% with the bench alone | 99.3%, 98.5% with the extra bench; 99.0%, 96.8% with the bench alone |
| Setup WNS, func, slow / typical / fast | 0 | +11.4 ps / +258.3 ps / +336.7 ps | +0.048 ns / +1.433 ns / +1.973 ns |
| Hold WNS, func, slow / typical / fast | 0 | +23.8 ps / +12.6 ps / +4.2 ps | +0.211 ns / +0.102 ns / +0.023 ns |
| Setup WNS, shift, slow / typical / fast | 0 | +4.677 ns / +4.984 ns / +5.158 ns | +17.24 ns / +19.89 ns / +21.00 ns |
| Hold WNS, shift, slow / typical / fast | 0 | +23.8 ps / +12.6 ps / +4.2 ps | +0.211 ns / +0.102 ns / +0.023 ns |
| Clock gate enables, setup slow / hold fast (flow's final stage) | 0 | +39.8 ps / +85.1 ps, 33 gates | +0.530 ns / +0.371 ns, 32 gates |
| Clock insertion delay and skew, slow | | 0.544 ns, 0.086 ns | 2.231 ns, 0.507 ns |
| Outline, die | 1.2:1, die area locked | 116.04 x 97.06 um, 11,262.8 um2 (at most 11,264) | 1,298.20 x 1,081.10 um, 1,403,484 um2 (at most 1,443,940) |
| Utilization, fill and decap aside | 62% (61 to 63%) | 61.9% (61.8% after the ECO) | 61.9% |
| Pins by edge (west / east / south / north) | interface page | 44 / 40 / 19 / 0, all 103 on their edges | 44 / 40 / 19 / 0, all 103 on their edges |
| Signal layers, pin layers | M2 to M7 / Metal2 to Metal5 | M2 to M7, pins M4 (west, east) and M5 (south) | Metal2 to Metal5, pins Metal3 (west, east) and Metal2 (south) |
| Power layers | M8, M9 / Metal5, TopMetal1 | rails M1, M2, straps M8 and M9 (M9 from the south to the north die edge) | rails Metal1, straps Metal5 and TopMetal1 (TopMetal1 from the south to the north die edge) |
| Static IR drop, VDD / VSS | 3% per rail | 1.208% / 1.345% (9.41 mV) | 0.324% / 0.310% (3.88 mV) |
| DRC markers judged | 0 | 0 (36 of 120 windows) | 0 (main rules) |
| LVS | clean | clean | clean |
| Antennas | clean | no rules in the kit | clean |
| Power, workload at the signed-off period | goal: release 1.1 less half the predicted saving | 5.999 mW against 10.01 mW in release 1.1 (goal at most 8.35 mW) | 35.82 mW against 54.93 mW in release 1.1 (goal at most 46.53 mW) |
| Clock network power | | 2.134 mW (1.1: 3.793 mW) | 13.87 mW (1.1: 19.83 mW) |
| Leakage at TT, workload, after the ECO | below the closed layout's, at most 0.006486 mW | 0.0064723 mW against the closed layout's 0.0065117 mW (-0.61%; 241 cells one drive step down, no net rerouted) | no Vt choice |
| SLVT share of cells | at most 25% | 0 of 49,180 cells | no Vt choice |
| RVT share after the leakage ECO | at least 35% | 100% (ECO database, handed off) | no Vt choice |
| Cells, synthesized | about 48,000 / 50,000 (first estimates 46,000 / 30,000) | 48,666 (1% over; 6% over the first estimate) | 50,254 (0.5% over; 68% over the first estimate) |
| RTL against netlist (rtl check) | proved | pass (2 of 14,147 points on random runs) | pass (2 of 13,654 points on random runs) |
| Scan shift, every chain, final netlist | pass | 8 chains of 568 to 569, pass | 8 chains of 548 to 549, pass |

The pins, layers, strap ends, utilization, outline and feed points are the
targets script's (`scripts/check_targets.py` on `build/LEVEL/6_final.odb` in `make
signoff`), the scan shift is `scripts/scan_shift.py` on the final netlist,
and the Vt shares are `scripts/vt_report.py`. The activity of the power
figures comes from sign-off's workload run on the final netlist, without cell
delays. The typical corner is sign-off's own. The planned cell counts are the
ones that the specification ("Size") restates at N_HYP = 4; IHP lies far over
the first estimate because it has no full-adder, half-adder or majority cell.

## Status

The RTL is frozen. An RTL change needs a reason from a report, a review or a
failing test, named in its commit; release 1.2's is the bank measurement on
the release 1.1 layouts (`runs/power_recovery/`).

Closed:

- The specification, the interface, the bit-exact model with its tests and
  vectors, the RTL at full size with N_HYP = 4, and the testbench with its
  mutant and coverage checks.
- Clock gating of register banks (release 1.2): 27 bank gates on ASAP7 and
  26 on IHP below the six unit gates, each enable decoded a cycle ahead and
  registered beside its gate, the reset copy ORed in after the enable
  register, and `scan_en` as test enable. Power fell from 10.01 to 5.999 mW
  on ASAP7 and from 54.93 to 35.82 mW on IHP, against a prediction of 6.70
  and 38.13 mW; the measurement, the prediction, every build and the
  before-and-after table are in `runs/power_recovery.rst`.
- The flow from synthesis to GDS on both levels at the frozen outline: scan
  stitched by clock branch (8 chains), a clock tree with its gated branches,
  setup repair at global route, detailed routing, an ECO stage on the
  extracted routed database, fill, GDS by KLayout, the final netlist and
  SPEF.
- Both levels signed off by `make -j2 signoff THREADS=8` from a clean
  checkout (the release run), with the grids on M8 and M9 and on Metal5 and
  TopMetal1, and IHP signed off again with its TopMetal1 straps at the north
  and south die edges (the IHP sign-off run of commit 6ad655f). The targets
  script checks that every top strap of each level spans the die from the
  south to the north edge.
- The ASAP7 leakage ECO (`make LEVEL=mrc_asap7 leakage`): cells one drive
  step down, from a list built from the LEF and the Liberty, only where the
  new master keeps every wire on its pin, in rounds of the router's own check
  and full timing on the ECO's own extraction against the guard that the
  specification states ("Leakage recovery"). In the release run it resized
  241 cells, rerouted no net, and moved no cell; its sign-off passed with the
  frozen check judged (13 items, 0 changes each) and leakage 0.0064723 mW
  against the closed 0.0065117 mW and the goal of at most 0.006486 mW. The
  measurement before it, the prediction and the list are in
  `runs/power_recovery/leakage/`, and the attempts of release 1.1 in
  `runs/leakage_recovery.rst`.
- The hand-off views of both levels (`make LEVEL=... handoff`, run by `make
  signoff`): GDS, abstract LEF, netlist, SDC per mode, and SPEF and Liberty
  per sign-off corner (doc/integration.rst, which lists what changed for the
  chip since release 1.1). ASAP7's come from the leakage ECO's database and
  include its Vt-mix report before and after; IHP's from its closed layout.
- The router's own check (`drt::check_drc`) on the closed ASAP7 layout: 260
  markers over the whole die, none repeated by the check in a window around
  it, all within 30 nm of the edge of the checker's tile margin
  (`runs/router_check.rst`).

Open:

- Three surviving mutants, argued equivalent in doc/verification.rst.
- With the bench's twelve runs alone, which is what binds at a release,
  coverage reads 99.1% of lines and 96.8% of branches on ASAP7 and 99.0% and
  96.8% on IHP, below release 1.1's 99.2% and 97.8%. The saturations that
  1.1 reached only through values that ungated pipeline registers loaded
  between symbols are now reached only by the extra bench (99.3% and 98.5%
  with it), since the locked bench stays as it is (doc/verification.rst).

Weaknesses that are known and kept:

- Setup margins are thin: ASAP7 +11.4 ps at SS, IHP +0.048 ns at slow.
  Two IHP builds of release 1.2, whose inputs differed from this one's only
  in the strap ends, read +0.030 and +0.106 ns, and the
  ASAP7 figures of release 1.1 moved by 12 ps over rebuilds
  (`runs/signoff.rst`). Hold at the fast corner is +4.2 ps on ASAP7 and
  +0.023 ns on IHP.
- Skew grew with the bank branches: 0.086 ns on ASAP7 and 0.507 ns on IHP at
  the slow corner, against 0.046 and 0.306 ns in release 1.1. The tree
  builder balances gated against free branches only coarsely.
- On IHP, a clock buffer that the tree builder leaves above the fanout limit
  of 8 is split after the tree into two of the next smaller size
  (`flow/clock_fanout.tcl`), rather than the tree being built within the
  limit.
- Scan chains join the branches' groups of flops wherever they lie, so some
  shift hops are long: on IHP the ECO gave five output and configuration
  registers a stronger drive for nets of 1.5 to 1.7 mm, one of them a scan
  hop to the west edge.
- The router check's M4 marker at (104.933, 41.880) um lies where two M4
  wires on adjacent tracks overlap by 1 nm, which the kit's deck flags as
  M4.S.5; sign-off does not judge that rule (below).
- The cell counts lie 1% (ASAP7) and 0.5% (IHP) over the planned sizes that
  the specification restates, and 6% and 68% over the first estimates.
- The lower supply straps (M8, Metal5) join the top straps only. pdngen makes
  no via between parallel shapes, so the rails reach the grid through the
  stacks to the top straps.
- ASAP7's DRC is judged on 36 of the die's 120 windows, as sign-off draws
  them, and 12,760 markers in 18 rules that stock blocks break too (M4.S.5
  among them) are not judged. IHP's extra rules and density are not run.
- In the rtl check, 2 compare points a level rest on random runs rather than
  a proof.
- The lock check compares the limit files only where the repository sits next
  to the locked copies; in the clean clone it was not applicable.
- The leakage ECO's last step writes its database, DEF and netlist with the
  same lines as the final stage (`flow/leakage_finish.tcl` and
  `flow/final.tcl`, as the duplicates tool lists them). They were left apart
  because a change of the final stage's script reruns that stage.
- The leakage ECO's guard compares slack on its own extraction, which equals
  sign-off's SPEF except for its date, but its typical corner reads up to 1.5
  ps off sign-off's. Sign-off loads only the RVT libraries and its own copy of
  the sequential library, where the ECO loads every Vt. The cause was not
  traced further.
- CI builds each level only to global placement and judges it with `signoff
  run --early` and the targets script, so routing is checked only by `make
  signoff`.

## Repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review, verification |
| `rtl/` | the RTL, one module per file, with the clock-gate wrapper per PDK |
| `model/` | the bit-exact Python model, its tests and the vector generator |
| `tests/cases/` | the vectors, generated by `model/gen_vectors.py` |
| `tb/` | the testbench and the four-state check |
| `sdc/` | one SDC per level, with the modes `func`, `shift` and `flow` |
| `flow/`, `scripts/` | the Tcl stages, per-level settings, the leakage ECO, the hand-off views and OpenDB scripts |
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
                                # project's own checks, the ASAP7 leakage ECO and its sign-off,
                                # the hand-off views; verdicts in build/signoff/summary.txt
                                # (SIGNOFF_FLAGS=--record writes runs/signoff.csv)
make LEVEL=mrc_ihp final        # one level to GDS, with the final reports and picture
make LEVEL=mrc_asap7 leakage    # the leakage ECO on the closed ASAP7 layout, with its Vt mix
make LEVEL=mrc_asap7 leakage-measure   # leakage by family and drive, slack histograms, prediction
make LEVEL=mrc_ihp handoff      # the hand-off views, after the level's sign-off
make LEVEL=mrc_ihp check CHECK_DB=build/mrc_ihp/6_final.odb   # floorplan, grid and scan targets
make LEVEL=mrc_ihp early        # signoff --early on the placed database
make unit UNIT=mrc_lms LEVEL=mrc_ihp   # one unit alone at the slow corner
make LEVEL=mrc_asap7 router-check      # the router's own check, each marker checked again in its window
```

The scan shift simulation needs Icarus Verilog 13 or later first on the
`PATH`. Stages run again when the content of their inputs changes. Detailed
routing repeats exactly only at the same thread count, and even then two IHP
builds of the same inputs at 8 threads differed from global route on
(`runs/signoff.rst`); the results above were built with `THREADS=8`.

`.ci/run` installs pytest and runs `make -j4 ci THREADS=4`, which also
checks the leakage ECO's drive-step list and its checker. The layout
pictures in `doc/images/` are copies of `build/LEVEL/reports/6_final.png`,
which `scripts/layout_image.py` draws from the final DEF in `make final`, one
colour per unit, with fill cells in grey, ASAP7's from the release run and
IHP's from the IHP sign-off run of commit 6ad655f. The ASAP7 picture is the
closed layout's; the leakage ECO's database differs from
it only by 241 narrower cells and 319 fill cells in their gaps. Short
excerpts of the reports (worst paths, congestion, drop) are in
`runs/signoff.rst`.
