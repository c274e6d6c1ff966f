import argparse
import re
import sys
from pathlib import Path

# GATED BANKS
# Register banks behind each bank gate, as patterns on the bank names of the measurement, with the
# cycles per symbol in which the gate is open. The history and output slots are open while the write
# pointer rests on them, a quarter and a sixth of the time.
GATES = [
    ("u_lms.u_gate_multiples", r"u_lms\.(h3|h5|h7|d3)", 1),
    ("u_lms.u_gate_channel", r"u_lms\.(h|u_h_copy\.q)", 1),
    ("u_lms.u_gate_decision", r"u_lms\.(update_cut|t)", 1),
    ("u_lms.u_gate_error", r"u_lms\.(sum_stage|e_clipped|pd_cut)", 1),
    ("u_lms.u_gate_pd_sum", r"u_lms\.pd_sum", 1),
    ("u_lms.u_gate_pd_out", r"u_lms\.(pd0|pd1)", 1),
    ("u_combiner.u_gate_tree", r"u_combiner\.(yi_cut|yq_cut|g_cut)", 1),
    ("u_combiner.u_gate_sum", r"u_combiner\.(g_rows_reg\..*|yi_q|yq_q|g_q|g_over)", 1),
    ("u_combiner.u_gate_output", r"u_combiner\.(y_i|y_q|g)", 1),
    ("u_demapper.u_gate_held", r"u_demapper\.(held_i|held_q|held_g|g_lane\[\d\]\.u_decision\.q)", 1),
    ("u_demapper.u_gate_beat", r"u_demapper\.llr_beat", 1),
    ("u_derotatorN.u_gate_rows", r"u_derotator[01]\.(i_rows|q_rows)", 1),
    ("u_derotatorN.u_gate_step", r"u_derotator[01]\.(step_f|step_p|round_f|round_p)", 1),
    ("u_derotatorN.u_gate_oscillator", r"u_derotator[01]\.(theta|theta_prev|frequency)", 1),
    ("u_history.g_slot", r"u_history\.sample", None),
    ("u_axis_out.g_slot", r"u_axis_out\.slot", None),
]
SLOT_SHARE = {"u_history.g_slot": 1 / 4, "u_axis_out.g_slot": 1 / 6}


def fail(message):
    sys.exit(f"gating_prediction: {message}")


def read_report(path):
    totals = {}
    banks = {}
    section = None
    columns = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if line.startswith("TOTALS"):
            section = "totals"
        elif line.startswith("BANKS"):
            section = "banks"
        elif section == "totals" and re.match(r"(clock tree:|flop clock pin internal power)", line):
            totals[line.split(":")[0] if line.startswith("clock tree") else "flop clock"] = float(line.split()[-1])
        elif section == "totals" and line.startswith("total power"):
            totals["total"] = float(line.split()[-1])
        elif section == "banks" and line.startswith("bank "):
            columns = line.split()
        elif section == "banks" and columns and line.startswith("The load fractions"):
            break
        elif section == "banks" and columns and line.strip():
            fields = line.split()
            if len(fields) != len(columns):
                fail(f"{path}:{number}: {len(fields)} fields where the header has {len(columns)}")
            # The saving columns of banks that the measurement's own rule leaves out read '-'.
            try:
                banks[fields[0]] = {key: float(value) for key, value in zip(columns[1:9], fields[1:9])}
            except ValueError:
                fail(f"{path}:{number}: a measured column is not a number")
    for key in ("total", "clock tree", "flop clock"):
        if key not in totals:
            fail(f"{path}: no '{key}' line in TOTALS")
    if not banks:
        fail(f"{path}: no BANKS table")
    return totals, banks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("banks", type=Path, help="bank report of scripts/bank_power.py")
    parser.add_argument("leaf_share", type=float, help="share of the clock tree's power in its leaf buffers")
    parser.add_argument("sym_cycles", type=int)
    parser.add_argument("gates", type=int, help="bank gates in the new netlist, each with an enable register")
    parser.add_argument("report", type=Path)
    arguments = parser.parse_args()
    totals, banks = read_report(arguments.banks)

    # SAVING PER GATE
    # Only the leaf buffers of a bank's share of the tree stop with it, the trunk above keeps running.
    rows = []
    used = set()
    for gate, pattern, per_symbol in GATES:
        members = [name for name in banks if re.fullmatch(pattern, name)]
        if not members and gate == "u_combiner.u_gate_output" and arguments.sym_cycles == 6:
            continue
        if not members:
            fail(f"{gate}: no bank matches {pattern}")
        used.update(members)
        open_share = SLOT_SHARE[gate] if per_symbol is None else per_symbol / arguments.sym_cycles
        flops = sum(banks[name]["flops"] for name in members)
        flop_clock = sum(banks[name]["flop_clk"] for name in members)
        tree = sum(banks[name]["tree"] for name in members) * arguments.leaf_share
        clocked = sum(banks[name]["clocked"] * banks[name]["flops"] for name in members) / flops
        saving = (flop_clock + tree) * max(clocked - open_share, 0.0)
        rows.append((gate, len(members), flops, open_share, flop_clock, tree, saving))

    # COST OF THE GATES
    # Each enable register is clocked on every cycle, and each gate draws about what a flop's clock pin does.
    clock_per_flop = totals["flop clock"] * 1000 / sum(bank["flops"] for bank in banks.values())
    cost = 2 * arguments.gates * clock_per_flop
    saving = sum(row[-1] for row in rows) - cost

    with arguments.report.open("w") as handle:
        handle.write(f"Generated by scripts/gating_prediction.py from {arguments.banks.name}.\n\n")
        handle.write(f"Level {arguments.level}: predicted clock power saved by the bank gates, in uW.\n")
        handle.write(f"Leaf share of the tree {arguments.leaf_share:.3f}, {arguments.sym_cycles} cycles per symbol.\n\n")
        handle.write(f"{'gate':<34} {'banks':>5} {'flops':>6} {'open':>6} {'flop_clk':>9} {'leaf_tree':>9} {'saving':>8}\n")
        for gate, count, flops, open_share, flop_clock, tree, row_saving in rows:
            handle.write(f"{gate:<34} {count:>5} {flops:>6.0f} {open_share:>6.3f} {flop_clock:>9.1f} {tree:>9.1f} {row_saving:>8.1f}\n")
        handle.write(f"\nenable registers and gates, {arguments.gates} each, at {clock_per_flop:.2f} uW   {-cost:>8.1f}\n")
        handle.write(f"predicted clock saving                                   {saving / 1000:>8.3f} mW\n")
        handle.write(f"release 1.1 clock network and total                      {totals['clock tree']:>8.3f} {totals['total']:>8.3f} mW\n")
        handle.write(f"predicted total                                          {totals['total'] - saving / 1000:>8.3f} mW\n")
    print(f"{arguments.level}: predicted saving {saving / 1000:.3f} mW of {totals['total']:.3f} mW")


main()
