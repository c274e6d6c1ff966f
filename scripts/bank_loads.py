import argparse
import csv
import json
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
THREADS = 4

# The behaviour of the library clock gates, which the RTL instantiates by cell name
GATE_MODELS = """\
module ICGx1_ASAP7_75t_R (input logic CLK, input logic ENA, input logic SE, output logic GCLK);
  logic enable;
  always_latch if (!CLK) enable = ENA || SE;
  assign GCLK = CLK && enable;
endmodule

module sg13g2_slgcp_1 (input logic CLK, input logic GATE, input logic SCE, output logic GCLK);
  logic enable;
  always_latch if (!CLK) enable = GATE || SCE;
  assign GCLK = CLK && enable;
endmodule
"""


def bank_of(instance):
    """The RTL register of a flop: its name without the synthesis suffix and bit indices."""
    return re.sub(r"(\[\d+\])+$", "", instance.split("$")[0])


def fail(message):
    sys.exit(f"bank_loads: {message}")


def read_banks(cells):
    if not cells.is_file():
        fail(f"cannot read {cells}")
    banks = set()
    with cells.open() as handle:
        rows = csv.DictReader(handle, delimiter="\t")
        if rows.fieldnames is None or not {"instance", "kind"} <= set(rows.fieldnames):
            fail(f"{cells} has no instance and kind columns")
        for row in rows:
            if row["kind"] is None:
                fail(f"{cells}: short line for {row['instance']}")
            if row["kind"] == "register":
                banks.add(bank_of(row["instance"]))
    if not banks:
        fail(f"{cells} lists no register")
    return sorted(banks)


def payload_state():
    """The state code of the payload phase in the packet state machine."""
    source = (ROOT / "rtl/mrc_config.sv").read_text()
    found = re.search(r"localparam\s+logic\s+\[3:0\]\s+PAYLOAD\s*=\s*4'd(\d+)\s*;", source)
    if not found or not re.search(r"logic\s+\[3:0\]\s+state\s*;", source):
        fail("rtl/mrc_config.sv has no PAYLOAD state code or no state register")
    return int(found.group(1))


def write_probe(path, top, dut, banks, payload):
    scope = f"{top}.{dut}"
    lines = [GATE_MODELS, "module bank_probe;"]
    lines.append(f"  localparam int BANKS = {len(banks)};")
    lines.append(f"  wire clk = {scope}.clk;")
    lines.append(f"  wire payload = {scope}.u_config.state == 4'd{payload};")
    lines.append("  longint cycles = 0;")
    lines.append("  longint payload_cycles = 0;")
    lines.append("  longint loads [BANKS];")
    lines.append("  longint payload_loads [BANKS];")
    lines.append("  bit changed [BANKS];")
    lines.append("  bit started = 1'b0;")
    lines.append("  bit was_payload = 1'b0;")
    lines.append("")
    lines.append("  // VALUES")
    for index, bank in enumerate(banks):
        reference = f"{scope}.{bank}"
        lines.append(f"  logic [$bits({reference})-1:0] value{index}, last{index};  // {bank}")
        lines.append(f"  assign value{index} = {{>>{{{reference}}}}};")
    lines.append("")
    lines.append("  // COUNT AT THE FALLING EDGE")
    lines.append("  // A change seen here was loaded at the last rising edge, which ended the cycle before.")
    lines.append("  always @(negedge clk) begin")
    for index in range(len(banks)):
        lines.append(f"    changed[{index}] = value{index} != last{index};")
        lines.append(f"    last{index} <= value{index};")
    lines.append("    if (started) begin")
    lines.append("      cycles++;")
    lines.append("      payload_cycles += longint'(was_payload);")
    lines.append("      for (int bank = 0; bank < BANKS; bank++) begin")
    lines.append("        loads[bank] += longint'(changed[bank]);")
    lines.append("        payload_loads[bank] += longint'(changed[bank] && was_payload);")
    lines.append("      end")
    lines.append("    end")
    lines.append("    started <= 1'b1;")
    lines.append("    was_payload <= payload;")
    lines.append("  end")
    lines.append("")
    lines.append("  initial for (int bank = 0; bank < BANKS; bank++) begin")
    lines.append("    loads[bank] = 0;")
    lines.append("    payload_loads[bank] = 0;")
    lines.append("  end")
    lines.append("")
    lines.append("  final begin")
    lines.append("    string path;")
    lines.append("    int handle;")
    lines.append('    if (!$value$plusargs("bank_loads=%s", path)) $fatal(1, "no +bank_loads given");')
    lines.append('    handle = $fopen(path, "w");')
    lines.append('    $fdisplay(handle, "cycles %0d %0d", cycles, payload_cycles);')
    lines.append("    for (int bank = 0; bank < BANKS; bank++)")
    lines.append('      $fdisplay(handle, "bank %0d %0d %0d", bank, loads[bank], payload_loads[bank]);')
    lines.append("    $fclose(handle);")
    lines.append("  end")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


