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

Release 1.1 (tag `v1.1`). Both levels and the ASAP7 leakage ECO are signed
off: SIGNOFF PASS from the `signoff` command for `mrc_asap7`, `mrc_ihp` and
`mrc_asap7_leakage`, with the project's own checks passing, in one `make -j2
signoff THREADS=8 SIGNOFF_FLAGS=--record` of a fresh clone with an empty HOME
(the release run: commit ccd49f0, pulled to 002198c while ASAP7 was being
signed off, before its ECO started; the four commits change only the leakage
ECO's scripts and the hand-off source, as `runs/signoff.rst` describes), and
SIGNOFF PASS again from `signoff run --release` of the three configurations
on that build, with the lock compared. ASAP7 hands off the ECO's database.
The IHP layout is in `doc/images/mrc_ihp_final.png`. The tag `v1.1` was first
set on commit 5a4cf01, whose leakage ECO did not sign off; it now names the
release described here.

## Targets and results

Every figure is from the release run, except where a note names another run.
Figures move between rebuilds of the same commit, on one machine and between
machines, although no stage's input differs, and the record check passed on
each rebuild. The closed ASAP7 layout met setup at SS by +7.0 ps in the clean
run of release 1.0 (commit c031528), by +11.3 ps in a clean build of `v1.0`
on another machine of the same kind, by +18.8 ps in the first release run of
1.1 (commit 0d02041), by +14.1 ps in the release run and by +11.4 ps in a
confirmation build of the tag without a pull (`runs/signoff.rst`). Hold at
FF read +4.8, +4.9, +5.1, +5.1 and +5.0 ps, IHP setup at slow +0.154,
+0.169, +0.159, +0.158 and +0.156 ns, and the closed ASAP7 leakage
0.0063189, 0.0063199, 0.0063193, 0.0063199 and 0.0063194 mW. After the
leakage ECO it read 0.0062771, 0.0062776 and 0.0062774 mW on the last three
builds, against the goal of at most 0.006284 mW. The runs on this machine
differ from the clock tree on.

| Target | Specification | mrc_asap7 | mrc_ihp |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS (closed layout and leakage ECO) | SIGNOFF PASS |
| Throughput, cycles per 1000 symbols | 8000 / 6000 | 8000 | 6000 |
| Testbench runs, RTL and gate level | all pass | 15 of 15 items, gatesim 24 of 24 | 15 of 15 items, gatesim 24 of 24 |
| Mutants caught, all / control | 85% / 70% | 28/30, 19/20 | 28/30, 19/20 |
| Coverage, lines and branches | 90% | 99.2%, 97.8% | 99.2%, 97.8% |
| Setup WNS, func, slow / typical / fast | 0 | +14.1 ps / +282.8 ps / +356.1 ps | +0.158 ns / +1.353 ns / +1.902 ns |
| Hold WNS, func, slow / typical / fast | 0 | +17.9 ps / +10.8 ps / +5.1 ps | +0.198 ns / +0.119 ns / +0.062 ns |
| Setup WNS, shift, slow / typical / fast | 0 | +4.748 ns / +5.009 ns / +5.162 ns (closed layout: +4.689 / +4.959 / +5.119) | +17.27 ns / +19.99 ns / +21.15 ns |
| Hold WNS, shift, slow / typical / fast | 0 | +17.9 ps / +10.8 ps / +5.1 ps | +0.198 ns / +0.119 ns / +0.062 ns |
| Outline, die | 1.2:1, die area locked | 116.04 x 97.06 um, 11,262.8 um2 (at most 11,264) | 1,298.20 x 1,081.10 um, 1,403,484 um2 (at most 1,443,940) |
| Utilization, fill and decap aside | 62% (61 to 63%) | 62.0% (61.9% after the ECO) | 61.8% |
| Pins by edge (west / east / south / north) | interface page | 44 / 40 / 19 / 0, all 103 on their edges | 44 / 40 / 19 / 0, all 103 on their edges |
| Signal layers, pin layers | M2 to M7 / Metal2 to Metal5 | M2 to M7, pins M4 (west, east) and M5 (south) | Metal2 to Metal5, pins Metal3 (west, east) and Metal2 (south) |
| Power layers | M8, M9 / Metal5, TopMetal1 | rails M1, M2, straps M8 and M9 | rails Metal1, straps Metal5 and TopMetal1 |
| Static IR drop, VDD / VSS | 3% per rail | 1.777% / 1.787% (12.5 mV) | 0.438% / 0.430% (5.26 mV) |
| DRC markers judged | 0 | 0 (36 of 120 windows) | 0 (main rules) |
| LVS | clean | clean | clean |
| Antennas | clean | no rules in the kit | clean |
| Power, workload at the signed-off period | | 10.01 mW | 54.93 mW |
| Leakage at TT, workload, after the ECO | below the closed layout's, at most 0.006284 mW | 0.0062776 mW against the closed layout's 0.0063199 mW (-0.67%; 243 cells one drive step down, no net rerouted) | no Vt choice |
| SLVT share of cells | at most 25% | 0 of 49,842 cells | no Vt choice |
| RVT share after the leakage ECO | at least 35% | 100% (ECO database, handed off) | no Vt choice |
| Cells, synthesized | about 48,000 / 50,000 (first estimates 46,000 / 30,000) | 49,570 (3% over; 8% over the first estimate) | 50,592 (1% over; 69% over the first estimate) |
| RTL against netlist (rtl check) | proved | pass (4 of 14,069 points on random runs) | pass (4 of 13,579 points on random runs) |
| Scan shift, every chain, final netlist | pass | 8 chains of 565 to 566, pass | 8 chains of 545 to 546, pass |

The pins, layers, utilization, outline and feed points are the targets
script's (`scripts/check_targets.py` on `build/LEVEL/6_final.odb` in `make
signoff`), the scan shift is `scripts/scan_shift.py` on the final netlist,
and the Vt shares are `scripts/vt_report.py`. The activity of the power
figures comes from sign-off's workload run on the final netlist, without cell
delays. The typical corner is sign-off's own. The planned cell counts are the
ones that the specification ("Size") restates at N_HYP = 4; IHP lies far over
the first estimate because it has no full-adder, half-adder or majority cell.

## Status

The RTL is frozen. An RTL change needs a reason from a report, a review or a
failing test, named in its commit.

Closed:

- The specification, the interface, the bit-exact model with its tests and
  vectors, the RTL at full size with N_HYP = 4, and the testbench with its
  mutant and coverage checks.
- The flow from synthesis to GDS on both levels at the frozen outline: scan
  stitched in placement order (8 chains), a clock tree with its gated
  branches, setup repair at global route, detailed routing, an ECO stage on
  the extracted routed database, fill, GDS by KLayout, the final netlist and
  SPEF.
- Both levels signed off by `make -j2 signoff THREADS=8` from a clean
  checkout (the release run), with the grids on M8 and M9 and on Metal5 and
  TopMetal1.
- The ASAP7 leakage ECO (`make LEVEL=mrc_asap7 leakage`): cells one drive
  step down, from a list built from the LEF and the Liberty, only where the
  new master keeps every wire on its pin, in rounds of the router's own check
  and full timing on the ECO's own extraction against the guard that the
  specification states ("Leakage recovery"). In the release run it resized
  243 cells, rerouted no net, and moved no cell; its sign-off passed with the
  frozen check judged (13 items, 0 changes each) and leakage 0.0062776 mW
  against the closed 0.0063199 mW and the goal of at most 0.006284 mW. The
  measurement before it, the prediction, the list and its record are in
  `runs/leakage/`, and four attempts in `runs/leakage_recovery.rst`.
- The hand-off views of both levels (`make LEVEL=... handoff`, run by `make
  signoff`): GDS, abstract LEF, netlist, SDC per mode, and SPEF and Liberty
  per sign-off corner (doc/integration.rst). ASAP7's come from the leakage
  ECO's database and include its Vt-mix report before and after; IHP's from
  its closed layout.

Open:

- Three surviving mutants, argued equivalent in doc/verification.rst.

Weaknesses that are known and kept:

- ASAP7 met setup at SS by 7.0 to 18.8 ps and hold at FF by 4.8 to 5.1 ps
  over four rebuilds with the same stage inputs.
- The leakage ECO meets its goal by 0.0000064 mW (0.0062776 against
  0.006284); over three builds its result moved by 0.0000005 mW. The
  recovery is 61% of the prediction, since 299 candidates whose step would
  leave a wire off a pin keep their masters.
- The router's own check (`drt::check_drc`) finds 211 markers on the closed
  ASAP7 layout of the release run, and the same 211 on the database that
  detailed routing wrote, although the router ended that stage with no
  violation. The cause was not traced. The ECO is held to adding none; the
  markers themselves are judged only where sign-off's DRC windows fall.
- The cell counts lie 3% (ASAP7) and 1% (IHP) over the planned sizes that the
  specification restates, and 8% and 69% over the first estimates.
- The lower supply straps (M8, Metal5) join the top straps only. pdngen makes
  no via between parallel shapes, so the rails reach the grid through the
  stacks to the top straps.
- IHP's outline was frozen from an estimate of the final cell area (about
  848,000 um2); the final layout holds 844,454 um2 at 61.8%.
- ASAP7's DRC is judged on 36 of the die's 120 windows, as sign-off draws
  them, and 12,530 markers in 18 rules that stock blocks break too are not
  judged. IHP's extra rules and density are not run.
- In the rtl check, 4 compare points a level rest on random runs rather than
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
```

The scan shift simulation needs Icarus Verilog 13 or later first on the
`PATH`. Stages run again when the content of their inputs changes, and detailed
routing repeats exactly only at the same thread count; the results above were
built with `THREADS=8`.

`.ci/run` installs pytest and runs `make -j4 ci THREADS=4`, which also
checks the leakage ECO's drive-step list and its checker. The layout
pictures in `doc/images/` are copies of `build/LEVEL/reports/6_final.png`,
which `scripts/layout_image.py` draws from the final DEF in `make final`, one
colour per unit, with fill cells in grey, both from the release run. The
ASAP7 picture is the closed layout's; the leakage ECO's database differs from
it only by 243 narrower cells and 325 fill cells in their gaps. Short
excerpts of the reports (worst paths, congestion, drop) are in
`runs/signoff.rst`.