def run(command, log, cwd):
    with log.open("w") as handle:
        handle.write(" ".join(command) + "\n")
        handle.flush()
        result = subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        fail(f"{command[0]} failed with code {result.returncode}, see {log}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", type=Path, help="design file, designs/LEVEL.json")
    parser.add_argument("cells", type=Path, help="cells.tsv written by bank_power.tcl")
    parser.add_argument("build", type=Path, help="folder for the probe and the simulator")
    parser.add_argument("out", type=Path, help="load counts, TSV")
    parser.add_argument("--dut", default="dut", help="instance of the design in the testbench")
    arguments = parser.parse_args()

    design = json.loads(arguments.design.read_text())
    bench = design["bench"]
    banks = read_banks(arguments.cells)
    payload = payload_state()
    period = design["clocks"][0]["period_ns"]
    if "+test=workload" not in bench["plusargs"]:
        fail(f"{arguments.design} has no workload run")

    # PROBE AND SIMULATOR
    build = arguments.build.resolve()
    build.mkdir(parents=True, exist_ok=True)
    probe = build / "bank_probe.sv"
    write_probe(probe, bench["top"], arguments.dut, banks, payload)
    defines = {**design.get("defines", {}), **bench.get("defines", {})}
    command = ["verilator", "--binary", "--timing", "--timescale", bench.get("timescale", "1ns/1ps"),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTITOP", "-Wno-TIMESCALEMOD",
               "--build-jobs", str(THREADS), "--Mdir", str(build / "obj"), "-o", "bench"]
    command += [f"-D{name}={value}" for name, value in defines.items()]
    command += [f"-I{ROOT / folder}" for folder in design.get("inc", []) + bench.get("inc", [])]
    command += [str(probe)] + [str(ROOT / file) for file in design["files"] + bench["files"]]
    run(command, build / "build.log", ROOT)

    # WORKLOAD RUN
    counts = build / "counts.txt"
    counts.unlink(missing_ok=True)
    run([str(build / "obj/bench"), "+test=workload", f"+period_ns={period}", f"+bank_loads={counts}"],
        build / "run.log", ROOT)
    if "BENCH PASS" not in (build / "run.log").read_text():
        fail(f"the workload run did not pass, see {build / 'run.log'}")
    if not counts.is_file():
        fail(f"the probe wrote no {counts}")

    # COUNTS
    lines = counts.read_text().split("\n")
    found = re.fullmatch(r"cycles (\d+) (\d+)", lines[0])
    if not found:
        fail(f"{counts}: first line is not the cycle count: {lines[0]!r}")
    cycles, payload_cycles = map(int, found.groups())
    if payload_cycles == 0:
        fail("the workload run has no payload cycle")
    loads = {}
    for line in lines[1:]:
        if not line:
            continue
        found = re.fullmatch(r"bank (\d+) (\d+) (\d+)", line)
        if not found or int(found.group(1)) >= len(banks):
            fail(f"{counts}: cannot parse {line!r}")
        loads[banks[int(found.group(1))]] = (int(found.group(2)), int(found.group(3)))
    if len(loads) != len(banks):
        fail(f"{counts} has {len(loads)} banks of {len(banks)}")

    with arguments.out.open("w") as handle:
        handle.write(f"# written by scripts/bank_loads.py from {arguments.design} and the registers of the layout, "
                     f"workload run, payload is u_config.state == {payload}\n")
        handle.write("bank\tcycles\tpayload_cycles\tloads\tpayload_loads\n")
        for bank in banks:
            handle.write(f"{bank}\t{cycles}\t{payload_cycles}\t{loads[bank][0]}\t{loads[bank][1]}\n")
    print(f"{len(banks)} banks, {cycles} cycles, {payload_cycles} in the payload")


if __name__ == "__main__":
    main()
